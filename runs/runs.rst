Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core (ps)
     - TNS core (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Placed cells
   * - first placement (RTL of commit 9c9c9e7)
     - placement
     - -62.7
     - -2193
     - not judged
     - not judged
     - not judged
     - 73,861
   * - placement after the channel retiming (RTL of commit 1055fe5)
     - placement
     - -35.1
     - -129.7
     - not judged
     - not judged
     - not judged
     - 66,388
   * - release build (build/release, RTL of commit d9e72a6), flow timing
     - GDS
     - +33.6
     - 0
     - +13.6 func, -105.4 shift
     - 0
     - 66
     - 71,857
   * - second whole sign-off run (flow of commit 86ba42f)
     - sign-off
     - +27.0
     - 0
     - +12.3 func, +12.3 shift
     - 0
     - 0
     - 71,938
   * - third whole sign-off run (flow of commit 267f3b0)
     - sign-off
     - +27.9
     - 0
     - +12.8 func, +12.8 shift
     - 0
     - 0
     - 71,881
   * - clean checkout of commit 1d6818b, ``make signoff``
     - sign-off
     - +27.9
     - 0
     - +12.8 func, +12.8 shift
     - 0
     - 0
     - 71,881
   * - clean checkout of commit f91e2d5, ``make signoff``
     - sign-off
     - +34.3
     - 0
     - +12.6 func, +12.6 shift
     - 0
     - 0
     - 71,767
   * - first full pass, clean checkout of commit df7cb27 (RTL of commit d9e72a6)
     - sign-off
     - +34.4
     - 0
     - +5.6 func, +5.6 shift
     - 0
     - 0
     - 71,336
   * - closing run, clean checkout of commit c2294ff (routed hold margin 15 ps)
     - sign-off
     - +34.4
     - 0
     - +15.9 func, +15.9 shift
     - 0
     - 0
     - 74,953
   * - release 1.0, clean checkout of commit ec770f6, ``--release``
     - sign-off
     - +34.4
     - 0
     - +15.9 func, +15.9 shift
     - 0
     - 0
     - 74,953
   * - release 1.2 at 645 ps, clean checkout of commit 4575627, ``--release``
     - sign-off
     - +30.3
     - 0
     - +15.0 func, +15.0 shift
     - 0
     - 0
     - 79,858

First placement
---------------

All 72 failing endpoints were the channel's edge 13 registers. The worst path ran from a bucket
macro's rd_out (239.8 ps with derate) through four XOR2 levels of the parity tree and the four-lane
pick to chan_id, arriving at 694 ps against 631 ps required. The lane results are now registered at
edge 13 and the pick at edge 14, and the encoder's input registers were removed, so the latency
stays 16 + R. Placed WNS went from -62.7 to -35.1 ps, and the routed release build meets the period.

First whole sign-off run
------------------------

It judged a layout built from an earlier RTL with the smoke bench. It passed lock, size, design,
bench, placement, equiv, macros, corners, parasitics, clocks, constrained, exceptions and sdc. It
failed structure (five ignored APB inputs, now allowed), crossings (unlisted, now listed), grid and
lvs (no supply block pins), electrical (scan_en slew and APB port buffers), slack (shift-mode hold on
the command fields) and rtl (old layout). Its mutant run stopped because the bench failed with no
mutant: a byte write indexed by the address was read differently by the mutant flow's front end,
which cls_apb_slave now avoids.

Second whole sign-off run
-------------------------

The grid was changed so that the M9 straps end on the die edge and the first M5 pair stands one pitch
in from the west pins, and the shift constraints took the crossings of the functional mode. The router
then left no marker (66 before), and shift hold went from -105.4 ps to +12.3 ps at the fast corner.
The run failed on three causes, each fixed in the flow before the next run:

.. code-block:: text

   fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
   fail ports: 2 of 1414 ports lack their label on their pin: VDD, VSS
   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pready

pdngen had put its pins on the lower straps, and the grid script removed every pin that was not on
M9, so neither supply had one. Each M9 strap is now a pin over its whole length. ``apb_pready`` was
driven by a NOR gate, and output ports now get the same port buffer as inputs. IR drop could not be
judged without supply pins.

Clean-checkout run before the root buffer fix
---------------------------------------------

``make signoff`` from a clean checkout of commit 1d6818b gave SIGNOFF PASS, but the routed rule check
that follows it failed:

.. code-block:: text

   check_rules: clock_trunk: core_clk trunk clknet_0_core_clk M5 (310.848, 327.556) to (310.872, 328.008) is more than 0.5 um from its pins
   check_rules: FAIL, 2 violations

The tree builder had put the core_clk root buffer in the top row, beside its port. The M6 tracks within
reach of its output ran along the die edge, and the router took the trunk 0.56 um down on M5 to the next
free one. Root buffers now keep four rows (1.08 um) from the die edge, so that their port net climbs
to M6 at the port pin and their output has free M6 tracks above and below it. The same build at
another thread count (6) showed the same miss, so it did not depend on the thread count.

Third whole sign-off run
------------------------

With supply pins on the M9 straps and the port buffer on ``apb_pready``, every check passed. The run
still failed, because the bench had meanwhile been given the tests that catch 29 of 30 mutants, and
the pending row for mutants was left in place with nothing failing under it. The row was removed.

Clean-checkout run after the root buffer fix
--------------------------------------------

``make signoff`` on a clean checkout of commit f91e2d5 gave SIGNOFF PASS and passed every own check,
with +34.3 ps of setup and +12.6 ps of hold. Its placed core_clk WNS was -69.4 ps (10% of the period,
5% asked at placement). The placement log showed the cause: the repair ended at -2.9 ps, and
legalisation then moved cells by up to 85 um out of the crowded channel rows.

.. code-block:: text

   final |    1187 |   25151 |      787 |      0 |    16 |    -0.0% |   -2.876 |       -2.9 |      1 | key_ready
   max displacement           85.2 u
   core_clk   wns    -69.4 ps  tns     -251.8 ps

Placement now repairs setup once more on the legal placement and legalises again. Placed core_clk WNS
went to -18.4 ps (2.7% of the period), and the routed setup slack stayed the same.

First full pass
---------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit df7cb27, at 8 threads, built the
level to GDS, gave SIGNOFF PASS and passed every own check. The sign-off command wrote its main
figures to runs/signoff.csv. Timing is read with extracted parasitics, 5% OCV and the SRAMs' typical
views derated by 10%.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +34.4
     - +24.6
   * - func
     - TT
     - +134.6
     - +13.3
   * - func
     - FF
     - +165.9
     - +5.6
   * - shift
     - SS
     - +4578.3
     - +24.6
   * - shift
     - TT
     - +4780.8
     - +13.3
   * - shift
     - FF
     - +4836.1
     - +5.6

.. code-block:: text

   SIGNOFF PASS classifier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   drop/VDD 1.0159 % (at most 2), 7.11 mV at u_trie4.g_bank[2].u_ram.u_macro (94.382, 286.224)
   drop/VSS 1.0757 % (at most 2), 7.53 mV at u_trie1.g_bank[1].u_ram.u_macro (34.226, 41.904)
   total 353.8 mW on the run test=workload, mode func, corner TT
   check_rules: PASS
   check_skew: slow core_clk skew 36.2 ps, limit 60 ps
   check_skew: fast core_clk skew 26.8 ps, limit 60 ps
   check_slvt: 8784 of 71336 standard cells are SLVT, 12.31%, limit 35%
   scan_shift: PASS

Lock was not applicable in the clean checkout, which has no locked copy beside it to compare with; the
working checkout's own runs passed it. Of the 353.8 mW, 329.4 mW is the SRAMs' (their Liberty power and
the specification's per-macro figures), and 5.3 mW is leakage. The drop is read with ideal supplies on
all 24 M9 pin shapes of each net, so the chip's own grid must stay within the remaining 1%. The DRC
deck ran on a sample of the windows, as the sign-off command draws them, and not on the whole die;
178,918 markers in the 15 rules that stock blocks also break were not judged. The bench caught 29 of
30 mutants over all modules and 19 of 20 in control logic, and covered 100% of lines and branches. The
two survivors change nothing at the ports: a level-2 row number in a walk that reads no bucket (the
macros are disabled in that slot), and a lost reset on the row combiner's done flag, which the second
cycle of the minimum core reset clears anyway.

Hold at the fast corner is +5.6 ps, against +12.6 ps in the run before, since the tree of this
placement has more levels (949 buffers and inverters against 797, latency 314 to 350 ps at the slow
corner). That margin is thin: flat timing at the chip can read hold inside a block a few picoseconds
worse. Placed core_clk WNS is -18.4 ps, global routing left no gcell edge short of tracks (187 edges
over their adjusted capacity, all with free tracks), and detailed routing left no marker. The
continuous integration steps, run on another clean checkout at 6 threads, passed all nine in 25
minutes.

RTL freeze
----------

No report of the whole runs called for an RTL change: every miss above was fixed in the grid, the
port buffers or the shift constraints. The RTL is frozen at commit d9e72a6, the RTL of the first full
pass. Its synthesized netlist has 56,713
cells and 10,984 registers. At 60% utilization and an aspect of 3:2 it gives a die and core of
492.48 x 328.32 um (161,691 um2), with no margin between them. Later RTL changes need a reason from
a report, a review or a failing test.

Hold margin for chip timing
---------------------------

Flat timing at the chip has read hold inside a block on this kit 4 to 6 ps worse than the block alone,
so the +5.6 ps of the first full pass was too thin to hand over. The 20 worst hold endpoints at the
fast corner of that build (``make timing-endpoints`` on the routed database) were all port inputs: 19
``pbus_in`` bits into the first packet bus stage and ``key_data[85]`` into the admission register. The
capture clock arrived 20 ps after the mean arrival that the input budgets count from, which the 5% early
and late derates account for, and none of these paths had a hold buffer:

.. code-block:: text

      5.8 ps  launch    port  capture 139.2  pbus_in[106] -> u_pbus_stage1.data_out[106]$_DFF_P_/D
      5.9 ps  launch    port  capture 140.0  pbus_in[137] -> u_pbus_stage1.data_out[137]$_DFF_P_/D
      6.3 ps  launch    port  capture 205.9  key_data[85] -> u_admit.item_key[85]$_DFF_P_/D

The deeper tree was not the cause: the capture arrivals of these registers were within 1.3 ps of the
build before (commit f91e2d5), and the macro clock pins lay inside the register spread at both corners
(206 to 223 ps against 199 to 225 ps at the fast corner). Nor was the placement repair. Routing took
up to 10 ps from the 15 ps hold margin of the global routes in both builds. In the build before, that
left a miss of 2.1 ps, so the routed repair ran and overshot to +12.6 ps; in the first full pass it
left +5.8 ps, above the routed margin of 5 ps, so the routed repair did nothing. The fix raises the
routed margin to 15 ps, the same as the earlier stages, so that the repair on extracted wires restores
what routing took. The global-route margin was not raised as well: a trial at 20 ps cost 25 ps of setup
(+10.7 ps at the slow corner) for 3 ps more hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (df7cb27)
     - Closing run (c2294ff)
   * - hold, fast corner, func and shift
     - +5.6 ps
     - +15.9 ps
   * - setup, slow corner, func
     - +34.4 ps
     - +34.4 ps
   * - hold buffers in the routed design
     - 4,320
     - 7,937 (3,617 added by the routed repair)
   * - core_clk skew, slow and fast
     - 36.2 ps, 26.8 ps
     - 36.2 ps, 26.8 ps
   * - standard cells
     - 71,336
     - 74,953

The added buffers sit mostly on scan shift paths between neighbouring flops, where launch and capture
arrive together and the 8 ps hold uncertainty sets the need. Placement is the same in both
builds, so the utilization that ``check-floorplan`` reads from the placed design stays at 61.1%; the
hold buffers come after it.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit c2294ff, at 8 threads, built the
level to GDS in 4 minutes and gave SIGNOFF PASS (27 passed) in 44.5 minutes in all, with every own
check passing. It wrote runs/signoff.csv, against which later whole runs are compared. The die area
goal of the locked limits (161,680 to 161,700 um2) passed at 161,691 um2. Lock was not applicable in
the clean checkout, faults and rebuilt had no entries yet at that commit, and record was written rather
than compared. The table gives the worst slack of each mode and corner from that run's report.json
(setup_slack_func_TT_ns and its kin). An earlier version of the table held typical and fast setup
figures that came from no sign-off run (func +147.7 and +189.8 ps, shift +4875.7 and +5039.9 ps); the
release run of ec770f6 read the same figures as below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +34.4
     - +40.5
   * - func
     - TT
     - +134.5
     - +25.6
   * - func
     - FF
     - +165.9
     - +15.9
   * - shift
     - SS
     - +4578.3
     - +40.5
   * - shift
     - TT
     - +4780.8
     - +25.6
   * - shift
     - FF
     - +4836.1
     - +15.9

.. code-block:: text

   SIGNOFF PASS classifier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   goals die_area_um2/min 1.6169e+05 (at least 1.6168e+05)
   drop/VDD 1.0163 % (at most 2), 7.11 mV at u_trie4.g_bank[2].u_ram.u_macro (94.382, 286.224)
   drop/VSS 1.0757 % (at most 2), 7.53 mV at u_trie1.g_bank[1].u_ram.u_macro (34.226, 41.904)
   total 354 mW on the run test=workload, mode func, corner TT
   check_slvt: 8783 of 74953 standard cells are SLVT, 11.72%, limit 35%
   check_skew: slow core_clk skew 36.2 ps, limit 60 ps
   own-checks: 6 passed, 0 failed

Worst setup endpoints at the slow corner and hold endpoints at the fast corner, func mode, from ``make
timing-endpoints`` on the routed database of the same commit and thread count (the flow's extraction
reads hold 0.4 ps kinder than the sign-off run). Launch and capture are the clock arrivals at the
registers, in ps:

.. code-block:: text

   setup slow core_clk
     35.2 ps  launch 325.9  capture 323.4  g_chan[4].u_channel.u_ram0.u_macro/rd_out[201] -> g_chan[4].u_channel.lane_match[1]$_DFF_P_/D
     35.9 ps  launch 336.9  capture 331.2  g_chan[1].u_channel.u_ram1.u_macro/rd_out[71] -> g_chan[1].u_channel.lane_match[2]$_DFF_P_/D
     36.2 ps  launch 323.4  capture 331.6  g_chan[1].u_channel.u_ram0.u_macro/rd_out[180] -> g_chan[1].u_channel.lane_match[1]$_DFF_P_/D
     40.3 ps  launch 324.1  capture 317.9  g_chan[6].u_channel.u_ram1.u_macro/rd_out[32] -> g_chan[6].u_channel.lane_match[2]$_DFF_P_/D
     40.5 ps  launch 321.7  capture 318.8  g_chan[7].u_channel.u_ram1.u_macro/rd_out[174] -> g_chan[7].u_channel.lane_perr[3]$_DFF_P_/D
   setup slow bus_clk
     79.5 ps  launch 202.3  capture    port  u_pbus_stage2.data_out[12]$_DFF_P_/QN -> pbus_out[12]
     85.1 ps  launch 202.4  capture    port  u_pbus_stage2.data_out[485]$_DFF_P_/QN -> pbus_out[485]
     92.6 ps  launch 202.0  capture    port  u_pbus_stage2.data_out[280]$_DFF_P_/QN -> pbus_out[280]
     94.2 ps  launch 202.4  capture    port  u_pbus_stage2.data_out[284]$_DFF_P_/QN -> pbus_out[284]
     94.3 ps  launch 202.8  capture    port  u_pbus_stage2.data_out[278]$_DFF_P_/QN -> pbus_out[278]
   setup slow apb_pclk
   4562.7 ps  launch    port  capture 133.6  apb_paddr[9] -> u_apb.prdata_reg[4]$_DFFE_PP_/D
   4564.5 ps  launch    port  capture 133.2  apb_paddr[9] -> u_apb.prdata_reg[2]$_DFFE_PP_/D
   4569.6 ps  launch    port  capture 133.9  apb_paddr[9] -> u_apb.prdata_reg[6]$_DFFE_PP_/D
   4575.5 ps  launch    port  capture 133.5  apb_paddr[9] -> u_apb.prdata_reg[3]$_DFFE_PP_/D
   4581.2 ps  launch    port  capture 133.7  apb_paddr[9] -> u_apb.prdata_reg[7]$_DFFE_PP_/D
   hold fast, all clocks
     16.3 ps  launch 140.3  capture 140.3  u_pbus_stage2.data_out[55]$_DFF_P_/QN -> u_pbus_stage2.data_out[57]$_DFF_P_/SI
     16.5 ps  launch 139.9  capture 139.9  u_pbus_stage2.data_out[492]$_DFF_P_/QN -> u_pbus_stage2.data_out[493]$_DFF_P_/SI
     16.8 ps  launch 140.3  capture 140.3  u_pbus_stage2.data_out[54]$_DFF_P_/QN -> u_pbus_stage2.data_out[55]$_DFF_P_/SI
     17.4 ps  launch 139.4  capture 139.2  u_pbus_stage2.data_out[341]$_DFF_P_/QN -> u_pbus_stage2.data_out[342]$_DFF_P_/SI
     17.7 ps  launch 213.9  capture 215.4  g_chan[6].u_channel.entry_copy[6]$_DFF_P_/QN -> g_chan[6].u_channel.entry_copy[4]$_DFF_P_/SI

The worst setup path starts at a bucket SRAM and ends at a lane's match register. Of its 574.6 ps
from clock edge to data, the SRAM's clock-to-output at the slow corner takes 239.8 ps (its typical view
derated by 10%), and eleven levels of logic, the lane compare and its reduction, take 334.8 ps, with
wire delay under 1 ps a stage. The launch clock arrives 46.6 ps later than the capture clock, which
costs as much as the setup time (26.0 ps) and the uncertainty (20 ps) together:

.. code-block:: text

     347.3  347.3   clock network delay (propagated)
     239.8  587.1 v g_chan[4].u_channel.u_ram0.u_macro/rd_out[201] (fakeram7_256x256)
      32.4  619.5 v _100336_/Y (OR2x2_ASAP7_75t_SL)
      29.3  648.8 ^ rebuffer13080/Y (INVx1_ASAP7_75t_SL)
     ...
       8.8  921.9 ^ _109394_/Y (INVx1_ASAP7_75t_SL)
     300.7  990.7   clock network delay (propagated)
     -20.0  970.7   clock uncertainty
      12.5  983.1   clock reconvergence pessimism
     -26.0  957.1   library setup time
      35.2   slack (MET)

Release 1.0
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of commit ec770f6, beside the
locked limits so that lock was judged, built the level to GDS and the views and gave SIGNOFF PASS with
the release bars, nothing open, in 63 minutes. Every own check passed after it. The routed database,
DEF and netlist are byte for byte those of the closing run of commit c2294ff, and the GDS holds the
same layout (it differs only in its header's date), so every figure of that run stands: setup +34.4
ps, hold +15.9 ps at the fast corner in both modes, IR drop 1.02% and 1.08%, 354.0 mW.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       21 of 21 items passed, 386 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, levels
   check_abstract: PASS
   check_timing_model: func SS: worst setup difference +0.7 ps at pbus_out[12] (block 57.9 ps, model 58.5 ps)
   check_timing_model: PASS
   own-checks: 8 passed, 0 failed

Rebuilt compared the committed abstract and the four Liberty models with those just built. Faults
planted the ten bench faults and the bad inputs of the rule, floorplan, scan, SLVT, skew (two),
four-state, router marker, equivalence, abstract and timing model checks, and each was caught. Record
held the main figures to runs/signoff.csv of commit c2294ff.

The drc check was run three more times on the closing run's GDS, whose layout the release GDS
equals, with ``--only drc --seed N`` for N = 2, 3 and 4, each with its own output folder. Each passed
on its 330 windows, so four draws made 1,320 window checks without a violation. The command does not
list the windows it draws, and a reading of the window files did not identify them reliably, so the
number of distinct windows covered was not counted; it is at most 1,320 of the 1,650.

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed; 180495 markers lie in 15 rules that stock blocks break too
   seed 3  PASS  drc  3 of 3 items passed; 178776 markers lie in 13 rules that stock blocks break too
   seed 4  PASS  drc  3 of 3 items passed; 180403 markers lie in 15 rules that stock blocks break too

Not run or not judged: antenna (the kit has no antenna rules), levels (no hardened block inside) and
frozen (nothing frozen) were not applicable. The markers in the rules that stock blocks also break
were not judged. The IR drop assumes ideal supplies at the M9 pins, and SRAM timing and power rest
on typical-only views. Flat timing of four instances at the chip was not run; the hold margin allows
for the 4 to 6 ps by which flat timing on this kit has read hold inside a block worse. The two mutant survivors of the first full pass
survive here too.

The continuous integration steps (``.ci/run`` with an empty home folder) passed 9 of 9 on another
clean checkout of commit ec770f6 at 6 threads, in 38 minutes, over the 30-minute aim: the routed step
alone took 17 minutes, most of it the timing audit behind the constrained and exceptions checks.

Release 1.1 change: counters clear on read
------------------------------------------

The change is made on the routed database of release 1.0 by ``flow/eco_counters.tcl`` (``make
eco1-layout``), which finds the counter, command, event and reset synchroniser registers by name and
adds the next-state logic of the clear in front of the 32 counter flops. The patched RTL is
synthesised only as the reference of the proof and of the sign-off run's equivalence check.

The first edit decoded the table 5 read in one NAND2x2 beside each counter and ran the release's
routed repair unchanged. The decode's inputs were the stored complements of ``started`` and
``op_table``, whose flops also drive the read data multiplexer. Two far loads on ``op_table[1]``
raised its output net to 21.9 fF and a 282 ps slew at SS, and the read data path lost 80 ps. The
extracted timing after routing read a worst setup slack of -45.3 ps (total -119.1 ps) and hold +16.3
ps, with two pins over their slew or capacitance limit:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4   21.9  281.7  174.7  518.0 ^ u_ops.op_table[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                                1025.2   data arrival time  (u_ops.cmd_read_data[25]$_DFFE_PP_/D)
                                 -45.3   slack (VIOLATED)

The repair then mended setup with one resize, but padded 883 hold ends that already met the 15 ps
margin narrowly (442 buffers, 154 resized cells) and moved released cells by 5.2 um in all, which the
frozen placement does not allow. The second edit decodes the read in one NOR3 and one NAND2x1 beside
``op_table[1]``, so that each command register output gains one small local load, and a BUFx4 beside
each counter drives its 17 gates. The repair keeps the release's margins, but moves no cell, changes
no clock tree and adds hold buffers only at ends that miss the margin (hook ``eco_repair``). After
routing the extracted timing read setup +34.9 ps and hold +16.3 ps with no pin over a limit, so the
repair changed nothing. The stage's own summary:

.. code-block:: text

   eco: 40 cells added, 48 fill cells taken out, 39 nets touched

Each new cell takes the nearest run of fill of one implant that leaves a site free at both ends, and
the flavour of that fill, so no new cell abuts a padded flop or breaks the implant rows. The 48 fill
and decap cells taken out left gaps that 107 new fill cells close. The stage takes about 25 s, and its
DEF and netlist were the same at 2 and 8 threads.

``make eco1-equiv`` proved the changed netlist equal to the patched RTL (exit 0), and all
ten own checks of ``make eco1-own-checks`` passed on the changed database. A sign-off run of the
release 1.1 configuration with ``--only logic,timing,layout,decks`` at 6 threads, before the patched
bench was in place, passed 22 checks in 43 minutes, among them equiv, rtl, frozen, slack, routing, drc
and lvs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added, removed, resized, moved (frozen)
     - 
     - 40, 0, 0, 0
   * - nets rerouted (frozen)
     - 
     - 81
   * - standard cells (flow report)
     - 74,953
     - 74,993
   * - setup, core_clk at SS (flow report)
     - +35.2 ps
     - +34.9 ps
   * - setup and hold, worst of all clocks (sign-off)
     - +34.4 ps, +15.9 ps
     - +34.4 ps, +15.9 ps
   * - core_clk skew at SS and FF (flow report)
     - 36.3 ps, 26.0 ps
     - 36.3 ps, 26.0 ps
   * - synthesised cells (sign-off size)
     - 56,713
     - 56,685
   * - wire length
     - 1,638,400 um
     - 1,638,700 um

The frozen check found no released cell moved or removed, the ports, pins, outline and clock trees
unchanged, and did not count the fill that gave way. The router took two nets beyond the 79 that the
edit touched or added.

Release 1.1
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of commit 5894b87, beside the
locked limits so that lock was judged, built both releases to GDS and views and gave SIGNOFF PASS for
both configurations with the release bars, nothing open, in 97 minutes. Every own check passed on
both routed databases. The release 1.0 routed database is byte for byte that of the release 1.0 run
of ec770f6, and the release 1.1 DEF and timing models equal those built in the working checkout.

.. code-block:: text

   SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed
   PASS  frozen       6 of 6 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       6 of 6 items passed, 327 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS classifier-eco1: 32 passed; not applicable: antenna, levels
   eco1-own-checks: 10 passed, 0 failed

The release 1.1 goals held the frozen figures to the bounds derived from the patch: cells added 40
(at most 40), cells moved 0 (none), nets rerouted 81 (at most 89), with none removed or resized.
Record held its figures to the rows of runs/signoff.csv written at commit 9801557. Its faults were the
four bench faults of the clear, the input hold bad input of the timing model check and a changed gate
in the changed netlist for the equivalence check, and each was caught. The proof of the changed
netlist against the patched RTL (``make eco1-equiv``, within ``eco1-own-checks``) exited 0.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1 run)
     - Release 1.1
   * - setup, func, SS / TT / FF
     - +34.4 / +134.5 / +165.9 ps
   * - hold, func and shift, SS / TT / FF
     - +40.5 / +25.6 / +15.9 ps
   * - setup, shift, SS / TT / FF
     - +4578.3 / +4780.8 / +4836.1 ps
   * - IR drop, VDD and VSS
     - 1.02%, 1.08%
   * - power, typical corner
     - 354.0 mW
   * - throughput, latency
     - 360.8 million keys/s, 17 cycles
   * - coverage, mutants (all, control)
     - 100% and 100%, 96.7% and 95%
   * - core_clk skew, SS and FF (own check)
     - 36.2 ps, 26.8 ps
   * - SLVT share (own check)
     - 11.72% of 74,993 cells
   * - DRC
     - 0 violations on 330 windows, 178,934 markers in rules that stock blocks break not judged

Not run or not judged: antenna (no antenna rules in the kit) and levels (no hardened block) were not
applicable. The release 1.1 layout was checked by DRC in the draw of each whole run only, with no
other seed. The IR drop assumes ideal supplies at the M9 pins, SRAM timing and power rest on
typical-only views, and flat timing of four instances was not run.

Continuous integration side by side
-----------------------------------

The routed step of CI had left the routing check to the whole sign-off run, so an unrouted net, an
open or a short did not fail CI. The steps now run side by side wherever one does not need another,
and the routing check is a sign-off run of its own beside constrained and exceptions and the other
routed groups. The flow keeps the 8 threads of ``make signoff``, so CI judges the same routed
database, and the other steps share the 7 threads left of 15. A step whose need failed is not run and
counts as failed, because its make would otherwise rebuild the flow beside the other steps. Makes now
run side by side on one build, so each writes the sums of a stage stamp to a file of its own before it
replaces the stamp.

``.ci/run`` on a clean checkout of commit 5894b87, with an empty home folder and the default budget
(CI_THREADS=15, FLOW_THREADS=8), passed all 14 steps in 1317 s (22 minutes, 22:00 with the installs),
within the 30-minute aim. The serial CI of release 1.0 had taken 38 minutes at 6 threads without the
routing check. Memory in use on the machine peaked at 23.4 GB, sampled every 15 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Needs
     - Starts after
     - Threads
     - Time (s)
   * - model
     - nothing
     - the start
     - 1
     - 4
   * - function (lock, design, bench, coverage, mutants)
     - nothing
     - the start
     - 4
     - 594
   * - place
     - nothing
     - the start
     - 8
     - 57
   * - flow (final, GDS, views)
     - place
     - place
     - 8
     - 173
   * - floorplan
     - place
     - place
     - 1
     - 101
   * - early
     - place
     - place, model
     - 2
     - 334
   * - routing
     - flow
     - flow
     - 4
     - 782
   * - constrained (constrained, exceptions)
     - flow
     - flow
     - 4
     - 1082
   * - routed (slack, structure, macros, grid)
     - flow
     - function
     - 4
     - 412
   * - rules, equivalence, own_checks
     - flow
     - floorplan, then each other
     - 1
     - 153, 27, 106
   * - eco, eco_equivalence
     - flow, then eco
     - early
     - 2
     - 267, 22

The longest chain is place, flow and constrained, 1312 s of the 1317. The timing audit behind
constrained and exceptions takes 18 minutes at 4 threads. The own checks of release 1.1 and the
sign-off run of its configuration are left to ``make signoff``; CI builds the change and proves its
netlist against the patched RTL.

The makes that share one build are kept apart only by the step order: each step starts once the
files it shares are built, and no lock stops two makes from writing the same target. A step started
out of that order, or a shared file changed under a running step, could rebuild a file beside
another make; this has not been seen, nor tried on purpose.

Release 1.2: the 1.55 GHz grade
-------------------------------

The grade lays out release 1.1's RTL afresh with the core clock at 645 ps, in release 1.1's outline and
pins (``make fast``, into build/fast). Its settings, flow/fast.tcl, are read after the release's; its
functional constraints are the release's at 645 ps with the key and result budgets at 261.9 and
322.5 ps.

Budget
~~~~~~

``make fast-budget`` lists the endpoint classes of release 1.0's routed database (rebuilt byte for
byte from commit 2215a52) whose setup slack at 690 ps is under 45 ps, the 45 ps that the grade takes
away (runs/fast_budget.txt). There are three classes and 11 endpoints, all from a bucket SRAM's read
data to a lane register of the same channel:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ps)
     - Data: SRAM, levels, cells + wires, setup
     - Clock term (ps) = skew + spread - credit
   * - ``u_ram0.u_macro`` to ``lane_match``
     - 4
     - +35.2
     - 239.8, 11, 330.3 + 4.5, 26.0
     - 34.2 = 2.4 + 44.2 (32.4 derate, 11.8 own) - 12.5
   * - ``u_ram1.u_macro`` to ``lane_match``
     - 6
     - +35.9
     - 239.8, 12, 326.4 + 5.5, 33.4
     - 29.0 = 5.7 + 44.0 (33.4 derate, 10.6 own) - 20.7
   * - ``u_ram1.u_macro`` to ``lane_perr``
     - 1
     - +40.5
     - 239.8, 8, 323.2 + 13.4, 23.0
     - 30.1 = 3.0 + 42.5 (32.0 derate, 10.5 own) - 15.3

