# the first M6 wire of a signal net with its start moved 80 nm along x, for the frozen layer check to refuse
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !moved && match($0, /NEW M6 \( [0-9]+ /) {
  x = substr($0, RSTART + 9, RLENGTH - 10)
  $0 = substr($0, 1, RSTART + 8) (x + 80) substr($0, RSTART + RLENGTH - 1)
  moved = 1
}
{ print }
END { if (!moved) { print "move_m6_wire: no M6 wire" > "/dev/stderr"; exit 1 } }
