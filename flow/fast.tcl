# release 1.2, the 1.55 GHz grade of release 1.1: read after the release's settings, and changing only what
# is set here

# the outline of release 1.1, so that the grade drops into the same place on the chip; with the same outline
# the macro field, and with it every pin, stands where release 1.1 has it
set die_size {492.48 328.32}

# clock plan: each bucket macro and the lane registers that its read data reaches share the macro's leaf of
# the tree, so that the derates of the tree above it cancel on the read path (read data of macro 0 feeds
# lanes 0 and 1, that of macro 1 lanes 2 and 3)
set shared_leaves {
  u_ram0.u_macro {lane_match[0] lane_match[1] lane_perr[0] lane_perr[1]}
  u_ram1.u_macro {lane_match[2] lane_match[3] lane_perr[2] lane_perr[3]}
}
# the macro's leaf buffer, which then drives the lane registers too: the tree's strongest leaf cell but one
set shared_leaf_buffer BUFx16f_ASAP7_75t_SL

# the repairs after the tree may hang logic on a port's net beside its buffer (an AND2 on key_valid with the
# leaf buffers above): such ports are buffered again after each repair before routing
set rebuffer_ports 1
