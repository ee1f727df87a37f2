Chabahar-CLS chip integration
=============================

The chip holds four classifiers, one for each upstream packet pipe, and routes its own signals over
them. Each instance is the hard block ``classifier``, 492.48 x 328.32 um, closed flat on ASAP7 with
40 SRAM macros and 74,953 placed cells (without taps, fill and decaps). This manual gives what the
chip needs to place, feed, clock, route over, test and time the block. Ports, registers and the
effect of each reset are specified in "Chabahar-CLS interface specification", and the floorplan
behind the pin positions in "Chabahar-CLS design plan", section Floorplan.

Unless a figure names another source, it comes from the clean-checkout run of commit c2294ff
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``), and clock insertion delays from ``make
clock-insertion`` on that run's routed database. The release run of commit ec770f6 (``make signoff SIGNOFF_FLAGS=--release``)
rebuilt the same routed database byte for byte, so the figures hold for release 1.0.

Release 1.1
-----------

Release 1.1 changes one function: a read of table 5 now clears the parity-error and malformed
counters in the cycle in which it samples them ("Chabahar-CLS interface specification", section
Commands). Software that polls the counters adds up the counts it reads. In release 1.0 the counters
cleared only on core reset. Ports, command timing and every other function are as in release 1.0.

The layout of release 1.1 is that of release 1.0 with 40 cells added in place of fill beside the
counters and 81 nets routed again. No released cell moved, and the outline, pins, supply pins, clock
trees and reserved tracks are those of release 1.0. The abstract ``views/1.1/classifier.lef`` is
byte for byte ``views/classifier.lef``, and ``make check-rules`` found every reserved track clear on the
changed database.

The timing models ``views/1.1/classifier_<mode>_<corner>.lib`` differ from release 1.0 in two ways.
Their input hold arcs are raised so that they are never kinder than the block, as described in `Input
hold of the timing models`_, by up to 9.81 ps at SS and 7.75 ps at FF. The other arcs move by the
change's wiring, by at most 0.05 ps, and the minimum period of ``core_clk`` at SS by 0.33 ps. The
model area grows by 3.66 um2, the 40 new cells. ``python3 scripts/compare_views.py views views/1.1``
lists the changes of each model:

.. code-block:: text

   compare_views: classifier.lef: 0 of 17918 lines differ
   compare_views: classifier_func_SS.lib: area: 1 arcs changed, largest change +3.66 at cell (area)
   compare_views: classifier_func_SS.lib: hold_rising: 1510 arcs changed, largest change +9.81 at apb_pstrb[1] (fall_constraint)
   compare_views: classifier_func_SS.lib: max_clock_tree_path: 1 arcs changed, largest change +0.01 at bus_clk (cell_rise)
   compare_views: classifier_func_SS.lib: min_pulse_width: 1 arcs changed, largest change +0.02 at core_clk (fall_constraint)
   compare_views: classifier_func_SS.lib: minimum_period: 4 arcs changed, largest change +0.33 at core_clk (fall_constraint)
   compare_views: classifier_func_SS.lib: rising_edge: 796 arcs changed, largest change +0.05 at scan_out[4] (cell_fall)
   compare_views: classifier_func_SS.lib: setup_rising: 1062 arcs changed, largest change -0.05 at pbus_in[295] (fall_constraint)

The models of the shift mode change in the same way, and those of the FF corner by at most 0.03 ps
outside the hold arcs. The figures of this manual that come from release 1.0 hold for release 1.1
unless this section says otherwise: the clock insertion report is the same to its last digit, and setup
and hold slack at sign-off are the same (+34.4 ps at SS, +15.9 ps at FF).

Release 1.2
-----------

Release 1.2 is a faster grade of release 1.1: the core clock ``core_clk`` runs at 645 ps (1.55 GHz)
in place of 690 ps. The packet bus clock (741 ps) and the APB clock (10 ns) are the chip's and are
unchanged, and so is the function, which is release 1.1's. The grade is a layout of its own, from
synthesis at 645 ps, and drops into the place of release 1.1 on the chip.

What the chip sees unchanged:

- The abstract ``views/1.2/classifier.lef`` is byte for byte ``views/1.1/classifier.lef``: outline,
  signal pins with their shapes, layers and order, VDD and VSS pins on M9, and every reserved M6 and
  M7 track open. ``python3 scripts/compare_views.py`` reports 0 of 17918 lines different.
- Ports, function, command timing, latency (16 cycles plus the key's slots) and the scan chains'
  ports and clocks.
- The port budgets of the packet bus (330 ps in and out at 741 ps) and of APB (4.5 ns), and the
  budgets' rule: they count from the mean clock arrival at the block's registers.

What differs:

- The core clock's period and with it the key and result budgets: inputs 261.9 ps (40.6% of
  645 ps) and outputs 322.5 ps (50%), in place of 280 and 345 ps. Every other functional port on
  ``core_clk`` keeps 45% of the period.
