--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -490,6 +490,11 @@
 between two reads. A counter that has stopped at 65535 clears on a read in the same way. Release 1.0
 left the counters unchanged on a read, so they cleared only on core reset.
 
+A table 5 read whose ``COMMAND`` transfer an APB reset cuts before it ends, in the cycle in which
+``apb_pready`` is high too, leaves its counts in the counters. The core adds them back when the next
+command reaches it, stopping at 65535, so the next read returns them together with the events since.
+Where ``apb_pready`` had risen, ``RDATAn`` hold the cut read's counts as well.
+
 Ordering against lookups
 ~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -588,3 +593,10 @@
 ``STATUS`` gains bit 2, ``ERROR``, which records that a transfer has ended with ``apb_pslverr``
 (see `Error flag`_). Earlier releases read it as 0. Ports, timing budgets, command timing, the
 other ``STATUS`` bits and everything on the core side are unchanged.
+
+Release 2.0
+~~~~~~~~~~~
+
+A table 5 read cut by an APB reset before its transfer ends leaves its counts for the next read, as
+`Commands`_ gives. Earlier releases cleared the counters as such a read sampled them, so its counts
+were lost.
