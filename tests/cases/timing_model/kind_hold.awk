# Copies a Liberty timing model with the hold arcs of key_valid 10 ps kinder: every value of rise_constraint
# and fall_constraint in its hold_rising and hold_falling groups 10 ps lower. Setup and the other pins stay
# as they were.
/^    (pin|bus)\(/ { in_port = ($0 ~ /pin\("key_valid"\)/) }
in_port && /timing\(\) \{/ { hold = 0; table = 0 }
in_port && /timing_type : hold_(rising|falling);/ { hold = 1 }
in_port && hold && /(rise_constraint|fall_constraint)\(/ { table = 1 }
in_port && /^ *\}/ { table = 0 }
in_port && hold && table && match($0, /"[^"]*"/) {
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = ""
  for (item = 1; item <= count; item++) {
    shifted = shifted (item > 1 ? "," : "") sprintf("%.2f", values[item] - 10)
  }
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
  changed++
}
{ print }
END {
  if (!changed) {
    print "kind_hold.awk: no hold table of key_valid" > "/dev/stderr"
    exit 1
  }
}