- Clock insertion. The grade's tree is its own, with each bucket SRAM and the lane registers that
  read it on one leaf. The mean insertion at the port registers, nominal delays on extracted wires
  (the clock insertion report of ``make fast`` on the build of commit aa4c61d, against release 1.1's):

  .. list-table::
     :header-rows: 1

     * - Clock, corner
       - Release 1.2 (ps)
       - Release 1.1 (ps)
     * - core_clk, SS
       - 306.5
       - 315.8
     * - core_clk, FF
       - 204.0
       - 208.2
     * - bus_clk, SS
       - 210.6
       - 201.5
     * - bus_clk, FF
       - 145.0
       - 139.2
     * - apb_pclk, SS
       - 103.2
       - 134.0
     * - apb_pclk, FF
       - 71.1
       - 90.7

  The chip balances its clocks to these figures; the packet bus, whose neighbour's registers sit
  outside the block, sees its clock 9.1 ps later at SS than in release 1.1, and the APB registers
  theirs 30.8 ps earlier.
- The timing models ``views/1.2/classifier_<mode>_<corner>.lib`` are written from the grade's routed
  database at 645 ps, one session a corner and with no driving cell on the clock ports, and their
  input hold arcs are raised as release 1.1's are, never kinder than the block behind any buffer or
  inverter of the kit (`Input hold of the timing models`_), by up to 10.22 ps at SS and 8.59 ps at
  FF (``pbus_in[280]``). Their tables lie on other indices than
  release 1.1's, so they were not compared arc by arc with release 1.1's; the project's model check
  held each against the block's own timing at its ports, within 0.8 ps for setup and hold.
- The GDS, netlist, SPEF and resolved constraints are the grade's, in ``build/fast/flow/final/`` and
  ``build/fast/views/`` (``make fast``).

The figures of this manual that come from release 1.0 hold for release 1.2 where this section does
not say otherwise, except the slack, skew, IR drop and power figures, which the README gives for the
grade.

Release 1.3
-----------

Release 1.3 is the production layout of the 1.55 GHz grade. It has release 1.2's function, clocks and
port budgets, is laid out afresh from synthesis at 645 ps with far fewer hold cells, and carries spare
cells for changes in metal alone. It drops into release 1.2's place on the chip.

What the chip sees unchanged:

- The abstract ``views/1.3/classifier.lef`` is byte for byte ``views/1.2/classifier.lef`` (and so
  release 1.1's): outline, signal pins with their shapes, layers and order, supply pins and the
  reserved M6 and M7 tracks. The pins are compared with release 1.2's routed DEF right after the pin
  stage, 1,412 signal pins with 0 differences.
- Ports, function, port budgets, latency, and the scan chains' ports, clocks, count and lengths.

What differs:

- Clock insertion. The tree is built from named SLVT buffers. The mean insertion at the port
  registers, nominal delays on extracted wires (the clock insertion report of ``make fast2`` on the
  build of commit e8ff3f4, against release 1.2's):

  .. list-table::
     :header-rows: 1

     * - Clock, corner
       - Release 1.3 (ps)
       - Release 1.2 (ps)
     * - core_clk, SS
       - 289.2
       - 306.5
     * - core_clk, FF
       - 189.6
       - 204.0
     * - bus_clk, SS
       - 197.3
       - 210.6
     * - bus_clk, FF
       - 133.9
       - 145.0
     * - apb_pclk, SS
       - 106.7
       - 103.2
     * - apb_pclk, FF
       - 72.6
       - 71.1

  The core and packet bus clocks arrive 11 to 17 ps earlier than in release 1.2, and the APB clock
  1.5 to 3.5 ps later, so a chip balanced to release 1.2 must be balanced again.
- The timing models ``views/1.3/classifier_<mode>_<corner>.lib`` are written from release 1.3's
  routed database, one session a corner, with the input hold arcs raised as release 1.2's, by up to
  10.05 ps at SS and 8.89 ps at FF (``pbus_in[229]``).
- The order of the flops inside each scan chain. The chains keep their ports, flops, first and last
  flop and lengths, but the flops between the ends follow the clock tree's leaves, so test patterns
  must be generated from release 1.3's netlist.
- 780 spare cells in 64 clusters, listed below. They are tied off and take no part in the function.
- The GDS, netlist (with the spare cells), SPEF and resolved constraints are release 1.3's, in
  ``build/fast2/flow/final/`` and ``build/fast2/views/`` (``make fast2``).

Spare cells
~~~~~~~~~~~

Each cluster holds the gates that a change of a condition or a new status bit needs, one tie cell
that holds every spare input low, and one or four non-scan flops. The spare flops are outside the
scan chains, because the chains are stitched before placement and a spare flop used for a new
function must not break a chain. The gates are held by dont_touch, the flops are not, and every spare
is found by its name (``spare_*``). The clusters are drawn over the units in
runs/images/classifier_fast2_spares.png.

.. include:: spare_cells.rst

Release 1.4
-----------

Release 1.4 adds one function for software: ``STATUS`` bit 2 (``ERROR``) is set by every APB transfer
that ends with ``apb_pslverr`` and cleared as a ``STATUS`` read ends, so software that polls ``STATUS``
sees an error that a bus bridge dropped ("Chabahar-CLS interface specification", sections Registers and
Error flag). The flag clears while the APB reset is held, at the ``apb_pclk`` edges of that reset, so
``apb_pclk`` must run during an APB reset, and its value is unknown from power-up until then. Core reset
leaves it.

The change is made in metal alone on release 1.3's routed database, with seven of its spare cells
(cluster ``apb_0``, table below). Release 1.4 takes release 1.3's place on the chip.

What the chip sees unchanged:

- The abstract ``views/1.4/classifier.lef`` is byte for byte ``views/1.3/classifier.lef``. Cells, fill,
  supply grid (every shape, M1 and M2 rails and M5 straps included), V5 and M6 to M9 with their vias, the
  reserved M6 and M7 tracks and the clock trunks are release 1.3's. Only wires and vias on M1 to M5 and V1
  to V4 of 16 nets differ.
- Ports, port budgets, command timing, latency, the other ``STATUS`` bits and the core side. Clock
  insertion is release 1.3's to 0.1 ps: the APB leaf that clocks the new register was routed again, and
  its 25 other sinks moved by at most 0.9 ps.
- The scan chains: ports, order and lengths. The new register is a spare flop outside the chains, so its
  state and the gates in front of it are not observed by scan patterns, and the ``STATUS`` read path
  through it is tested only functionally. Test patterns generated from release 1.3's netlist apply
  unchanged.

What differs, from ``make eco2-paths`` on the build of commit 1a1596a (slow corner for setup, fast for
hold, extracted wires):

.. list-table::
   :header-rows: 1

   * - Port
     - Change
   * - ``apb_pready``
     - Clock-to-output 67.7 ps later at SS and 23.9 ps later at FF, because the net in front of its output
       buffer now also reaches the spare cluster, 18 um away
   * - ``apb_pslverr``
     - Clock-to-output 35.9 ps later at SS and 14.2 ps later at FF, for the load of one spare inverter on
       the register's output
   * - ``apb_prdata[2]``
     - Unchanged. The register now takes the flag on a ``STATUS`` read
   * - ``apb_pwrite``, ``apb_paddr[11:2]``
     - New paths to the flag and to bit 2 of the read data register. Setup slack is 24 to 27 ps smaller
       and still over 4.5 ns. Hold at ``apb_pwrite`` is +54.9 ps (+74.3 in release 1.3)

The timing models ``views/1.4/classifier_<mode>_<corner>.lib`` are written from release 1.4's
database as release 1.3's are, with the input hold arcs raised in the same way and checked against every
kit driver and the ideal edge. The GDS, netlist, SPEF and resolved constraints are in
``build/eco2/final/`` and ``build/eco2/views/`` (``make eco2``).

Spare cells of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven cells of cluster ``apb_0`` are in use, and 709 spare cells (640 gates, 69 flops) remain free
for later changes. The map runs/images/classifier_eco2_spares.png marks the used cells.

.. include:: spare_cells_1.4.rst

Compact derivative
------------------

Release 2.0 is laid out for a chip that places four classifiers, each in at most 90% of release 1.3's
area. It carries release 1.4's function (the counters cleared on read and ``STATUS.ERROR``), ports, port
budgets, clocks, layers, reserved M6 and M7 tracks, supply pins on M9, pin sides and the order of the
pins along each edge. It is synthesized and laid out afresh, so its abstract, pin positions, timing
models and netlist are its own, and release 1.4 stays the part for the present chip.

Two faults of the table handshake are mended in release 2.0 and stand in releases 1.0 to 1.4. In those
releases a ``COMMAND`` transfer can hang with ``apb_pready`` low until an APB reset, when the command tag
reaches the core's synchroniser a core cycle after the request; the chance grows with the skew between
the two wires (14 of 400 commands at 30 ps in the unit bench of the pair). Software that drives them
should bound each ``COMMAND`` transfer and free the bus with an APB reset, after which it cannot tell
whether the command took effect. In releases 1.1 to 1.4 a table 5 read cut by an APB reset loses its
counts. In release 2.0 a table 5 read whose transfer an APB reset cuts before it ends leaves its counts
for the next read ("Chabahar-CLS interface specification", section Commands), so software that adds up
the counts of the reads it receives counts every event once.

The outline is 467.802 x 311.040 um (145,505 um2), against release 1.4's 492.480 x 328.320 um. The
macro rows keep their height. The middle row stands 0.48 um north of the centre, so the south channel
is 30.00 um high and the north one 29.04 um, and the spine is 20.37 um wide. The figures below are from
the working build of commit 8d1ba62 at 8 threads (``make compact``), whose routed DEF equals that of
the release run named in the README.

.. include:: pins_2.0.rst

Each bus keeps two M4 or M5 tracks between neighbours except at three places, where the pin placer
keeps pins off the macro edges and sets two neighbours one M4 track apart: ``pbus_in[0]`` and
``pbus_in[1]`` (y = 84.108 and 84.156 um), ``pbus_in[272]`` and ``pbus_in[273]`` (198.108 and 198.156
um), and on the east edge ``pbus_out[270]`` and ``pbus_out[271]`` (113.868 and 113.916 um) besides
``result_valid`` and ``result_ready``, which release 1.3 also has one track apart. All of them routed
without a router marker.

Clock insertion from the clock port to the registers, nominal delays on extracted wires
(``make compact-run-clock-insertion``; release 1.4 from its release run):

.. list-table::
   :header-rows: 1

   * - Clock, corner, sinks
     - Release 2.0, mean (min to max) ps
     - Release 1.4, mean (min to max) ps
   * - ``core_clk`` SS, port registers
     - 286.0 (274.5 to 303.0)
     - 289.2 (281.6 to 306.8)
   * - ``core_clk`` SS, all registers
     - 290.1 (266.5 to 316.7)
     - 296.0 (278.6 to 323.8)
   * - ``core_clk`` FF, port registers
     - 191.9 (182.2 to 201.6)
     - 189.6 (184.5 to 198.9)
   * - ``bus_clk`` SS, all registers
     - 207.7 (198.3 to 211.8)
     - 197.3 (193.9 to 199.9)
   * - ``bus_clk`` FF, all registers
     - 139.0 (132.7 to 144.5)
     - 133.9 (130.1 to 138.4)
   * - ``apb_pclk`` SS, all registers
     - 118.6 (117.0 to 119.8)
     - 106.7 (105.5 to 107.8)
   * - ``apb_pclk`` FF, all registers
     - 82.5 (79.9 to 84.1)
     - 72.6 (71.3 to 73.7)

The port arcs of the committed timing models, at the first point of each table (sharpest edge,
lightest load), largest of each port group, against release 1.4's (``make compact-tables``, which
writes these tables and the pin table above):

.. include:: port_arcs_2.0_SS.rst

.. include:: port_arcs_2.0_FF.rst

``STATUS.ERROR`` is an ordinary register of the APB completer in release 2.0 (``u_apb.error_flag``),
cleared synchronously as in release 1.4, and it is on a scan chain: 10,983 flops are on the 32 chains,
three more than release 1.4's, whose flag is a spare flop off the chains (the flag, the two answer flags,
the answer strobe and the restore flag, less the two flops of the tag's old synchroniser). The scan ports, clocks and the
chain count are release 1.4's, and the chain lengths differ by at most one. Test patterns are generated
from release 2.0's own netlist.

The supply grid is release 1.3's with the M8 straps half a pitch (5.12 um) further north, so that no
M8 pair ends at the north edge, where the north pins cut the spine's M5 straps short.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has release 1.3's 64 clusters with release 1.3's mixes, 786 spare cells: the command
engine's two clusters and the APB completer's one hold the register mix (four AO22 and four flops), the
other 61 the logic mix. Each centre is a register of its unit, taken one at a time as the one that
brings the most of the unit's registers not yet within 45 um (the 50 um reach less 5 um for a
cluster's spread and legalisation) on the placement at their insertion. Each unit first got the fewest
clusters that bring 90% of its registers so within reach, and the 10 clusters left went one at a time
to the unit with the smallest share. On the routed design the own spare check finds 9,726 of 9,895
registers within 50 um, and every unit at 94.3% or more (bucket channel 0 the least). The map is
runs/images/classifier_compact_spares.png.

.. include:: spare_cells_2.0.rst

Views
-----

``make views`` builds every view below from the routed database, and ``make signoff`` builds the
layout and the views, then runs the whole sign-off run and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - File
     - Content
     - Target
   * - ``build/flow/final/classifier.gds``
     - Layout with the kit's standard cells merged in. The SRAMs have no drawn view in the kit, so
       their cells are empty
     - ``make gds``
   * - ``views/classifier.lef``
     - Abstract with the outline, the signal pins, VDD and VSS pins on M9, and obstructions on M1
       to M7 that leave every reserved M6 and M7 track open across the block
     - ``make views-lef``
   * - ``views/classifier_<mode>_<corner>.lib``
     - Timing models for the modes ``func`` and ``shift`` at the SS and FF corners, one session a
       corner, from the routed database and its extracted parasitics, with no driving cell on the
       clock ports
     - ``make views-timing``
   * - ``build/views/classifier.v``
     - Final netlist, without fill, tap and decap cells
     - ``make views-timing``
   * - ``build/views/classifier_<corner>.spef``
     - Extracted parasitics of the SS and FF corners
     - ``make views-timing``
   * - ``build/views/classifier_<mode>.sdc``
     - Constraints of each mode, resolved, without driving cells
     - ``make views-timing``

The table gives the views of release 1.0. The LEF and the Liberty models are committed to ``views/``
and are rebuilt into ``build/views/``. ``make eco1`` builds the same views of release 1.1 from its
changed database into ``build/eco1/views/``, with the GDS in ``build/eco1/final/classifier.gds``, and
its abstract and models are committed to ``views/1.1/``.

The abstract is written from the routed database by the project's own script, because OpenROAD's
abstract writer merged the reserved tracks into one solid obstruction. Its header states the
reserved-track pattern (see `Routing over the block`_) and lists every bus with its edge and layer,
and every bit of ``pbus_in`` and ``pbus_out`` carries the property ``bus`` with the bus name. Each
reserved track is open in a channel of 0.096 um, the track's minimum-width wire with the minimum
spacing on either side. Obstructions on M1 to M7 carry the layer's minimum width as their design-rule
width, since the technology LEF counts an obstruction as wide metal otherwise and would then ask more
spacing from a wire on a reserved track than the channel leaves. M8 straps are obstructions, and each
M9 strap is a supply pin. Via layers carry no obstruction and the pins no antenna data.

Each Liberty model is written in a session with only its own corner's libraries loaded, from the mode's
constraints with every driving cell removed, so that the chip's own drivers set the transition at
the pins. The models hold:

- setup and hold of every input against its clock, as tables of clock and data transition
- clock-to-output of every output, late and early, as tables of clock transition and load
- for each clock pin its capacitance, minimum pulse width and a minimum period from the block's
  internal paths, and for ``core_clk`` the earliest and latest sink latency
- the capacitance of every port, with its wire, and the limits on input transition and output load

The arcs include the block's OCV derates and the SRAM derates inside the block, but not at the model's
own pins: the chip applies the block's derates (0.95 early, 1.05 late on cell delay) to the model
instance, or clock-to-output reads about 5% optimistic. The models leave out the register-to-register
paths inside the block and its crossing exceptions, the resets' delay bound (written as recovery
checks without removal), every arc of ``scan_en`` (held constant in both modes), the credit for the
common clock path across the block's pins (the model is up to 43.2 ps more pessimistic than the
block's own timing at a few SS outputs), the resistance of the port wires (lumped as capacitance, see
`Input hold of the timing models`_), noise and coupling, and power.
``make check-timing-model`` reads each model under the port budgets and holds every port within
5 ps of the block's own timing with that credit left out; the worst difference was 1.0 ps.

