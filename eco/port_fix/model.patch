diff -ruN a/model/delphos_model.py b/model/delphos_model.py
--- a/model/delphos_model.py
+++ b/model/delphos_model.py
@@ -26,6 +26,9 @@
 BROADCAST = (41, 60, 45)
 POLL_RETURN = (4, 40, 24)
 GENERATION = (0, 30000, 30000)
+# Shortest generation by lag, with a margin for the transfer's crossing: 5,999 cycles at lag 0 and 29,519
+# at lag 1 to 3. A table access meanwhile only makes it longer.
+GENERATION_SHORTEST = (5900, 29400, 29400, 29400)
 # March C- makes 10 accesses to each of the 2,048 words of a frame-store macro, one a cycle.
 MBIST = (20480, 30000, 25000)
 BIST_START = (12, 40, 24)
@@ -376,11 +379,26 @@
             self.template = UNKNOWN
         self.template_seed = command["seed"]
         self.generation_start = Window(time)
-        self.generation = Window(time, GENERATION)
+        self.generation = Window(time, (GENERATION_SHORTEST[command["lag"]],) + GENERATION[1:])
         self.events["GRAIN_DONE"].add(self.generation.shifted(EVENT_SYNC))
         self.template_level.change(self.generation, 1)
         self.grain_pending = None
 
+    def cancel_generation(self, time):
+        """MBIST cancels a pending or running generation, which ends without GRAIN_DONE."""
+        self.grain_pending = None
+        if self.generation is None or self.generation.done_by(time):
+            return
+        if not self.generation.not_by(time):
+            raise ModelError("MBIST at the end of a grain generation")
+
+        # Only generations set GRAIN_DONE and raise TEMPLATE_VALID, so every such change still to come goes.
+        event = self.events["GRAIN_DONE"]
+        event.pending = [(window, maybe) for window, maybe in event.pending if window.done_by(time)]
+        self.template_level.changes = [(window, value) for window, value in self.template_level.changes
+                                       if value == 0 or window.done_by(time)]
+        self.generation = None
+
     def generation_settled(self):
         """The bench has waited for the generation to end."""
         self.events["GRAIN_DONE"].settle()
@@ -390,8 +408,13 @@
 
     def grain_command(self, image, time):
         command = reg.grain_command(image)
+        # A command that reaches the core while MBIST is pending or runs is cancelled with the test.
+        if self.bist_pending:
+            return
         if self.bist_active(time):
-            raise ModelError("grain command while MBIST may run")
+            if not self.bist.not_by(time):
+                raise ModelError("grain command at the end of MBIST")
+            return
         if self.frame_in_progress():
             self.grain_pending = command
         else:
@@ -406,6 +429,7 @@
         if self.core_state(time, ZERO) != "running":
             raise ModelError("MBIST request while the core may be in reset")
         self.leave_reset()
+        self.grain_pending = None
         if self.frame_in_progress():
             self.bist_pending = True
         else:
@@ -414,10 +438,7 @@
 
     def start_bist(self, time, start=BIST_START):
         self.flush()
-        if self.grain_pending is not None:
-            raise ModelError("MBIST with a grain command pending")
-        if self.generation_running(time):
-            raise ModelError("MBIST while a grain generation may run")
+        self.cancel_generation(time)
         self.bist = Window(time, MBIST)
         self.bist_start = Window(time, start)
         self.bist_pending = False
@@ -517,9 +538,10 @@
         self.events["APPLIED"].add(self.reset[2].shifted((0, 100, 30)), maybe=True)
 
     def fabric_reset(self, cycles):
-        """The op returns at once, so beats go on while hresetn is low. Bus ops wait for the fabric."""
-        if not self.transfer_end.done_by(self.now):
-            raise ModelError("fabric reset while a settings transfer may be in flight")
+        """The op returns at once, so beats go on while hresetn is low. Bus ops wait for the fabric.
+
+        The bench ends the data phase of every write before hresetn falls, so a transfer in flight reaches
+        the core whole, grain command included."""
         end = plus(self.now, (2 * cycles + 4, 2 * cycles + 16, 2 * cycles + 8))
         self.registers = reg.reset_image(self.weight_bits)
         self.replay_image = reg.reset_image(self.weight_bits)
