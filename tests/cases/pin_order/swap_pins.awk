# Reads a DEF twice and writes it with the places of result_data[0] and result_data[1] swapped, two pins
# next to each other on the east edge
function pin_place(line) {
  match(line, /\( -?[0-9]+ -?[0-9]+ \)/)
  return substr(line, RSTART, RLENGTH)
}

/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && $1 == "-" { pin = $2 }
in_pins && /\+ (PLACED|FIXED)/ && (pin == "result_data[0]" || pin == "result_data[1]") {
  if (FNR == NR) {
    place[pin] = pin_place($0)
    next
  }
  other = pin == "result_data[0]" ? "result_data[1]" : "result_data[0]"
  sub(/\( -?[0-9]+ -?[0-9]+ \)/, place[other])
}
FNR != NR { print }
