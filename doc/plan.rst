Chabahar-CLS design plan
========================

The classifier serves one upstream packet pipe of a cable headend router chip. It takes a 128-bit
key from the parser, finds the key's bucket of rules in a four-level destination trie, matches every
row of that bucket against the key in ``LANES`` comparator lanes and returns a 34-bit result to the
buffer manager in key order. An APB4 port loads and reads the tables, and a neighbour's 544-bit
packet bus crosses the block on its own clock. The block is closed flat on ASAP7 as one level named
``classifier``, at 1.45 GHz (``core_clk`` 690 ps), with 40 SRAM macros and about 76,000 instances
(estimate).

Ports, formats, registers, commands and the effect of each reset are specified in "Chabahar-CLS
interface specification" and are not repeated here. This document gives the implementation behind
them.

No synthesis, placement or routing run of the block exists yet. Every figure below is either taken
from the specification's targets or marked as derived (by arithmetic from this plan) or as an
estimate. The SRAM timing rests on the kit's abstract view of the macros, which has a single typical
corner (0.7 V, 25 C), so every figure built on it is an estimate until it is replaced by a model at
the sign-off corners.

Data flow
---------

A key is accepted into the input register of ``u_admit`` in the north-west corner. Its destination
address walks the four trie levels ``u_trie1`` to ``u_trie4`` in the trie field at the west end,
and the key's other fields travel beside it. After level 4 the key reaches the spine at the centre
of the bucket field, where ``u_leaf`` decodes the leaf into a first row and a row count and writes
the key into ``u_issue_fifo``. ``u_issuer`` takes one key at a time and sends one row per cycle to
the ``LANES/4`` bucket channels. Each channel ``g_chan[c].u_channel`` reads that row from its two
bucket macros, compares four entries with the key and returns its first hit to ``u_encoder`` in the
spine. ``u_encoder`` picks the first hit of the row, ``u_combiner`` keeps the first row of the key
that has a hit, and ``u_result`` at the east end of the south channel queues the results and drives
the result port.

Table commands are written through ``u_apb`` at the south end of the spine. They cross to ``u_ops``
in the core clock domain and enter the pipeline at ``u_admit`` as slots between keys, so they pass
every macro in key order. The packet bus passes through ``u_pbus_stage1`` and ``u_pbus_stage2`` and
meets nothing else in the block.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Instance
     - Function
     - Place
   * - ``u_admit``
     - Input register, issue and result credits, ``key_ready``, command insertion and spacing,
       hardware clear after core reset
     - North-west slot
   * - ``u_trie1`` to ``u_trie4``
     - One trie level each: four ``fakeram_256x128`` macros in ``g_bank[0]`` to ``g_bank[3]``,
       entry select, parity check, key fields
     - Trie field
   * - ``u_leaf``
     - Leaf decode and malformed-leaf check
     - Spine
   * - ``u_issue_fifo``
     - Issue FIFO of 16 entries, bypassed when empty
     - Spine
   * - ``u_issuer``
     - Row issuer: row address, enables, key fields and tag for each row
     - Spine
   * - ``g_chan[c].u_channel``
     - Bucket channel ``c``: macros ``u_ram0`` (lanes 4c and 4c+1) and ``u_ram1`` (lanes 4c+2 and
       4c+3), four lanes, first hit of the four, staged-entry copy
     - Between the two macros of a facing pair
   * - ``u_encoder``
     - Row encoder
     - Spine
   * - ``u_combiner``
     - Row combiner, bucket read slices
     - Spine
   * - ``u_result``
     - Result FIFO of 32 entries and result register
     - East end of the south channel
   * - ``u_ops``
     - Core side of the table handshake, staged entry, read data assembly, status counters
     - Spine
   * - ``u_apb``
     - APB completer, ``ENTRYn``, ``TARGET`` and ``RDATAn``, APB side of the table handshake
     - South end of the spine
   * - ``u_pbus_stage1``, ``u_pbus_stage2``
     - Packet bus registers, 544 bits each
     - Both horizontal channels at x = 166 um, and the spine
   * - ``u_core_reset``, ``u_apb_reset``
     - Reset synchronisers
     - Beside the ``core_rst_n`` pin, and beside ``u_apb``

A trie level holds 4096 entries of 32 bits as 1024 words of four entries. The upper two bits of the
12-bit entry index select the bank, the next eight the word and the lowest two the entry in the
word. Only the selected bank is enabled. Bucket macro ``m`` holds lane ``2m`` in its low half and
lane ``2m+1`` in its high half, and row ``r`` is word ``r`` of every bucket macro. Channel ``c``
holds macros ``2c`` and ``2c+1``.

Pipeline
--------