The SS and FF SPEF files come from the kit's single extraction rule file, so they hold the same
capacitance on every net. The resolved constraints of each mode were written in the SS session and
name that session's reference registers.

Input hold of the timing models
-------------------------------

A model holds each port wire as pin capacitance only, so behind a real driver the chip's timer
sees another driver delay and pin transition than the block's own timing, which has the wire's
resistance. As measured below, the release 1.0 models then read input hold up to 9.8 ps kinder than the
block. At an ideal edge the two agree.

Release 1.1 assumes that the chip drives every data input of the block with an ideal edge or with a
buffer or inverter of the kit: every ``INVx``, ``CKINVDCx`` and ``BUFx`` cell from ``INVx1`` to
``BUFx24`` in the R, L and SL flavours, 93 cells, without the sub-unit drives that the platform bars.
The strongest of them is ``BUFx24_ASAP7_75t_SL``, and the ideal edge stands for any stronger driver.
The strongest driver alone would not bound the error, which is largest behind the weaker drives
(``INVx1`` to ``INVx4`` and ``BUFx2`` to ``BUFx4f``) and about half as large behind
``BUFx24_ASAP7_75t_SL``, so every drive is taken.

In the release 1.1 models, each hold table of every timed input is raised by a constant, separately for
rising and falling data. The constant is the most by which the model's hold slack exceeds the block's
at the ideal edge or behind any of the 93 drivers, rounded up to the next 0.01 ps. Setup arcs,
outputs and clock pins are the same as in release 1.0. The models are written by ``make views-timing
MODEL_HOLD_DRIVERS=kit``. Without the variable the target writes the release 1.0 models, byte for byte as
committed.

