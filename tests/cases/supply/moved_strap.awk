# Copies a DEF with the first vertical M5 strap of VDD moved left by one M5 track pitch. The pitch is the
# STEP of the vertical M5 tracks (TRACKS X ... LAYER M5); the strap's vias stay where they are.
$1 == "TRACKS" && $2 == "X" && $NF == ";" && $(NF - 1) == "M5" { pitch = $(NF - 3) }

/^SPECIALNETS / { section = "SPECIALNETS" }
/^END SPECIALNETS/ { section = "" }
section == "SPECIALNETS" && $1 == "-" { net = $2 }

section == "SPECIALNETS" && net == "VDD" && !moved && ($1 == "NEW" || $2 == "ROUTED") {
  first = ($1 == "NEW") ? 2 : 3
  if ($first == "M5" && $(first + 2) == "+" && $(first + 3) == "SHAPE" && $(first + 4) == "STRIPE" &&
      $(first + 5) == "(" && $(first + 9) == "(" && $(first + 6) == $(first + 10) && $(first + 6) ~ /^[0-9]+$/) {
    if (pitch == "") {
      print "moved_strap.awk: no vertical M5 tracks before SPECIALNETS" > "/dev/stderr"
      exit 1
    }
    $(first + 6) -= pitch
    $(first + 10) -= pitch
    $0 = "      " $0
    moved = 1
  }
}

{ print }

END {
  if (!moved) {
    print "moved_strap.awk: no vertical M5 strap of VDD" > "/dev/stderr"
    exit 1
  }
}