One item enters at edge 0 in every cycle in which the pipeline accepts one: a key, one slot of a
table command, or one word of the hardware clear. Items never stall between edge 0 and edge 16. The
edges count from the edge that accepts the item.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Register
     - Unit
   * - 0
     - Input register
     - ``u_admit``
   * - 1, 3, 5, 7
     - Trie level 1 to 4 macros sample their address
     - ``u_trie1`` to ``u_trie4``
   * - 2, 4, 6, 8
     - Selected entry and its parity registered beside the level
     - ``u_trie1`` to ``u_trie4``
   * - 9
     - Leaf decoded, key written to the issue FIFO (or passed on when it is empty)
     - ``u_leaf``, ``u_issue_fifo``
   * - 10
     - Row issuer register
     - ``u_issuer``
   * - 11
     - Row address and enables copied into every channel
     - ``g_chan[c].u_channel``
   * - 12
     - Bucket macros sample the row address, key fields copied into every channel
     - ``u_ram0``, ``u_ram1``, ``g_chan[c].u_channel``
   * - 13
     - Lane match, parity error and ID of each lane
     - ``g_chan[c].u_channel``
   * - 14
     - The channel's first hit, its ID and the channel's parity error
     - ``g_chan[c].u_channel``
   * - 15
     - First hit of the ``LANES/4`` channels, registered at the spine
     - ``u_encoder``
   * - 16
     - First row with a hit
     - ``u_combiner``
   * - 17
     - Result register drives ``result_valid`` and ``result_data``
     - ``u_result``

The key fields reach the channels one edge after the row address, so they meet the read data of
their own row at edge 13. A leaf found above level 4 is carried through the remaining levels
without a read, so the latency does not depend on the level at which the walk ends. Every use of a
macro's ``rd_out`` is masked by the registered read enable of that item, because the macro gives no
defined output in a cycle in which it was not read.

A key with ``R`` rows is issued at edges 10 to ``10 + R - 1`` and its result is registered at edge
``16 + R``, which is the latency of ``16 + R`` cycles against the specification's ``17 + R``
(derived). A key whose walk ends without a bucket read takes one issue slot with no macro enabled.

Row encoder
-----------

The encoder follows the decomposed leading-one detector and encoder of "An Efficient ASIC
Implementation of Logarithm Approximation for HDR Image Processing", section III, with the lowest
index taking priority. A merged four-input cell gives the position of the first hit directly, and a
second level picks the first group that has one. Each channel is one such four-input cell, placed
beside its macros. In the spine the twelve channel hits are split the same way, into three groups of
four and a pick of the first group that has a hit.

A flat encoder would bring every lane's hit, parity error and 16-bit ID to the spine, 18 wires a
lane and 864 for 48 lanes. In the decomposed form each channel sends its hit, its parity error, the
ID of its first hit and that hit's two-bit position, 20 wires a channel and 240 for 12 channels
(derived). The lane compare has the cycle after the macro read to itself (edge 13), because the
parity tree alone takes about 250 ps of it. The channel's pick follows at edge 14, and the long wire
to the spine shares edge 15 with the pick of the first channel.

Table operations
----------------

A command is taken by ``u_ops`` with its own copy of the entry, table and index, and ``u_admit``
inserts its slots at edge 0 on consecutive cycles, between two keys. The table below gives what each
slot does when it reaches its macro.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Slots in the pipeline
   * - Trie read
     - One slot reads the word at the target level. The selected entry rides to the spine in the
       item's key fields, which an operation does not use
   * - Trie write
     - The first slot reads the word. In the second the macro writes a word built from its own
       ``rd_out`` and the staged entry, with only the indexed entry replaced
   * - Bucket read
     - Eight slots read the same row. In slot ``k`` the target lane puts bits ``16k+15:16k`` of its
       entry in place of its ID, no lane reports a hit, and the encoder selects the target channel.
       ``u_ops`` assembles the eight slices
   * - Bucket write
     - As the trie write, in the target macro, replacing the half that holds the target lane
   * - Counter read
     - No slot. ``u_ops`` copies its counters
   * - Hardware clear
     - After core reset, 256 items each write zero to one word of all 40 macros. ``key_ready`` stays
       low and commands wait until the last has passed edge 12

The read data that the write slot merges is stable for the whole cycle after the read slot, so no
capture register is needed. The staged entry is copied into every channel and every trie level while
the command waits to enter, so the wire from ``u_ops`` (up to about 460 um, derived) is a one-cycle
path to a register beside the macros and not part of the write slot's path. The copy cannot change
before the command is acknowledged. ``u_ops`` acknowledges a write only after its last slot has
passed the target macro, and a read only once the read data is assembled.

