--- a/model/classifier_model.py
+++ b/model/classifier_model.py
@@ -420,7 +420,10 @@
 
         slots = command_slots(table, write)
         if table == TABLE_COUNTERS:
-            return CommandOutcome(False, self.malformed << 16 | self.parity_errors, slots)
+            counts = self.malformed << 16 | self.parity_errors
+            self.parity_errors = 0
+            self.malformed = 0
+            return CommandOutcome(False, counts, slots)
         if table == TABLE_BUCKET:
             row, lane = index >> 6, index & 0x3F
             if write:
