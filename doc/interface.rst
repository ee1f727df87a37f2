Chabahar-CLS interface specification
====================================

The classifier takes a 128-bit key from the parser, walks a four-level destination trie, matches the
key against the rule rows of the bucket that the trie gives, and returns a 34-bit result to the
buffer manager in key order. Software loads and reads the tables through an APB4 port. A neighbour's
544-bit packet bus passes through the block on its own clock. This document specifies what is seen
at every port and at every register that software can reach, fully enough to verify from.

The sizing parameter ``LANES`` is 48 in this implementation. Where a figure depends on it, the
formula is given and the value at 48 follows in parentheses.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.45 GHz (690 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``key_valid``
     - in
     - core
     - A key is offered
   * - ``key_ready``
     - out
     - core
     - The block can take a key. Driven from a register, gated low at once by core reset
   * - ``key_data[127:0]``
     - in
     - core
     - The key (see `Key format`_)
   * - ``result_valid``
     - out
     - core
     - A result is offered. Gated low at once by core reset
   * - ``result_ready``
     - in
     - core
     - The buffer manager takes the result
   * - ``result_data[33:0]``
     - out
     - core
     - The result (see `Result format`_)
   * - ``bus_clk``
     - in
     -
     - Packet bus clock, 1.35 GHz (741 ps)
   * - ``pbus_in[543:0]``
     - in
     - bus
     - Packet bus from the parser
   * - ``pbus_out[543:0]``
     - out
     - bus
     - Packet bus to the buffer manager, two ``bus_clk`` edges after ``pbus_in``
   * - ``apb_pclk``
     - in
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - apb
     - APB4 requester signals. ``apb_pprot`` is ignored
   * - ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``
     - out
     - apb
     - APB4 completer signals. ``apb_pready`` is gated low at once by APB reset
   * - ``scan_en``
     - in
     - all
     - Scan shift enable. Held at 0 in functional operation
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - all
     - Scan chain ends. ``scan_out`` is 0 in the RTL and carries the chains after stitching

The three clocks are mutually asynchronous. ``bus_clk`` may stop at any time. ``core_clk`` and
``apb_pclk`` may stop only together, while no key, result or command is in the block.

Every key and result transfer is a valid and ready handshake on the rising edge of ``core_clk``: a
transfer takes place at an edge where both are high. ``key_valid`` may fall, and ``key_data`` change,
before the key is taken. ``result_valid`` stays high, with ``result_data`` unchanged, until the result
is taken. ``key_ready`` does not depend on ``key_valid`` in the same cycle.

Key format
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - 127:96
     - Source address
     - Matched against the entry's source prefix
   * - 95:64
     - Destination address
     - Walks the trie
   * - 63:48
     - Source port
     - Matched against the entry's source port prefix
   * - 47:32
     - Destination port
     - Matched against the entry's destination port prefix
   * - 31:24
     - Protocol
     - Matched against the entry's protocol
   * - 23:18
     - DSCP
     - Matched against the entry's DSCP
   * - 17:16
     - Unused
     - Ignored
   * - 15:0
     - Tag
     - Returned unchanged in the result

Result format
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Value
   * - 33:18
     - Classifier ID
     - ID of the winning entry, or 0 on a miss
   * - 17
     - Hit
     - 1 when an entry matched
   * - 16
     - Parity error
     - 1 when the lookup read an entry with a parity error or a malformed trie entry
   * - 15:0
     - Tag
     - The key's tag

Every accepted key gives exactly one result, and results leave in the order in which their keys
were accepted.

Lookup
------

Trie
~~~~

The trie has four levels, each a table of 4096 entries of 32 bits. The destination address is cut
into strides of 12, 8, 6 and 6 bits. The entry index at each level is:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Level
     - Index (12 bits)
     - Nodes
   * - 1
     - ``dst[31:20]``
     - one of 4096 entries
   * - 2
     - ``{child[3:0], dst[19:12]}``
     - 16 of 256 entries
   * - 3
     - ``{child[5:0], dst[11:6]}``
     - 64 of 64 entries
   * - 4
     - ``{child[5:0], dst[5:0]}``
     - 64 of 64 entries

``child`` is the child field of the node entry read at the level above. At level 2 the two upper
bits of ``child`` are ignored.

Trie entry
~~~~~~~~~~

An entry is four bytes. Bit 7 of each byte is even parity over the byte, so each byte has an even
number of ones, and bits 6:0 carry seven payload bits. Payload bit ``p[7k+j]`` is entry bit
``8k+j`` for byte ``k`` and ``j`` from 0 to 6. An all-zero entry is a valid empty leaf.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Payload bits
     - Field
     - Meaning
   * - ``p[0]``
     - Node
     - 1 for a node, 0 for a leaf
   * - ``p[6:1]``
     - Child (node)
     - Node number at the next level
   * - ``p[8:1]``
     - First row (leaf)
     - First bucket row
   * - ``p[12:9]``
     - Row count (leaf)
     - Rows in the bucket, 0 for an empty bucket
   * - ``p[27:13]``
     - Unused
     - Written as 0, ignored

The walk reads level 1, then each further level while the entry read is a node. It ends at the
first of these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Entry read
     - Outcome
   * - Any entry with a parity error in any byte
     - Miss with the parity-error bit, no bucket read
   * - Leaf with row count 0
     - Miss, no bucket read
   * - Leaf with row count above 8, or first row plus row count above 256
     - Malformed: miss with the parity-error bit, no bucket read, malformed counter increments
   * - Node at level 4
     - Malformed, as above
   * - Other leaf
     - The bucket's rows are read, from the first row upwards

A key whose walk ends without a bucket read still takes one issue slot. Its latency and its place
in the result order are those of a one-row key.

Bucket store
~~~~~~~~~~~~

The bucket store holds 256 rows of ``LANES`` entries (48). A bucket is up to 8 consecutive rows.
Entry ``l`` of a row is held by lane ``l``, and lower lanes have priority within a row.

A bucket entry is 128 bits: 113 payload bits and, above them, 15 even-parity bits. Parity bit ``k``
(entry bit ``113 + k``) makes payload bits ``8k+7:8k`` together with itself even, for ``k`` from 0
to 13. Parity bit 14 covers payload bit 112 alone. An all-zero entry is a valid entry that never
hits.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 112
     - Valid
     - The entry takes part in matching
   * - 111:106
     - Source prefix length
     - 0 to 32; a value above 32 acts as 32
   * - 105:74
     - Source prefix
     - Compared with the key's source address in its upper ``length`` bits
   * - 73:69
     - Source port prefix length
     - 0 to 16; a value above 16 acts as 16
   * - 68:53
     - Source port prefix
     - Compared with the key's source port in its upper ``length`` bits
   * - 52:48
     - Destination port prefix length
     - 0 to 16; a value above 16 acts as 16
   * - 47:32
     - Destination port prefix
     - Compared with the key's destination port in its upper ``length`` bits
   * - 31
     - Protocol wildcard
     - 1: any protocol matches
   * - 30:23
     - Protocol
     - Compared with the key's protocol
   * - 22
     - DSCP wildcard
     - 1: any DSCP matches
   * - 21:16
     - DSCP
     - Compared with the key's DSCP
   * - 15:0
     - Classifier ID
     - Returned on a hit

A prefix of length 0 matches every value. Host software expands port ranges into prefixes before it
writes them. An entry hits when it is valid, has no parity error, and every field matches.

Result of a lookup
~~~~~~~~~~~~~~~~~~

Every row of the bucket is read, whether or not an earlier row hit. The winning entry is the lowest
lane that hits in the lowest row that has a hit. The result carries its classifier ID with the hit
bit set, or ID 0 with the hit bit clear when no entry hits. The parity-error bit is set when any
trie entry that the walk read had a parity error, when the leaf was malformed, or when any entry of
any row read for the key had a parity error, whatever its valid bit and whether or not another entry
won. An entry with a parity error never hits.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in ``core_clk`` edges from the edge that accepts a key to the edge after which
``result_valid`` is high with its result. Without contention (the result path empty and
``result_ready`` high), a key whose bucket has ``R`` rows has a latency of ``16 + R`` cycles, and a
key with no bucket read has a latency of 17 cycles. The specification's bound is 18 cycles plus one
for each row beyond the first.

The block issues one bucket row per cycle. A key takes as many issue slots as its bucket has rows
(one when no row is read), and the next key starts in the cycle after the last row of the key
before it. A stream of keys with ``R``-row buckets therefore runs at one key every ``R`` cycles,
362.3 million keys per second for four-row buckets at 690 ps. Table operations take slots too (see
`Operation spacing`_); with them, four-row buckets still run at 360.4 million keys per second or
more.

``key_ready`` is high when the issue queue (16 entries, counting keys inside the trie) and the result
queue (32 results) both have room for one more key, the hardware clear has finished, and no table
operation is waiting to enter. With ``result_ready`` low, up to 32 keys are accepted, and then
``key_ready`` stays low until results are taken.

Packet bus
----------

``pbus_out`` equals ``pbus_in`` as sampled two ``bus_clk`` edges earlier. The two stages have no
reset and no enable. The relation holds from the second ``bus_clk`` edge after power-up on, in
every cycle, whatever the state of ``core_rst_n``, ``apb_presetn`` and the other clocks.

Table access
------------

APB transfers
~~~~~~~~~~~~~

The completer drives ``apb_pready`` from a register, so every transfer takes one wait state. A
write to ``COMMAND`` holds ``apb_pready`` low until the command has finished. ``apb_pslverr`` is
valid with ``apb_pready``. ``apb_paddr[1:0]`` is ignored. Writes honour ``apb_pstrb`` byte by byte,
except for ``COMMAND``, where it is ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``ENTRY0``
     - RW
     - Staged entry bits 31:0 (a trie entry uses ``ENTRY0`` alone)
   * - 0x004
     - ``ENTRY1``
     - RW
     - Staged entry bits 63:32
   * - 0x008
     - ``ENTRY2``
     - RW
     - Staged entry bits 95:64
   * - 0x00C
     - ``ENTRY3``
     - RW
     - Staged entry bits 127:96
   * - 0x010
     - ``TARGET``
     - RW
     - Bits 13:0 ``INDEX``, bits 18:16 ``TABLE``, other bits read 0
   * - 0x014
     - ``COMMAND``
     - W
     - Bit 0 ``WRITE`` (1 write, 0 read). Bits 31:1 are ignored. A write starts the command.
       Reads return 0
   * - 0x018
     - ``STATUS``
     - R
     - Bit 0 ``CORE_RESET`` (the core is in reset), bit 1 ``BUSY`` (the core is handling a
       command). ``BUSY`` reads 0 in a ``STATUS`` read that starts after the ``COMMAND`` transfer
       has ended, unless an APB reset cut that transfer
   * - 0x020
     - ``RDATA0``
     - R
     - Read data bits 31:0
   * - 0x024
     - ``RDATA1``
     - R
     - Read data bits 63:32
   * - 0x028
     - ``RDATA2``
     - R
     - Read data bits 95:64
   * - 0x02C
     - ``RDATA3``
     - R
     - Read data bits 127:96

A read of any other address returns 0 with ``apb_pslverr``. A write to any other address, or to
``STATUS`` or ``RDATAn``, changes nothing and ends with ``apb_pslverr``. ``ENTRYn``, ``TARGET`` and
``RDATAn`` are not reset, so they are unknown after power-up until written.

Table codes and indexes
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 25 40 23

   * - ``TABLE``
     - Table
     - ``INDEX``
     - Slots (read, write)
   * - 0
     - Bucket store
     - bits 13:6 row, bits 5:0 lane (below ``LANES``)
     - 8, 2
   * - 1 to 4
     - Trie level 1 to 4
     - bits 11:0 entry index, bits 13:12 zero
     - 1, 2
   * - 5
     - Counters
     - ignored
     - 0, not writable

A command is refused with ``apb_pslverr``, and nothing else happens, when ``TABLE`` is 6 or 7, when
``TABLE`` is 5 with ``WRITE`` set, when a trie index has bit 13 or 12 set, when a bucket lane is
``LANES`` or more, or when the core is in reset (``STATUS.CORE_RESET``).

Commands
~~~~~~~~

A write replaces one entry: ``ENTRY0`` at a trie index, or ``ENTRY3`` to ``ENTRY0`` at a bucket row
and lane. It is carried out as a read of the macro word that holds the entry followed, in the next
cycle, by a write of that word with the one entry replaced, so neighbouring entries in the word keep
their values. The hardware neither checks nor computes parity: software writes the parity bits
with the payload.

A read returns the entry in ``RDATA0`` (trie, with ``RDATA1`` to ``RDATA3`` zero) or in ``RDATA3``
to ``RDATA0`` (bucket). A read of table 5 returns the counters in ``RDATA0`` (bits 15:0 parity-error
count, bits 31:16 malformed count) and zeros in the rest. A write command leaves ``RDATAn``
unchanged. ``RDATAn`` are updated, all four together, at the ``apb_pclk`` edge at which
``apb_pready`` rises.

The counters are 16 bits and stop at 65535. The parity-error count increments for every result
with the parity-error bit set. The malformed count increments for every key whose walk ended on a
malformed leaf or on a node at level 4. Both counters clear on core reset.

From release 1.1 on, a read of table 5 also clears both counters, in the same cycle in which it
samples them, so each read returns the events since the previous read or core reset. An event in that
cycle is counted in the new period, so its counter restarts at 1. No event is lost or counted twice
between two reads. A counter that has stopped at 65535 clears on a read in the same way. Release 1.0
left the counters unchanged on a read, so they cleared only on core reset.

Ordering against lookups
~~~~~~~~~~~~~~~~~~~~~~~~

A command's slots enter the lookup pipeline on consecutive cycles at the key input, between two
keys, and travel in key order. Each key therefore sees every write that entered before it and none
that entered after it, and never half of a write. A command enters after its ``COMMAND`` transfer
starts and before it ends: a key accepted before the transfer's setup phase sees the old entry, a
key accepted after the transfer ends sees the new one, and a key accepted in between sees either.
A result is counted as it is made, before it waits in the result queue, and a malformed key as its
walk ends, so a table 5 read counts what was made before the command reached the core.

Only one command is in progress at a time, because the ``COMMAND`` transfer holds the bus. The core
takes its own copy of ``ENTRYn`` and ``TARGET`` when the command starts, so a later write to them
never changes a command in progress.

Operation spacing
~~~~~~~~~~~~~~~~~

Slots taken by commands must not eat the margin of the throughput target. After a command of ``S``
slots enters, the next command enters no earlier than ``192 * S`` core cycles later. When a command
is due, ``key_ready`` is held low until the issue queue has room for all ``S`` slots, so a saturated
key stream can delay a command but never lock it out. A table 5 read takes no slot and is not
spaced.

Longest wait
~~~~~~~~~~~~

From the cycle in which a ``COMMAND`` write is presented to the cycle in which it ends, the transfer
takes at most 160 ``apb_pclk`` cycles with the clocks at their specified frequencies. This is the sum
of the request crossing (3 ``apb_pclk`` and 3 ``core_clk`` cycles), the hardware clear when the core
has just left reset (272 core cycles), the spacing after the previous command (at most 1536 core
cycles), the wait for issue queue room (at most 144 core cycles), the slots and the pipeline (at
most 24 core cycles), the acknowledge crossing (3 ``apb_pclk`` cycles) and the registered
``apb_pready`` (1 ``apb_pclk`` cycle), about 1980 core cycles and 7 ``apb_pclk`` cycles in all. After an APB reset that cut a command short, the first new command
can take up to twice as long, because it first waits for the earlier one to finish in the core.

Resets
------

Each reset is asserted asynchronously and released on its own clock through a synchroniser. The
ports of a domain stop accepting at once: ``key_ready`` and ``result_valid`` fall as soon as
``core_rst_n`` falls, and ``apb_pready`` as soon as ``apb_presetn`` falls. Each reset must be held
low for at least 4 ``apb_pclk`` cycles (40 ns) with all three clocks running. That covers the
synchronisers on both sides of the table handshake, so each side sees the other's reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Keys and results inside the block are lost. The counters clear. A command in progress ends
       on the APB side with ``apb_pslverr``, unless its acknowledge had already been seen, and it may
       or may not have taken effect. After release the block writes zero to every word of every
       table (256 cycles), so all trie entries become empty leaves and all bucket entries invalid.
       ``key_ready`` rises when that clear has finished, within 300 core cycles of the release.
       Commands that arrive during the clear wait for it
   * - ``apb_presetn``
     - The transfer in progress is abandoned. ``ENTRYn``, ``TARGET`` and ``RDATAn`` keep their
       values. A write to ``ENTRYn`` or ``TARGET`` that the reset cuts may or may not have taken
       effect. A command that had already reached the core is carried out whole, with the values it
       took when it started. A command reaches the core 3 ``core_clk`` cycles after the first access
       cycle of its ``COMMAND`` transfer ends, or after the hardware clear or ``STATUS.BUSY``
       falling when it waits for them. The first command after the reset waits until
       ``STATUS.BUSY`` is low before it is passed to the core. Lookups are not disturbed
   * - both
     - As above together. The tables are cleared
   * - neither
     - The packet bus stages have no reset. ``pbus_out`` follows ``pbus_in`` through every reset

An access in the first cycle after a reset ends is handled normally: a key is accepted once
``key_ready`` is high, and an APB transfer presented in the first ``apb_pclk`` cycle after
``apb_presetn`` rises completes once the synchroniser has released, with ``apb_pready`` low until
then.

Test and scan
-------------

``scan_en`` is 0 in functional operation. In scan shift every clock runs at 10 ns, ``scan_en`` is 1,
and chain ``i`` shifts from ``scan_in[i]`` to ``scan_out[i]``. The reset synchroniser flops are not on
any chain, because their asynchronous clear has no scan equivalent in the library.
