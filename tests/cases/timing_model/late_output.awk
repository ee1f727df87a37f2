# Copies a Liberty timing model with the late clock-to-output delays of key_ready 20 ps longer: every
# value of cell_rise and cell_fall in its timing groups without an sdf_cond. The early groups, which carry
# one, and the transitions stay as they were.
/^    (pin|bus)\(/ { in_port = ($0 ~ /pin\("key_ready"\)/) }
in_port && /timing\(\) \{/ { late = 1; table = 0 }
in_port && /sdf_cond/ { late = 0 }
in_port && /(cell_rise|cell_fall)\(/ { table = 1 }
in_port && /(rise_transition|fall_transition)\(/ { table = 0 }
in_port && late && table && match($0, /"[^"]*"/) {
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = ""
  for (item = 1; item <= count; item++) {
    shifted = shifted (item > 1 ? "," : "") sprintf("%.2f", values[item] + 20)
  }
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
  changed++
}
{ print }
END {
  if (!changed) {
    print "late_output.awk: no late clock-to-output table of key_ready" > "/dev/stderr"
    exit 1
  }
}
