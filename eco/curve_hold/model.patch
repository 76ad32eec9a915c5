diff -ruN a/model/casefile.py b/model/casefile.py
--- a/model/casefile.py
+++ b/model/casefile.py
@@ -38,6 +38,7 @@
 OP_CLEAR_UNTIL_IRQ = 0x0E
 OP_BUSY = 0x0F
 OP_STALL = 0x10
+OP_BLANK = 0x11
 
 # Transfer attributes of ops 01 and 02, in the byte between op and addr.
 ATTR_SIZE = 0x3            # 0 word, 1 byte, 2 halfword
@@ -49,6 +50,9 @@
 # Attribute of op 10.
 ATTR_STALL_SOF = 0x1       # an sof is taken at pix_in while the beat is held
 
+# Attribute of op 11.
+ATTR_BLANK_EXACT = 0x1     # the beat is taken at the first edge at which it is offered
+
 
 def beat_word(sof, eol, data):
     return (sof << 121) | (eol << 120) | data
diff -ruN a/model/delphos_model.py b/model/delphos_model.py
--- a/model/delphos_model.py
+++ b/model/delphos_model.py
@@ -265,6 +265,7 @@
         self.store = [None] * ROWS
         self.curves_ready = False
         self.next_uses_store = False
+        self.held_rows = 0
         self.gaussian = [None] * 2048
         self.template = None
         self.template_seed = None
@@ -279,6 +280,8 @@
         self.burst = None
         self.last_kept = -1
         self.last_discard = -1
+        self.blanks = {}
+        self.eol_hold = 0
         self.default_curves()
 
         # OUTPUT LINE EVENT
@@ -321,7 +324,6 @@
         frame = self.frame
         bank = row & 1
         bins, sums = self.histogram.take(bank)
-        words = build_row(bins, sums, frame.settings["clip_limit"], frame.tile_w, frame.tile_h)
         cycles = exact(self.builder_row_cycles)
         if self.builder_done.done_by(time):
             done = Window(time, cycles)
@@ -329,6 +331,14 @@
             done = self.builder_done.shifted(cycles)
         self.builder_done = done
         self.bank_busy[bank] = done
+
+        # A held row takes the builder's time and clears its bank, but the frame store keeps its words.
+        if frame.settings["curve_hold"]:
+            self.bank_row[bank] = None
+            self.bank_taint[bank] = False
+            self.held_rows += 1
+            return
+        words = build_row(bins, sums, frame.settings["clip_limit"], frame.tile_w, frame.tile_h)
         self.bank_row[bank] = row
         self.store[row] = {"words": words, "done": done, "tainted": self.bank_taint[bank]}
         self.bank_taint[bank] = False
@@ -689,6 +699,8 @@
         self.leave_reset()
         if not sof and self.pending is not None:
             self.pending.late = False
+        if self.blanks.get(index, (0, False))[1]:
+            self.check_blank(index, sof)
         accept, held = self.accept(sof)
 
         if sof:
@@ -716,16 +728,28 @@
         self.advance(accept, eol, next_sof)
         self.stalled_beat(len(self.outputs) - 1, accept)
 
+    def check_blank(self, index, sof):
+        """The bench requires a beat after an op 11 to be taken at the first edge it is offered."""
+        if self.beat_time != exact(1):
+            raise ModelError("op 11 in a run with output stalls or source gaps")
+        if self.eol_hold or not self.ready.done_by(self.now) or self.discarding or not self.frame_in_progress():
+            raise ModelError("op 11 before beat %d, which the block may not take at once" % index)
+        if sof and (self.generation_running(self.now) or not self.builder_done.done_by(self.now)
+                    and self.frame.line == self.frame.lines):
+            raise ModelError("op 11 before the sof of beat %d, which the block may hold" % index)
+
     def advance(self, accept, eol, next_sof):
         self.now = plus(accept, self.beat_time)
         # The bench runs the ops after the last beat with no blanking.
         if eol and self.beats_seen < self.beat_count:
             blank = self.vblank if next_sof else self.hblank
-            self.now = plus(self.now, exact(blank))
+            self.now = plus(self.now, exact(self.blanks.get(self.beats_seen, (blank,))[0]))
 
     def start_frame(self, accept, held):
         self.flush()
         early = self.frame_in_progress()
