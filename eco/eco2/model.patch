--- a/model/classifier_model.py
+++ b/model/classifier_model.py
@@ -455,6 +455,20 @@
         self.target = None
         self.read_data = [None] * 4
 
+        # starts as after an APB reset
+        self.error = False
+
+    def apb_reset(self):
+        """The staged registers and read data keep their values."""
+        self.error = False
+
+    def lose_command(self):
+        """Core reset falls while a COMMAND transfer waits for the core, which ends it with apb_pslverr.
+        Returns apb_pslverr."""
+        self.classifier.assert_core_reset()
+        self.error = True
+        return True
+
     @staticmethod
     def _merge(old, data, strobe):
         if strobe == 0xF:
@@ -478,7 +492,10 @@
             self.target = None if merged is None else merged & TARGET_MASK
             return False
         if address == COMMAND_ADDRESS:
-            return self._command(bool(data & 1))
+            refused = self._command(bool(data & 1))
+            self.error |= refused
+            return refused
+        self.error = True
         return True
 
     def read(self, address):
@@ -491,10 +508,14 @@
         if address == COMMAND_ADDRESS:
             return 0, False
         if address == STATUS_ADDRESS:
-            # a command always finishes inside its own transfer here, so BUSY reads 0
-            return int(self.classifier.in_reset), False
+            # a command always finishes inside its own transfer here, so BUSY reads 0. ERROR is
+            # returned as it was before the read and cleared as the read ends
+            status = int(self.classifier.in_reset) | int(self.error) << 2
+            self.error = False
+            return status, False
         if address in RDATA_ADDRESSES:
             return self.read_data[RDATA_ADDRESSES.index(address)], False
+        self.error = True
         return 0, True
 
     def _command(self, write):
