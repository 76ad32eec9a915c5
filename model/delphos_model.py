import numpy as np

import casefile as cf
import registers as reg
from curves import HistogramEngine, TILES, build_row
from grain import FrameGrain, RandomRegister, TEMPLATE_COLUMNS, TEMPLATE_ROWS, make_template
from lane import default_bank, lane_array
from positions import ROWS, centre, lane_fields


class ModelError(Exception):
    pass


UNKNOWN = object()

# TIMING ASSUMPTIONS
# Core cycles: earliest, latest and a typical figure for the run-time budget. The model keeps the
# time of the bench's actions this way, and each event as a window anchored at the time it was
# caused. It only asks whether one event has certainly happened before another; where that cannot
# be told, the case is ambiguous and the model stops with ModelError.

AHB_REGISTER = (2, 24, 24)
AHB_GAUSSIAN = (16, 40, 28)
TRANSFER_END = (12, 30, 20)
BROADCAST = (41, 60, 45)
POLL_RETURN = (4, 40, 24)
GENERATION = (0, 30000, 30000)
# March C- makes 10 accesses to each of the 2,048 words of a frame-store macro, one a cycle.
MBIST = (20480, 30000, 25000)
BIST_START = (12, 40, 24)
AFTER_MBIST = (640, 1500, 800)
RESET_SEQUENCE = (400, 2000, 800)
REPLAY_DONE = (20, 200, 60)
OUTPUT_LATENCY = (22, 60, 22)
EARLY_SOF_HOLD = (256, 2000, 300)
EVENT_SYNC = (0, 40, 10)
SWITCH_LEAVES = (20, 82, 30)
RESET_TAKES = 8
WINDOW_MARGIN = 20
BUILDER_ROW_CYCLES = 820


ZERO = (0, 0, 0)


def exact(cycles):
    return (cycles, cycles, cycles)


def plus(a, b):
    return tuple(x + y for x, y in zip(a, b))


def later(a, b):
    return tuple(max(x, y) for x, y in zip(a, b))


class Window:
    """An event that happens within delta after the time anchor (both earliest and latest)."""

    def __init__(self, anchor, delta=ZERO):
        self.anchor = anchor
        self.delta = delta

    def shifted(self, delta):
        return Window(self.anchor, plus(self.delta, delta))

    def absolute(self):
        return plus(self.anchor, self.delta)

    def done_by(self, time):
        return time[0] - self.anchor[0] >= self.delta[1]

    def not_by(self, time):
        return time[1] - self.anchor[1] < self.delta[0]


PAST = Window(ZERO, exact(-1))


def spread(time):
    """A window over an absolute time, which shares no anchor with other events."""
    return Window((time[0],) * 3, (0, time[1] - time[0], time[2] - time[0]))


# STATUS BITS

class EventBit:
    """A W1C status bit, set by events known within windows."""

    def __init__(self):
        self.state = "clear"
        self.pending = []

    def add(self, window, maybe=False):
        self.pending.append((window, maybe))

    def _happened(self, maybe):
        if maybe or self.state == "unknown":
            self.state = "unknown"
        else:
            self.state = "set"

    def resolve(self, time):
        remaining = []
        ambiguous = False
        for window, maybe in self.pending:
            if window.done_by(time):
                self._happened(maybe)
            else:
                if not window.not_by(time):
                    ambiguous = True
                remaining.append((window, maybe))
        self.pending = remaining
        return ambiguous

    def settle(self):
        for _, maybe in self.pending:
            self._happened(maybe)
        self.pending = []

    def clear(self, time):
        if self.resolve(time):
            self.state = "unknown"
            self.pending = [(window, maybe) for window, maybe in self.pending if window.not_by(time)]
        else:
            self.state = "clear"

    def read(self, time, name):
        if self.resolve(time):
            raise ModelError("STATUS.%s read while its event may be in flight" % name)
        if self.state == "unknown":
            raise ModelError("STATUS.%s is not determined at this read" % name)
        return 1 if self.state == "set" else 0


class Level:
    """A level that crosses to the fabric; changes are known within windows."""

    def __init__(self, value):
        self.changes = [(PAST, value)]

    def change(self, window, value):
        self.changes.append((window, value))

    def settle(self):
        self.changes = [(PAST, value) for _, value in self.changes]

    def read(self, time, name):
        value = None
        for window, level in self.changes:
            if window.shifted(EVENT_SYNC).done_by(time):
                value = level
            elif not window.not_by(time):
                raise ModelError("STATUS.%s read while it may be changing" % name)
        return value


# FRAMES

class Frame:

    def __init__(self, image, uses_store, grain):
        self.settings = reg.frame_settings(image)
        tile_w = self.settings["tile_w"]
        tile_h = self.settings["tile_h"]
        if tile_w < 8 or tile_w % 8 or tile_h < 2 or tile_h % 2:
            raise ModelError("frame geometry %d x %d is not legal" % (tile_w, tile_h))
        self.tile_w = tile_w
        self.tile_h = tile_h
        self.lines = ROWS * tile_h
        self.uses_store = uses_store
        self.grain = grain
        self.line = 0
        self.beat = 0
        self.ended = False