The skew is that of the mean of the early and late arrivals at the two clock pins. The spread is half
the early-late difference at each pin, summed: the 5% derates, and the timer's own early and late
delays (about 11 ps), which remain when every derate is taken off. The credit is the reconvergence
credit of the shared tree. Launch and capture part after the third of twelve levels of a tree of 310
to 345 ps, so nearly all of the spread stands apart; rebalancing the arrivals could gain at most the
2.4 to 5.7 ps of skew. The budget therefore had to come from sharing the tree.

Layout runs
~~~~~~~~~~~

Each run is the whole flow at 8 threads from synthesis at 645 ps (about 2.5 minutes to the final
database), flow timing on extracted wires; the worst classes of each are in runs/fast_stock_tree.txt
and runs/fast_planned_tree.txt.

.. list-table::
   :header-rows: 1

   * - Run (flow settings)
     - Setup SS after the tree / global route / final (ps)
     - Hold FF (ps)
     - core_clk latency SS (ps), skew
     - Cells, SLVT, hold buffers
     - Decision
   * - A: release settings at 645 ps, stock tree
     - -44.3 / +0.9 / +10.2
     - +16.9
     - 298.0 to 333.8, 35.8
     - 77,145, 13.9%, 9,585
     - the lane paths bind: +10.2 ps, clock term 41.8 ps
   * - B: A with each bucket SRAM's lane registers moved onto the SRAM's leaf after the tree
     - -34.8 / +15.6 / +27.6
     - +17.7
     - 299.3 to 340.9, 41.6
     - 77,650, 11.3%, 10,045
     - taken; the lane paths' clock term falls to about -5 ps and they leave the worst list
   * - C: B with the tree aimed at 50 ps edges at the registers (fewer levels)
     - -40.3 / +15.3 / +22.2
     - +17.6
     - 285.7 to 330.7, 45.0
     - 76,352, 15.9%, not counted
     - not taken: 13 ps less insertion, but slower edges cost 5 ps of setup and 3 ps of skew
   * - D: B with each shared leaf buffer a BUFx16f midway between the SRAM's clock pin and its lane
       registers
     - -34.9 / +18.6 / +27.7
     - +17.7
     - 299.3 to 350.0, 50.7
     - 79,823, 17.2%, 12,194
     - taken, but a repair at the global routes hung an AND2 on ``key_valid`` beside its port buffer
   * - E: D with a buffer on every signal port and each port net kept from the repairs
     - -77.8 / -26.0 / -11.8
     - +18.3
     - 305.8 to 341.5, 35.7
     - 78,836, 13.3%, 10,313
     - not taken: the extra buffer on every port and the kept port nets cost 40 ps
   * - F: D with the ports on which a repair hung logic buffered again after the repairs of the tree
       and global-route stages (one port, at the global routes)
     - -34.9 / +14.4 / +29.3
     - +17.6
     - 298.3 to 350.4, 52.1
     - 79,858, 17.2%, 12,228
     - taken (release 1.2)