@@ -748,13 +770,14 @@
     def start_frame(self, accept, held):
         self.flush()
         early = self.frame_in_progress()
-        cut_row = early and self.frame.beat == 0 and self.frame.line % self.frame.tile_h == 0 \
-            and self.blanks.get(self.beats_seen - 1, (None,))[0] == 0 and not self.frame.settings["curve_hold"]
         if early:
             frame = self.frame
             partial = frame.line // frame.tile_h
             self.histogram.clear(partial & 1)
             self.bank_taint[partial & 1] = False
+            # The row-0 refill waits for the row in build, so the next frame takes the rows that the builder
+            # completed.
+            accept = later(accept, self.builder_done.absolute())
             self.refill(0, 0, self.curves_ready, accept)
             self.next_uses_store = self.curves_ready
             frame.ended = True
@@ -768,12 +791,6 @@
         self.switch_at_sof(accept, held)
         grain = None
         settings = reg.frame_settings(self.active)
-
-        # A row ended in the cycle before an early sof is built with the new image's clip limit and tile size,
-        # an erratum of every release that the model leaves out.
-        if cut_row and any(settings[name] != self.frame.settings[name] for name in ("clip_limit", "tile_w", "tile_h")):
-            raise ModelError("the row that ends right before the sof of beat %d would take the next image's clip limit "
-                             "or tile size (the erratum)" % (self.beats_seen - 1))
         if settings["grain_apply"] and self.template is not None:
             if self.template is UNKNOWN:
                 raise ModelError("grain applied from a template made of Gaussian entries never loaded")
@@ -795,7 +812,7 @@
         line = frame.line
         tile_h = frame.tile_h
         hold = 0
