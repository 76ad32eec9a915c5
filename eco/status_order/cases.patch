diff -ruN a/tests/cases/fabric_reset/ops.hex b/tests/cases/fabric_reset/ops.hex
--- a/tests/cases/fabric_reset/ops.hex
+++ b/tests/cases/fabric_reset/ops.hex
@@ -17,7 +17,7 @@
 000000870200004001e001e0
 000000870200005403ff0000
 000000870200005803ff0000
-0000008702000000544d0103
+0000008702000000544d0104
 000000870200006800003fff
 000001400200000800000010
 000001830400000000000bb8
diff -ruN a/tests/cases/gauss/ops.hex b/tests/cases/gauss/ops.hex
--- a/tests/cases/gauss/ops.hex
+++ b/tests/cases/gauss/ops.hex
@@ -167,7 +167,7 @@
 000000000100004c00001234
 000000000100000012345678
 000000000100006cffffffff
-0000000002000000544d0103
+0000000002000000544d0104
 000000000200001400000000
 000000000200006c00000000
 000000000200007c00000000
