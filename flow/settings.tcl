set design classifier
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# setup
set vt_flavours {RVT LVT SLVT}
set site asap7sc7p5t
set trie_macro fakeram_256x128
set bucket_macro fakeram7_256x256

# weak and sub-unit drives, as the platform bars them, the full adder, whose sum output is the slowest arc
# of the kit at any load, and flops and latches without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# floorplan
set utilization 0.60
set aspect 1.5
set min_channel_height 30.0
set south_channel_extra 0.0
set spine_width 45.0
set back_gap 0.432
set trie_channel_weight 0.71
set die_height_step 4.32

# macros
set macro_halo 1.0
set mouth_depth 6.0
set pbus_fence_width 12.0
set tap_distance 25

# pins
set pin_sides {
  west {key_valid key_ready key_data* pbus_in*}
  east {result_valid result_ready result_data* pbus_out*}
  south {apb_*}
  north {core_clk core_rst_n bus_clk scan_en scan_in* scan_out*}
}
set edge_pin_layer M4
set north_south_pin_layer M5
set pin_track_step 2

# power grid
set top_supply_layer M9
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.56
set m8_strap_width 1.6
set m8_strap_pitch 10.24
set m9_strap_width 1.6
set m9_strap_pitch 20.48
set m8_m9_cut_pitch 0.114

# manufacturability rules
set reserved_layers {M6 M7}
set reserved_every 4
set clock_trunk_layers M6-M7
set signal_layers M2-M7
set padding_sites 1
set padding_min_signal_pins 5

# scan: chains in port order, each clock on its own range of scan_in and scan_out
set scan_plan {core_clk 27 bus_clk 3 apb_pclk 2}
set scan_max_length 400
set scan_excluded {u_core_reset.* u_apb_reset.*}
set sync_first_stage {*_sync.stage1*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# placement; a grade may repair only the failing paths after legalisation
set place_density 0.60
set place_touch_up_failing_only 0

# floorplan check: utilization of the placed cells and macros may pass the target by the room that scan
# flops and repairs take, and fall short of it by the rounding of the outline
set utilization_below 0.03
set utilization_above 0.08
set max_facing_channel 20.0

# clock tree: the skew limit of the tree builder holds a reserve for routing; the leaves are priced as M4
# and M5 wire, the trunks by their own layers
set clock_ports {core_clk bus_clk apb_pclk}
set cts_max_skew 50
set cts_leaf_layers {M4 M5}
set clock_root_edge_keep 1.08

# repair after the tree and on the global routes; the slew margin covers the step from estimated to
# extracted wire on the scan enable nets
set port_buffer BUFx4_ASAP7_75t_R
set slew_margin 20
set hold_margin 15

# global route: capacity kept back on every signal layer for the detailed router
set route_layer_adjustment 0.25

# detailed route: fill and decap go in ahead of the router, which then keeps clear of the decaps' M1; each
# gap takes the implant of its neighbours
set filler_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavour
  }
}

# repair after detailed routing, on extracted wires; flat timing at the chip reads hold inside a block 4 to
# 6 ps worse than the block alone, and routing takes up to 10 ps from the margin held at the global routes,
# so the routed margin equals that of the earlier stages
set routed_hold_margin 15

# threshold recovery on the routed database: setup margin and slack floors (ps), none by default
set threshold_recovery {}

# rule check on the routed database: trunk wire below the trunk layers counts as pin access within this
# distance of one of the net's own pins
set pin_access_reach 0.5