``make check-timing-model MODEL_HOLD_DRIVERS=kit`` reads each model at the ideal edge and then behind
each of the 93 drivers. For every input, rising and falling, the model's hold slack must be no larger
than the block's own slack behind the same driver (tolerance 0.0 ps), and at most 5 ps below it behind
the closest driver. Setup and the outputs keep the 5 ps tolerance on both sides. With the variable,
``make check-timing-model-bad`` also lowers every hold table of ``key_valid`` in the func FF model by
10 ps and requires the check to fail on that input.

The figures below are the largest excess of the model's input hold slack over the block's, over all
inputs and both transitions. They come from ``make views-timing check-timing-model
MODEL_HOLD_DRIVERS=kit`` on the release 1.0 routed database, the same database from which the release 1.0
models are rebuilt byte for byte. Each single-driver row is the check run with that driver alone, and
the ideal-edge row the same sessions read with no driver. The two modes give the same figures.

=================================  =====================  =====================
Driver                             Release 1.0, SS / FF   Release 1.1, SS / FF
=================================  =====================  =====================
Ideal edge                         +0.0 / +0.0 ps         -0.0 / -0.0 ps
``BUFx4_ASAP7_75t_R`` (budgets)    +8.60 / +5.66 ps       -0.00 / -0.00 ps
``BUFx24_ASAP7_75t_SL``            +4.90 / +2.82 ps       -0.03 / -0.02 ps
Worst of all 93 drivers            +9.80 / +7.75 ps       -0.00 / -0.00 ps
=================================  =====================  =====================

