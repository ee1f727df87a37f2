# release 2.0, the compact derivative: release 1.3's settings in an outline of 90% of its area
source flow/fast2.tcl

# outline: 3:2 within 145,500 to 145,520 um2, the height a multiple of 4.32 um (rows and the macros' M4 pin
# tracks), the width a multiple of the site
set die_size {467.802 311.04}

# the width lost against release 1.3 (24.678 um) comes out of the spine, whose rows release 1.3 left mostly
# empty, so the pair gaps of the lanes and trie entries keep release 1.3's widths
set spine_width 20.322

# the south channel's east end holds the result pins with their reserve and half the packet bus, 29.95 um
# at two M4 tracks a pin, against 29.52 um for equal channels. The middle macro row moves 0.48 um north
# (10 M4 tracks, so the macros' pins stay on track), which leaves 30.00 um south and 29.04 um north, the
# north channel carrying the heavier traffic
set south_channel_extra 0.48

# channel minimum from the horizontal tracks: up to 731 nets cross a channel in release 1.3; M4 gives
# 20.8 tracks an um, M6 15.6 less every fourth, and M2 25.9 of which half is taken to go to the cells in the
# channel rows, each at the 75% that global routing leaves, so 34.1 nets an um
set min_channel_height 22.0

# target utilization from the outline: macros and release 1.3's routed cells with the spare cells
set macro_area_um2 [expr {24 * 33.25 * 84.0 + 16 * 16.72 * 84.0}]
set cell_area_um2 9959.4
set utilization [expr {($macro_area_um2 + $cell_area_um2) / ([lindex $die_size 0] * [lindex $die_size 1])}]

# packet bus stage 1 over trie level 3's west macro, where release 1.3's channels carry the fewest nets
# (about 430 against up to 730), since in 29 um channels its fence beside the issue FIFO left the north
# channel short of tracks; the middle hop, 204 um to the spine, has a whole bus_clk period. The fence is as
# wide as release 1.3's fence of 12 um in 38 um channels was dense
set pbus_stage1_centre 94.38
set pbus_fence_width 16.0

# spare cells: release 1.3's 64 clusters (780 cells). The centres are registers of the unit taken one at a
# time, each bringing the most registers not yet within reach under it (the cover rule), since the centres
# of release 1.3's rule (the means of groups of cells, moved onto a cell) took 63 clusters for the reach on
# this outline and left chan8 at 84.7% and the encoder at 89.9% of their registers within reach on the
# routed layout. Each unit gets the fewest clusters that bring 90% of its registers within the reach with
# 5 um kept back for a cluster's spread and legalisation, the rest go to the units with the most registers
# a cluster
set spare_centre_rule cover
set spare_reach_margin 5.0
set spare_cluster_total 64

# power grid: the M8 straps half a pitch (20 reserved periods) north, since at the height of 311.04 um the
# top pair ended at the north edge, where the pins cut the spine's M5 straps short, and the via stacks
# there moved 38 nm off the free M6 track, within the reserved track's keep-out
set m8_strap_shift 5.12

# the repair after legalisation mends only the paths that legalisation stretched: sizing every cell of the
# design there gave larger flops, a larger clock tree and 0.6 mW more on the workload
set place_touch_up_failing_only 1

# logic cells with setup slack over a margin of 15 ps by a floor move to the regular threshold on the
# routed database, the floor from 150 ps down to 12 ps, for the workload's power. Sign-off read paths
# through moved cells up to 14 ps worse than the flow, so no such path is left under the margin
set threshold_recovery {15 {150 80 50 35 25 18 12}}

# clock trees: the leaves aim at a slew of 45 ps at the registers, where the libraries' pace gave 33 ps. The
# kit's flops draw the same power at their clock pins from 20 to 80 ps of slew (least at 40), so the slower
# edge costs them nothing, while the leaves each drive more registers: on the same placement the trees took
# 953 buffers against 1,171, and sign-off read 366.12 mW against 366.84 mW on the workload
set cts_max_slew 45
# the slower edges left the macros of the shared leaves, whose wires run on to the lane registers, up to
# 13 ps later than the latest register, and the core clock's skew at 61.4 ps at SS over the 60 ps of the
# requirements: the trees are evened out again once the clock plan stands (56.6 ps at SS, 45.6 ps at FF)
set clock_balance 1