-        # The row takes the hold of its own frame, also when an sof follows its eol at once.
+        # The row takes the hold, clip limit and tile size of its own frame, also when an sof follows its eol at once.
         if (line + 1) % tile_h == 0:
             self.build((line + 1) // tile_h - 1, time)
         for row in range(ROWS - 1):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -40,11 +40,12 @@
 
 class Case:
 
-    def __init__(self, name, seed, vblank, backpressure=0, gaps=0, mode=0):
+    def __init__(self, name, seed, vblank, backpressure=0, gaps=0, mode=0, hblank=HBLANK):
         self.name = name
         self.seed = seed
         self.rng = np.random.default_rng(seed)
         self.vblank = vblank
+        self.hblank = hblank
         self.backpressure = backpressure
         self.gaps = gaps
         self.mode = mode
@@ -97,8 +98,9 @@
         for index, value in enumerate(gaussian_table(GAUSSIAN_SEED)):
             self.write(reg.GAUSSIAN + 4 * index, value & 0xFFF)
 
-    def frame(self, tile_w, tile_h, content, lines=None, last_beats=None):
-        """Append a frame of content (lines x width x 3), cut after `lines` lines and `last_beats` beats."""
+    def frame(self, tile_w, tile_h, content, lines=None, last_beats=None, first_beats=None):
+        """Append a frame of content (lines x width x 3), cut after `lines` lines and `last_beats` beats. With
+        first_beats, line 0 is that many beats long."""
         width = 16 * tile_w
         total = 9 * tile_h
         if self.geometry is None:
@@ -107,15 +109,19 @@
         assert picture.shape == (total, width, 3)
         start = len(self.beats)
         frame = []
+        line_starts = []
         for line in range(total):
-            for beat in range(4 * tile_w):
+            line_starts.append(len(frame))
+            beats = first_beats if line == 0 and first_beats else 4 * tile_w
+            for beat in range(beats):
                 pixels = [tuple(int(v) for v in picture[line, 4 * beat + lane]) for lane in range(4)]
                 sof = 1 if line == 0 and beat == 0 else 0
-                eol = 1 if beat == 4 * tile_w - 1 else 0
+                eol = 1 if beat == beats - 1 else 0
                 frame.append((sof, eol, cf.pack_pixels(pixels)))
+        line_starts.append(len(frame))
         count = len(frame)
         if lines is not None:
-            count = lines * 4 * tile_w if last_beats is None else (lines - 1) * 4 * tile_w + last_beats
+            count = line_starts[lines] if last_beats is None else line_starts[lines - 1] + last_beats
         self.beats.extend(frame[:count])
         self.remainder = frame[count:]
         return start
@@ -135,7 +141,7 @@
         params = [0] * cf.PARAM_WORDS
         params[cf.PARAM_FRAMES] = sum(beat[0] for beat in self.beats)
         params[cf.PARAM_BEATS_PER_LINE], params[cf.PARAM_LINES_PER_FRAME] = self.geometry or (0, 0)
-        params[cf.PARAM_HBLANK] = HBLANK
+        params[cf.PARAM_HBLANK] = self.hblank
         params[cf.PARAM_VBLANK] = self.vblank
         params[cf.PARAM_BACKPRESSURE] = self.backpressure
         params[cf.PARAM_GAPS] = self.gaps
@@ -834,6 +840,179 @@
     return case
 
 
+# EARLY SOF AND LINE 0
+# Each run below has one knob (KNOBS), which --variant sets to place a control run outside the window.
+
+EARLY_REFILL_GAP = 300
+WIDE_TILE_W = 16
+
+
+def check_early_refill(model):
+    """Frame 3 maps with frame 2's row 0, which differs from frame 1's in every tile, and frame 1's other rows."""
+    before = model.frame_log[1]["curves"]
+    after = model.frame_log[2]["curves"]
+    same = [tile for tile in range(16) if after[0][tile] == before[0][tile]]
+    if same or after[1:] != before[1:]:
+        raise CaseError("early_sof_refill: frame 3 does not map with frame 2's row 0 alone (tiles %s alike)" % same)
+
+
+def run_early_sof_refill(gap=EARLY_REFILL_GAP):
+    case = Case("early_sof_refill", 13, vblank=1000)
+    case.start()
+    case.writes(geometry(WIDE_TILE_W, 4))
+    case.commit()
+    case.frame(WIDE_TILE_W, 4, textured)
+
+    # Frame 2 ends with tile row 0. Its early sof is offered `gap` idle cycles after the last eol, while the
+    # builder may still write that row to the store.
+    case.frame(WIDE_TILE_W, 4, textured, lines=4)
+    case.blank(gap, exact=True)
+    case.frame(WIDE_TILE_W, 4, textured)
+    case.checks = [check_early_refill]
+    case.op(cf.OP_DRAIN)
+    return case
+
+
+# Rows of 2-line tiles at 32 beats a line need this blanking to last the builder's 820 cycles.
+SHORT_ROW_HBLANK = 420
+
+
+def run_sof_eol_line(first_beats=1):
+    case = Case("sof_eol_line", 14, vblank=1000, hblank=SHORT_ROW_HBLANK)
+    case.start()
+    case.writes(geometry(NARROW_TILE_W, 4))
+    case.commit()
+
+    # Line 0 of every frame is one beat with sof and eol. The image with 2-line tiles applies at that beat of
+    # frame 2, so its eol loads row 1. Frame 2 maps with frame 1's curves and weighs row 1 from line 2 on.
+    first = case.frame(NARROW_TILE_W, 4, textured, first_beats=first_beats)
+    case.writes(geometry(NARROW_TILE_W, 2), when=first + 2 * 32)
+    case.commit(when=first + 2 * 32)
+    case.frame(NARROW_TILE_W, 2, textured, first_beats=first_beats)
+
+    # Frame 3 is cut in line 5, after the builder has finished row 1, so frame 4 starts with an early sof
+    # that carries eol.
+    case.frame(NARROW_TILE_W, 2, textured, lines=6, last_beats=10, first_beats=first_beats)
+    case.frame(NARROW_TILE_W, 2, textured, first_beats=first_beats)
+    case.op(cf.OP_DRAIN)
+    return case
+
+
+def run_request_window(delay=1):
+    case = Case("request_window", 15, vblank=1000)
+    case.start()
+    case.writes(geometry(NARROW_TILE_W, BUILD_TH))
+    case.commit()
+    case.frame(NARROW_TILE_W, BUILD_TH, textured)
+
+    # Frame 2 carries an image with another clip limit and tile size, and its early sof is taken `delay`
+    # cycles after the eol that ends tile row 2. Frame 3 weighs that row from its line 10 on.
+    second = case.frame(NARROW_TILE_W, BUILD_TH, textured, lines=3 * BUILD_TH)
+    when = second + 32 + 4
+    case.writes(geometry(NARROW_TILE_W, 6) + clip_limit(2), when=when)
+    case.commit(when=when)
+    case.blank(delay - 1, exact=True)
+    case.frame(NARROW_TILE_W, 6, textured, lines=4 * 6)
+    case.op(cf.OP_DRAIN)
+    return case
+
+
+KNOBS = {"early_sof_refill": "gap", "sof_eol_line": "first_beats", "request_window": "delay"}
+
+
+def run_grain_queue(control=False):
+    case = Case("grain_queue", 13, vblank=1000)
+    case.start()
+    case.gaussian()
+    case.writes(geometry(NARROW_TILE_W, 2) + table(reg.SCALE_POINT, [255] * 17) + [(reg.GRAIN_APPLY, 1)])
+    case.writes(grain_settings(0x2B6D, 0, 0, 0, []))
+    case.commit(grain=True, poll=False, settle=False)
+
+    # A second command waits behind the running generation, and the frame's sof is offered while the first
+    # still runs. The sof is held until the second has ended, and the frame takes its template. The
+    # control variant offers the sof after both.
+    case.idle(1500)
+    case.writes(grain_settings(0x91C4, 0, 0, 1, []))
+    case.commit(grain=True, poll=control, settle=control)
+    case.frame(NARROW_TILE_W, 2, textured)
+    case.op(cf.OP_DRAIN)
+    case.read(reg.STATUS)
+    return case
+
+
+BIST_CANCEL_GRAIN = grain_settings(0x4D21, 3, 1, 0, [9, -14, 3, 22, -7, 5, -18, 11, 2, -3, 16, -9,
+                                                     4, 13, -21, 6, -2, 8, -11, 17, -5, 1, 12, -6])
+# STATUS is read once the latest end of MBIST has passed.
+BIST_CANCEL_WAIT = 30100
+
+
+def run_bist_cancel(control=False):
+    case = Case("bist_cancel", 15, vblank=1000)
+    case.start()
+    case.writes(geometry(NARROW_TILE_W, 2) + BIST_CANCEL_GRAIN)
+    case.commit()
+    first = case.frame(NARROW_TILE_W, 2, textured)
+
+    # A grain command pending for the end of the frame, then MBIST in the same frame. The test starts after
+    # the frame's last output line and cancels the command, so GRAIN_DONE stays clear and TEMPLATE_VALID 0.
+    # The control variant makes no grain command.
+    when = first + 5 * 32 + 11
+    case.write(reg.STATUS, 0xF, when=when)
+    if not control:
+        case.commit(grain=True, poll=False, settle=False, when=when)
+    case.write(reg.COMMAND, reg.COMMAND_BIST, when=first + 9 * 32 + 3)
+    case.op(cf.OP_DRAIN)
+    case.idle(BIST_CANCEL_WAIT)
+    case.read(reg.STATUS)
+    case.op(cf.OP_POLL_COMMAND)
+
+    # MBIST with no frame in progress, 1,000 cycles into a generation, starts at once and cancels it
+    case.write(reg.STATUS, 0xF)
+    if not control:
+        case.commit(grain=True, poll=False, settle=False)
+    case.idle(1000)
+    case.write(reg.COMMAND, reg.COMMAND_BIST)
+    case.idle(BIST_CANCEL_WAIT)
+    case.read(reg.STATUS)
+    case.op(cf.OP_POLL_COMMAND)
+    return case
+
+
+def run_fabric_reset_access(control=False):
+    case = Case("fabric_reset_access", 16, vblank=1000)
+    case.start()
+    entries = {index: int(case.rng.integers(-2048, 2048)) & 0xFFF for index in (3, 700, 1366, 2047)}
+    for index, value in entries.items():
+        case.write(reg.GAUSSIAN + 4 * index, value)
+    case.writes(grain_settings(0x0C35, 0, 0, 0, []))
+    case.commit(grain=True)
+    case.write(reg.STATUS, 0xF)
+
+    # Each access follows a fabric reset of its own. The bench's first transfer after the reset takes its
+    # address phase in the first hclk cycle after hresetn rises, and the one behind it in the fourth, as
+    # that write ends. The control variant waits 100 cycles after the reset.
+    def first_write(address, data):
+        case.op(cf.OP_FABRIC_RESET, data=10)
+        if control:
+            case.idle(100)
+            case.write(address, data)
+        else:
+            case.op(cf.OP_WRITE_AFTER_RESET, address, data)
+
+    first_write(reg.GAUSSIAN + 4 * 3, 0x5A5)
+    case.read(reg.GAUSSIAN + 4 * 3)
+    first_write(reg.IRQ_ENABLE, 0)
+    case.read(reg.GAUSSIAN + 4 * 700)
+    first_write(reg.IRQ_ENABLE, 0)
+    case.write(reg.GAUSSIAN + 4 * 1366, 0x3C0)
+    case.read(reg.GAUSSIAN + 4 * 1366)
+    first_write(reg.IRQ_ENABLE, 0)
+    case.read(reg.STATUS)
+    for index in entries:
+        case.read(reg.GAUSSIAN + 4 * index)
+    return case
+
+
 # POWER VIRUS
 # The grain seed and AR filter come from a random search for a template that fills the 10-bit range
 # with no sample clamped. check_virus_template confirms it on every generation.
@@ -959,28 +1138,48 @@
     "from_reset": run_from_reset,
     "gauss": run_gauss,
     "virus": run_virus,
+    "early_sof_refill": run_early_sof_refill,
+    "sof_eol_line": run_sof_eol_line,
+    "request_window": run_request_window,
+    "grain_queue": run_grain_queue,
+    "bist_cancel": run_bist_cancel,
+    "fabric_reset_access": run_fabric_reset_access,
 }
 
