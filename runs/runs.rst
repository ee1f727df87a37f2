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
   * - release build (build/release, RTL of commit d9e72a6)
     - GDS
     - +33.6
     - 0
     - +13.6 func, -105.4 shift
     - 0
     - 66
     - 71,857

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
which cls_apb_slave now avoids. No whole run has been made on the current layout.