class Pending:
    """A settings image in the core's pending copy."""

    def __init__(self, image, ready):
        self.image = dict(image)
        self.ready = ready
        self.late = True
        self.after_reset = None


class DelphosModel:

    def __init__(self, params, weight_bits=11, builder_row_cycles=BUILDER_ROW_CYCLES):
        self.weight_bits = weight_bits
        self.builder_row_cycles = builder_row_cycles
        self.hblank = params[cf.PARAM_HBLANK]
        self.vblank = params[cf.PARAM_VBLANK]
        stalls = params[cf.PARAM_BACKPRESSURE] != 0 or params[cf.PARAM_GAPS] != 0
        self.beat_time = (1, 4, 2) if stalls else exact(1)

        self.now = ZERO
        self.ready = Window(ZERO, RESET_SEQUENCE)
        self.held_by = None
        self.outputs = []
        self.batch = []
        self.last_accept = ZERO
        self.last_switch = None
        self.frame_log = []
        self.coverage = {}

        # FABRIC
        self.layout = reg.settings_layout(weight_bits)
        self.registers = reg.reset_image(weight_bits)
        self.replay_image = reg.reset_image(weight_bits)
        self.irq_enable = 0
        self.events = {name: EventBit() for name in ("SOF_EARLY", "BIST_DONE", "GRAIN_DONE", "APPLIED")}
        self.events["APPLIED"].add(Window(ZERO, plus(RESET_SEQUENCE, (0, 100, 30))), maybe=True)
        self.template_level = Level(0)
        self.bist_fail_level = Level(0)
        self.core_reset_level = Level(0)
        self.bist_fail = 0
        self.bist_fail_known = True
        self.transfer_end = PAST
        self.expect_error = False

        # CORE
        self.reset = None
        self.reset_exit_due = False
        self.active = reg.reset_image(weight_bits)
        self.pending = None
        self.frame = None
        self.discarding = True
        self.banks = np.zeros((2, 2, 256), dtype=np.int64)
        self.bank_source = [None, None]
        self.histogram = HistogramEngine()
        self.bank_taint = [False, False]
        self.bank_busy = [PAST, PAST]
        self.bank_row = [None, None]
        self.builder_done = PAST
        self.store = [None] * ROWS
        self.curves_ready = False
        self.next_uses_store = False
        self.gaussian = [None] * 2048
        self.template = None
        self.template_seed = None
        self.grain_pending = None
        self.generation = None
        self.generation_start = PAST
        self.bist_pending = False
        self.bist = None
        self.bist_start = PAST
        self.bist_undo = None
        self.faults = []
        self.burst = None
        self.last_kept = -1
        self.last_discard = -1
        self.default_curves()

    # CURVES

    def default_curves(self):
        bank = default_bank()
        for parity in (0, 1):
            self.banks[parity, 0] = bank
            self.banks[parity, 1] = bank
            self.bank_source[parity] = {"row": None, "store": False, "tainted": False}

    def refill(self, pair, row, uses_store, time):
        if not uses_store:
            bank = default_bank()
            self.banks[pair, 0] = bank
            self.banks[pair, 1] = bank
            self.bank_source[pair] = {"row": row, "store": False, "tainted": False}
            return
        entry = self.store[row]
        if entry is None:
            raise ModelError("row %d of the frame store is loaded before any frame wrote it" % row)
        tainted = entry["tainted"] or not entry["done"].done_by(time)
        for index in range(TILES // 2):
            for segment in range(32):
                self.banks[pair, 0, 32 * index + segment] = entry["words"][2 * index][segment]
                self.banks[pair, 1, 32 * index + segment] = entry["words"][2 * index + 1][segment]
        self.bank_source[pair] = {"row": row, "store": True, "tainted": tainted}

    def build(self, row, time):
        frame = self.frame
        bank = row & 1
        bins, sums = self.histogram.take(bank)
        words = build_row(bins, sums, frame.settings["clip_limit"], frame.tile_w, frame.tile_h)
        cycles = exact(self.builder_row_cycles)
        if self.builder_done.done_by(time):
            done = Window(time, cycles)
        else:
            done = self.builder_done.shifted(cycles)
        self.builder_done = done
        self.bank_busy[bank] = done
        self.bank_row[bank] = row
        self.store[row] = {"words": words, "done": done, "tainted": self.bank_taint[bank]}
        self.bank_taint[bank] = False

    def sample(self, line, column, luma, time):
        frame = self.frame
        if column >= TILES:
            raise ModelError("histogram sample beyond tile column 15")
        bank = (line // frame.tile_h) & 1
        if not self.bank_busy[bank].done_by(time):
            self.bank_taint[bank] = True
            building = self.bank_row[bank]
            if building is not None and self.store[building] is not None:
                self.store[building]["tainted"] = True
        self.histogram.add(bank, column, luma)

    # GRAIN

    def frame_in_progress(self):
        return self.frame is not None and not self.frame.ended

    def generation_running(self, time):
        return self.generation is not None and not self.generation.done_by(time)

    def start_generation(self, command, time):
        if self.generation_running(time):
            time = later(time, self.generation.absolute())
        register = RandomRegister(command["seed"])
        known = all(self.gaussian[register.next(11)] is not None for _ in range(TEMPLATE_ROWS * TEMPLATE_COLUMNS))
        if known:
            self.template = make_template(self.gaussian, command["seed"], command["lag"],
                                          command["ar_shift_field"], command["scale_shift"],
                                          command["coefficients"])
        else:
            self.template = UNKNOWN
        self.template_seed = command["seed"]
        self.generation_start = Window(time)
        self.generation = Window(time, GENERATION)
        self.events["GRAIN_DONE"].add(self.generation.shifted(EVENT_SYNC))
        self.template_level.change(self.generation, 1)
        self.grain_pending = None

    def generation_settled(self):
        """The bench has waited for the generation to end."""
        self.events["GRAIN_DONE"].settle()
        self.template_level.settle()
        if self.generation is not None:
            self.generation = PAST

    def grain_command(self, image, time):
        command = reg.grain_command(image)
        if self.bist_active(time):
            raise ModelError("grain command while MBIST may run")
        if self.frame_in_progress():
            self.grain_pending = command
        else:
            self.start_generation(command, time)

    # MBIST

    def bist_active(self, time):
        return self.bist is not None and not self.bist.done_by(time)

    def request_bist(self, time):
        if self.core_state(time, ZERO) != "running":
            raise ModelError("MBIST request while the core may be in reset")
        self.leave_reset()
        if self.frame_in_progress():
            self.bist_pending = True
        else:
            # A request during the sequence after a reset or an earlier test waits for its end.
            self.start_bist(later(time, self.ready.absolute()))

    def start_bist(self, time, start=BIST_START):
        self.flush()
        if self.grain_pending is not None:
            raise ModelError("MBIST with a grain command pending")
        if self.generation_running(time):
            raise ModelError("MBIST while a grain generation may run")
        self.bist = Window(time, MBIST)
        self.bist_start = Window(time, start)
        self.bist_pending = False
        previous_fail = self.bist_fail
        self.histogram.clear_all()
        self.bank_taint = [False, False]
        self.bank_busy = [PAST, PAST]
        self.builder_done = PAST
        self.store = [None] * ROWS
        self.curves_ready = False
        self.next_uses_store = False
        self.gaussian = [None] * 2048
        self.template = None
        self.generation = None
        invalid = (Window(time, (0, MBIST[1])), 0)
        self.template_level.changes.append(invalid)
        self.default_curves()
        self.frame = None
        self.discarding = True
        self.ready = self.bist.shifted(AFTER_MBIST)
        self.bist_fail = 0
        for macro, _, _, _ in self.faults:
            self.bist_fail |= 1 << macro
        done = self.bist.shifted(EVENT_SYNC)
        self.events["BIST_DONE"].add(done)
        level = (self.bist, 1 if self.bist_fail else 0)
        self.bist_fail_level.changes.append(level)
        self.bist_fail_known = True
        self.bist_undo = (done, level, invalid, previous_fail)

    def cancel_bist(self):
        """A core reset ends a running test: no BIST_DONE, and BIST_FAIL keeps the last result."""
        if not self.bist_start.done_by(self.now) or not self.bist.not_by(plus(self.now, exact(RESET_TAKES))):
            raise ModelError("core reset at the start or the end of MBIST")
        done, level, invalid, previous_fail = self.bist_undo
        event = self.events["BIST_DONE"]
        event.pending = [(window, maybe) for window, maybe in event.pending if window is not done]
        self.bist_fail_level.changes = [change for change in self.bist_fail_level.changes if change is not level]
        # The reset makes the template invalid in its own window.
        self.template_level.changes = [change for change in self.template_level.changes if change is not invalid]
        self.bist_fail = previous_fail
        self.bist = None

    # RESETS

    def core_state(self, time, duration, sequence=False):
        """'reset', 'running' or 'ambiguous' for an access that starts at time and takes duration.

        With sequence, 'sequence' for an access that certainly follows the fabric's replay and
        starts before the reset sequence has ended."""
        if self.reset is None:
            return "running"
        start, end, ready = self.reset
        if start.shifted(exact(WINDOW_MARGIN)).done_by(time) and \
                end.shifted(exact(-WINDOW_MARGIN)).not_by(plus(time, duration)):
            return "reset"
        if ready.shifted(exact(WINDOW_MARGIN)).done_by(time):
            return "running"
        if sequence and end.shifted(REPLAY_DONE).done_by(time) and ready.not_by(time):
            return "sequence"
        return "ambiguous"

    def core_reset(self, cycles):
        self.flush()
        if self.bist_active(self.now):
            self.cancel_bist()
        start = Window(self.now)
        end = start.shifted(exact(cycles))
        ready = end.shifted(RESET_SEQUENCE)
        self.reset = (start, end, ready)
        self.core_reset_level.change(start, 1)
        self.core_reset_level.change(end, 0)
        self.frame = None
        self.discarding = True
        self.pending = None
        self.histogram.clear_all()
        self.bank_taint = [False, False]
        self.bank_busy = [PAST, PAST]
        self.builder_done = PAST
        self.curves_ready = False
        self.next_uses_store = False
        self.template = None
        self.template_level.change(Window(self.now, (0, cycles, cycles)), 0)
        self.grain_pending = None
        self.generation = None
        self.bist_pending = False
        self.default_curves()
        self.ready = ready
        self.reset_exit_due = True

    def leave_reset(self):
        if not self.reset_exit_due:
            return
        self.reset_exit_due = False
        self.active = dict(self.replay_image)
        self.events["APPLIED"].add(self.reset[2].shifted((0, 100, 30)), maybe=True)

    def fabric_reset(self, cycles):
        if not self.transfer_end.done_by(self.now):
            raise ModelError("fabric reset while a settings transfer may be in flight")
        end = plus(self.now, (2 * cycles + 4, 2 * cycles + 16, 2 * cycles + 8))
        self.registers = reg.reset_image(self.weight_bits)
        self.replay_image = reg.reset_image(self.weight_bits)
        self.irq_enable = 0
        for event in self.events.values():
            event.clear(plus(end, EVENT_SYNC))
        self.bist_fail_known = False
        self.now = end

    # SETTINGS

    def transfer(self, grain, time):
        image = dict(self.registers)
        state = self.core_state(time, TRANSFER_END, sequence=True)
        if state == "ambiguous":
            raise ModelError("settings transfer at the edge of a core reset")
        if state == "reset":
            self.replay_image = image
            if grain:
                raise ModelError("grain command while the core is in reset")
            return
        self.leave_reset()
        self.replay_image = image
        self.transfer_end = Window(time, TRANSFER_END)
        ready = self.transfer_end.shifted(BROADCAST)
        if self.last_switch is not None:
            after_switch = self.last_switch.shifted(SWITCH_LEAVES)
            if not after_switch.done_by(self.transfer_end.absolute()):
                ready = after_switch.shifted(BROADCAST)
        if state == "sequence":
            # The replay bubble holds the broadcast until it has left the lanes, so the image is not
            # ready for an sof that waited for the end of the reset sequence.
            if grain:
                raise ModelError("grain command during the reset sequence")
            bubble = self.reset[2].shifted(plus(SWITCH_LEAVES, BROADCAST))
            ready = spread(later(bubble.absolute(), self.transfer_end.shifted(BROADCAST).absolute()))
        self.pending = Pending(image, ready)
        if state == "sequence":
            self.pending.after_reset = self.reset[2]
        if grain:
            self.grain_command(image, self.transfer_end.absolute())

    def switch_at_sof(self, accept, held):
        pending = self.pending
        if pending is None:
            return
        if pending.after_reset is not None and self.held_by is pending.after_reset:
            return
        if pending.late and not held:
            pending.late = False
            return
        if pending.ready.done_by(accept):
            self.active = pending.image
            self.pending = None
            self.last_switch = Window(accept)
            self.events["APPLIED"].add(Window(accept, plus(SWITCH_LEAVES, EVENT_SYNC)))
        elif not pending.ready.not_by(accept):
            raise ModelError("a settings image may or may not be ready at an sof")

    # BEATS

    def accept(self, sof):
        accept = later(self.now, self.ready.absolute())
        held = not self.ready.done_by(self.now)
        self.held_by = self.ready if self.ready.not_by(self.now) else None
        if sof and self.generation is not None:
            if not self.generation.done_by(self.now):
                held = True
                accept = later(accept, self.generation.absolute())
            self.generation_settled()
        return accept, held

    def beat(self, index, sof, eol, data, next_sof):
        if self.faults:
            raise ModelError("pixel traffic after a fault injection is not modelled")
        if self.reset is not None and not self.reset[0].shifted(exact(RESET_TAKES)).done_by(self.now):
            raise ModelError("beat %d is offered within the first cycles of a core reset" % index)
        self.leave_reset()
        if not sof and self.pending is not None:
            self.pending.late = False
        accept, held = self.accept(sof)

        if sof:
            accept = self.start_frame(accept, held)
        elif self.discarding or not self.frame_in_progress():
            self.last_discard = index
            self.advance(accept, eol, next_sof)
            return
        self.last_kept = index

        frame = self.frame
        line = frame.line
        x0 = 4 * frame.beat
        pixels = cf.unpack_pixels(data)
        self.sample(line, x0 // frame.tile_w, pixels[0][0], accept)
        self.outputs.append([sof, eol, None])
        self.batch.append((len(self.outputs) - 1, x0, line, pixels))
        frame.beat += 1
        self.last_accept = accept
        if eol:
            self.end_of_line(accept)
        self.advance(accept, eol, next_sof)

    def advance(self, accept, eol, next_sof):
        self.now = plus(accept, self.beat_time)
        if eol:
            blank = self.vblank if next_sof else self.hblank
            self.now = plus(self.now, exact(blank))

    def start_frame(self, accept, held):
        self.flush()
        early = self.frame_in_progress()
        if early:
            frame = self.frame
            partial = frame.line // frame.tile_h
            self.histogram.clear(partial & 1)
            self.bank_taint[partial & 1] = False
            self.refill(0, 0, self.curves_ready, accept)
            self.next_uses_store = self.curves_ready
            frame.ended = True
            self.events["SOF_EARLY"].add(Window(self.now, (0, 60, 10)))
            accept = plus(accept, EARLY_SOF_HOLD)
            held = True
            if self.grain_pending is not None:
                self.start_generation(self.grain_pending, accept)
                accept = plus(accept, GENERATION)
                self.generation_settled()
        self.switch_at_sof(accept, held)
        grain = None
        settings = reg.frame_settings(self.active)
        if settings["grain_apply"] and self.template is not None:
            if self.template is UNKNOWN:
                raise ModelError("grain applied from a template made of Gaussian entries never loaded")
            grain = FrameGrain(self.template, self.template_seed, 16 * settings["tile_w"])
        self.frame = Frame(self.active, self.next_uses_store, grain)
        curves = None
        if self.next_uses_store:
            curves = [None if entry is None else entry["words"] for entry in self.store]
        self.frame_log.append({"output": len(self.outputs), "early": early, "uses_store": self.next_uses_store,
                               "curves": curves, "grain_seed": None if grain is None else grain.seed,
                               "settings": settings, "accept": accept})
        self.discarding = False
        return accept

    def end_of_line(self, time):
        self.flush()
        frame = self.frame
        line = frame.line
        tile_h = frame.tile_h
        if (line + 1) % tile_h == 0:
            self.build((line + 1) // tile_h - 1, time)
        for row in range(ROWS - 1):
            if line == centre(row, tile_h) - 1:
                self.refill((row + 1) & 1, row + 1, frame.uses_store, time)
        frame.line += 1
        frame.beat = 0
        if frame.line == frame.lines:
            self.curves_ready = True
            self.refill(0, 0, True, time)
            self.next_uses_store = True
            frame.ended = True
            if self.grain_pending is not None:
                self.start_generation(self.grain_pending, time)
            if self.bist_pending:
                # The test may also wait for the curve builder's last row.
                self.start_bist(plus(time, OUTPUT_LATENCY),
                                (BIST_START[0], self.builder_row_cycles + BIST_START[1], BIST_START[2]))

    # LANES

    def flush(self):
        if not self.batch:
            return
        frame = self.frame
        settings = frame.settings
        lines = {line for _, _, line, _ in self.batch}
        if len(lines) != 1:
            raise ModelError("internal: a lane batch spans lines")
        line = lines.pop()
        count = len(self.batch)
        x = np.empty(4 * count, dtype=np.int64)
        values = np.empty((4 * count, 3), dtype=np.int64)
        for position, (_, x0, _, pixels) in enumerate(self.batch):
            for lane in range(4):
                x[4 * position + lane] = x0 + lane
                values[4 * position + lane] = pixels[lane]

        fields = lane_fields(x, line, settings, self.weight_bits)
        self.check_banks(fields)
        if frame.grain is not None:
            grain = frame.grain.samples(x, line)
        else:
            grain = np.zeros_like(x)
        inputs = dict(fields)
        inputs.update({"y": values[:, 0], "cb": values[:, 1], "cr": values[:, 2], "grain": grain})
        luma, blue, red = lane_array(inputs, self.banks, settings, self.weight_bits, self.coverage)
        for position, (output, _, _, _) in enumerate(self.batch):
            pixels = [(int(luma[4 * position + lane]), int(blue[4 * position + lane]),
                       int(red[4 * position + lane])) for lane in range(4)]
            self.outputs[output][2] = cf.pack_pixels(pixels)
        self.batch = []

    def check_banks(self, fields):
        full = 1 << self.weight_bits
        fxe = np.where(fields["edge_x"] != 0, 0, fields["fx"])
        fye = np.where(fields["edge_y"] != 0, 0, fields["fy"])
        for parity in (0, 1):
            weight_y = np.where(fields["py"] == parity, full - fye, fye)
            used = np.zeros(len(fxe), dtype=bool)
            for column_parity in (0, 1):
                weight_x = np.where(fields["px"] == column_parity, full - fxe, fxe)
                used |= ((weight_x * weight_y) >> self.weight_bits) > 0
            if not used.any():
                continue
            source = self.bank_source[parity]
            if source["tainted"]:
                raise ModelError("tile row %s is used before the curve builder can have finished it"
                                 % source["row"])
            if source["store"]:
                needed = np.where(fields["py"] == parity, fields["r0"], fields["r1"])[used]
                if np.any(needed != source["row"]):
                    raise ModelError("bank pair %d holds row %d where rows %s are needed"
                                     % (parity, source["row"], sorted(set(needed.tolist()))))

    # AHB

    def is_gaussian(self, address):
        return reg.GAUSSIAN <= address < reg.GAUSSIAN + 4 * 2048

    def access_error(self, address, time, size, cut):
        if size or address & 3:
            return True
        if cut:
            return True
        if self.is_gaussian(address):
            state = self.core_state(time, AHB_GAUSSIAN)
            if state == "ambiguous":
                raise ModelError("Gaussian table access at the edge of a core reset")
            return state == "reset"
        return False

    def check_error(self, address, time, kind, size=0, cut=False):
        error = self.access_error(address, time, size, cut)
        if error != self.expect_error:
            raise ModelError("%s of 0x%04x: ERROR is %s, the case expects %s" % (kind, address, error,
                                                                              self.expect_error))
        self.expect_error = False
        return error

    def ahb_write(self, address, data, time, size=0, cut=False):
        if self.check_error(address, time, "write", size, cut):
            return plus(time, AHB_REGISTER)
        if address in self.layout or address == reg.COMMAND:
            time = later(time, self.transfer_end.absolute())
        if self.is_gaussian(address):
            end, _ = self.gaussian_access(address, data, time, write=True)
            return end
        end = plus(time, AHB_REGISTER)
        if address in self.layout:
            mask, _ = self.layout[address]
            self.registers[address] = data & mask
        elif address == reg.COMMAND:
            if data & reg.COMMAND_BIST:
                if data & (reg.COMMAND_COMMIT | reg.COMMAND_GRAIN):
                    raise ModelError("MBIST and a transfer in one COMMAND write")
                self.request_bist(end)
            elif data & (reg.COMMAND_COMMIT | reg.COMMAND_GRAIN):
                self.transfer(bool(data & reg.COMMAND_GRAIN), end)
        elif address == reg.STATUS:
            for bit, name in enumerate(("SOF_EARLY", "BIST_DONE", "GRAIN_DONE", "APPLIED")):
                if data & (1 << bit):
                    self.events[name].clear(end)
        elif address == reg.IRQ_ENABLE:
            self.irq_enable = data & 0xF
        return end

    def gaussian_access(self, address, data, time, write):
        self.leave_reset()
        if self.bist is not None and not self.bist.done_by(time):
            if not self.bist_start.done_by(time):
                raise ModelError("Gaussian access that may reach the core before MBIST starts")
            time = later(time, self.bist.absolute())
        end = plus(time, AHB_GAUSSIAN)
        index = (address - reg.GAUSSIAN) >> 2
        # A write of the value the entry already holds leaves the template the same in either order.
        if write and self.generation is not None and not self.generation.done_by(time) \
                and not self.generation_start.not_by(end) and self.gaussian[index] != reg.signed12(data):
            raise ModelError("Gaussian write while a generation may read the table")
        if write:
            self.gaussian[index] = reg.signed12(data)
            return end, None
        value = self.gaussian[index]
        if value is None:
            raise ModelError("Gaussian entry %d read before it was loaded" % index)
        return end, value & 0xFFF

    def ahb_read(self, address, time, size=0, cut=False):
        if self.check_error(address, time, "read", size, cut):
            return plus(time, AHB_REGISTER), 0
        if self.is_gaussian(address):
            return self.gaussian_access(address, 0, time, write=False)
        end = plus(time, AHB_REGISTER)
        if address in self.layout:
            return end, self.registers[address]
        if address == reg.ID:
            return end, reg.ID_VALUE
        if address == reg.IRQ_ENABLE:
            return end, self.irq_enable
        if address == reg.STATUS:
            return end, self.status(time)
        if address == reg.BIST_FAIL:
            if not self.bist_fail_known:
                raise ModelError("BIST_FAIL is not determined after a fabric reset")
            if self.bist is not None and not self.bist.shifted(EVENT_SYNC).done_by(time):
                raise ModelError("BIST_FAIL read while MBIST may run")
            return end, self.bist_fail
        if address == reg.COMMAND:
            raise ModelError("COMMAND reads are not predicted; poll it instead")
        return end, 0

    def status(self, time):
        value = 0
        for bit, name in enumerate(("SOF_EARLY", "BIST_DONE", "GRAIN_DONE", "APPLIED")):
            value |= self.events[name].read(time, name) << bit
        value |= self.core_reset_level.read(time, "CORE_RESET") << 8
        value |= self.bist_fail_level.read(time, "BIST_FAIL_ANY") << 9
        value |= self.template_level.read(time, "TEMPLATE_VALID") << 10
        return value

    def poll_command(self, time):
        if self.grain_pending is not None:
            raise ModelError("COMMAND poll with a grain command waiting for the end of a frame")
        if self.bist_pending:
            raise ModelError("COMMAND poll with MBIST waiting for the end of a frame")
        done = later(time, self.transfer_end.shifted(POLL_RETURN).absolute())
        if self.generation is not None:
            done = later(done, self.generation.shifted(POLL_RETURN).absolute())
            self.generation_settled()
        if self.bist is not None:
            done = later(done, self.bist.shifted(POLL_RETURN).absolute())
            self.events["BIST_DONE"].settle()
            self.bist_fail_level.settle()
            self.template_level.settle()
            self.bist = PAST
        return done

    def poll_status(self, mask, time):
        names = {reg.STATUS_SOF_EARLY: "SOF_EARLY", reg.STATUS_BIST_DONE: "BIST_DONE",
                 reg.STATUS_GRAIN_DONE: "GRAIN_DONE", reg.STATUS_APPLIED: "APPLIED"}
        if mask & ~0xF or not mask:
            raise ModelError("STATUS poll on bits other than the events is not predicted")
        done = time
        for bit, name in names.items():
            if not mask & bit:
                continue
            event = self.events[name]
            event.resolve(time)
            if event.state == "set":
                continue
            certain = [window for window, maybe in event.pending if not maybe]
            if not certain:
                raise ModelError("STATUS poll for %s, which no event will set" % name)
            done = later(done, certain[0].absolute())
            event.settle()
        return plus(done, POLL_RETURN)

    def clear_until_irq(self, mask, time):
        """STATUS cleared in every hclk cycle until an event of mask raises irq, then cleared once more."""
        names = {reg.STATUS_SOF_EARLY: "SOF_EARLY", reg.STATUS_BIST_DONE: "BIST_DONE",
                 reg.STATUS_GRAIN_DONE: "GRAIN_DONE", reg.STATUS_APPLIED: "APPLIED"}
        if mask & ~0xF or not mask or self.irq_enable != mask:
            raise ModelError("STATUS clears until irq need IRQ_ENABLE equal to their bits")
        done = time
        for bit, name in names.items():
            event = self.events[name]
            if not mask & bit:
                continue
            event.resolve(time)
            certain = [window for window, maybe in event.pending if not maybe]
            if event.state != "clear" or not certain or not certain[0].not_by(plus(time, AHB_REGISTER)):
                raise ModelError("STATUS clears until %s, which may have been set before they begin" % name)
            done = later(done, certain[0].absolute())
            event.settle()
            event.clear(done)
        return plus(done, POLL_RETURN)

    # RUN

    def run(self, beats, ops):
        """Run a case. Returns the expected output beats and the ops with read data and segment marks filled in."""
        whens = [op["when"] for op in ops]
        if whens != sorted(whens):
            raise ModelError("ops are not in order of their beat")
        by_beat = {}
        for op in ops:
            by_beat.setdefault(op["when"], []).append(op)

        filled = []
        previous = None
        for index in range(len(beats) + 1):
            group = by_beat.get(index, [])
            for position, op in enumerate(group):
                following = group[position + 1] if position + 1 < len(group) else None
                filled.append(self.operation(op, previous, following))
                previous = op
            self.burst = None
            if index < len(beats):
                if previous is not None and previous["op"] == cf.OP_CORE_RESET:
                    raise ModelError("a core reset must be followed by its segment mark")
                sof, eol, data = beats[index]
                next_sof = index + 1 < len(beats) and beats[index + 1][0] == 1
                self.beat(index, sof, eol, data, next_sof)
                previous = None
        self.flush()
        for output in self.outputs:
            if output[2] is None:
                raise ModelError("internal: output without data")
        if self.last_discard > self.last_kept:
            raise ModelError("the case ends with discarded beats, which the testbench cannot tell from beats in flight")
        return [tuple(output) for output in self.outputs], filled

    # BUS OPS

    def transfer_attributes(self, op, previous):
        """Size code of an op 01 or 02, after the burst and wait-state rules of its attributes."""
        attr = op.get("attr", 0)
        if attr & ~(cf.ATTR_SIZE | cf.ATTR_SEQ | cf.ATTR_WAIT) or attr & cf.ATTR_SIZE == cf.ATTR_SIZE:
            raise ModelError("op attributes 0x%02x are not defined" % attr)
        size = attr & cf.ATTR_SIZE
        write = op["op"] != cf.OP_READ
        if attr & cf.ATTR_SEQ:
            burst = self.burst
            if burst is None or burst["write"] != write or burst["size"] != size or burst["next"] != op["addr"]:
                raise ModelError("SEQ transfer to 0x%04x does not continue an open burst" % op["addr"])
        if attr & cf.ATTR_WAIT:
            # Only a write right behind the COMMAND write that starts a transfer certainly waits.
            starts = previous is not None and previous["op"] == cf.OP_WRITE and previous["addr"] == reg.COMMAND \
                and previous["data"] & (reg.COMMAND_COMMIT | reg.COMMAND_GRAIN) and not previous.get("attr", 0)
            blocking = op["addr"] in self.layout or op["addr"] == reg.COMMAND
            if not (write and starts and blocking and not size):
                raise ModelError("a wait state is expected for 0x%04x where the documents give none" % op["addr"])
        # A STATUS read ends its transfer, so no burst continues after it.
        if write or op["addr"] != reg.STATUS:
            self.burst = {"write": write, "size": size, "next": op["addr"] + (4, 1, 2)[size]}
        else:
            self.burst = None
        return size

    def cut_by_reset(self, op, following):
        """A Gaussian access still waiting behind MBIST when the next op resets the core."""
        if following is None or following["op"] != cf.OP_CORE_RESET or not self.is_gaussian(op["addr"]):
            return False
        if self.bist is None or not self.bist_start.done_by(self.now) \
                or not self.bist.not_by(plus(self.now, plus(AHB_REGISTER, exact(RESET_TAKES)))):
            raise ModelError("Gaussian access before a core reset that MBIST may not hold back")
        return True

    def operation(self, op, previous, following=None):
        code = op["op"]
        address = op["addr"]
        data = op["data"]
        result = dict(op)
        previous_code = None if previous is None else previous["op"]
        if code != cf.OP_POLL_COMMAND and self.pending is not None:
            self.pending.late = False
        if previous_code == cf.OP_CORE_RESET and code != cf.OP_SEGMENT:
            raise ModelError("a core reset must be followed by its segment mark")
        if self.reset_exit_due and self.core_state(self.now, ZERO) == "running":
            self.leave_reset()
        if code not in (cf.OP_WRITE, cf.OP_READ, cf.OP_BUSY, cf.OP_EXPECT_ERROR):
            self.burst = None
        if code not in (cf.OP_WRITE, cf.OP_READ) and op.get("attr", 0):
            raise ModelError("op 0x%02x takes no attributes" % code)

        if code in (cf.OP_WRITE, cf.OP_WRITE_AFTER_RESET):
            if code == cf.OP_WRITE_AFTER_RESET and previous_code != cf.OP_FABRIC_RESET:
                raise ModelError("op 0B must follow a fabric reset")
            size = self.transfer_attributes(op, previous) if code == cf.OP_WRITE else 0
            self.now = self.ahb_write(address, data, self.now, size, self.cut_by_reset(op, following))
        elif code == cf.OP_READ:
            size = self.transfer_attributes(op, previous)
            self.now, value = self.ahb_read(address, self.now, size, self.cut_by_reset(op, following))
            if data is not None and data != value:
                raise ModelError("read of 0x%04x: case says 0x%08x, model 0x%08x" % (address, data, value))
            result["data"] = value
        elif code == cf.OP_BUSY:
            if self.burst is None or self.burst["next"] != address or data < 1:
                raise ModelError("BUSY at 0x%04x outside an open burst" % address)
            self.now = plus(self.now, (2 * data, 2 * data + 4, 2 * data))
        elif code == cf.OP_POLL_COMMAND:
            self.now = self.poll_command(self.now)
        elif code == cf.OP_CORE_RESET:
            self.core_reset(data)
        elif code == cf.OP_FABRIC_RESET:
            self.fabric_reset(data)
        elif code == cf.OP_IDLE:
            self.now = plus(self.now, exact(data))
        elif code == cf.OP_POLL_STATUS:
            self.now = self.poll_status(data, self.now)
        elif code == cf.OP_CLEAR_UNTIL_IRQ:
            self.now = self.clear_until_irq(data, self.now)
        elif code == cf.OP_FAULT:
            if not 0 <= address < reg.MACROS:
                raise ModelError("fault on macro %d" % address)
            if self.bist_pending or self.bist_active(self.now):
                raise ModelError("fault armed while MBIST may run")
            self.faults.append((address, (data >> 1) & 0x7FFF, data >> 16, data & 1))
        elif code == cf.OP_DISARM:
            if self.bist_active(self.now):
                raise ModelError("faults disarmed while MBIST may run")
            self.faults = []
        elif code == cf.OP_EXPECT_ERROR:
            self.expect_error = True
        elif code == cf.OP_SEGMENT:
            if previous_code != cf.OP_CORE_RESET:
                raise ModelError("a segment mark must follow a core reset")
            value = len(self.outputs)
            if data is not None and data != value:
                raise ModelError("segment mark: case says %d, model %d" % (data, value))
            result["data"] = value
        elif code == cf.OP_DRAIN:
            self.now = later(self.now, plus(self.last_accept, OUTPUT_LATENCY))
            result["data"] = len(self.outputs)
        else:
            raise ModelError("unknown op 0x%02x" % code)
        return result