A command takes issue credits for all its slots before it enters. When a command is due,
``key_ready`` is held low until those credits are free, so a saturated key stream can delay a
command but never lock it out. After a command of ``S`` slots has entered, the next one waits
``192 * S`` cycles (see `Throughput`_). The resulting longest APB wait, 160 ``apb_pclk`` cycles, is
given with its terms in "Chabahar-CLS interface specification", section Longest wait.

Clocking and resets
-------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 690 ps
     - Everything except ``u_apb`` and the packet bus
   * - ``bus_clk``
     - 741 ps
     - ``u_pbus_stage1`` and ``u_pbus_stage2`` only
   * - ``apb_pclk``
     - 10 ns
     - ``u_apb`` and ``u_apb_reset``

The three clocks are mutually asynchronous. The packet bus has no crossing, because its stages
exchange nothing with the rest of the block. Every other crossing is between ``u_apb`` and ``u_ops``.
Single levels pass through two-flop synchronisers behind the ``cls_sync`` wrapper. Values that are
used together with a level are held still around its change and copied only on the synchronised
level, because two wires that change at one edge can reach their synchronisers a cycle apart. The
table gives release 2.0's crossings.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Crossing
   * - Command request
     - APB to core
     - Two flops
   * - Entry, table, index, write bit, command tag
     - APB to core
     - None. Held from the edge that raises the request until the acknowledge is seen, and copied
       by the core only after the request has passed its two flops
   * - Answer flags (``cmd_taken``), one for each tag value
     - APB to core
     - None. Written as a transfer ends or an APB reset cuts it, before the next request rises, and
       read by the core only as it takes the next command
   * - Acknowledge and echoed tag
     - Core to APB
     - Two flops each. The tag changes at least one core cycle before the acknowledge rises and
       stays while it is high, and the APB side compares it in every cycle, so a tag that arrives
       late only delays the end of the transfer
   * - Busy level
     - Core to APB
     - Two flops, shown as ``STATUS.BUSY``
   * - Core reset
     - Core to APB
     - Two flops, shown as ``STATUS.CORE_RESET``
   * - Read data
     - Core to APB
     - None. Stable while the acknowledge is high, copied into ``RDATAn`` as the transfer ends

Table handshake
~~~~~~~~~~~~~~~

The handshake is four-phase. The APB side sets a new tag, different from the last tag that the core
echoed, and raises the request. The core copies the command with its tag, carries it out, and raises
the acknowledge with the tag that it copied. The APB side ends the transfer only on an acknowledge
that carries its own tag, then drops the request, and the core drops the acknowledge. The core's busy
level rises when it takes a command and falls one cycle after the acknowledge falls.

A table 5 read samples the counters and restarts them, and its counts stay in the read data register.
The APB side sets the answer flag of the command's tag at the edge at which the transfer ends with
``apb_pready`` high, and clears it at the first edge of an APB reset that cuts a command after its
request rose. When the core takes the next command, a clear flag for its last command's tag means that
the requester never received that read, and the core adds the held counts back into the counters at
that edge, so the next read returns them. The flag cannot be read as the command ends, because the
transfer ends an APB cycle after the request falls, and busy must fall before then for ``STATUS.BUSY``
to read 0 after the transfer. Two commands that the core takes one after the other have different
tags, so a later command that is raised and cut before the core takes it writes the other flag.

Releases 1.0 to 1.4 pass the tag through two flops of its own and copy it in the cycle in which the
core takes the request, and the APB side changes it at the edge that raises the request. A tag that
reaches its synchroniser a core cycle after the request leaves the core acknowledging with the old
tag, and the transfer never ends. Releases 1.1 to 1.4 have no answer flag, so a table 5 read cut by
an APB reset loses its counts.

The tag alone does not protect the handshake across an APB reset, because the reset clears the APB
side's copy of the tag while the core may still be working on the old command. The APB side
therefore raises a request only when the synchronised busy level and acknowledge are both low, so a
new command never meets an acknowledge of an older one. After a core reset the core takes no
request until it has seen the request line low, because a request that was high across the reset
belongs to a command that the APB side is ending with ``apb_pslverr``.

Resets
~~~~~~

``core_rst_n`` passes through ``u_core_reset`` and ``apb_presetn`` through ``u_apb_reset``. Each
synchroniser (``cls_reset_sync``) asserts its output as soon as the reset pin falls and releases it
on the second edge of its own clock after the pin rises. The output clears ``key_ready`` and
``result_valid``, or ``apb_pready``, through a gate without waiting for a clock edge, and the rest of
the domain resets synchronously from it, because no ASAP7 scan flop has an asynchronous clear. The
synchroniser flops are non-scan flops with an asynchronous clear and stay off the scan chains for the
same reason. Shift mode holds both resets inactive.

