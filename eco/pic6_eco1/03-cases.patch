--- a/tests/cases/codes/params.hex
+++ b/tests/cases/codes/params.hex
@@ -9,3 +9,8 @@
 00000001
 00000053
 00000005
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/empty/params.hex
+++ b/tests/cases/empty/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000020
 00000003
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/codes/params.hex
+++ b/tests/cases/l6/codes/params.hex
@@ -9,3 +9,8 @@
 00000001
 00000053
 00000003
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/empty/params.hex
+++ b/tests/cases/l6/empty/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000020
 00000003
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/random/params.hex
+++ b/tests/cases/l6/random/params.hex
@@ -9,3 +9,8 @@
 00000009
 00000080
 00000003
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/rounding/params.hex
+++ b/tests/cases/l6/rounding/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/rounding_w3/params.hex
+++ b/tests/cases/l6/rounding_w3/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000002
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/saturation/params.hex
+++ b/tests/cases/l6/saturation/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000020
 00000002
+00000001
+00000000
+00000000
+000003ff
+00000003
--- a/tests/cases/l6/saturation_w0/params.hex
+++ b/tests/cases/l6/saturation_w0/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000020
 00000002
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/l6/workload/params.hex
+++ b/tests/cases/l6/workload/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000060
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/lanes/params.hex
+++ b/tests/cases/lanes/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/lanes_l6/params.hex
+++ b/tests/cases/lanes_l6/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/lanes_l8/params.hex
+++ b/tests/cases/lanes_l8/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/random/params.hex
+++ b/tests/cases/random/params.hex
@@ -9,3 +9,8 @@
 00000009
 00000070
 00000003
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/rounding/params.hex
+++ b/tests/cases/rounding/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/rounding_w3/params.hex
+++ b/tests/cases/rounding_w3/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000030
 00000002
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/saturation/params.hex
+++ b/tests/cases/saturation/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000020
 00000002
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/saturation_w0/params.hex
+++ b/tests/cases/saturation_w0/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000020
 00000002
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
--- a/tests/cases/workload/params.hex
+++ b/tests/cases/workload/params.hex
@@ -9,3 +9,8 @@
 00000000
 00000060
 00000004
+00000000
+ffffffff
+ffffffff
+ffffffff
+00000000