The first sign-off run of B (all groups, commit 73dc4ca) passed every check of the layout but found
the clock pin slew at the lane registers of channel 8 at 59.85 ps at TT, against the limit of 60: the
tree builder had placed each SRAM's leaf buffer beside the SRAM's clock pin, up to 100 um from the lane
registers that B hung on it. D moves that buffer midway and makes it a BUFx16f; the worst clock pin
slew at TT falls to about 44 ps by the project's own reading (build/fast, commit bd356c6). The SRAMs'
clocks then arrive up to 15 ps later, which raised the skew by 9 ps and the hold buffers on the SRAM
inputs by 2,149. The same run found two faults whose make target took a path and a pin comparison that
did not print the difference it found; both were mended, and a faults run caught all 15. A check of
the clock and electrical groups on D then found ``key_valid`` meeting an AND2 beside its port buffer,
which a repair at the global routes had hung there; E and F are the two answers tried.

Worst paths of F, flow timing (runs/fast_planned_tree.txt, 16 endpoints under 40 ps in 8 classes): a
scan input into a channel's address register (+29.3 ps, port budget of 45%), a trie SRAM to its entry
range and error registers (+29.9 and +30.8 ps), and the bucket SRAM to lane match classes (+31.4 and
+32.8 ps, clock terms 8.6 and 6.6 ps where run A had 41.8 and 31.0). No useful skew was used, and
neither the RTL nor the sizing and threshold choices of the compare cone were set by hand. In run A
the synthesis at 645 ps had already given the compare cone 301.2 ps of cells and wires, where release
1.0 has 334.8.

