# Reads the routed DEF twice. The first pass notes where the first reset synchroniser stage stands; the
# second writes the DEF with three breaks of the manufacturability rules:
#   a wire of key_data[0] along the hundredth reserved M6 track (M6 tracks start at 0.016 um, 0.064 um apart),
#   11 um of core_clk on M3 far from its pins,
#   the second synchroniser stage placed against the right side of the first, with no free site between.
FNR == NR {
  if ($1 == "-" && $2 == "u_core_reset.stage1$_DFF_PN0_") {
    for (field = 3; field < NF; field++) {
      if ($field == "PLACED") {
        stage1_x = $(field + 2)
        stage1_y = $(field + 3)
        stage1_orient = $(field + 5)
      }
    }
  }
  next
}

section == "NETS" && routed_net != "" && /\+ ROUTED/ {
  print
  print routed_net
  routed_net = ""
  next
}

/^COMPONENTS / { section = "COMPONENTS" }
/^NETS / { section = "NETS" }
/^END / { section = "" }

section == "NETS" && $1 == "-" && $2 == "key_data[0]" { routed_net = "      NEW M6 ( 10000 25616 ) ( 12000 25616 )" }
section == "NETS" && $1 == "-" && $2 == "core_clk" { routed_net = "      NEW M3 ( 100008 100000 ) ( 100008 111000 )" }

section == "COMPONENTS" && $2 == "u_core_reset.stage2$_DFF_PN0_" {
  if (stage1_x == "") {
    print "break_rules: no placed u_core_reset.stage1$_DFF_PN0_" > "/dev/stderr"
    exit 1
  }
  printf "    - %s %s + PLACED ( %d %d ) %s ;\n", $2, $3, stage1_x + 1404, stage1_y, stage1_orient
  next
}

{ print }
