# Copies a DEF with the XOR of leaf's spare cluster taken out (component and pins) and the cluster of ops
# moved 200 um east, so far from the registers of ops. ops has a single cluster, which lies near x = 250 um
# in release 1.3; in release 2.0 it has two, and only the first moves.
BEGIN {
  removed_cell = "spare_leaf_0_xor_0"
  moved_prefix = "spare_ops_0_"
  shift = 200000
}

/^COMPONENTS / { section = "COMPONENTS"; $2 -= 1 }
/^NETS / { section = "NETS" }
/^END (COMPONENTS|NETS)/ { section = "" }

section == "COMPONENTS" && $1 == "-" && $2 == removed_cell { removed = 1; next }

section == "COMPONENTS" && $1 == "-" && index($2, moved_prefix) == 1 {
  if ($5 != "PLACED" || $6 != "(") {
    print "broken_spares.awk: " $2 " is not a placed component on one line" > "/dev/stderr"
    exit 1
  }
  $7 += shift
  $0 = "    " $0
  moved++
}

section == "NETS" && index($0, "( " removed_cell " ") {
  gsub("\\( " removed_cell " [^ ]+ \\) ?", "")
  unpinned++
}

{ print }

END {
  if (!removed || !unpinned || !moved) {
    print "broken_spares.awk: no " removed_cell " with pins, or no cell under " moved_prefix > "/dev/stderr"
    exit 1
  }
}