+# Runs with a control variant, which moves the case out of the window that it checks
+CONTROLS = ("grain_queue", "bist_cancel", "fabric_reset_access")
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench case directories.")
     parser.add_argument("--out", default="tests/cases")
     parser.add_argument("--compare", metavar="DIR", help="compare the written cases with those in DIR, byte for byte")
     parser.add_argument("--coverage", action="store_true", help="print the lane corner cases that each run reaches")
+    parser.add_argument("--variant", type=int, metavar="VALUE",
+                        help="write runs of %s with VALUE for their %s" % (", ".join(KNOBS), ", ".join(KNOBS.values())))
+    parser.add_argument("--control", action="store_true",
+                        help="write the control variants of the named runs, moved out of the window they check")
     parser.add_argument("runs", nargs="*", default=list(RUNS))
     arguments = parser.parse_args()
+    if arguments.variant is not None and not set(arguments.runs) <= set(KNOBS):
+        parser.error("--variant takes only the runs %s" % ", ".join(KNOBS))
+    if arguments.control and not set(arguments.runs) <= set(CONTROLS):
+        parser.error("control variants exist for %s only" % ", ".join(CONTROLS))
 
     total = ZERO
     coverage = {}
-    print("%-13s %8s %8s %6s %10s %10s %10s" % ("run", "input", "output", "ops", "earliest", "latest", "typical"))
+    print("%-16s %8s %8s %6s %10s %10s %10s" % ("run", "input", "output", "ops", "earliest", "latest", "typical"))
     for name in arguments.runs:
