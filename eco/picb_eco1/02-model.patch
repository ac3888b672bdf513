--- a/model/README.rst
+++ b/model/README.rst
@@ -7,3 +7,5 @@
 A folder that holds no other folder is a case, and ``--check`` compares every one of them, nested ones included, and also reports files and folders that the generator does not make.
 The generator also fails when a case stops reaching what it was made for, for example the saturation of the weighted sum at both ends in ``l6/saturation``, or a record for every lane in each workload set.
 ``python3 -m pytest model/test_model.py`` runs the model's self-checks, and ``python3 model/pic_model.py tests/cases/NAME --out DIR`` runs the model on the inputs of one case folder.
+
+In picb ECO 1 the dropped-record count saturates at 0xFFFF instead of wrapping, as the interface specification gives it for that configuration. ``test_dropped_saturates`` checks it after 1, 65,534, 65,535, 65,536 and 65,540 dropped records. No case drops more than 19 records, so the cases are unchanged, and ``python3 model/gen_cases.py --check`` passes on the patched copy.
--- a/model/pic_model.py
+++ b/model/pic_model.py
@@ -35,6 +35,7 @@
 MAX_RATE = HALF_CHIP - 1
 MIN_LENGTH = 64
 MAX_LENGTH = 2048
+DROPPED_MAX = 0xFFFF
 
 
 # Rounding and saturation
@@ -192,7 +193,7 @@
         position += 3
 
         if is_dropped(record, lanes):
-            status.dropped = (status.dropped + 1) & 0xFFFF
+            status.dropped = min(status.dropped + 1, DROPPED_MAX)
             if record.kind == KIND_RESERVED:
                 status.kind_flag = True
             continue
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -56,6 +56,14 @@
     assert status.range_flag and sets[1] == model.EstimateSet()
 
 
+def test_dropped_saturates():
+    reserved = estimate_record(model.KIND_RESERVED, 0, 0, 64, 0, 0, 0, 0)
+    beats = reserved * 65540
+    for records, count in ((1, 1), (65534, 0xFFFE), (65535, 0xFFFF), (65536, 0xFFFF), (65540, 0xFFFF)):
+        sets, status = model.parse_estimates(beats[:3 * records] + [0], lanes=4)
+        assert status.dropped == count and status.kind_flag
+
+
 def test_negative_rounding():
     assert model.round_shift(-3, 1) == -1
     assert model.round_shift(-5, 1) == -2
