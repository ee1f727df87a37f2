Chabahar-CLS design review
==========================

The design plan was examined against the specification by working concrete cases through it. Each
row below is a fault that a case showed, with the change made. "Chabahar-CLS design plan" and
"Chabahar-CLS interface specification" include every fix. A serious finding breaks a correctly loaded
block or misses a target or rule of the specification. A minor one needs a malformed or corrupted
table, leaves an outcome undefined, or leaves a margin thin. Tests are named by their testbench run
(``+test=NAME``). A finding that needs a placed or routed layout names the run that will close it,
and stays open until that run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's SRAM models OR a write into the stored word, so the clear leaves unknowns and a leaf
       rewritten from {row 0x10, count 2} to {row 0x21, count 1} reads {0x31, 3}
     - Serious
     - Own overwrite models behind the wrappers, named for every simulation and for sign-off
     - ``tables``, on RTL and on the netlist
   * - 2
     - With the key copied into the channels together with the row address, key A (row 5) was
       compared with the row of key B (row 9) that followed it
     - Serious
     - Key fields copied one edge after the row address (edge 12)
     - ``lookup``
   * - 3
     - A bucket write queued behind 15 eight-row keys retires about 130 cycles after insertion,
       while an early acknowledge let software stage the next entry within 50 ns
     - Serious
     - Acknowledge after the last slot has passed the macro, or the read data is assembled, and
       the core's copy of the entry is held until then
     - ``backpressure``
   * - 4
     - An APB reset during a command delayed in the core, then a new command: the old
       acknowledge completed the new one, which never happened
     - Serious
     - Command tag sent with the request and echoed with the acknowledge (see also A)
     - ``sweep_apb``
   * - 5
     - With eight-row keys and no issue credits left, an eight-slot bucket read added 8 entries to
       a full 16-entry issue FIFO
     - Serious
     - Commands take issue credits for all their slots
     - ``saturate``, with the issue FIFO's overflow assertion
   * - 6
     - A synchronous reset synchroniser left ``key_ready`` and ``result_valid`` high for up to
       three edges after ``core_rst_n`` fell, and a key taken there was lost
     - Serious
     - The synchroniser asserts at once and gates the handshake outputs
     - ``resets``
   * - 7
     - A synchronised bus reset left ``pbus_out`` live for three edges after assertion and sent
       zeroed words after release
     - Serious
     - No reset on the packet bus stages, and no bus reset port
     - every run, across resets in ``resets``, ``sweep_apb`` and ``sweep_core``
   * - 8
     - Three 84 um rows and two fixed 40 um channels filled 332 of 332.5 um, the APB logic and
       clock roots fell on a macro, and the encoder had no place at the centre
     - Serious
     - Channels of (H - 252)/2, at least 30 um, and a full-height spine at the centre of the
       bucket field
     - first placement; closed by the first full pass, in which global routing left no gcell edge
       short of tracks and detailed routing no marker
   * - 9
     - Four-row keys need 1440 of the 1449.3 million slots a second, and APB writes at their fastest
       (16.7 million slots) cut the key rate to 358.2 million
     - Serious
     - Command slots spaced to one in 192 cycles on average
     - ``workload``
   * - 10
     - At 45% of 690 ps, ``scan_en`` had about 360 ps to reach 10,000 scan-enable pins up to
       520 um away
     - Serious
     - ``scan_en`` held at 0 by case analysis in ``func``, scan ports timed in ``shift``
     - closed by the first full pass: slack passes in both modes at all three corners, and no
       pin of the ``scan_en`` tree is over the 320 ps slew limit
   * - 11
     - Hold cells on every write-data pin (about 17,200) and counted tap cells raised the estimate to
       87,000, and the sizing rule would have moved ``LANES`` to a value the grid could not hold
     - Serious
     - No hold cells on write data, instances counted as placed cells without tap, fill and decap,
       channel grid derived from ``LANES``
     - first synthesis and first placement counts
   * - 12
     - The staged entry as a one-cycle path from the spine to the far write-data pins was up to
       460 um, 663 to 736 ps with hold cells
     - Serious
     - A copy of the entry in every channel and trie level, loaded while the command waits to
       enter
     - first placement; closed by the first full pass, in which every core_clk path, the entry
       copies among them, meets setup at the slow corner with extracted parasitics
   * - 13
     - A leaf {row 252, count 6} read rows 0 and 1 of another bucket, and a count above 8 had no
       defined outcome
     - Minor
     - Such a leaf is malformed: miss with the parity-error bit, counted
     - ``errors``
   * - 14
     - Trie levels skipped after a leaf and empty buckets fed unknowns from unread macros into the
       entry and lane registers
     - Minor
     - Every use of ``rd_out`` masked by the registered read enable
     - ``lookup``, and the four-state smoke run
   * - 15
     - The issuer to the far channel was up to 465 um and the result credit return from the east
       edge up to 590 um in one cycle
     - Minor
     - One cycle per long wire, with the result credit registered at the east edge and again on
       arrival at the admission logic
     - first placement; closed by the first full pass, in which every core_clk path, these wires
       among them, meets setup at the slow corner with extracted parasitics
   * - 16
     - A bucket channel reached 60% density with write-data hold cells
     - Minor
     - As 11, about 46% (estimate)
     - closed by the first full pass: its densest 20 um bin of placed cells is at 47.7%
       (``make density-report``)
   * - A
     - After an APB reset the one-bit tag restarts at a fixed value, so a new command could carry the
       tag of the old command still in the core and take its acknowledge
     - Serious
     - The APB side raises a request only when the synchronised core busy level and acknowledge
       are low, and the minimum reset length covers the synchronisers on both sides
     - ``sweep_apb``
   * - B
     - Supply via stacks from M8 and M9 down to the rails could land on reserved M6 and M7 tracks
     - Serious
     - The rails are fed from M5 straps in the cell areas too, stacks from M5 to M8 stand only
       between reserved tracks, and supply shapes are part of the reserved-track check
     - closed by the first full pass: the routed-database rule check, supply shapes included,
       finds no shape on a reserved track, and the sign-off DRC deck finds no marker outside the
       rules that stock blocks break
   * - C
     - A saturated key stream takes every issue credit as it returns, so a command waiting for
       free credits could wait without bound
     - Serious
     - ``key_ready`` held low while a command is due until credits for all its slots are free, which
       bounds the APB wait
     - ``saturate``
   * - D
     - An APB reset near a clock edge while the request crossed could clear the entry and index
       that the core was about to copy, and launch a write of zero at index 0
     - Serious
     - The APB reset clears only the handshake control flops, never the entry, target or read-data
       registers
     - ``sweep_apb``
   * - E
     - A trie entry with a parity error had no defined outcome, and a node at level 4 would have
       sent a bucket read to an arbitrary row
     - Minor
     - Miss with the parity-error bit and no bucket read, and a node at level 4 is malformed
     - ``errors``