+        cut_row = early and self.frame.beat == 0 and self.frame.line % self.frame.tile_h == 0 \
+            and self.blanks.get(self.beats_seen - 1, (None,))[0] == 0 and not self.frame.settings["curve_hold"]
         if early:
             frame = self.frame
             partial = frame.line // frame.tile_h
@@ -744,6 +768,12 @@
         self.switch_at_sof(accept, held)
         grain = None
         settings = reg.frame_settings(self.active)
+
+        # A row ended in the cycle before an early sof is built with the new image's clip limit and tile size,
+        # an erratum of every release that the model leaves out.
+        if cut_row and any(settings[name] != self.frame.settings[name] for name in ("clip_limit", "tile_w", "tile_h")):
+            raise ModelError("the row that ends right before the sof of beat %d would take the next image's clip limit "
+                             "or tile size (the erratum)" % (self.beats_seen - 1))
         if settings["grain_apply"] and self.template is not None:
             if self.template is UNKNOWN:
                 raise ModelError("grain applied from a template made of Gaussian entries never loaded")
@@ -753,8 +783,9 @@
         if self.next_uses_store:
             curves = [None if entry is None else entry["words"] for entry in self.store]
         self.frame_log.append({"output": len(self.outputs), "early": early, "uses_store": self.next_uses_store,
-                               "curves": curves, "grain_seed": None if grain is None else grain.seed,
-                               "settings": settings, "accept": accept})
+                               "curve_hold": settings["curve_hold"], "curves": curves,
+                               "grain_seed": None if grain is None else grain.seed, "settings": settings,
+                               "accept": accept})
         self.discarding = False
         return accept
 
@@ -764,6 +795,7 @@
         line = frame.line
         tile_h = frame.tile_h
         hold = 0
+        # The row takes the hold of its own frame, also when an sof follows its eol at once.
         if (line + 1) % tile_h == 0:
             self.build((line + 1) // tile_h - 1, time)
         for row in range(ROWS - 1):
@@ -774,12 +806,14 @@
         frame.beat = 0
         if frame.line == frame.lines:
             hold = REFILL_HOLD
+        self.eol_hold = hold
         if line == frame.settings["line_event"]:
             self.line_event(len(self.outputs) - 1, time, hold)
         if frame.line == frame.lines:
-            self.curves_ready = True
-            self.refill(0, 0, True, time)
-            self.next_uses_store = True
+            if not frame.settings["curve_hold"]:
+                self.curves_ready = True
+            self.refill(0, 0, self.curves_ready, time)
+            self.next_uses_store = self.curves_ready
             frame.ended = True
             if self.grain_pending is not None:
                 self.start_generation(self.grain_pending, time)
@@ -1017,6 +1051,16 @@
         by_beat = {}
         for op in ops:
             by_beat.setdefault(op["when"], []).append(op)
+        for when, group in by_beat.items():
+            for position, op in enumerate(group):
+                if op["op"] != cf.OP_BLANK:
+                    continue
+                exact_blank = op.get("attr", 0) == cf.ATTR_BLANK_EXACT
+                if position or (exact_blank and len(group) != 1) or not 0 < when < len(beats) \
+                        or not beats[when - 1][1]:
+                    raise ModelError("op 11 at beat %d must follow an eol and come first at its beat, "
+                                     "and alone when exact" % when)
+                self.blanks[when] = (op["data"], exact_blank)
 
         filled = []
         previous = None
@@ -1086,7 +1130,7 @@
         data = op["data"]
         result = dict(op)
         previous_code = None if previous is None else previous["op"]
-        if code != cf.OP_POLL_COMMAND and self.pending is not None:
+        if code not in (cf.OP_POLL_COMMAND, cf.OP_BLANK) and self.pending is not None:
             self.pending.late = False
         if previous_code == cf.OP_CORE_RESET and code != cf.OP_SEGMENT:
             raise ModelError("a core reset must be followed by its segment mark")
@@ -1098,7 +1142,8 @@
                     cf.OP_WRITE_AFTER_RESET):
             self.now = later(self.now, self.fabric_ready)
         if code not in (cf.OP_WRITE, cf.OP_READ) and op.get("attr", 0) \