With the release 1.0 models, all 755 timed inputs read kinder than the block behind some driver, the
most at ``apb_pstrb[1]`` with falling data behind ``INVx2_ASAP7_75t_SL`` (SS) and
``INVx2_ASAP7_75t_R`` (FF). In release 1.1 the largest raise is 9.81 ps at SS and 7.75 ps at FF, on
the same input, and behind the closest driver every input is within 0.01 ps of the block. The cost is
pessimism elsewhere. At the ideal edge the release 1.1 models read input hold up to 9.8 ps (SS) and
7.6 ps (FF) below the block. Setup is left as it is, and behind 16 of the drivers, sampled from
``INVx1_ASAP7_75t_R`` to ``BUFx24_ASAP7_75t_SL``, it read up to 10.9 ps pessimistic in both releases.

Inputs driven directly by other cells, such as a register output or a logic gate, were not checked.
The clock ports carry no driver in either release.

Pins
----

Signal pins lie on the die edge, bit 0 of each bus at the south end of a west or east group and at
the west end of a north or south group. West and east pins are on M4, north and south pins on M5,
each 24 nm wide and 84 nm deep, at least two tracks (96 nm) apart.

=====  ===========================================================  ====  =====  ======================
Side   Ports                                                        Pins  Layer  Span (um)
=====  ===========================================================  ====  =====  ======================
West   ``key_valid``, ``key_ready``, ``key_data[127:0]``            130   M4     y 244.620 to 327.996
West   ``pbus_in[543:272]``                                         272   M4     y 206.268 to 244.236
West   ``pbus_in[271:0]``                                           272   M4     y 84.108 to 122.076
East   ``pbus_out[543:272]``                                        272   M4     y 206.268 to 244.236
East   ``pbus_out[271:0]``                                          272   M4     y 87.900 to 122.076
East   ``result_valid``, ``result_ready``, ``result_data[33:0]``    36    M4     y 84.108 to 87.804
South  ``apb_*``                                                    90    M5     x 288.492 to 333.036
North  ``scan_in[31:0]``, ``core_rst_n``, ``core_clk``,               68    M5     x 288.588 to 332.940
       ``bus_clk``, ``scan_en``, ``scan_out[31:0]``