Release run
~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of commit 4575627, beside the
locked files so that lock was judged, built all three releases to GDS and views in 149 minutes. It gave
SIGNOFF PASS for release 1.0 (31 passed) and release 1.1 (32 passed) with the release bars, and every
own check passed on the three routed databases (8, 10 and 12). For release 1.2 every check passed but
faults, none of whose 15 faults ran: the disk filled as the sign-off command copied the project for
them ("No space left on device"). Old build folders of earlier runs were removed (42 GB), and the
grade's whole sign-off run was repeated on the same build of the same checkout with the release bars,
as ``make signoff`` runs it: SIGNOFF PASS, nothing open, in 39 minutes. Release 1.0's routed
database is byte for byte that of the release run of 5894b87, release 1.1's DEF that of the same run,
and release 1.2's DEF and views equal those built in the working checkout.

.. code-block:: text

   SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, levels
   own-checks: 8 passed, 0 failed
   SIGNOFF PASS classifier-eco1: 32 passed; not applicable: antenna, levels
   eco1-own-checks: 10 passed, 0 failed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS classifier_fast: 32 passed; not applicable: antenna, levels
   fast-own-checks: 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Release 1.2
   * - setup, func, SS / TT / FF
     - +30.3 / +122.0 / +151.5 ps
   * - hold, func and shift, SS / TT / FF
     - +36.6 / +23.2 / +15.0 ps
   * - setup, shift, SS
     - +4600.8 ps
   * - clock pin slew at TT, core skew (sign-off figure)
     - 44.6 ps, 47.3 ps
   * - IR drop
     - 1.12%
   * - power, typical corner, workload at 645 ps
     - 366.6 mW
   * - throughput, latency
     - 386.0 million keys/s, 17 cycles
   * - coverage, mutants (all, control)
     - 100% and 100%, 96.7% and 95%
   * - core_clk skew, SS and FF (own check)
     - 52.4 ps, 41.6 ps
   * - SLVT share (own check)
     - 17.16% of 79,858 cells
   * - hold buffers in the routed design
     - 12,228
   * - DRC
     - 0 violations on 330 windows; two more draws on the same layout (seeds 2 and 3) found no violation