-        case = RUNS[name]()
+        knob = {} if arguments.variant is None else {KNOBS[name]: arguments.variant}
+        if arguments.control:
+            knob = {"control": True}
+        case = RUNS[name](**knob)
         params, expected, ops, model = case.finish()
         cf.write_case(os.path.join(arguments.out, name), params, case.beats, expected, ops, model.line_events)
         total = plus(total, model.now)
         coverage[name] = model.coverage
-        print("%-13s %8d %8d %6d %10d %10d %10d" % ((name, len(case.beats), len(expected), len(ops)) + model.now))
-    print("%-13s %24s %10d %10d %10d" % (("total", "") + total))
+        print("%-16s %8d %8d %6d %10d %10d %10d" % ((name, len(case.beats), len(expected), len(ops)) + model.now))
+    print("%-16s %24s %10d %10d %10d" % (("total", "") + total))
     if arguments.coverage:
         names = sorted({name for counters in coverage.values() for name in counters})
         print("%-45s" % "pixels reaching" + "".join("%13s" % run for run in coverage))
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -22,7 +22,7 @@
 AR_COEFF = 0x0180
 GAUSSIAN = 0x2000
 
-ID_VALUE = 0x544D0102
+ID_VALUE = 0x544D0103
 
 COMMAND_COMMIT = 1 << 0
 COMMAND_GRAIN = 1 << 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -394,7 +394,7 @@
            op(0, cf.OP_READ, reg.LINE_EVENT, None), op(0, cf.OP_READ, reg.ID, None)]
     model = DelphosModel(params)
     _, filled = model.run(beats, ops)
