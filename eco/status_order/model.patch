diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -22,7 +22,7 @@
 AR_COEFF = 0x0180
 GAUSSIAN = 0x2000
 
-ID_VALUE = 0x544D0103
+ID_VALUE = 0x544D0104
 
 COMMAND_COMMIT = 1 << 0
 COMMAND_GRAIN = 1 << 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -394,7 +394,7 @@
            op(0, cf.OP_READ, reg.LINE_EVENT, None), op(0, cf.OP_READ, reg.ID, None)]
     model = DelphosModel(params)
     _, filled = model.run(beats, ops)
-    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0x3FFF, 0x1F, 0x123, 0x544D0103]
+    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0x3FFF, 0x1F, 0x123, 0x544D0104]
     assert model.line_events == []
 
 
@@ -580,7 +580,7 @@
            op(0, cf.OP_WRITE, reg.CLIP_LIMIT, 0x00010100), op(0, cf.OP_READ, reg.CLIP_LIMIT, None),
            op(0, cf.OP_READ, reg.ID, None)]
     _, filled = DelphosModel(params).run(beats, ops)
-    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0xFFFF, 0x1FFFF, 0x10100, 0x544D0103]
+    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0xFFFF, 0x1FFFF, 0x10100, 0x544D0104]
 
 
 def test_held_frames_keep_the_curves_in_use():