The APB reset clears only the flops that control the transfer and the handshake (``apb_pready``,
``apb_pslverr``, the command state and the request). ``ENTRYn``, ``TARGET`` and ``RDATAn`` have no
reset, so a reset near an edge at which the core copies them cannot corrupt a command in flight.
The packet bus stages have no reset.

The minimum reset length of 40 ns in the interface specification, 4 ``apb_pclk`` cycles, is set by
the slower side. A core reset reaches ``STATUS.CORE_RESET`` through two APB flops within 3
``apb_pclk`` cycles (30 ns). An APB reset clears the request at the next ``apb_pclk`` edge, and the
core sees it low within 3 ``core_clk`` cycles, 12.1 ns in all (derived). Each side therefore sees
the other's reset before it ends.

Clock gates
~~~~~~~~~~~

Clock gates stand behind the ``cls_clock_gate`` wrapper (``ICGx1_ASAP7_75t_R``) with the test enable
on ``scan_en``. They gate the trie levels' entry and key-field registers, the issue FIFO entries, the
channels' key-field and staged-entry copies and the result FIFO entries, each on the write or valid
condition of the item that loads it.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Notes
   * - ``func``
     - ``core_clk`` 690 ps, ``bus_clk`` 741 ps, ``apb_pclk`` 10 ns
     - ``scan_en`` held at 0 by case analysis. Scan ports carry no functional data and are not
       timed here
   * - ``shift``
     - Every clock at 10 ns
     - ``scan_en`` at 1, resets inactive. Scan ports timed here

The chains hold at most 400 flops each and never mix clocks. The 1088 packet bus flops need 3
chains. The core's flops, about 10,000 (estimate), need at least 25, and the scan settings plan 27
core, 3 bus and 2 APB chains, one on each of the 32 ``scan_in`` and ``scan_out`` pairs. The chain
count is confirmed after the first synthesis.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Area (um2)
     - Basis
   * - 24 bucket macros, 33.25 x 84 um
     - 67,032
     - Derived
   * - 16 trie macros, 16.72 x 84 um
     - 22,472
     - Derived
   * - Standard cells, about 76,000 with about 10,000 flops
     - 10,000
     - Estimate
   * - Total
     - 99,504
     - Estimate
   * - Core at 60% utilization
     - 165,840
     - Estimate

At 3:2 with the long side east-west, ``1.5 * H * H = 165,840``, so the height is about 332.5 um and
the width about 498.8 um. The floorplan script rounds the height up to whole cell rows, giving an
outline of about 499 x 333 um. The outline is computed from the frozen netlist's cell area at RTL
freeze and is fixed from then on.

Padding adds two sites of 0.054 x 0.27 um to every padded cell, 0.029 um2 each and about 300 um2 for
the flops alone (derived). It is taken up by the placement density and is not part of the
utilization.

Macro rows and columns
~~~~~~~~~~~~~~~~~~~~~~

The macros stand in three rows of 84 um. The south and north rows are flush with the core edge, and
two horizontal channels of ``(H - 252) / 2`` lie between the rows, 40.25 um at H = 332.5 um and at
least 30 um (derived). Every macro faces a partner across a vertical gap, pins to pins. The
macros' signal pins are on their west edge, so the west macro of a pair is placed MY and the east
macro R0, and one gap serves both.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Column, west to east
     - Width
     - Contents
   * - Trie pair column 1
     - 43 um
     - Level 1 (south and middle rows), the north-west slot with ``u_admit`` (north row)
   * - Trie pair column 2
     - 43 um
     - Level 2 (south and middle rows), level 4 (north row)
   * - Trie pair column 3
     - 43 um
     - Level 3 (south and middle rows), level 4 (north row)
   * - Bucket pair columns 1 and 2
     - 80 um each
     - Channels 0 to 5, three rows of facing pairs
   * - Spine
     - 45 um
     - ``u_leaf``, ``u_issue_fifo``, ``u_issuer``, ``u_encoder``, ``u_combiner``, ``u_ops``, the
       roots of the row address and key distribution, ``u_apb`` at the south end, clock pins and
       roots at the north end
   * - Bucket pair columns 3 and 4
     - 80 um each
     - Channels 6 to 11

A trie pair column is two macros of 16.72 um and a gap of about 9.6 um, and a bucket pair column two
macros of 33.25 um and a gap of about 13.5 um that holds the channel's lanes. The columns add up to
3 x 43 + 4 x 80 + 45 = 494 um of the 499 um width (derived), and the floorplan script shares out the
rest. With another ``LANES`` the bucket field holds ``LANES/4`` channels in three rows, and the
pair columns follow.

