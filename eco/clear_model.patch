diff -ruN a/model/commands.py b/model/commands.py
--- a/model/commands.py
+++ b/model/commands.py
@@ -11,7 +11,7 @@
 STATUS = 0x9
 UNKNOWN_RESULT = 0xFFFFFFFF
 FLAG_RANGE_RESULT = 0x80000000
-ID_VALUE = 0x50560101                   # APB register ID
+ID_VALUE = 0x50560102                   # APB register ID
 
 
 def opcode(word):
@@ -35,8 +35,13 @@
     return (FLAG << 60) | ((index & 0x1FFF) << 16) | (plane & 3)
 
 
-def status_word(counter):
-    return (STATUS << 60) | (counter & 3)
+def status_word(counter, clear=False):
+    return (STATUS << 60) | (4 if clear else 0) | (counter & 3)
+
+
+def clears_turnaround(word):
+    """A STATUS of counter 0 with bit 2 set, which clears the counter as it leaves the queue."""
+    return opcode(word) == STATUS and word & 7 == 4
 
 
 # BLOCK FIELDS
diff -ruN a/model/encoder.py b/model/encoder.py
--- a/model/encoder.py
+++ b/model/encoder.py
@@ -241,8 +241,8 @@
     def unknown(self, code, junk=0):
         self._command((code << 60) | junk, Expected("value", op.UNKNOWN_RESULT))
 
-    def status(self, counter, junk=0):
-        self._command(op.status_word(counter) | junk, Expected("status"))
+    def status(self, counter, junk=0, clear=False):
+        self._command(op.status_word(counter, clear) | junk, Expected("status"))
 
     def fill(self, count):
         self.writer.write(self.random_bits(count), count)
diff -ruN a/model/puffin_model.py b/model/puffin_model.py
--- a/model/puffin_model.py
+++ b/model/puffin_model.py
@@ -189,6 +189,7 @@
         self.active = RESET_SET
         self.escape = EscapeState()
         self.counters = [0, 0, 0, 0]
+        self.turnaround_known = True
         self.planes = [None, None, None]
         self.predictors = {}
         self.checker = AvailabilityChecker()
@@ -248,11 +249,23 @@
         if code == op.FLAG:
             return self._flag(word & 3, (word >> 16) & 0x1FFF)
         if code == op.STATUS:
-            counter = word & 3
-            self.counters[3] = reader.position & 0xFFFFFFFF
-            return self.counters[counter], (0 if counter == 0 else FULL_MASK)
+            return self._status(word)
         return op.UNKNOWN_RESULT, FULL_MASK
 
+    # Counter 0 is timing, which the model does not know. It reads 0 only while
+    # no block with symbols has been decoded since the core reset or the last
+    # read-and-clear, since the first symbol of such a block may count the
+    # turnaround ahead of it, across the read-and-clear too.
+    def _status(self, word):
+        counter = word & 3
+        self.counters[3] = self.reader.position & 0xFFFFFFFF
+        if counter != 0:
+            return self.counters[counter], FULL_MASK
+        result = (0, FULL_MASK) if self.turnaround_known else (0, 0)
+        if op.clears_turnaround(word):
+            self.turnaround_known = True
+        return result
+
     def _bitplane(self, plane, output):
         if plane == 3:
             return 0x80000000
@@ -350,6 +363,8 @@
             self.predictors.pop(key, None)
         self.checker.record(command, error)
 
+        if command.intra or command.coded:
+            self.turnaround_known = False
         self.counters[1] = (self.counters[1] + 1) & 0xFFFFFFFF
         if error:
             self.counters[2] = (self.counters[2] + 1) & 0xFFFFFFFF