=====  ===========================================================  ====  =====  ======================

The clock pins stand together at the north end of the spine, with ``core_rst_n`` at x = 309.756 um,
``core_clk`` at 310.428 um, ``bus_clk`` at 311.100 um and ``scan_en`` at 311.772 um, between the
scan inputs to the west and the scan outputs to the east. ``apb_pclk`` is the westmost APB pin, at
x = 288.492 um.

Packet bus
----------

The neighbour's packet bus crosses the block from west to east through two registers of 544 bits on
``bus_clk``. ``u_pbus_stage1`` is placed at x = 150 to 161 um in both horizontal channels and
``u_pbus_stage2`` at x = 320 to 331 um in the spine. ``pbus_out`` equals ``pbus_in`` sampled two ``bus_clk`` edges
earlier, so the bus has a latency of two ``bus_clk`` cycles. The stages have no reset and no enable,
and the relation holds from the second ``bus_clk`` edge after power-up whatever the resets and the
other clocks do. Each half of the bus runs in its own horizontal channel, bits 271 to 0 in the
south channel and bits 543 to 272 in the north channel.

Supplies
--------

VDD and VSS are pins on M9 only. Every M9 strap of the block's grid is a pin over the whole height
of the die, so the chip's grid can land on it anywhere along its length. M8 and M9 carry nothing
but the grid.

===  ======  ======  ========  ==================================================
Net  Straps  Width   Pitch     Centres (um from the west edge)
===  ======  ======  ========  ==================================================
VDD  24      1.6 um  20.48 um  7.936 + 20.48 k for k = 0 to 23 (last at 478.976)
VSS  24      1.6 um  20.48 um  5.120 + 20.48 k for k = 0 to 23 (last at 476.160)
===  ======  ======  ========  ==================================================

Inside the block the M9 straps feed M8 straps (1.6 um at 10.24 um) through via arrays, the M8
straps feed M5 straps (0.12 um at 2.56 um) through single-cut stacks placed between the reserved
M6 and M7 tracks, and the M5 straps feed the macros' M4 supply pins and the cell rails on M1 and
M2. The chip's grid takes the block's pins as its own M9 straps over the block, at their width and
positions, and joins them to its grid beyond the north and south edges or from the layer above.

Static IR drop
--------------

The limit is 2% of the supply on each rail for the block and the chip's grid together, 14 mV at the
0.7 V of the power run. The sign-off run holds every M9 pin shape at the ideal supply, so its figure
is the block's own share, and the rest is left to the chip.

===  ===============  ================  ===================================================
Net  Block drop       Left to the chip  Worst point (um)
===  ===============  ================  ===================================================
VDD  1.02% (7.11 mV)  0.98% (6.89 mV)   ``u_trie4.g_bank[2].u_ram.u_macro`` (94.382, 286.224)
VSS  1.08% (7.53 mV)  0.92% (6.47 mV)   ``u_trie1.g_bank[1].u_ram.u_macro`` (34.226, 41.904)
===  ===============  ================  ===================================================

