# release 1.3, the grade's production layout: the grade's settings, and what this release changes after them
source flow/fast.tcl

# hold repair margins, from the routed release 1.2: the flow's routed hold at the fast corner (+15.2 ps,
# bus_clk) was 0.2 ps above sign-off's (+15.0 ps), so a routed margin of 11 ps keeps sign-off's hold above
# +10 ps; the earlier stages hold one more for the change from estimated to routed wires
set hold_margin 12
set routed_hold_margin 11

# the kit's delay cells, which the platform's dont-use pattern (*xp*) bars with the weak drives: freed for
# hold repair alone, where they give about twice the delay of a BUFx2 for each square micron
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# registers whose fan-out into the bucket macros' write data misses hold at the fast corner on every pin get
# the delay once after the register, ahead of the fan-out, while their setup slack at the slow corner keeps
# the reserve (ps); the repair then pads each pin for what it still lacks. The lane select and clear
# registers of a channel reach all 512 write-data pins of its two macros, each entry copy bit four.
set root_delay_registers {g_chan*.u_channel.write_clear* g_chan*.u_channel.op_lane_low?0?* g_chan*.u_channel.entry_copy*}
set root_delay_ends {*/wd_in*}
set root_delay_cell HB4xp67_ASAP7_75t_R
set root_delay_setup_reserve 100
set root_delay_most 4

# clock tree cells, named: left to pick from the libraries, the tree builder took RVT buffers once the
# spare cells were in, which added 55 to 80 ps of insertion at the slow corner to every clock
set cts_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend cts_buffers BUFx${size}_ASAP7_75t_SL
}

# scan chains taken again leaf by leaf after the tree
set scan_order_by_leaf 1

# spare cells
# a changed condition takes two to four gates beside the register that it changes, and each cluster holds
# enough for two such changes. Each unit gets the fewest clusters that bring 90% of its registers within
# 50 um of one, so a change adds at most 17 fF of wire out and back. A new status bit takes a flop and an
# AO22 in place of a mux input of the APB read path, so the APB and table clusters hold four of each
set spare_clusters {
  chan0 {g_chan[0]. logic}    chan1 {g_chan[1]. logic}    chan2 {g_chan[2]. logic}    chan3 {g_chan[3]. logic}
  chan4 {g_chan[4]. logic}    chan5 {g_chan[5]. logic}    chan6 {g_chan[6]. logic}    chan7 {g_chan[7]. logic}
  chan8 {g_chan[8]. logic}    chan9 {g_chan[9]. logic}    chan10 {g_chan[10]. logic}  chan11 {g_chan[11]. logic}
  trie1 {u_trie1. logic}      trie2 {u_trie2. logic}      trie3 {u_trie3. logic}      trie4 {u_trie4. logic}
  leaf {u_leaf. logic}
  admit {u_admit. logic}      issuer {u_issuer. logic}    fifo {u_issue_fifo. logic}
  encoder {u_encoder. logic}  combiner {u_combiner. logic}  result {u_result. logic}
  apb {u_apb. register}       ops {u_ops. register}
}
set spare_mixes {
  logic {nand 2 nor 2 inv 2 buf 1 aoi 1 xor 1 ao 1 flop 1}
  register {nand 2 nor 2 inv 2 buf 1 aoi 1 xor 1 ao 4 flop 4}
}
set spare_masters {
  nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R ao AO22x1_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_reach 50.0
set spare_share 0.9
set spare_row_width 3.0