-    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0x3FFF, 0x1F, 0x123, 0x544D0102]
+    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0x3FFF, 0x1F, 0x123, 0x544D0103]
     assert model.line_events == []
 
 
@@ -515,6 +515,49 @@
         DelphosModel(params).run(beats, ops)
 
 
+# COMMANDS AGAINST RESETS AND MBIST
+
+def test_transfer_cut_by_a_fabric_reset_arrives_whole():
+    params, beats, _ = small_case(1, [])
+    ops = setup_ops(settle=False)[:-1] + [op(0, cf.OP_FABRIC_RESET, data=20), op(0, cf.OP_IDLE, data=300),
+                                          op(0, cf.OP_READ, reg.TILE_SIZE, None)]
+    model = DelphosModel(params)
+    _, filled = model.run(beats, ops)
+    assert model.frame_log[0]["settings"]["tile_h"] == 2
+    assert filled[-1]["data"] == 480 | (480 << 16)
+
+
+def bist_after_grain(when_grain, when_bist, lag=3, idle=0):
+    """One frame with a grain command and an MBIST request, and a STATUS read once the test has ended."""
+    params, beats, _ = small_case(1, [])
+    ops = setup_ops() + [op(when_grain, cf.OP_WRITE, reg.GRAIN_PARAM, lag),
+                         op(when_grain, cf.OP_WRITE, reg.COMMAND, reg.COMMAND_GRAIN),
+                         op(when_bist, cf.OP_IDLE, data=idle),
+                         op(when_bist, cf.OP_WRITE, reg.COMMAND, reg.COMMAND_BIST),
+                         op(len(beats), cf.OP_DRAIN), op(len(beats), cf.OP_IDLE, data=30100),
+                         op(len(beats), cf.OP_READ, reg.STATUS, None)]
+    ops.sort(key=lambda item: item["when"])
+    model = DelphosModel(params)
+    _, filled = model.run(beats, ops)
+    return model, filled[-1]["data"]
+
+
+@pytest.mark.parametrize("when_grain, when_bist", [(5 * 32, 9 * 32), (9 * 32, 5 * 32)])
+def test_mbist_cancels_a_pending_grain_command(when_grain, when_bist):
+    model, status = bist_after_grain(when_grain, when_bist)
+    assert status == reg.STATUS_BIST_DONE | reg.STATUS_APPLIED
+    assert model.generation is None and model.template is None
+
+
+def test_mbist_cancels_a_running_generation():
+    end = 18 * 32
+    _, status = bist_after_grain(end, end, idle=1000)
+    assert status == reg.STATUS_BIST_DONE | reg.STATUS_APPLIED
+    # at lag 0 the generation may have ended by then
+    with pytest.raises(ModelError, match="MBIST at the end of a grain generation"):
+        bist_after_grain(end, end, lag=0, idle=6000)
+
+
 # CURVE HOLD
 
 def hold_ops(when, hold, tile_h=4):