-                and not (code == cf.OP_STALL and op["attr"] == cf.ATTR_STALL_SOF):
+                and not (code == cf.OP_STALL and op["attr"] == cf.ATTR_STALL_SOF) \
+                and not (code == cf.OP_BLANK and op["attr"] == cf.ATTR_BLANK_EXACT):
             raise ModelError("op 0x%02x takes no attributes" % code)
 
         if code in (cf.OP_WRITE, cf.OP_WRITE_AFTER_RESET):
@@ -1156,6 +1201,8 @@
         elif code == cf.OP_STALL:
             self.request_stall(data, address, result)
             self.now = plus(self.now, (0, 2, 1))
+        elif code == cf.OP_BLANK:
+            pass
         else:
             raise ModelError("unknown op 0x%02x" % code)
         return result
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -73,6 +73,11 @@
         requires an sof to be taken at pix_in meanwhile."""
         self.op(cf.OP_STALL, cycles, beat, when, attr=cf.ATTR_STALL_SOF if sof else 0)
 
+    def blank(self, cycles, exact=False):
+        """Offer the next beat, which follows an eol, after `cycles` idle cycles in place of the blanking. With
+        exact, the bench also requires the beat to be taken at the first edge at which it is offered."""
+        self.op(cf.OP_BLANK, 0, cycles, attr=cf.ATTR_BLANK_EXACT if exact else 0)
+
     def writes(self, pairs, when=None):
         for addr, data in pairs:
             self.write(addr, data, when)
@@ -157,6 +162,10 @@
             (reg.INC_Y, reg.increment(tile_h, WEIGHT_BITS))]
 
 
+def clip_limit(limit=0xFFFF, hold=False):
+    return [(reg.CLIP_LIMIT, limit | (reg.CURVE_HOLD if hold else 0))]
+
+
 def pair(address, low, high):
     return [(address, low | (high << 16))]
 
@@ -314,6 +323,9 @@
 
 STALLS_VBLANK = 1000
 STALLS_HOLD = STALLS_VBLANK + 600
+# The builder's bound of 820 cycles a row is longer than a row of 2-line tiles, so the last row of a held
+# frame of them may still be built when the next frame's samples reach its bank.
+STALLS_HELD_BLANK = 1500
 
 
 def run_stalls():
@@ -325,7 +337,9 @@
     case.writes(table(reg.RANGE_WEIGHT, falling_weights(1.0, 4.0)) + [(reg.RANGE_FLOOR, 5)])
     case.commit()
     first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
-    case.writes([(reg.LINE_EVENT, 4)] + geometry(NARROW_TILE_W, 2), when=first + 5 * 32 + 7)
+    # The hold is committed in frame 1, which still writes every row that it finishes after the commit.
+    case.writes([(reg.LINE_EVENT, 4)] + geometry(NARROW_TILE_W, 2) + clip_limit(hold=True),
+                when=first + 5 * 32 + 7)
     case.commit(when=first + 5 * 32 + 7)
 
     # The eol of the last line, which carries the frame's event, is held at pix_out for longer than the
@@ -339,6 +353,17 @@
     case.op(cf.OP_DRAIN)
     case.idle(30)
     case.read(reg.STATUS)
+
+    # Frames 2 and 3 are held and map with the curves of frame 1. The release, committed in frame 3, applies
+    # at frame 4, which still maps with them and builds again. Frame 5 maps with rows 0 to 2 of frame 4.
+    third = case.frame(NARROW_TILE_W, 2, textured)
+    when = third + 4 * 32 + 3
+    case.writes([(reg.LINE_EVENT, 0x3FFF)] + clip_limit(), when=when)
+    case.commit(when=when)
+    case.blank(STALLS_HELD_BLANK)
+    case.frame(NARROW_TILE_W, 2, textured)
+    case.frame(NARROW_TILE_W, 2, textured, lines=6)
+    case.op(cf.OP_DRAIN)
     return case
 
 
@@ -415,7 +440,8 @@
     case.start()
     # irq shows STATUS.LINE_REACHED alone, so an event that a core reset makes up is seen.
     case.write(reg.IRQ_ENABLE, reg.STATUS_LINE_REACHED)
-    case.writes([(reg.LINE_EVENT, 3)] + geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 32, 1000))
+    case.writes([(reg.LINE_EVENT, 3)] + geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 32, 1000)
+                + clip_limit(hold=True))
     case.commit()
     first = case.frame(NARROW_TILE_W, 2, textured, lines=10, last_beats=14)
     case.write(reg.STATUS, reg.STATUS_LINE_REACHED, when=first + 5 * 32)
@@ -429,6 +455,10 @@
     case.resume()
     second = case.frame(NARROW_TILE_W, 4, textured)
     case.write(reg.STATUS, 0xF, when=second + 32)
+
+    # The reset fell in a held frame and the replay keeps the hold, so frame 2 leaves the store and
+    # curves_ready alone, and the first lines of the next frame keep the identity curve.
+    case.frame(NARROW_TILE_W, 4, textured, lines=6)
     case.op(cf.OP_DRAIN)
     case.read(reg.STATUS)
     case.read(reg.LUMA_CLIP)
@@ -437,7 +467,8 @@
     # Image D is replayed after a short reset. Image E is committed after the replay and before the
     # reset sequence ends, so it waits for the replay bubble and frame 3 keeps image D. Frame 3 runs
     # past the end of a frame of image E, because the identity curve hides every other setting of E.
-    case.writes([(reg.LINE_EVENT, 18)] + geometry(NARROW_TILE_W, 4) + pair(reg.LUMA_CLIP, 20, 1010))
+    case.writes([(reg.LINE_EVENT, 18)] + geometry(NARROW_TILE_W, 4) + pair(reg.LUMA_CLIP, 20, 1010)
+                + clip_limit())
     case.commit()
     case.op(cf.OP_CORE_RESET, data=50)
     case.op(cf.OP_SEGMENT, data=None)
@@ -479,8 +510,9 @@
     case.op(cf.OP_CORE_RESET, data=3000)
     case.op(cf.OP_SEGMENT, data=None)
     case.idle(100)
+    # The hold comes with the image, so every frame after the reset keeps the identity curve.
     case.writes([(reg.LINE_EVENT, 20)] + geometry(NARROW_TILE_W, 4) + pair(reg.LUMA_CLIP, 64, 940)
-                + pair(reg.CHROMA_CLIP, 100, 900))
+                + pair(reg.CHROMA_CLIP, 100, 900) + clip_limit(hold=True))
     case.commit(settle=False)
     case.read(reg.LUMA_CLIP)
     case.idle(6000)
@@ -492,11 +524,15 @@
     when = second + 21 * 32 - 1
     case.write(reg.IRQ_ENABLE, 0x1F, when=when)
     case.op(cf.OP_FABRIC_RESET, data=200, when=when)
-    for address in (reg.STATUS, reg.IRQ_ENABLE, reg.LINE_EVENT):
+    for address in (reg.STATUS, reg.IRQ_ENABLE, reg.LINE_EVENT, reg.CLIP_LIMIT):
         case.read(address, when=second + 22 * 32)
     case.op(cf.OP_DRAIN)
     case.read(reg.STATUS)
     case.read(reg.IRQ_ENABLE)
+
+    # The core keeps its hold through the fabric reset. Frame 2, held, set no curves_ready.
+    case.frame(NARROW_TILE_W, 4, textured, lines=6)
+    case.op(cf.OP_DRAIN)
     return case
 
 
@@ -508,7 +544,7 @@
     case.commit()
     first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
     when = first + 2 * 32
-    case.writes([(reg.LINE_EVENT, 9 * 2 - 1)] + geometry(NARROW_TILE_W, 2)
+    case.writes([(reg.LINE_EVENT, 9 * 2 - 1)] + geometry(NARROW_TILE_W, 2) + clip_limit(hold=True)
                 + grain_settings(0x1234, 1, 0, 0, [5, -3, 7, 2]), when=when)
     case.commit(grain=True, poll=False, settle=False, when=when)
     second = case.frame(NARROW_TILE_W, 2, textured)
@@ -531,8 +567,16 @@
     case.read(reg.BIST_FAIL, when=when)
     case.read(reg.STATUS, when=when)
     case.write(reg.STATUS, 0xF, when=when)
+
+    # Frames 2 and 3 are held, so MBIST runs under the hold and frame 3 leaves curves_ready clear. Frame 4,
+    # released, keeps the identity curve.
+    case.writes(clip_limit(), when=when)
+    case.commit(when=when)
+    case.blank(1000)
     case.op(cf.OP_DRAIN)
     case.read(reg.STATUS)
+    case.frame(NARROW_TILE_W, 2, textured, lines=4)
+    case.op(cf.OP_DRAIN)
     return case
 
 
@@ -645,6 +689,26 @@
     case.commit(when=when)
     case.write(reg.STATUS, reg.STATUS_LINE_REACHED, when=third + 5 * 32)
     case.frame(NARROW_TILE_W, 6, textured)
+    case.blank(1000)
+    case.op(cf.OP_DRAIN)
+    case.read(reg.STATUS)
+
+    # Three held frames of 2-line tiles end with an sof taken 1, 2 and 3 cycles after the eol of row 1, and
+    # each is followed by a released frame of 6-line tiles. Its refill of row 1 comes more than 820 cycles
+    # after that eol, so a row that the builder wrongly wrote is in the store by then. The first two released
+    # frames are cut in line 5 by the next held frame, before they finish a row.
+    case.write(reg.STATUS, 0xF)
+    case.writes([(reg.LINE_EVENT, 0x3FFF)] + geometry(NARROW_TILE_W, 2) + clip_limit(hold=True))
+    case.commit()
+    for gap in (1, 2, 3):
+        held = case.frame(NARROW_TILE_W, 2, textured, lines=4)
+        case.writes(geometry(NARROW_TILE_W, 6) + clip_limit(), when=held + 32 + 4)
+        case.commit(when=held + 32 + 4)
+        case.blank(gap - 1, exact=True)
+        released = case.frame(NARROW_TILE_W, 6, textured, lines=6, last_beats=10 if gap < 3 else 32)
+        if gap < 3:
+            case.writes(geometry(NARROW_TILE_W, 2) + clip_limit(hold=True), when=released + 32 + 4)
+            case.commit(when=released + 32 + 4)
     case.op(cf.OP_DRAIN)
     case.read(reg.STATUS)
     return case
@@ -677,13 +741,18 @@
 
     # register fields, unmapped addresses and the error response
     for address in (reg.TILE_SIZE, reg.INC_X, reg.RATIO, reg.GRAIN_PARAM, reg.AR_COEFF + 8, reg.IRQ_ENABLE,
-                    reg.RANGE_FLOOR, reg.SCALE_POINT + 64, reg.LUMA_CLIP, reg.LINE_EVENT):
+                    reg.RANGE_FLOOR, reg.SCALE_POINT + 64, reg.LUMA_CLIP, reg.LINE_EVENT, reg.CLIP_LIMIT):
         case.write(address, 0xFFFFFFFF)
         case.read(address)
     case.write(reg.INC_Y, 0x0A5C3)
     case.write(reg.CLIP_LIMIT, 0x1234)
     case.read(reg.INC_Y)
     case.read(reg.CLIP_LIMIT)
+
+    # the read in the address phase right behind the write returns the new hold bit
+    case.write(reg.CLIP_LIMIT, 0x00010100)
+    case.read(reg.CLIP_LIMIT)
+    case.write(reg.CLIP_LIMIT, 0x1234)
     case.write(reg.ID, 0x12345678)
     case.write(0x006C, 0xFFFFFFFF)
     for address in (reg.ID, 0x0014, 0x006C, 0x007C, 0x0104, 0x01E0, 0x1FFC, 0x4000, 0xFFFC):
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -22,7 +22,7 @@
 AR_COEFF = 0x0180
 GAUSSIAN = 0x2000
 
-ID_VALUE = 0x544D0101
+ID_VALUE = 0x544D0102
 
 COMMAND_COMMIT = 1 << 0
 COMMAND_GRAIN = 1 << 1
@@ -40,6 +40,9 @@
 
 MACROS = 27
 
+CLIP_LIMIT_MASK = 0xFFFF
+CURVE_HOLD = 1 << 16
+
 
 def increment(size, weight_bits):
     """INC_X or INC_Y for a tile size: ceil(2^(W+10) / size)."""
@@ -53,7 +56,7 @@
         TILE_SIZE: (0x03FF03FF, 480 | (480 << 16)),
         INC_X: ((1 << (weight_bits + 10)) - 1, increment(480, weight_bits)),
         INC_Y: ((1 << (weight_bits + 10)) - 1, increment(480, weight_bits)),
-        CLIP_LIMIT: (0xFFFF, 0xFFFF),
+        CLIP_LIMIT: (CURVE_HOLD | CLIP_LIMIT_MASK, 0xFFFF),
         GRAIN_APPLY: (0x1, 0),
         LUMA_CLIP: (0x03FF03FF, 1023 << 16),
         CHROMA_CLIP: (0x03FF03FF, 1023 << 16),
@@ -97,7 +100,8 @@
         "tile_h": (tile_size >> 16) & 0x3FF,
         "inc_x": image[INC_X],
         "inc_y": image[INC_Y],
-        "clip_limit": image[CLIP_LIMIT],
+        "clip_limit": image[CLIP_LIMIT] & CLIP_LIMIT_MASK,
+        "curve_hold": 1 if image[CLIP_LIMIT] & CURVE_HOLD else 0,
         "grain_apply": image[GRAIN_APPLY] & 1,
         "range_weight": [image[RANGE_WEIGHT + 4 * index] for index in range(16)],
         "range_floor": image[RANGE_FLOOR],
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -394,7 +394,7 @@
            op(0, cf.OP_READ, reg.LINE_EVENT, None), op(0, cf.OP_READ, reg.ID, None)]
     model = DelphosModel(params)
     _, filled = model.run(beats, ops)
-    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0x3FFF, 0x1F, 0x123, 0x544D0101]
+    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0x3FFF, 0x1F, 0x123, 0x544D0102]
     assert model.line_events == []
 
 
@@ -515,6 +515,115 @@
         DelphosModel(params).run(beats, ops)
 
 
+# CURVE HOLD
+
+def hold_ops(when, hold, tile_h=4):
+    return [op(when, cf.OP_WRITE, reg.CLIP_LIMIT, 0xFFFF | (reg.CURVE_HOLD if hold else 0)),
+            op(when, cf.OP_WRITE, reg.TILE_SIZE, 8 | (tile_h << 16)),
+            op(when, cf.OP_WRITE, reg.INC_Y, reg.increment(tile_h, 10)),
+            op(when, cf.OP_WRITE, reg.COMMAND, reg.COMMAND_COMMIT), op(when, cf.OP_POLL_COMMAND),
+            op(when, cf.OP_IDLE, data=200)]
+
+
+def test_curve_hold_register():
+    assert reg.settings_layout(11)[reg.CLIP_LIMIT] == (0x1FFFF, 0xFFFF)
+    image = reg.reset_image(11)
+    image[reg.CLIP_LIMIT] = 0x10100
+    settings = reg.frame_settings(image)
+    assert (settings["clip_limit"], settings["curve_hold"]) == (0x100, 1)
+    params, beats, _ = small_case(1, [])
+    ops = [op(0, cf.OP_IDLE, data=2500), op(0, cf.OP_READ, reg.CLIP_LIMIT, None),
+           op(0, cf.OP_WRITE, reg.CLIP_LIMIT, 0xFFFFFFFF), op(0, cf.OP_READ, reg.CLIP_LIMIT, None),
+           op(0, cf.OP_WRITE, reg.CLIP_LIMIT, 0x00010100), op(0, cf.OP_READ, reg.CLIP_LIMIT, None),
+           op(0, cf.OP_READ, reg.ID, None)]
+    _, filled = DelphosModel(params).run(beats, ops)
+    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0xFFFF, 0x1FFFF, 0x10100, 0x544D0102]
+
+
+def test_held_frames_keep_the_curves_in_use():
+    # frame 1 builds, frames 2 and 3 are held, frame 4 is released and frame 5 maps with its curves
+    params, beats, _ = small_case(5, [], tile_h=4)
+    frame = 36 * 32
+    ops = setup_ops(4) + hold_ops(5 * 32, True) + hold_ops(2 * frame + 5 * 32, False)
+    model = DelphosModel(params)
+    model.run(beats, ops)
+    log = model.frame_log
+    assert [entry["curve_hold"] for entry in log] == [0, 1, 1, 0, 0]
+    assert [entry["uses_store"] for entry in log] == [False, True, True, True, True]
+    assert log[1]["curves"] == log[2]["curves"] == log[3]["curves"]
+    assert log[4]["curves"] != log[3]["curves"]
+    assert model.held_rows == 18
+
+
+def test_hold_commit_in_a_frame_applies_at_the_next_sof():
+    params, beats, _ = small_case(3, [], tile_h=4)
+    frame = 36 * 32
+    model = DelphosModel(params)
+    model.run(beats, setup_ops(4) + hold_ops(frame + 5 * 32, True))
+    # frame 2 still writes every row, which frame 3 maps with
+    assert [entry["curve_hold"] for entry in model.frame_log] == [0, 0, 1]
+    assert model.frame_log[2]["curves"] != model.frame_log[1]["curves"]
+
+
+def test_hold_from_reset_keeps_the_identity_curve():
+    params, beats, _ = small_case(3, [], tile_h=4)
+    model = DelphosModel(params)
+    model.run(beats, [op(0, cf.OP_IDLE, data=2500)] + hold_ops(0, True) + hold_ops(5 * 32, False))
+    # frame 2 is released but maps with the identity curve, since held frame 1 set no curves_ready
+    assert [entry["uses_store"] for entry in model.frame_log] == [False, False, True]
+    assert model.store[0] is not None and model.curves_ready
+
+
+def early_held_case(blank, exact=True, hold=True, tile_h=4):
+    """Frame 1 builds, frame 2 is held and ends with an sof `blank` cycles after the eol of row 1. Frame 3 has
+    tiles of tile_h lines and ends after 6 lines."""
+    params, beats, _ = small_case(3, [], tile_h=4)
+    frame = 36 * 32
+    cut = frame + 8 * 32
+    beats = beats[:cut] + beats[2 * frame:2 * frame + 6 * 32]
+    ops = setup_ops(4) + hold_ops(5 * 32, hold) + hold_ops(frame + 32 + 3, False, tile_h)
+    ops.append(op(cut, cf.OP_BLANK, data=blank, attr=cf.ATTR_BLANK_EXACT if exact else 0))
+    return params, beats, sorted(ops, key=lambda item: item["when"])
+
+
+@pytest.mark.parametrize("blank", [0, 1, 2])
+def test_early_sof_right_after_a_held_row(blank):
+    params, beats, ops = early_held_case(blank)
+    model = DelphosModel(params)
+    model.run(beats, ops)
+    log = model.frame_log
+    assert [entry["curve_hold"] for entry in log] == [0, 1, 0]
+    assert log[2]["early"]
+    # row 1 of the held frame went to the builder with the held frame's bit, so the store keeps frame 1's row
+    assert log[2]["curves"] == log[1]["curves"]
+    assert model.held_rows == 2
+
+
+def test_erratum_is_kept_out_of_the_cases():
+    # a held row is not written, so the next image's tile size does not matter
+    params, beats, ops = early_held_case(0, tile_h=6)
+    DelphosModel(params).run(beats, ops)
+    params, beats, ops = early_held_case(1, hold=False, tile_h=6)
+    DelphosModel(params).run(beats, ops)
+    params, beats, ops = early_held_case(0, hold=False, tile_h=6)
+    with pytest.raises(ModelError, match="erratum"):
+        DelphosModel(params).run(beats, ops)
+
+
+def test_exact_blank_needs_a_port_that_is_ready():
+    params, beats, ops = early_held_case(0)
+    # the eol of line 5 starts the refill of row 2, which holds pix_in_ready low
+    ops[-1]["when"] = 36 * 32 + 6 * 32
+    ops.sort(key=lambda item: item["when"])
+    beats = beats[:36 * 32 + 6 * 32] + beats[36 * 32 + 8 * 32:]
+    with pytest.raises(ModelError, match="may not take at once"):
+        DelphosModel(params).run(beats, ops)
+    params, beats, ops = early_held_case(0)
+    ops.insert(ops.index(ops[-1]), op(ops[-1]["when"], cf.OP_IDLE, data=5))
+    with pytest.raises(ModelError, match="op 11"):
+        DelphosModel(params).run(beats, ops)
+
+
 # GENERATED CASES
 
 def test_cases_regenerate_byte_for_byte(tmp_path):