The packet bus runs in the two horizontal channels, 272 bits in each. Stage 1 stands at about
x = 166 um and stage 2 in the spine (centre near x = 311 um), so the three hops are about 166, 146
and 188 um, an average of 166 um (derived).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Side
     - Pins
     - Position
   * - West
     - ``key_*`` (130)
     - North row, beside ``u_admit``
   * - West
     - ``pbus_in`` (272 in each channel)
     - Both horizontal channels
   * - East
     - ``pbus_out`` (272 in each channel)
     - Both horizontal channels
   * - East
     - ``result_*`` (36)
     - South channel, beside ``u_result``
   * - South
     - ``apb_*`` (90)
     - South end of the spine
   * - North
     - ``core_clk``, ``core_rst_n``, ``bus_clk``, ``scan_en``, ``scan_in``, ``scan_out`` (68)
     - North end of the spine

East and west pins are on M4, north and south pins on M5, each on every second track (0.096 um).
The 272 bus pins take 26.1 um of a 40.25 um channel edge, and on the east side the 36 result pins
take another 3.5 um (derived).

Power grid
----------

The cell rows have VDD and VSS rails on M1 and M2. M5 straps run over every macro to its M4 supply
pins, and also over the cell areas (channels, spine and pair gaps), where they feed the rails
through stacked vias. M8 and M9 straps cover the whole block, and the M9 straps are the block's
supply pins. M8 and M9 carry nothing else.

The stacks from M5 to M8 cross M6 and M7, where every fourth track is reserved. Their landing
shapes on M6 and M7 are placed only between reserved tracks, in the three free tracks (192 nm at the
64 nm pitch) between two reserved ones, and the strap pitches are multiples of the 256 nm
reserved-track period so that every stack lands at the same offset. Supply shapes are included in
the reserved-track check. Feeding the rails from M5 in the cell areas, and not by stacks from M8
down to the rails, keeps the grid clear of the reserved tracks everywhere.

The IR budget is 2% of 0.63 V, 12.6 mV per rail (derived). The macro power inputs are the
specification's estimates of 5 mW for each 256x256 and 3 mW for each 256x128, 120 mW and 48 mW, so
168 mW or about 267 mA at 0.63 V (derived). The cell power comes from the activity of the sustained
throughput run of the testbench.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Implementation
   * - Every fourth M6 and M7 track reserved for chip routing
     - A routing blockage on each reserved track, computed from the kit's track definitions when the
       flow runs. A quarter of M6 and M7 capacity is lost, which the wire estimates below include
   * - Clock nets above the last buffer level on M6 and M7 only, apart from pin access
     - A layer range of M6 to M7 on those nets
   * - One site of padding each side of flops, clock gates and cells with five or more signal pins
     - Placement padding on those cells
   * - Signals on M1 to M7, power on M8 and M9
     - Routing layer range

The rules only tighten what the kit allows. A script on the routed database checks all three: no
wire or supply shape on a reserved track, no clock trunk wire below M6 beyond pin access, and no
padding shortfall.

Timing budget
-------------

Bucket read
~~~~~~~~~~~

The tightest path runs from a bucket macro's clock through ``rd_out`` and the lane compare to the
lane registers (edge 12 to 13). The four-lane pick was first planned in the same cycle, and the
first placement missed it by 63 ps (parity tree of four XOR2 levels, then the pick), so the pick
moved to edge 14 and the channel registers no longer pass through a register stage at the spine.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Basis
   * - Period
     - 690
     - Specification
   * - ``rd_out`` clock to output, 218 ps in the typical view, with 10% derate
     - -240
     - Estimate
   * - Setup uncertainty
     - -20
     - Specification
   * - Register setup
     - -20
     - Estimate
   * - Left for logic and wire
     - 410
     - Derived
   * - Left after the 5% OCV late derate (410 / 1.05)
     - 390
     - Derived

The lanes and the pick are placed against the macro pins in the pair gap so that the 390 ps go to
logic. The write slot's path from ``rd_out`` through the merge mux to ``wd_in`` has
690 - 240 - 20 - 50 (macro setup in the typical view) = 380 ps (estimate). The trie read path from
the macro to the entry register has the same 390 ps for the entry select and parity.

Long wires
~~~~~~~~~~