Not run or not judged: antenna (no antenna rules in the kit) and levels (no hardened block) were not
applicable. The IR drop assumes ideal supplies at the M9 pins, SRAM timing and power rest on
typical-only views, and flat timing of four instances was not run.

Continuous integration of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI has the cores for one full-size layout at the thread count of ``make signoff``, and another thread
count would change a release's routed database. It now lays out and judges release 1.2 in place of
release 1.0: place, flow, floorplan, early, routing, constrained, routed (slack, structure, macros,
grid), rules, equivalence and the grade's own checks, the locked bench on its routed netlist among
them. Lock, design and bench run for all three configurations (function, function_releases with
release 1.1's design and bench, function_fast). Release 1.0's layout, release 1.1's change of it, the
pin comparison with release 1.1 and the whole sign-off runs are left to ``make signoff``.

``.ci/run`` on a clean checkout of commit 4575627, with an empty home folder and the default budget
(CI_THREADS=15, FLOW_THREADS=8): all 15 steps passed in 1301 s (22 minutes, 1303 s with the installs),
within the 30-minute aim. The grade's repeated sign-off run (8 threads, its DRC and faults) still ran
beside CI for CI's first 15 minutes, so the times are upper bounds of CI alone. The longest chain is
place, flow and constrained, 1293 s; memory in use on the machine peaked at 31.9 GB, sampled every 15 s
with that run beside. Against the CI of release 1.1 (1317 s), the flow step took 289 s where release
1.0's took 173 s, with the other run beside it, and the bench runs of releases 1.1 and 1.2 add 229 s on
the function threads after the mutants. In CI the pin comparison after the pin stage is left out with a
line that says so, since release 1.1 is not built there.

.. code-block:: text

   ci:   model            passed      5 s
   ci:   function         passed    525 s
   ci:   sources          passed      1 s
   ci:   function_releases passed    109 s
   ci:   function_fast    passed    120 s
   ci:   place            passed     64 s
   ci:   flow             passed    289 s
   ci:   floorplan        passed     97 s
   ci:   early            passed    297 s
   ci:   routing          passed    683 s
   ci:   constrained      passed    940 s
   ci:   routed           passed    353 s
   ci:   rules            passed    131 s
   ci:   equivalence      passed     25 s
   ci:   own_checks       passed    328 s
   ci:   whole                     1301 s
   15 passed, 0 failed

Release 1.3: the grade's production layout
------------------------------------------

Release 1.3 lays out release 1.1's RTL afresh at 645 ps in release 1.2's outline, macro field and pins
(``make fast2``, into build/fast2), with hold cells recovered at their causes and spare cells for
metal-only fixes. Its settings, flow/fast2.tcl, are read after the grade's. Synthesis gives the same
netlist as release 1.2's, byte for byte.

Hold-cell budget
~~~~~~~~~~~~~~~~

``make hold-cells`` follows every hold cell (instances ``hold*``) from the first of a chain to the
pins where the chain ends, and takes the chain's class from the first register, macro or port that
those pins reach through at most four levels of logic (runs/fast2_hold_budget.txt, release 1.2's
routed database built from commit 0ae4d76). Release 1.2 has 12,228 hold cells (8,713 BUFx2, 3,507
BUFx4 and 8 BUFx3, 993.8 um2) in 7,582 chains:

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Cells
     - um2
     - Mean clock arrival, fast corner, launch early / capture late (ps)
   * - scan link (flop to the next flop's SI)
     - 4,127
     - 5,443
     - 433.2
     - 191.9 / 221.1
   * - SRAM write data
     - 1,820
     - 4,124
     - 341.8
     - 192.6 / 233.6
   * - SRAM address and control
     - 284
     - 834
     - 71.1
     - 195.1 / 231.4
   * - register D input
     - 1,349
     - 1,825
     - 147.4
     - 193.3 / 222.0

221 scan chains (496 cells) reach register D or write-data pins too and are counted as scan links.
Two causes stand out. Of the scan links, 67% of those whose two flops hang on different leaves of the
tree needed hold cells, and 1.5% of those on one leaf: the nominal skew of both groups lies within
5 ps, and what they miss is the derate on the part of the tree that they don't share (about 29 ps
between late capture and early launch). Of the write data, 96.5% of the cells (3,980) are launched by
entry copy bits, 97 by ``write_clear`` and 33 by ``op_lane_low``; the macros' clock pins take their
edge 19.3 ps after the launching flops on average, 48.2 ps derated. The margin of the repairs was set
from release 1.2's routed hold: +15.2 ps in the flow's own timing (bus_clk) against +15.0 ps at
sign-off, so a routed margin of 11 ps and 12 ps at the earlier stages.

Layout runs
~~~~~~~~~~~

Each run is the whole flow at 8 threads from synthesis (C to F at 4 threads, C to the global routes
only), flow timing on extracted wires. Cell area is that of the standard cells without tap, fill and
decap, the spare cells included, as sign-off counts it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells, cell area (um2)
     - Hold cells, um2
     - Setup SS / hold FF (ps)
     - core skew SS (ps)
     - Decision
   * - release 1.2
     - 79,858, 10,520.3
     - 12,228, 993.8
     - +29.3 / +15.2
     - 52.1
     -
   * - B: delay cells HB1xp67 to HB4xp67 freed for hold repair, margins 12 and 11 ps
     - 78,142, 10,260.3
     - 9,586, 610.1
     - +14.2 / +11.4
     - 44.7
     - taken; 3,831 of the hold cells come from the routed repair
   * - C: B with the chains in leaf order and the entry copy's clock gate on the macros' branch
     - 70,509 at the global routes
     - 3,154, 222.0
     - +10.4 / +12.1
     - 131.3
     - not taken: the macros end the tree, so the gate's own level put channel 11's entry copy at
       436.5 ps, and the longer nets above the macros made channels 10 and 11's macros 40 to 50 ps later
   * - D: B with the chains in leaf order
     - 72,407, 9,896.0
     - 4,899, 331.5
     - +14.1 / +14.1
     - 52.9
     - taken: links between leaves fall from 6,139 to 1,635, scan-link hold cells from 5,443 to 685
   * - E: D with a delay cell after each write-data register whose every write-data pin misses hold
     - 72,130, 9,874.5
     - 4,680, 322.1
     - +16.1 / +13.4
     - 51.0
     - taken: 509 delay cells after 1,560 registers
   * - F: D with a hold margin of 15 ps before routing
     - 72,746, 9,928.7
     - 5,236, 353.2
     - +23.2 / +14.3
     - 48.1
     - not taken: the routed repair added as many cells, and the earlier ones were larger
   * - G: E with the spare cells
     - 73,468, 9,992.6
     - 5,569, 361.5
     - +3.1 / +11.6
     - 61.8
     - not taken: left to pick its cells, the tree builder took RVT buffers, 55 to 80 ps slower at SS
   * - H: G with the tree's cells named (SLVT buffers)
     - 72,687, 9,959.4
     - 4,807, 335.0
     - +15.9 / +12.0
     - 51.6
     - taken (release 1.3)

The lane select and clear registers need no delay at their outputs: after the tree, their best
write-data pin met the margin with 15 to 100 ps to spare, so only entry copy bits take the delay. The
routed change of run H (``flow/eco_routed.tcl``, the shift constraints and then the functional ones)
found no end under the routed margin and added no cell.

Hold cells of run H by class (``make fast2-own-checks``, build/fast2/checks/hold_cells.txt):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 cells, um2
     - Release 1.3 cells, um2
   * - scan link
     - 5,443, 433.2
     - 1,678, 125.8
   * - SRAM write data
     - 4,124, 341.8
     - 1,426, 99.1
   * - SRAM address and control
     - 834, 71.1
     - 536, 39.7
   * - register D input
     - 1,825, 147.4
     - 1,167, 70.4
   * - all
     - 12,228, 993.8
     - 4,807, 335.0

The scan-link class of run H holds 589 HB4xp67 delay cells after entry copy bits, whose nets carry the
next flop's SI as well (597 chains reach both classes), so the write data's share is larger than its
row shows.

Sign-off runs of the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of run H (build of commit e8ff3f4's flow, 8 threads, 42 minutes) passed 30
checks and failed two. The record check failed because runs/signoff.csv had no row for
classifier_fast2 yet. Two of the 16 faults failed: while the run was in its faults, a make of the
pictures rebuilt the whole layout from synthesis, because the comment of the spare-cell settings had
changed after run H was built. The rebuilt DEF was byte for byte run H's, but the views were then
older than the routed database (the timing-model fault's check refuses that), and the hold-cell
fault's plant, which moved every delay cell to BUFx4, left 479.9 um2 of hold cells, under the limit.
After ``make fast2`` wrote the views again (byte for byte the committed ones), a faults run caught 15
of 16; the hold-cell plant now moves every hold cell to BUFx6f (700.9 um2), and the next faults run
caught it too. A ``--record`` run on the groups that give the recorded figures wrote release 1.3's
rows into runs/signoff.csv.

.. code-block:: text

   PASS  goals        6 of 6 items passed
         cell_area_um2 : 9959.4 (at most 10200)
         power_mw : 365.7 (at most 366.6)
   PASS  slack        setup/func/SS : 0.020792 ns, g_chan[2].u_channel.op_lane_low[0] to u_ram1 wd_in[57]
                      hold/func/FF : 0.011886 ns, u_pbus_stage2.data_out[511] to data_out[484]/SI
   PASS  clocks       slew/func/TT : 47.267 ps (at most 60)
   PASS  structure    7 of 7 items passed (0 [[allow]] names that match no finding)
   PASS  frozen       ports, pins, pin_order, outline: 0 changes against release 1.2's DEF