The chip's grid must hold the drop from its supply to every M9 pin of the block within the share
left, and must feed all 24 pins of each net. A pin left unfed raises the drop inside the block
above the figure in the table. The block's drop rests on estimated SRAM power (see `Estimates from
the SRAM views`_).

Clocks
------

The three clocks are mutually asynchronous, and each has its own tree, rooted beside its pin. The
table gives the insertion delay from the clock pin of the block to the clock pins of the port
registers, the registers that capture an input port or launch an output port through logic alone,
with all registers and the SRAMs for comparison. Delays are nominal, on extracted wires and without
OCV derates, each pin taken midway between its early and late arrival.

============  ======  ======================  ======================  ======================  ===========
Clock         Corner  Port registers (ps)     All registers (ps)      SRAMs (ps)              Port
                                                                                              registers
============  ======  ======================  ======================  ======================  ===========
``core_clk``  slow    315.8 (311.5 to 325.9)  322.1 (308.4 to 344.7)  325.8 (315.0 to 338.9)  180 of 9575
``core_clk``  fast    208.2 (204.9 to 214.0)  212.3 (199.1 to 225.1)  213.8 (206.0 to 223.0)  180 of 9575
``bus_clk``   slow    201.5 (199.2 to 203.8)  201.5 (199.2 to 203.8)  none                    1088 of 1088
``bus_clk``   fast    139.2 (136.7 to 141.2)  139.2 (136.7 to 141.2)  none                    1088 of 1088
``apb_pclk``  slow    134.0 (132.9 to 138.5)  134.4 (132.7 to 138.7)  none                    184 of 321
``apb_pclk``  fast    90.7 (89.7 to 93.5)     90.9 (89.5 to 93.7)     none                    184 of 321
============  ======  ======================  ======================  ======================  ===========

Each entry is the mean with the minimum and maximum in parentheses.

For clock balancing at the chip, the port registers' mean is the block's insertion delay. The
``core_clk`` port registers sit about 6 ps (slow) and 4 ps (fast) ahead of the mean of all
registers, which is the reference of the port budgets below.

The sign-off timer finds that reference itself, as the register nearest the mean arrival of all
registers at every corner. Its mean arrivals are 327.7 ps (SS) and 216.8 ps (FF) for ``core_clk``,
200.4 ps and 138.7 ps for ``bus_clk``, and 136.4 ps and 92.8 ps for ``apb_pclk``, from 1.1 ps below
to 5.6 ps above the table's means of all registers. That timer counts the input driver that the
constraints put on each clock port (6.9 ps on ``core_clk`` at SS) and keeps the OCV derates, where
the table and the timing models start at the clock pin. The rest of the difference was not traced.

Port budgets
------------

Each budget is the external delay at the pin, counted from the clock edge as it arrives at the
block register nearest the mean register arrival of that clock (the reference register of the
constraints). Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Clock
uncertainty is 20 ps for setup and 8 ps for hold.

=================================  =====  ============  ===============  ================  ======
Interface                          Mode   Clock         Input max / min  Output max / min  Period
=================================  =====  ============  ===============  ================  ======
Key and result                     func   ``core_clk``  280 / 0 ps       345 / 0 ps        690 ps
Packet bus                         func   ``bus_clk``   330 / 0 ps       330 / 0 ps        741 ps
APB                                func   ``apb_pclk``  4.5 / 0 ns       4.5 / 0 ns        10 ns
``scan_en``, scan chains 0 to 26   func   ``core_clk``  310.5 / 0 ps     310.5 / 0 ps      690 ps
Scan chains 27 to 29               func   ``bus_clk``   333.45 / 0 ps    333.45 / 0 ps     741 ps
Scan chains 30 and 31              func   ``apb_pclk``  4.5 / 0 ns       4.5 / 0 ns        10 ns
Every interface and chain          shift  its own       4.5 / 0 ns       4.5 / 0 ns        10 ns
=================================  =====  ============  ===============  ================  ======

The key and result interface takes ``key_valid``, ``key_data`` and ``result_ready`` as inputs and
drives ``key_ready``, ``result_valid`` and ``result_data``. The scan budgets are 45% of the period
of the chain's clock, and in shift mode ``scan_en`` goes with ``core_clk``.

``core_rst_n`` and ``apb_presetn`` carry no input delay. The paths from them inside the block are
bounded by 690 ps and 5 ns in func mode and by 5 ns in shift mode, with hold not checked.

Routing over the block
----------------------

Every fourth track of M6 and M7, counted from the kit's first track, is reserved for the chip over
the whole block. These are 1283 horizontal M6 tracks at y = 0.016 + 0.256 k um and 1924 vertical M7
tracks at x = 0.016 + 0.256 k um, from the block's origin in R0. The block has no wire or supply
shape on them. The chip may route its own signals over the block on these tracks only, and nothing
on M1 to M5, M8 or M9. Clock trunks of the chip, like the block's own trunks above the last buffer
level, run on M6 and M7 and so cross the block on reserved tracks too.

The block's parasitics were extracted with the reserved tracks empty. Coupling from chip wires on
them to the block's M6 and M7 wires, clock trunks among them, is therefore left to the chip's flat
timing.

Orientation
-----------

The block is not symmetric. The key and packet bus inputs are on the west edge, the results and
the packet bus outputs on the east edge, APB on the south edge, and clocks and scan on the north
edge. Mirroring moves these pins and the track pattern with them.

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 38

   * - Orientation
     - Pins
     - Packet bus
     - Track alignment
   * - R0
     - As built
     - West to east
     - With the origin on a multiple of 192 nm in x and y, every pin and reserved track is on
       the chip's tracks
   * - MX
     - North and south swap, putting clocks and scan on the south edge and APB on the north edge
     - West to east
     - Vertical layers as R0. Horizontal layers lie half a pitch off unless the origin moves
   * - MY
     - West and east swap, putting ``pbus_in`` and the key port on the east edge
     - East to west
     - Horizontal layers as R0. Vertical layers and the M9 pins are mirrored
   * - R180
     - Both pairs swap
     - East to west
     - Both mirrored

R0 and MX keep the packet bus running west to east, so these are the orientations for a chip whose
parser is west of the classifiers and whose buffer manager is east of them. MY and R180 suit only a
bus that runs east to west. MX puts bit 0 of each west and east group at its north end, and MY
puts bit 0 of each north and south group at its east end. The 90-degree orientations are not
allowed, because they turn the layers across their preferred directions. The block's own timing is
the same in every orientation.

The die height and width are whole multiples of 192 nm, and the kit puts the first M4 and M5 track
a quarter pitch (12 nm) and the first M6 and M7 track a quarter pitch (16 nm) from the origin. A
mirrored layer therefore has its tracks three quarters of a pitch from the instance's origin, half a
pitch off the chip's, and the shift that mends M4 or M5 (24 nm) differs from the one that mends M6
or M7 (32 nm). In MX, an origin at y = 32 or 160 nm modulo 192 nm puts the reserved M6 tracks on
the chip's tracks and leaves the west and east M4 pins 8 nm off theirs. MY does the same for M7 and
the M5 pins in x. MY also moves the M9 pins, with the VDD centres at 13.504 + 20.48 k um and the VSS
centres at 16.320 + 20.48 k um, so VDD then lies west of VSS in each pair. Off-track pin access in
a mirrored instance has not been tried in any run.

Scan
----

The block holds 32 scan chains, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``, every chain on
one clock. The chains were stitched by location after the first global placement, and run down and
back up a vertical strip of the block, so both ends are at the north edge.

=========  ============  =====  ============================================
Chains     Clock         Flops  Length
=========  ============  =====  ============================================
0 to 26    ``core_clk``  9573   355 (chains 0 to 14), 354 (chains 15 to 26)
27 to 29   ``bus_clk``   1088   363, 363, 362
30 and 31  ``apb_pclk``  319    160, 159
=========  ============  =====  ============================================

Each flop passes the chain on through its inverting output, so a chain of odd length shifts out the
inverse of what went in. Chains 0 to 14, 27, 28 and 31 invert, and the others do not. The project's
scan check (``make check-scan``, which ``make signoff`` runs) shifted a pattern through every chain of
the routed netlist and found no error. The two reset synchronisers (``u_core_reset``, ``u_apb_reset``) are not on any chain,
because no ASAP7 scan flop has an asynchronous clear.

``scan_en`` is one north pin, buffered inside the block by its own tree of ``BUFx4_ASAP7_75t_R``
with at most 24 loads each. It must be held low in functional operation. High, it selects the scan
path of every flop and holds every clock gate open. Shift runs with every clock at 10 ns and both
resets held inactive. The chip's test controller connects each ``scan_in`` and ``scan_out`` to its
own chain ends and meets the shift budgets above. Capture cycles run with ``scan_en`` low and are
timed by the functional constraints only.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through a
two-flop synchroniser on their own clock, so the chip needs no synchroniser of its own. Each must
be held low for at least 4 ``apb_pclk`` cycles (40 ns) with all three clocks running, so that both
sides of the table handshake see it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - ``key_ready`` and ``result_valid`` fall at once. Keys and results inside the block are lost
       and the counters clear. A table command in progress ends with ``apb_pslverr`` unless its
       acknowledge had been seen. After release the block writes zero to every table word, and
       ``key_ready`` rises within 300 ``core_clk`` cycles
   * - ``apb_presetn``
     - ``apb_pready`` falls at once and the transfer in progress is abandoned. ``ENTRYn``,
       ``TARGET`` and ``RDATAn`` keep their values, a command that had reached the core is carried
       out whole, and lookups go on undisturbed
   * - Either
     - The packet bus is not reset and keeps passing data

The full behaviour, including the first access after a reset, is in "Chabahar-CLS interface
specification", section Resets.

Hold margin for flat timing
---------------------------

Flat timing at the chip reads hold inside a block 4 to 6 ps worse than the block's own timing on
this kit, so the flow repairs hold with a margin of 15 ps at every stage. The block's worst hold
slack is +15.9 ps at the FF corner in both modes, on a scan link of the packet bus
(``u_pbus_stage2.data_out[55]`` to the scan input of ``u_pbus_stage2.data_out[57]``, ``bus_clk``).
About 10 ps therefore remain after the flat-timing shift.

=====  ======  =======================  ======================
Mode   Corner  Worst setup slack (ps)   Worst hold slack (ps)
=====  ======  =======================  ======================
func   SS      +34.4                    +40.5
func   TT      +147.7                   +25.6
func   FF      +189.8                   +15.9
shift  SS      +4578.3                  +40.5
shift  TT      +4875.7                  +25.6
shift  FF      +5039.9                  +15.9
=====  ======  =======================  ======================

The slacks include the output budgets at the ports, are read on the sign-off run's own extraction
with 5% OCV, and count the clock port's input driver.

Estimates from the SRAM views
-----------------------------

The kit's SRAMs have timing and power views at a single typical corner. Their arcs are used at the
SS, TT and FF corners alike, derated by 10% (0.90 early, 1.10 late) in the constraints of both
modes. These figures rest on them and are therefore estimates:

- setup and hold of every path that starts or ends at a macro, among them the worst setup path of
  the block (``g_chan[7].u_channel.u_ram1.u_macro/rd_out[174]`` to a lane register, +34.4 ps at SS)
- the power of the macros, 329.4 mW of the block's 354.0 mW in the sign-off power run (testbench
  run ``workload``, func mode, TT corner), taken from their Liberty power and 5 mW for each
  ``fakeram7_256x256`` and 3 mW for each ``fakeram_256x128``
- the static IR drop, which spreads that power over the grid

The clock insertion delays at the macro clock pins are not estimates, because they end at the
macro pins and pass through standard cells and wires only.