Each long wire has a cycle of its own. A buffered wire of about 470 um takes about 310 ps at the
slow corner (estimate), which leaves the rest of a 690 ps cycle for the launching and capturing
registers. The lengths below are Manhattan distances between the unit positions of the floorplan
(derived). The result credit return is the one wire above 470 um. It runs from a register at the
east edge to a register in ``u_admit`` with no logic at either end, and its estimated 435 ps of
wire fit the cycle.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Wire
     - Edge
     - Length
   * - Input register to level 1 address
     - 1
     - up to 290 um
   * - Level 4 entry to the leaf decode
     - 9
     - up to 350 um
   * - Issuer to the channels
     - 11
     - up to 310 um
   * - Channels to the encoder, with the pick of the first channel
     - 15
     - up to 310 um
   * - Combiner to the result FIFO
     - 17
     - up to 250 um
   * - Result credit, east edge to the admission logic
     - one cycle
     - about 660 um
   * - Issue FIFO pop to the admission logic
     - one cycle
     - up to 420 um
   * - Staged entry to the channel and trie copies
     - one cycle
     - up to 460 um

Ports
~~~~~

Port delays are counted from the mean clock arrival at the port registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. ``key_ready`` takes the result's output budget
and ``result_ready`` the key's input budget, so both stand beside their pins with little logic
between pin and register.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Left in the block
   * - ``key_valid``, ``key_data``, ``result_ready``
     - func
     - 280 ps
     -
     - 390 ps
   * - ``key_ready``, ``result_valid``, ``result_data``
     - func
     -
     - 345 ps
     - 325 ps
   * - ``pbus_in``, ``pbus_out``
     - func
     - 330 ps
     - 330 ps
     - 391 ps
   * - ``apb_*``
     - func
     - 4.5 ns
     - 4.5 ns
     - 5.48 ns
   * - All other inputs and outputs
     - shift
     - 4.5 ns
     - 4.5 ns
     - 5.48 ns

The last column is the period less the port delay and the 20 ps setup uncertainty (derived). For the
packet bus that leaves 391 ps for the 166 um and 188 um edge hops, which take about 110 ps and
125 ps of wire (estimate). ``core_rst_n`` and ``apb_presetn`` are asynchronous and go only to their
synchronisers.

Macro hold
~~~~~~~~~~

The macros need 50 ps of hold in their typical view, about 60 ps with the 8 ps hold uncertainty
(estimate), and no faster view exists, so the same figure is used at the fast corner. Address,
enables and write enables come from registers beside the pins and get hold cells there.

Write data needs hold cells too. Its path from ``rd_out`` is safe, because the earliest clock to
output is 218 ps less 10%, 196 ps (estimate). The entry copy and the lane select and clear registers
(``write_clear`` and ``op_lane_low``) are clocked earlier than the macros, whose leaves end the tree.
In release 1.2 the macros' clock pins took their edge 19.3 ps after the launching flops on average at
the fast corner, or 48.2 ps between late capture and early launch before the common-path credit, so
the write data took 4,124 hold cells (342 um2), 96% of them behind entry copy bits.

Each entry copy bit reaches four write-data pins and each lane select and clear register all 512 of
its channel. Where every pin that such a register reaches misses hold after the tree, a delay cell
(``HB4xp67``) goes once after the register, ahead of the fan-out, while its setup slack at the slow
corner stays above 100 ps, and the repair pads only what each pin still lacks. Moving the entry
copy's clock gate onto the macros' branch of the tree would remove most of the need, but it raised
the core skew to 131 ps, because the macros' leaves end the tree and the gate's own level came on
top (release 1.3 layout run C).

Spare cells
~~~~~~~~~~~

A metal-only fix needs gates within reach of the register that it changes. A changed condition
takes two to four gates, so each cluster holds enough for two such changes: two each of NAND2, NOR2
and INV, one each of BUF, AOI21, XOR2 and AO22 (the kit has no multiplexer cell), and one non-scan
flop. A new status bit takes a flop and an AO22 in place of a multiplexer input of the APB read
path, so the APB and table-operation clusters hold four of each. Each unit gets the fewest clusters
that bring 90% of its registers within 50 um of one, which keeps the new wire out and back under
about 17 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Units
     - Clusters
     - Contents of a cluster
   * - 12 bucket channels, trie levels 1 to 4 and leaf decode, admission, issuer, issue FIFO, row
       encoder, row combiner, result
     - 62
     - 11 cells
   * - APB slave, table operations
     - 2
     - 17 cells

Each cluster has one ``TIELOx1`` that ties every spare input, and the outputs are left open. The
64 clusters hold 780 spare cells with their ties (84 um2, about 1% of the cells). The gates go in
after global placement and are held by dont_touch. The flops go in after the tree, without
dont_touch, because the tree builder would take a flop for a sink and stops on one that is
dont_touch. They are outside the scan chains, since the chains are stitched before placement and a
later fix can use a spare flop for a new function without breaking a chain. Every spare is named
``spare_<cluster>_<kind>_<n>`` and its tie ``spare_<cluster>_tie_lo``.

Throughput and latency
----------------------