Release 1.2, the 1.55 GHz grade
-------------------------------

The plan for the faster grade (core clock at 645 ps, release 1.1's function, the testbench locked) was
examined once against the release 1.0 records, looking for faults between its parts. Four findings were
upheld and are part of the grade's work; a fifth, a doubt about the locked pending list, did not hold
when tried on the sign-off command. Each row names the run that answers it; the run records, section
Release 1.2, give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Run
   * - G1
     - The worst path at 690 ps (+35.2 ps, bucket SRAM read data to a lane's match register) loses
       46.6 ps between its launch and capture clocks, but the mean arrivals are only 2.4 ps apart:
       the rest is the derate on the part of the tree that the SRAM and its lane register don't
       share, so rebalancing arrivals leaves the path about 8 ps short of 645 ps
     - Serious
     - The budget list splits each clock term into skew, spread of early and late arrivals and the
       reconvergence credit; the grade's tree puts each bucket SRAM and the lane registers that read
       it on one leaf
     - the budget list of the release 1.0 database, and the grade's worst paths with the stock tree
       (+10.2 ps) and with the planned tree (+29.3 ps in release 1.2's layout), flow timing of the
       same netlist; sign-off slack of release 1.2
   * - G2
     - The pin script places every group from the macro boxes, so a moved bucket column moves pins
       that the grade must keep, and only the frozen check at sign-off would tell
     - Serious
     - The grade keeps release 1.1's outline and macro field, and its pins are compared shape for
       shape with release 1.1's routed DEF right after the pin stage
     - the pin comparison after the pin stage (1,412 signal pins, 0 differences, and a moved pin
       fails it), and the frozen check on pins and pin order at sign-off
   * - G3
     - A second full-size layout at 8 threads beside the first wants 16 of CI's 15 threads and twice
       the memory, and another thread count would change release 1.0's routed database
     - Serious
     - CI lays out and judges the grade in place of release 1.0, and keeps lock, design and bench
       of all three releases; make signoff rebuilds the older layouts byte for byte
     - CI measured on a clean checkout
   * - G4
     - The locked bench holds uncontended latency at exactly 16 cycles plus the key's slots, so a
       register added behind the SRAM read fails every key although 18 cycles meet the requirement
     - Serious
     - The grade keeps release 1.1's RTL and latency; no RTL change was needed
     - the locked bench on the grade's RTL (sign-off bench) and on its routed netlist (``make
       fast-run-fast-bench-netlist``, 12 of 12 runs)
   * - G5
     - Doubt: under a locked pending list, only rows named NAME:* might open items, so the locked
       row ``*`` would open nothing
     - Not upheld
     - none
     - a trial of the lock check (``signoff lock``) with two project rows, one under classifier and
       one under classifier_fast: LOCK PASS, no row off the locked list; the rows were taken out
       again

Release 1.3, the grade's production layout
------------------------------------------

The plan for release 1.3 (hold cells recovered at their causes, spare cells for metal-only fixes,
goals on cell area and power) was examined once against release 1.2's routed design, the bucket
channel's RTL, the scan and clock scripts and the sign-off command's notes. Five findings were upheld
and are part of the release's work. Each row names the run that answers it; the run records, section
Release 1.3, give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Run
   * - P1
     - Tied inputs and open outputs raise no structure finding, so an allow entry for the spares would
       match nothing and fail; a spare flop under dont_touch stops the tree builder
     - Serious
     - No allow entry for spares. The gates go in after global placement under dont_touch, the flops
       after the tree without it
     - the structure check of the sign-off run (7 of 7, no new finding) and the tree stage of every
       layout run with spares (G and H: 70 flops added after the tree)
   * - P2
     - Scan chains ordered by leaf move their ends, and a scan input is timed at 45% of the period and
       feeds release 1.2's worst setup path; a synchroniser's two stages may be split
     - Serious
     - The chains keep their flops, their first and last flop and every synchroniser pair; only the
       flops between the ends are taken again, leaf by leaf
     - flow timing of run H (setup +15.9 ps), the crossings check and the scan shift through all 32
       chains (own check) of the sign-off run
   * - P3
     - The write data comes from the entry copy behind its own clock gate and drives two macros;
       moving those flops onto a macro's leaf bypasses the gate and clocks 1,536 flops every cycle
     - Serious
     - No register moves. A delay cell after each entry copy bit whose four write-data pins all miss
       hold; moving the gate's clock onto the macros' branch was tried and not taken
     - equivalence (own check and sign-off), the power figure of the sign-off run, the hold cells on
       the macro inputs (runs D, E, H) and run C (core skew 131 ps)
   * - P4
     - A hold exception on the write data would hide real paths, because the lane select and clear
       registers reload on every edge
     - Serious
     - No exception was added; the constraints are release 1.2's
     - the exceptions check of the sign-off run
   * - P5
     - Meeting 10,200 um2 with about 130 um2 of spares needs the hold cells in area, not in count
     - Serious
     - The hold cells have an area limit of 540 um2 of their own, the spares share one tie a cluster,
       and every layout run records its cell area
     - the table of layout runs and the hold-cell check on release 1.3 (335.0 um2, limit 540)

Release 1.4, STATUS.ERROR in metal
----------------------------------

The plan for release 1.4 (a sticky error bit in ``STATUS``, made with release 1.3's spare cells, wiring
changed on M1 to M5 and V1 to V4 alone) was examined once against the APB completer's RTL, the
specification, the spare-cell scripts, the metal-only trial, CI and the sign-off command's notes. The
function itself was found sound, because a transfer's last cycle never falls in the next transfer's
access phase. Five findings were upheld and are part of the release's work. The run records, section
Release 1.4, give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Run
   * - E1
     - Release 1.3 reads bit 2 as 0, so a test that the flag stays clear, or clears on an APB reset,
       passes there too and proves nothing; the power-up clear had no fault at all
     - Serious
     - Such tests are judged by planted faults, among them a flag kept through the APB reset and one
       cleared before the ``STATUS`` read samples it
     - the faults of the sign-off run (seven faults of the flag, each caught by the bench)
   * - E2
     - Sign-off's deck checks a fifth of the 10 um windows and cannot be pointed at the change, so its
       pass most likely covers none of the changed wiring
     - Serious
     - The router's report of the change must be empty, and the flow's KLayout deck runs on clips of
       both releases' GDS around every changed net, failing on any marker release 1.3 lacks
     - the clip check (own check) and its planted M2 spacing break (sign-off fault); it found two
       short M4 runs in the first routing, which the routing rounds now keep out
   * - E3
     - A net that gains or loses a pin is routed again whole, so a touched net with V5, M6 or M7 wiring
       would lose it, and a clock leaf routed again moves every sink's arrival
     - Serious
     - Each touched net's layers were read first. The one input with M6 wiring (``pslverr``'s true
       value) is taken from the register's other output instead, every other net routes again on M2
       to M5, and the clock leaf is one routed on M1 to M4
     - the frozen layer check of the sign-off run (V5 and M6 to M9 unchanged), the layer table and the
       arrival table of the run record (at most 0.9 ps at the leaf's old sinks)
   * - E4
     - CI that judges only the frozen check, equivalence, routing, rules and the bench drops the
       constrained, routed, floorplan, early and own-check steps, so a hold miss or an open net passes
     - Serious
     - CI keeps every step of release 1.3, judges release 1.4's routed database, and adds the change,
       the frozen check, the patched bench and unit tests; the supply comparison and the clip DRC are
       among its own checks
     - CI measured on a clean checkout
   * - E5
     - The strongest kit driver does not bound a model's input hold error, which is largest behind weak
       inverters and buffers
     - Serious
     - views/1.4 is checked against every kit driver and the ideal edge, as releases 1.1 to 1.3 are
     - the timing-model check of release 1.4 (own check)

Release 2.0, the compact derivative
-----------------------------------

The plan for release 2.0 (release 1.4's function laid out afresh from synthesis in at most 90% of
release 1.3's area, 3:2, with the same pin sides and order) was examined once against the floorplan, pin
and settings scripts, the floorplan check, the run records and CI. Five findings were upheld and are
part of the release's work. The run records, section Release 2.0, give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Run
   * - C1
     - The only 3:2 outline in the range with the 4.32 um height step is 467.80 x 311.04 um, with two
       channels of 29.52 um, and the south channel's east edge needs 29.86 um for the result pins, their
       reserve and 272 bus pins at release 1.3's pitch, so the pin stage stops; the 30 um channel minimum
       fails too
     - Serious
     - A pin budget for each edge before the first layout: the middle macro row moves 0.48 um north, so
       the south channel is 30.00 um and the north one 29.04 um, and the channel minimum is derived again
       from horizontal tracks (22 um)
     - the pin stage and the floorplan check of every attempt; the pin comparison with release 1.3
       (0 differences in 1,412 ports)
   * - C2
     - The macros alone take 61.5% of the outline and with release 1.3's cells 68.4%, over the floorplan
       check's ceiling of 68% for a 60% target, so CI's floorplan step fails on every landing
     - Serious
     - The outline is the derivative's requirement in place of requirement 10's 60%; flow/compact.tcl
       takes the target from the die area (68.4%) and the floorplan check judges against it
     - the floorplan check (67.9% of a 68.4% target) and its fault, release 1.3's placed design judged as
       the derivative (61.2%, under the target)
   * - C3
     - With the spine kept at 45 um, the width lost comes out of the pair gaps (bucket 12.89 to 8.86 um,
       trie 9.15 to 6.29 um), packing the lanes to about 75% on classes with about +30 ps
     - Serious
     - The width comes out of the spine (45.05 to 20.37 um), after a budget of every region's cells by
       unit from release 1.3's placed database at 60% or less with padding; the gaps keep their widths
     - the placed timing by class against release 1.3 at each attempt, and the routed slack
   * - C4
     - Release 1.3's settings fix its outline, and the grade's layout compares its pins shape for shape
       with release 1.2's, so the derivative would keep the old outline or stop with 1,412 differences
     - Serious
     - flow/compact.tcl sets its own outline; the derivative's pin check compares ports, edge and order
       with release 1.3's, and its fault swaps two pins on one edge; sign-off's frozen check keeps
       ``ports`` and ``pin_order``
     - the pin check and its fault (own check and sign-off fault)
   * - C5
     - CI that keeps release 1.4's change needs release 1.3's layout beside release 2.0's in one budget of
       8 threads and 27.4 GB of 47 GB
     - Serious
     - CI lays out and judges release 2.0 in place of release 1.3's layout and release 1.4's change, and
       keeps lock, design and bench of every configuration; releases 1.0 to 1.4 are held by the digests
       of ``make signoff``, and the scripts that they read keep their output byte for byte
     - CI measured on a clean checkout

Table handshake of release 2.0
------------------------------

Two faults of the RTL against the design plan, section Table handshake, in every release up to 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Run
   * - H1
     - The APB side changes the command tag at the edge that raises the request, and the core copies it
       from a synchroniser of its own as it takes the request: with the tag wire 30 ps later than the
       request, 14 of 400 ``COMMAND`` transfers never end
     - Serious
     - The core copies the tag with the command fields on the synchronised request; the crossing entry
       lists it as qualified data
     - the unit bench of the pair with one crossing wire late, 400 of 400 at 30 and 300 ps, and its run on
       release 1.4's pair, which must hang
   * - H2
     - A table 5 read clears the counters as it samples them, so a read cut by an APB reset, also while
       ``apb_pready`` is high, loses its counts: 450 of 888 parity errors returned in the bench's cut
       sequence
     - Serious
     - The APB side keeps an answer flag for each tag value, written as a transfer ends or is cut; the
       core puts the held counts back when it takes the next command if the flag is clear
     - ``cut_counters`` at the end of each ``resets`` run (888 of 888), the unit benches of the engine
       and completer, four faults of the restore