@@ -537,7 +580,7 @@
            op(0, cf.OP_WRITE, reg.CLIP_LIMIT, 0x00010100), op(0, cf.OP_READ, reg.CLIP_LIMIT, None),
            op(0, cf.OP_READ, reg.ID, None)]
     _, filled = DelphosModel(params).run(beats, ops)
-    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0xFFFF, 0x1FFFF, 0x10100, 0x544D0102]
+    assert [item["data"] for item in filled if item["op"] == cf.OP_READ] == [0xFFFF, 0x1FFFF, 0x10100, 0x544D0103]
 
 
 def test_held_frames_keep_the_curves_in_use():
@@ -599,15 +642,42 @@
     assert model.held_rows == 2
 
 
-def test_erratum_is_kept_out_of_the_cases():
-    # a held row is not written, so the next image's tile size does not matter
-    params, beats, ops = early_held_case(0, tile_h=6)
-    DelphosModel(params).run(beats, ops)
-    params, beats, ops = early_held_case(1, hold=False, tile_h=6)
-    DelphosModel(params).run(beats, ops)
-    params, beats, ops = early_held_case(0, hold=False, tile_h=6)
-    with pytest.raises(ModelError, match="erratum"):
-        DelphosModel(params).run(beats, ops)
+@pytest.mark.parametrize("blank", [0, 1])
+def test_row_cut_right_before_an_early_sof_keeps_its_frame_settings(blank):
+    # the next image has 6-line tiles, and row 1 of frame 2 still takes the mean of its own 8 samples a tile
+    params, beats, ops = early_held_case(blank, hold=False, tile_h=6)
+    model = DelphosModel(params)
+    model.run(beats, ops)
+    first_line = 36 * 32 + 4 * 32
+    for tile in range(16):
+        lumas = [cf.unpack_pixels(beats[first_line + 32 * line + 2 * tile + beat][2])[0][0]
+                 for line in range(4) for beat in range(2)]
+        assert model.store[1]["words"][tile][0] >> 24 == min(sum(lumas) // 8, 1023)
+
+
+def test_early_sof_refill_waits_for_the_row_in_build():
+    # frame 2 ends with row 0, and its early sof comes 300 cycles after that row's eol, while the row is built
+    params, beats, _ = small_case(3, [], tile_h=4)
+    frame = 36 * 32
+    beats = beats[:frame + 4 * 32] + beats[2 * frame:]
+    ops = setup_ops(4) + [op(frame + 4 * 32, cf.OP_BLANK, data=300, attr=cf.ATTR_BLANK_EXACT)]
+    model = DelphosModel(params)
+    model.run(beats, ops)
+    log = model.frame_log
+    assert log[2]["early"] and log[2]["uses_store"]
+    assert log[2]["curves"][0] != log[1]["curves"][0]
+    assert log[2]["curves"][1:] == log[1]["curves"][1:]
+
+
+def test_sof_beat_with_eol_loads_row_1():
+    # line 0 of frame 2 is its sof beat alone, and with 2-line tiles its eol loads row 1
+    params, beats, _ = small_case(2, [], tile_h=2)
+    params[cf.PARAM_HBLANK] = 420
+    frame = 18 * 32
+    beats = beats[:frame] + [(1, 1, beats[frame][2])] + beats[frame + 32:frame + 64]
+    model = DelphosModel(params)
+    model.run(beats, setup_ops(2))
+    assert model.bank_source[1]["row"] == 1 and model.bank_source[1]["store"]
 
 
 def test_exact_blank_needs_a_port_that_is_ready():