Throughput
~~~~~~~~~~

One slot is issued per cycle, 1449.3 million slots a second at 690 ps. A key with ``R`` rows takes
``R`` slots (derived).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rows per key
     - Keys per second (millions)
     - Basis
   * - 1
     - 1449.3
     - Derived
   * - 2
     - 724.6
     - Derived
   * - 4
     - 362.3
     - Derived
   * - 8
     - 181.2
     - Derived

The specification's 360 million keys a second with four-row buckets need 1440 million slots, which
leaves 9.3 million slots a second for table commands, a fraction of 1 in 156.2 of all slots. Spacing
command slots at one in ``N`` cycles keeps ``1449.3 * (1 - 1/N) / 4`` million keys a second, which
meets 360 for ``N`` of 157 or more. The plan takes ``N = 192``, which keeps 360.4 million and leaves
0.4 million keys a second of margin (derived). The testbench's sustained run measures the figure.

Latency
~~~~~~~

A key with ``R`` rows has a latency of ``16 + R`` cycles without contention, one cycle under the
specification's bound, and a key with no bucket read 17 cycles (derived from the pipeline table).

Credit loops
~~~~~~~~~~~~

An issue credit is taken when a key is accepted (edge 0) and returned when the issuer takes the
key's last row (edge 10 for one row). The return is registered once on its way to ``u_admit``
(edge 11) and ``key_ready`` is a register (edge 12), so a credit is out of use for 12 cycles and the
16 credits keep one-row keys at one per cycle with 4 to spare (derived).

A result credit is out from acceptance until the result leaves (edge 17 for one row, taken at
edge 18 with ``result_ready`` high). The transfer is registered at the east edge (edge 18) and again
on arrival at ``u_admit`` (edge 19), and ``key_ready`` follows (edge 20). The loop of 20 cycles is
within the 32 credits with 12 to spare (derived). The issue FIFO and the result FIFO never overflow, because credits
cover every item, commands included.

Hardware clear
~~~~~~~~~~~~~~

The 256 clear items and the 16 further edges through the pipeline take 272 cycles, 188 ns
(derived).

Sizing
------

``LANES`` sets the lanes, the bucket macros (``LANES/2``) and the channels (``LANES/4``). It is a
multiple of 4 from 24 to 56 and is planned at 48. The macro count is ``LANES/2 + 16``, 40 at 48,
which is the specification's count.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``LANES``
     - Bucket macros
     - Channels
     - Macros in all
   * - 24
     - 12
     - 6
     - 28
   * - 36
     - 18
     - 9
     - 34
   * - 48
     - 24
     - 12
     - 40
   * - 56
     - 28
     - 14
     - 44

Instances are counted as placed cells without tap, fill and decap cells. The counts of the first
synthesis and the first placement are compared with 76,000, and ``LANES`` moves only if another
legal value comes nearer. Should synthesis give more than the roughly 110,000 cells that sign-off
handles on this machine, ``LANES`` may go below 24. This document then states the new macro count.

Compact derivative
------------------

