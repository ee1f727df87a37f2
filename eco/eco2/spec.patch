--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -392,8 +392,10 @@
      - ``STATUS``
      - R
      - Bit 0 ``CORE_RESET`` (the core is in reset), bit 1 ``BUSY`` (the core is handling a
-       command). ``BUSY`` reads 0 in a ``STATUS`` read that starts after the ``COMMAND`` transfer
-       has ended, unless an APB reset cut that transfer
+       command), bit 2 ``ERROR`` (a transfer has ended with ``apb_pslverr`` since the last
+       ``STATUS`` read, see `Error flag`_). Other bits read 0. ``BUSY`` reads 0 in a ``STATUS``
+       read that starts after the ``COMMAND`` transfer has ended, unless an APB reset cut that
+       transfer
    * - 0x020
      - ``RDATA0``
      - R
@@ -415,6 +417,26 @@
 ``STATUS`` or ``RDATAn``, changes nothing and ends with ``apb_pslverr``. ``ENTRYn``, ``TARGET`` and
 ``RDATAn`` are not reset, so they are unknown after power-up until written.
 
+Error flag
+~~~~~~~~~~
+
+``STATUS.ERROR`` is set at the end of every transfer that ends with ``apb_pslverr``: a refused
+command, a command lost to a core reset, a read of an unmapped address, and a write to ``STATUS``,
+``RDATAn`` or an unmapped address. A transfer that ends without ``apb_pslverr`` leaves it as it is.
+
+A read of ``STATUS`` returns the flag as it was before the read and clears it as the read ends. An
+error in a later transfer sets it again, in the transfer right after the read as in any other. No
+error is lost or reported twice, because the bus holds one transfer at a time and so no other
+transfer can end while a ``STATUS`` read is in progress. Every error therefore ends either before
+the read, which returns it, or after the read has ended, and then stays for the next read.
+
+The flag has no reset pin. It is cleared at every rising edge of ``apb_pclk`` at which the
+synchronised APB reset is low, which is from the first edge after ``apb_presetn`` falls up to and
+including the edge at which the synchroniser releases, the second edge after ``apb_presetn`` rises.
+The APB clock must therefore run during APB reset, as `Resets`_ requires. From power-up the flag is
+unknown until the first of these edges. Core reset does not clear it, and a command lost to a core
+reset sets it.
+
 Table codes and indexes
 ~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -533,7 +555,8 @@
        took when it started. A command reaches the core 3 ``core_clk`` cycles after the first access
        cycle of its ``COMMAND`` transfer ends, or after the hardware clear or ``STATUS.BUSY``
        falling when it waits for them. The first command after the reset waits until
-       ``STATUS.BUSY`` is low before it is passed to the core. Lookups are not disturbed
+       ``STATUS.BUSY`` is low before it is passed to the core. ``STATUS.ERROR`` is cleared.
+       Lookups are not disturbed
    * - both
      - As above together. The tables are cleared
    * - neither
@@ -550,3 +573,18 @@
 ``scan_en`` is 0 in functional operation. In scan shift every clock runs at 10 ns, ``scan_en`` is 1,
 and chain ``i`` shifts from ``scan_in[i]`` to ``scan_out[i]``. The reset synchroniser flops are not on
 any chain, because their asynchronous clear has no scan equivalent in the library.
+
+Change notes
+------------
+
+Release 1.1
+~~~~~~~~~~~
+
+A read of table 5 clears both counters, as `Commands`_ gives.
+
+Release 1.4
+~~~~~~~~~~~
+
+``STATUS`` gains bit 2, ``ERROR``, which records that a transfer has ended with ``apb_pslverr``
+(see `Error flag`_). Earlier releases read it as 0. Ports, timing budgets, command timing, the
+other ``STATUS`` bits and everything on the core side are unchanged.
