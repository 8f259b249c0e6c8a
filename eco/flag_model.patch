diff -ruN a/model/commands.py b/model/commands.py
--- a/model/commands.py
+++ b/model/commands.py
@@ -11,6 +11,7 @@
 STATUS = 0x9
 UNKNOWN_RESULT = 0xFFFFFFFF
 FLAG_RANGE_RESULT = 0x80000000
+ID_VALUE = 0x50560101                   # APB register ID
 
 
 def opcode(word):
diff -ruN a/model/puffin_model.py b/model/puffin_model.py
--- a/model/puffin_model.py
+++ b/model/puffin_model.py
@@ -9,7 +9,6 @@
 from .tables import tables as load_tables
 
 FULL_MASK = 0xFFFFFFFF
-FLAG_UNKNOWN_MASK = 0xFFFFFFFC
 
 # matching block of the left, top and corner neighbour for each block kind,
 # and whether that neighbour lies in the same macroblock
@@ -184,12 +183,13 @@
         self.reset()
 
     # RESET
+    # The core reset. The APB reset alone does not reach the core, which keeps
+    # its sets and flag planes, so the model has nothing for it.
     def reset(self):
         self.active = RESET_SET
         self.escape = EscapeState()
         self.counters = [0, 0, 0, 0]
         self.planes = [None, None, None]
-        self.plane_sizes = [None, None, None]
         self.predictors = {}
         self.checker = AvailabilityChecker()
         self.reader = None
@@ -223,6 +223,7 @@
     def _picture(self, parameter_set):
         self.active = parameter_set
         self.escape.sizes = None
+        self.planes = [None, None, None]
         self.predictors = {}
         self.checker.new_picture()
 
@@ -260,18 +261,15 @@
             raise SpecificationGap("bitplane of %d x %d is undefined" % (width, height))
         imode, invert, flags = decode_bitplane(self.reader, width, height, self.tables.tile)
         self.planes[plane] = "raw" if imode == RAW else flags
-        self.plane_sizes[plane] = (width, height)
         output.planes.append((plane, imode, invert, flags))
         return (imode << 4) | (2 if imode == RAW else 0) | invert
 
+    # A plane not decoded since the last PICTURE or core reset reads as out
+    # of range.
     def _flag(self, plane, index):
-        if plane == 3 or index >= self.active.width * self.active.height:
-            return 0x80000000, FULL_MASK
-        stored = self.planes[plane]
-        if stored is None:
-            return 0, FLAG_UNKNOWN_MASK
-        if self.plane_sizes[plane] != (self.active.width, self.active.height):
-            raise SpecificationGap("FLAG of a plane decoded at another picture size")
+        stored = self.planes[plane] if plane < 3 else None
+        if stored is None or index >= self.active.width * self.active.height:
+            return op.FLAG_RANGE_RESULT, FULL_MASK
         if stored == "raw":
             return 2, FULL_MASK
         return stored[index], FULL_MASK