Release 2.0 carries release 1.4's function (the counters cleared on read and ``STATUS.ERROR``) at the
1.55 GHz grade in at most 90% of release 1.3's area, for a chip that places four classifiers. It is
synthesized and laid out afresh, so the error flag is an ordinary register of the APB completer and is
on a scan chain. Ports, pin sides, the order of the pins along each edge, the macros, clocks, budgets,
layers and rules are release 1.3's. Releases 1.0 to 1.4 keep their outline and requirement 10's 60%.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Basis
   * - Die, 3:2 with the long side east-west
     - 467.802 x 311.040 um
     - Derived
   * - Die area (specification: 145,500 to 145,520 um2)
     - 145,505.1 um2
     - Derived
   * - Height, 72 steps of 4.32 um (cell rows and the macros' M4 pin tracks)
     - 311.04 um
     - Derived
   * - Width, 8,663 sites of 0.054 um
     - 467.802 um
     - Derived
   * - 40 macros
     - 89,503.7 um2, 61.5%
     - Derived
   * - Release 1.3's routed standard cells with the spare cells
     - 9,959.4 um2
     - Release run of release 1.3
   * - Target utilization, macros and cells over the die
     - 68.4%
     - Derived

The derivative's outline is its requirement and takes the place of requirement 10's 60% for release
2.0 alone. flow/compact.tcl computes the target utilization from the die area, and the floorplan check
holds the placed macros and cells within 3 points under and 8 points over it.

Channels and pins
~~~~~~~~~~~~~~~~~

The three macro rows keep 84 um, which leaves 59.04 um for the two horizontal channels, 29.52 um each if
equal. The east edge of the south channel must hold the 36 result pins with 4 reserve slots and 272
bus pins, each two M4 tracks apart (0.096 um): 3.84 + 26.11 = 29.95 um. The middle macro row is
therefore moved 0.48 um north, 10 M4 tracks, so that the macros' pins stay on track, which gives a
south channel of 30.00 um and a north channel of 29.04 um.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Edge
     - Pins
     - Space they need
     - Space given
   * - West
     - ``key_*`` (130), north macro row
     - 12.5 um
     - 84 um
   * - West
     - ``pbus_in`` (272 in each channel)
     - 26.1 um
     - 30.00 and 29.04 um
   * - East
     - ``result_*`` (36) and 4 reserve slots, then ``pbus_out`` (272), south channel
     - 29.95 um
     - 30.00 um
   * - East
     - ``pbus_out`` (272), north channel
     - 26.1 um
     - 29.04 um
   * - South
     - ``apb_*`` (90), across the spine on M5
     - 8.6 um
     - 20.35 um
   * - North
     - clocks, ``core_rst_n``, scan ports (68), across the spine on M5
     - 6.5 um
     - 20.35 um

The channel minimum is derived from horizontal tracks, in place of release 1.3's 30 um. Counted on
release 1.3's routed database (scripts/channel_cuts.py), the nets that cross a vertical cut through a
channel are:

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Cut (um)
     - What the channels carry there
     - South
     - North
   * - 40 to 128
     - Packet bus into stage 1, key fan-out from the admission logic, trie and leaf results
     - 348 to 435
     - 304 to 661
   * - 150 to 209
     - Issue FIFO to the row issuer, packet bus stage 1, keys and the row address to the channels
     - 451 to 536
     - 534 to 724
   * - 250 to 335
     - APB and table operations (write data to every channel), hits and IDs onto the encoder, packet bus
       stage 2
     - 505 to 731
     - 374 to 492
   * - 375 to 480
     - Packet bus out, keys and row address to channels 6 to 11, their hits back
     - 299 to 607
     - 269 to 554

M4 gives 20.8 horizontal tracks an um and M6 15.6, of which every fourth is reserved for the chip,
leaving 11.7. M2 gives 25.9, of which half is taken as left to the cells in the channel rows. At the
75% that global routing uses, that is 34.1 nets an um, so the 731 nets need 21.4 um and the channel
minimum is 22 um. Clock trunks take a few M6 and M7 tracks at the spine and are left in the rounding.
Both channels clear it by 7 um or more.

Width
~~~~~

The width is 24.678 um less than release 1.3's 492.48 um, and it comes out of the spine. The cell area
of each region of release 1.3's placed database (scripts/region_budget.tcl), with one site of padding
each side of the padded cells, is the budget:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Release 1.3
     - Cells, padded
     - Release 2.0
   * - Spine, full height
     - 45.05 um, 6.0%
     - 890 um2
     - 20.37 um, 14.0%
   * - Bucket pair gap, each of 12
     - 12.87 um, 33 to 45%
     - 304 to 411 um2
     - unchanged
   * - Trie pair gap, each of 8
     - 9.15 um, 8 to 19%
     - 46 to 116 um2
     - unchanged
   * - Channel region, fullest (issue FIFO, north, trie 3)
     - 38.16 um high, 37.7%
     - 613 um2
     - 29.04 um high, 49.5%
   * - Channel region, APB and table operations (south, bucket column 2)
     - 38.16 um high, 20.6%
     - 624 um2
     - 30.00 um high, 26.2%

Every region stays under 60% with padding. The pair gaps keep release 1.3's widths, so the classes that
run through them (lane match and parity from the bucket macros, trie entries, the table write data) keep
release 1.3's placement room; taking the width from the gaps instead would have packed the bucket gaps
to about 75% on classes with about +30 ps.

Packet bus stage 1 stands over trie level 3's west macro (centre x = 94.4 um), where release 1.3's
channels carry 430 nets or fewer, with a fence 16 um wide, as dense as release 1.3's 12 um fence in 38
um channels. The hops are then 94, 204 and 170 um. The first and last run against the 411 ps of each port
budget and the middle one has a whole ``bus_clk`` period. At release 1.3's place a third of the way
east, the fence stood beside the issue FIFO and left the north channel short of tracks.

Settings
~~~~~~~~

flow/compact.tcl is read after release 1.3's settings and sets only the outline, the spine width, the
move of the middle row, the channel minimum, the target utilization, the place and width of packet bus
stage 1 and the spare-cell plan (64 clusters, as release 1.3, each unit with at least the clusters its
reach takes). The scripts that releases 1.0 to 1.4 read take these settings with defaults that keep
their output byte for byte, which the digests of ``make signoff`` hold.
