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
