#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gcr_datapath import (DELAY_MAX, DELAY_MIN, broadband_reference, FIR_TAPS, POINTS, SIGNS,
                          WINDOW_TAPS, Filter, TransformResult, host_spectrum, host_twiddles, join_word,
                          gain_pass, lane_tap, place_windows, residual_product, rhu, sat, signed16, taps_for, transform,
                          update_taps, windows_for, wrap)

# BENCH TIMING
FIRST_STROBE = 64
SAMPLE_CYCLES = 8
OUTPUT_DELAY = 523
ROUND_STAGE = OUTPUT_DELAY - 1
UPDATE_SAMPLES = 7500
CLEAR_FRAMES = 80
START_SLACK = 8                  # the bench starts an action within one sample of its strobe

# CLOCK RATIO
# The bounds below that hold hclk cycles were counted in clk cycles at the released period. At a shorter clk
# period each hclk cycle spans more clk cycles, so every such upper bound grows in proportion, rounded up,
# which covers any mix of the two clocks in it. Lower bounds only lengthen, so they stay.
# The pacing of a case, the longest time from one action's start to the next one's, can be kept at the period
# the case was scheduled at (paced_at_ns). The model then takes the actions where the testbench starts them,
# and the testbench itself fails a timed action that starts late.
RELEASED_PERIOD_NS = 9.259
HCLK_PERIOD_NS = 20.0
HCLK = HCLK_PERIOD_NS / RELEASED_PERIOD_NS      # clk cycles per hclk cycle
HCLK_SCALE = 1.0
PACING_SCALE = 1.0


def set_clk_period(period_ns, paced_at_ns=None):
    global HCLK, HCLK_SCALE, PACING_SCALE
    HCLK = HCLK_PERIOD_NS / period_ns
    HCLK_SCALE = RELEASED_PERIOD_NS / period_ns
    PACING_SCALE = RELEASED_PERIOD_NS / (paced_at_ns or period_ns)


def hclk_bound(cycles):
    return int(math.ceil(cycles * HCLK_SCALE))


def pacing_bound(cycles):
    return int(math.ceil(cycles * PACING_SCALE))


# UPDATE LENGTH
# clk cycles from the output strobe of the capture's last sample to the last tap written to the shadow banks
LOAD_PASS_CYCLES = 1028
BUTTERFLY_PASS_CYCLES = 2056
TRANSFORM_CYCLES = LOAD_PASS_CYCLES + 23 * BUTTERFLY_PASS_CYCLES + 2
SWEEP_START_CYCLES = 1 + TRANSFORM_CYCLES + 7
PLACE_PASS_CYCLES = 520
TAP_WRITE_LATENCY = 7
GAIN_PASS_CYCLES = 37            # from revision 3, the last gain sums and the division before the product
SHIFT_SPREAD = 2                 # samples either side of the cycle at which the transform takes SPEC_SHIFT


def update_cycles(lanes, placement, revision=1):
    taps = taps_for(lanes)
    if placement:
        sweep = (PLACE_PASS_CYCLES + 1) * windows_for(lanes) + taps - 1 + TAP_WRITE_LATENCY
    else:
        sweep = 2 * (taps - 1) + TAP_WRITE_LATENCY
    gain = GAIN_PASS_CYCLES if residual_product(revision) else 0
    return SWEEP_START_CYCLES + gain + sweep


def shift_taken_cycles(revision=1):
    # from revision 3 at the start of forward stage 10, before that at the start of the product
    stages = 10 if residual_product(revision) else 11
    return 1 + LOAD_PASS_CYCLES + stages * BUTTERFLY_PASS_CYCLES


# Spread of the cycle at which a frame's control events happen, around the
# round stage of its output. Requests are mapped to frames with the same spread.
EVENT_EARLY = -40
EVENT_LATE = 25

# ADDRESSES
ID = 0x000
IRQ_STATUS = 0x004
IRQ_ENABLE = 0x008
UPDATE_COUNT = 0x00C
FIELD_COUNT = 0x010
SAT_COUNT = 0x014
HOST_STATUS = 0x018
TABLE_SEL = 0x180
TABLE_ADDR = 0x184
TABLE_DATA = 0x188
CTRL = 0x100
MU = 0x104
CAP_OFFSET = 0x108
SPEC_SHIFT = 0x10C
SEQ_PHASE = 0x110
STATUS = 0x114
DISCARD_COUNT = 0x118
REFUSE_COUNT = 0x11C
EXPONENT = 0x120
MAIN_TAP = 0x124
UPDATE_CYCLES = 0x128
WIN_DELAY = 0x140

HOST_REGISTERS = {ID, IRQ_STATUS, IRQ_ENABLE, UPDATE_COUNT, FIELD_COUNT, SAT_COUNT, HOST_STATUS,
                  TABLE_SEL, TABLE_ADDR}
VIDEO_REGISTERS = {CTRL, MU, CAP_OFFSET, SPEC_SHIFT, SEQ_PHASE, STATUS, DISCARD_COUNT, REFUSE_COUNT,
                   EXPONENT, MAIN_TAP, UPDATE_CYCLES, TABLE_DATA} | {WIN_DELAY + 4 * w for w in range(8)}
COUNTERS = {UPDATE_COUNT: "update", FIELD_COUNT: "field", SAT_COUNT: "sat"}

# ACTIONS
WRITE, READ, VIDEO_RESET, HOST_RESET, IRQ_CHECK, CYCLES_READ, END = 1, 2, 3, 4, 5, 6, 7
OKAY, ERROR, EITHER = 0, 1, 0xFF
SPARE_TIMED = 1
SPARE_HALFWORD = 2
EDGE_SHIFT = 2                   # spare bits [7:2]: the hclk edge after a host release that takes the transfer
EDGE_LIMIT = 63
REFILL_EDGES = 4                 # reads at these first edges after hresetn give a counter copy of zero
SETTLE_EDGES = 6                 # the crossing is reported busy at these first edges after hresetn

LINE_FLAG = 1 << 10
FIELD_FLAG = 1 << 11
REF_FLAG = 1 << 12


class ModelError(Exception):
    pass


class Action:
    def __init__(self, sample, op, address=0, data=0, resp=OKAY, mask=0xFFFFFFFF, timed=False,
                 halfword=False, want=None, note="", edge=0):
        self.sample = sample
        self.op = op
        self.address = address
        self.data = data
        self.resp = resp
        self.mask = mask if op in (READ, CYCLES_READ) else 0
        self.expect = 0
        self.timed = timed
        self.halfword = halfword
        self.want = want
        self.note = note
        self.edge = edge
        self.kind = access_kind(self)

    @property
    def spare(self):
        return ((SPARE_TIMED if self.timed else 0) | (SPARE_HALFWORD if self.halfword else 0)
                | self.edge << EDGE_SHIFT)

    def describe(self):
        names = {WRITE: "write", READ: "read", VIDEO_RESET: "rst_n", HOST_RESET: "hresetn",
                 IRQ_CHECK: "irq", CYCLES_READ: "cycles", END: "end"}
        return "%s 0x%03x at sample %d%s" % (names[self.op], self.address, self.sample,
                                             " (%s)" % self.note if self.note else "")


def access_kind(action):
    if action.op == CYCLES_READ:
        return "video"
    if action.op not in (WRITE, READ):
        return "control"
    if action.halfword or action.address & 3:
        return "bad"
    if action.address in HOST_REGISTERS:
        return "host"
    if action.address in VIDEO_REGISTERS:
        return "video"
    return "unmapped"


# Durations from an action's start to the next action's start, and the window
# in which an access takes effect, in clk cycles. A crossing takes up to 17 hclk
# cycles, and the bench adds at most one idle hclk cycle between actions.
def duration(action):
    if action.op == IRQ_CHECK:
        return 0, 3
    if action.op == END:
        return 0, 0
    kind = action.kind
    if kind in ("host", "bad"):
        return 4, pacing_bound(7)
    if kind == "unmapped":
        return 4, pacing_bound(40)
    if action.resp != OKAY:
        return 4, pacing_bound(40)
    return 12, pacing_bound(40)


def effect_window(action):
    if action.op == IRQ_CHECK:
        return -2, 4
    if action.kind == "host":
        return 0, hclk_bound(7)
    return 2, 16 * SAMPLE_CYCLES + hclk_bound(5)


class Timing:
    def __init__(self):
        self.early = 0
        self.late = 0
        self.low = None
        self.release = None


def schedule(actions):
    timings = []
    early_free = 0.0
    late_free = 0.0
    late_free_before = 0.0
    release = None
    next_edge = 0
    for action in actions:
        timing = Timing()
        base = FIRST_STROBE + SAMPLE_CYCLES * action.sample
        check_edge(action, next_edge, base, release)
        if action.timed and late_free > base:
            raise ModelError("%s: timed action may start %.0f cycles late"
                             % (action.describe(), late_free - base))
        if action.op == VIDEO_RESET:
            start = base + action.address
            if late_free_before > start or (timings and timings[-1].late > start):
                raise ModelError("%s: more than one action still queued at the reset" % action.describe())
            timing.early = timing.late = start
            timing.low = (start, start)
            timing.release = (start + action.data, start + action.data)
        elif action.op == HOST_RESET:
            if late_free_before > base or (timings and timings[-1].late > base + START_SLACK):
                raise ModelError("%s: more than one action still queued at the reset" % action.describe())
            timing.early = base
            timing.late = base + START_SLACK
            timing.low = (base, base + START_SLACK + HCLK)
            timing.release = (base + action.data * HCLK, base + START_SLACK + (action.data + 1) * HCLK)
        else:
            timing.early = max(base, early_free)
            timing.late = max(base + START_SLACK, late_free)
            if action.edge:
                # hresetn rises at a falling hclk edge, half a period before the first edge that sees it high
                timing.early = release[0] + (action.edge - 1) * HCLK
                timing.late = release[1] + action.edge * HCLK
            shortest, longest = duration(action)
            late_free_before = late_free
            early_free = timing.early + shortest
            late_free = timing.late + longest
        if action.op in (VIDEO_RESET, HOST_RESET):
            late_free_before = late_free
            early_free = timing.release[0]
            late_free = timing.release[1] + hclk_bound(3)
        if action.op == HOST_RESET:
            release = timing.release
            next_edge = 1
        elif action.edge:
            next_edge = action.edge + 1
        elif action.op != VIDEO_RESET:
            next_edge = 0
        timings.append(timing)
    return timings


# The bench takes an action with an edge number at exactly that hclk edge after the last host release, so such
# actions must start right at the release and follow each other with no wait state.
def check_edge(action, next_edge, base, release):
    if not action.edge:
        return
    if action.edge != next_edge or action.edge > EDGE_LIMIT:
        raise ModelError("%s: placed at hclk edge %d after the host release, where edge %d comes next"
                         % (action.describe(), action.edge, next_edge))
    if action.kind != "host" or action.timed:
        raise ModelError("%s: only untimed host register accesses take an edge" % action.describe())
    if base > release[0]:
        raise ModelError("%s: its sample comes after the host release" % action.describe())


def frame_at_cycle(cycle, late):
    shift = EVENT_EARLY if late else EVENT_LATE
    return int(math.ceil((cycle - shift - FIRST_STROBE - ROUND_STAGE) / SAMPLE_CYCLES))


def frame_cycle(frame):
    return FIRST_STROBE + SAMPLE_CYCLES * frame + ROUND_STAGE


# VIDEO DOMAIN
class VideoDomain:
    def __init__(self, lanes, samples, flags, tables, late, trace, revision=1):
        self.lanes = lanes
        self.revision = revision
        self.windows = windows_for(lanes)
        self.tap_count = taps_for(lanes)
        self.samples = samples
        self.flags = flags
        self.tables = tables
        self.late = late
        self.trace = trace
        self.filter = Filter(lanes, samples)
        self.outputs = []
        self.host_events = []
        self.counters = {"update": 0, "field": 0, "sat": 0}
        self.counter_history = {name: [(-1e18, 0)] for name in self.counters}
        self.responses = []
        self.store = [0] * self.tap_count
        self.reset_state(0)

    def reset_state(self, frame):
        self.enable = 0
        self.mu = 4
        self.cap_offset = 0
        self.spec_shift = 15
        self.phase = 0
        self.pending_delays = [DELAY_MIN + WINDOW_TAPS * w for w in range(8)]
        self.busy = False
        self.placed = False
        self.fft_saturated = False
        self.refused = False
        self.clearing_until = frame
        self.discard_count = 0
        self.refuse_count = 0
        self.exponent = 0
        self.main_tap = 0
        self.update_cycles = 0
        self.toggle = 0
        self.capture_state = "off"
        self.field_index = 0
        self.field_state = "wait"
        self.sign = 1
        self.take_from = 0
        self.taken = 0
        self.accumulator = [0] * POINTS
        self.solver_state = "idle"
        self.solver_end = None
        self.shift_frame = None
        self.shift_taken = None
        self.swap_kind = None
        self.capture_words = None
        self.blind_until = -1
        self.restart_pending = False
        self.frame = frame

    # EVENTS TOWARD THE HOST
    def event_cycle(self, frame):
        return frame_cycle(frame) + (EVENT_LATE if self.late else EVENT_EARLY)

    def count(self, name, frame):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF
        self.counter_history[name].append((self.event_cycle(frame), self.counters[name]))

    # REGISTERS
    def status(self):
        clearing = self.frame < self.clearing_until
        return (int(self.busy or clearing) | int(self.placed) << 1 | int(self.fft_saturated) << 2
                | int(self.refused) << 3 | int(clearing) << 4)

    def read_register(self, address):
        if address == CTRL:
            return self.enable
        if address == MU:
            return self.mu
        if address == CAP_OFFSET:
            return self.cap_offset
        if address == SPEC_SHIFT:
            return self.spec_shift
        if address == SEQ_PHASE:
            return self.phase
        if address == STATUS:
            return self.status()
        if address == DISCARD_COUNT:
            return self.discard_count
        if address == REFUSE_COUNT:
            return self.refuse_count
        if address == EXPONENT:
            return self.exponent
        if address == MAIN_TAP:
            return self.main_tap & 0x3FFFF
        if address == UPDATE_CYCLES:
            return self.update_cycles
        if WIN_DELAY <= address < WIN_DELAY + 32:
            window = (address - WIN_DELAY) // 4
            return self.filter.delays[window] if window < self.windows else 0
        return 0

    def write_register(self, address, data, frame, cycle):
        self.frame = frame
        if address == CTRL and data & 7 and (data & 6 or not self.enable):
            # the specification fixes the outcome only for field starts at
            # least 80 samples after the write
            self.blind_until = (cycle - FIRST_STROBE) / SAMPLE_CYCLES + 80
        if address == CTRL:
            # BUSY covers a running clear, and the host port judges LOAD by BUSY before this write
            clearing = frame < self.clearing_until
            if data & 2:
                self.restart(frame)
            enable = data & 1
            if enable and not self.enable:
                self.enable = 1
                if self.solver_state == "idle" and self.capture_state == "off":
                    self.capture_state = "armed"
            elif not enable and self.enable:
                self.enable = 0
                self.capture_state = "off"
            if data & 4:
                self.load(frame, clearing)
        elif address == MU:
            self.mu = data & 0xF
        elif address == CAP_OFFSET:
            self.cap_offset = data & 0x7FF
        elif address == SPEC_SHIFT:
            self.spec_shift = data & 0x1F
        elif address == SEQ_PHASE:
            self.phase = data & 7
            if self.capture_state == "active":
                self.discard(frame)
                self.capture_state = "armed"
        elif WIN_DELAY <= address < WIN_DELAY + 32:
            window = (address - WIN_DELAY) // 4
            if window < self.windows:
                self.pending_delays[window] = min(max(data & 0x3FF, DELAY_MIN), DELAY_MAX)

    def restart(self, frame):
        # an update or a LOAD keeps its swap, and the clear follows it
        if self.solver_state != "idle" or self.swap_kind is not None:
            self.restart_pending = True
            self.trace.append(("restart pending", frame))
            return
        self.clear(frame)
        self.trace.append(("restart", frame))

    def clear(self, frame):
        self.store = [0] * self.tap_count
        self.filter.clear_taps()
        self.placed = False
        self.capture_state = "armed" if self.enable else "off"
        self.clearing_until = frame + (CLEAR_FRAMES if self.late else 1)

    # The clear behind a swap reaches the lanes at the next frame, so the swap sample still has the new taps.
    # With ENABLE set, the first capture waits for a field start at least 80 samples after the swap.
    def clear_behind(self, frame):
        self.restart_pending = False
        self.clear(frame)
        if self.enable:
            self.blind_until = max(self.blind_until, frame + CLEAR_FRAMES)
        self.trace.append(("clear", frame))

    def load(self, frame, clearing=False):
        if self.enable or self.busy or clearing:
            self.trace.append(("load ignored", frame))
            return
        self.filter.load_shadow(self.store, self.pending_delays[:self.windows])
        self.swap_kind = "load"
        self.busy = True

    def table_access(self, write, select, address, data):
        if self.enable or self.busy or self.frame < self.clearing_until:
            return ERROR, None
        if select == 0:
            table, size = self.tables["spectrum"], POINTS
        elif select == 1:
            table, size = self.tables["twiddles"], 512
        elif select == 2:
            table, size = self.store, self.tap_count
        else:
            raise ModelError("table select %d is not defined" % select)
        if address >= size:
            return OKAY, 0
        if write:
            table[address] = signed16(data) if select == 2 else data & 0xFFFFFFFF
            return OKAY, None
        value = table[address]
        if value is None:
            raise ModelError("read of table %d entry %d that was never written" % (select, address))
        return OKAY, value & 0xFFFFFFFF

    # CAPTURE
    def begin_capture(self):
        self.capture_state = "active"
        self.field_index = 0
        self.accumulator = [0] * POINTS
        self.begin_field()

    def begin_field(self):
        self.field_state = "wait"
        self.sign = SIGNS[self.phase]

    def discard(self, frame):
        self.discard_count = (self.discard_count + 1) & 0xFF
        self.trace.append(("discard", frame))

    def capture_step(self, m, output, flag):
        if flag & FIELD_FLAG:
            if self.capture_state == "active":
                if self.field_state != "done":
                    self.discard(m)
                    self.begin_capture()
                else:
                    self.field_index += 1
                    self.begin_field()
            elif self.capture_state == "armed":
                self.begin_capture()
                self.trace.append(("capture", m))
        if self.capture_state != "active":
            return
        if flag & LINE_FLAG and flag & REF_FLAG:
            if self.field_state == "wait":
                self.field_state = "taking"
                self.take_from = m + self.cap_offset
                self.taken = 0
            else:
                self.discard(m)
                self.capture_state = "armed"
                return
        if self.field_state == "taking" and m >= self.take_from:
            self.accumulator[self.taken] += self.sign * output
            self.taken += 1
            if self.taken == POINTS:
                self.field_state = "done"
                if self.field_index == 7:
                    self.complete(m)

    def complete(self, m):
        self.capture_state = "off"
        self.capture_words = [wrap(v, 16) for v in self.accumulator]
        self.solver_state = "computing"

        # The early run takes SPEC_SHIFT at the latest sample it may be taken at and the late run at the
        # earliest, so that a write near that point gives two outcomes. No update ends before the shift is taken.
        taken = m + shift_taken_cycles(self.revision) / SAMPLE_CYCLES
        if self.late:
            self.shift_frame = int(math.floor(taken)) - SHIFT_SPREAD
        else:
            self.shift_frame = int(math.ceil(taken)) + SHIFT_SPREAD
        self.shift_taken = None
        self.solver_end = m + UPDATE_SAMPLES - 1 if self.late else self.shift_frame
        self.busy = True
        self.trace.append(("complete", m))

    # SOLVER
    def finish_update(self, m):
        spectrum = self.tables["spectrum"]
        twiddles = self.tables["twiddles"]
        if None in spectrum or None in twiddles:
            raise ModelError("transform reads a table entry that was never loaded")
        result = transform(self.capture_words, twiddles, spectrum, self.shift_taken, residual_product(self.revision))
        self.exponent = result.exponent_forward | result.exponent_inverse << 8
        self.main_tap = result.main_tap_register
        self.fft_saturated |= result.saturated
        record = {"frame": m, "result": result, "mu": self.mu, "shift": self.shift_taken}
        self.solver_state = "swap"
        if not self.placed:
            # Placement takes no check, so SPEC_SHIFT below 8 or N = 0 places the windows too.
            delays = place_windows(result.response, self.windows)
            self.placed = True
            self.refused = False
            self.pending_delays[:self.windows] = delays
            self.filter.load_shadow_zero(delays)
            self.update_cycles = update_cycles(self.lanes, True, self.revision)
            self.swap_kind = "update"
            record["kind"] = "placement"
            record["delays"] = delays
        elif not result.accepted:
            self.refused = True
            self.refuse_count = (self.refuse_count + 1) & 0xFF
            self.busy = False
            self.solver_state = "idle"
            if self.enable:
                self.capture_state = "armed"
            if self.restart_pending:
                self.clear_behind(m)
            record["kind"] = "refused"
        else:
            self.refused = False
            update_taps(self.store, result, self.filter.delays, self.mu)
            self.filter.load_shadow(self.store, self.filter.delays)
            self.update_cycles = update_cycles(self.lanes, False, self.revision)
            self.swap_kind = "update"
            record["kind"] = "update"
            record["store"] = list(self.store)
        record["delays_in_force"] = list(self.filter.delays)
        self.responses.append(record)
        self.trace.append((record["kind"], m))

    def swap(self, m):
        self.filter.swap()
        if self.swap_kind == "update":
            self.count("update", m)
            self.toggle ^= 1
            self.host_events.append((self.event_cycle(m), "toggle", self.toggle))
            self.busy = False
            self.solver_state = "idle"
            if self.enable and not self.restart_pending:
                self.capture_state = "armed"
        else:
            self.busy = False
        self.trace.append(("swap " + self.swap_kind, m))
        self.swap_kind = None

    # FRAME
    def process_frame(self, m):
        self.frame = m
        if self.solver_state == "computing" and self.shift_taken is None and m >= self.shift_frame:
            self.shift_taken = self.spec_shift
        if self.solver_state == "computing" and m >= self.solver_end:
            self.finish_update(m)
        flag = self.flags[m]
        if flag & FIELD_FLAG and m < self.blind_until:
            raise ModelError("field start at sample %d within 80 samples of ENABLE, RESTART or LOAD" % m)
        if flag & FIELD_FLAG and self.solver_state == "computing":
            raise ModelError("field start at sample %d while an update may still run" % m)
        swapped = flag & FIELD_FLAG and self.swap_kind is not None
        if swapped:
            self.swap(m)
        output, saturated = self.filter.step(m)
        self.outputs.append((m, output))
        if saturated:
            self.count("sat", m)
        if flag & FIELD_FLAG:
            self.count("field", m)
            self.phase = (self.phase + 1) & 7
        self.capture_step(m, output, flag)
        if swapped and self.restart_pending:
            self.clear_behind(m)
        if m & 1023 == 0:
            self.filter.trim()

    def video_reset(self, first, cycle):
        self.reset_state(first)
        self.clearing_until = first + (CLEAR_FRAMES if self.late else 0)
        self.store = [0] * self.tap_count
        self.filter.video_reset(first)

        # events of frames that the reset cut short never reach the host
        for name in self.counters:
            self.counters[name] = 0
            history = self.counter_history[name]
            history[:] = [entry for entry in history if entry[0] < cycle]
            history.append((cycle, 0))
        self.host_events = [event for event in self.host_events if event[0] < cycle]
        self.trace.append(("video reset", first))


# HOST PORT
class History:
    def __init__(self, initial):
        self.cycles = [-1e18]
        self.values = [initial]

    def set(self, cycle, value):
        if value != self.values[-1]:
            self.cycles.append(cycle)
            self.values.append(value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]


def counter_value(history, cycle):
    index = bisect.bisect_right(history, (cycle, float("inf"))) - 1
    return history[index][1]


class HostPort:
    def __init__(self, late):
        self.late = late
        self.events = []
        self.indicator = []
        self.host_resets = []

    def add_video_reset(self, low, release):
        clear = release + (hclk_bound(14) if self.late else 8)
        self.indicator.append((low, clear))
        self.events.append((low, 0, "indicator set", 0))
        self.events.append((clear, 0, "indicator clear", 0))

    def in_indicator(self, cycle):
        return any(low <= cycle < clear for low, clear in self.indicator)

    def build(self, video_events, initial_release):
        for cycle, kind, value in video_events:
            self.events.append((cycle, 1, kind, value))
        self.events.sort(key=lambda event: (event[0], event[1]))
        self.status = History((0, 0xFFFFFFFD))
        self.irq = History(0)
        update_done = 0
        video_reset = None
        enable = 0
        in_reset = False
        indicator = False
        lag = hclk_bound(3) if self.late else 0
        for cycle, _, kind, value in self.events:
            if kind == "toggle" and not in_reset:
                update_done = 1
            elif kind == "indicator set":
                indicator = True
                if not in_reset:
                    video_reset = 1
            elif kind == "indicator clear":
                indicator = False
            elif kind == "w1c":
                if value & 1:
                    update_done = 0
                if value & 2 and not indicator and (video_reset is not None or cycle > initial_release):
                    video_reset = 0
            elif kind == "enable":
                enable = value & 1
            elif kind == "host low":
                update_done = 0
                video_reset = 0
                enable = 0
                in_reset = True
            elif kind == "host high":
                in_reset = False
                if indicator:
                    video_reset = 1
            known = 0xFFFFFFFD if video_reset is None else 0xFFFFFFFF
            self.status.set(cycle, (update_done | (video_reset or 0) << 1, known))
            self.irq.set(cycle + lag, update_done & enable)

    # hresetn clears the copy and every synchronizer stage, and the copy then reloads at every edge, so a read
    # at one of the first four edges after the release gives zero and a read at edge e after them gives the
    # count that the first stage sampled at edge e - 4. Reads are sampled at both ends of that edge's window.
    def counter_after_reset(self, history, release, edge):
        end = release[1] + (edge + 1) * HCLK
        if any(low < end and clear > release[0] for low, clear in self.indicator):
            return [None]
        if edge <= REFILL_EDGES:
            return [(0, 0xFFFFFFFF)]
        sampled = (release[0] + (edge - REFILL_EDGES - 1) * HCLK, release[1] + (edge - REFILL_EDGES) * HCLK)
        return [(counter_value(history, sampled[0] - hclk_bound(8)), 0xFFFFFFFF),
                (counter_value(history, sampled[1]), 0xFFFFFFFF)]

    # The crossing counts as busy until the port has settled after hresetn, and from then on until the video
    # side is seen idle, which the model does not follow.
    def host_status_after_reset(self, release, edge, cycles):
        indicator = {int(self.in_indicator(c)) for c in cycles}
        if len(indicator) > 1:
            return [None]
        if edge <= SETTLE_EDGES:
            return [(indicator.pop() | 2, 0xFFFFFFFF)]
        return [(indicator.pop(), 0xFFFFFFFD)]

    def counter(self, history, cycle):
        for low, release in self.host_resets:
            if low <= cycle <= release + 10 * HCLK:
                return None
        for low, clear in self.indicator:
            if low <= cycle < clear:
                return counter_value(history, low - 1)
        return counter_value(history, cycle - (hclk_bound(8) if self.late else 0))


# SIMULATION
class Result:
    def __init__(self, count):
        self.outputs = []
        self.values = [None] * count
        self.responses = [None] * count
        self.trace = []
        self.updates = []


def indicator_windows(actions, timings, late):
    windows = []
    for action, timing in zip(actions, timings):
        if action.op == VIDEO_RESET:
            low, release = timing.low[0], timing.release[0]
            windows.append((low, release, release + (hclk_bound(14) if late else 8)))
    return windows


# ID[7:0] is the revision: 0x01 for release 1.1, 0x02 for revision 2 and gcr16, 0x03 for revision 3.
def id_value(lanes, revision=1):
    return 0x4743 << 16 | lanes << 8 | revision


def simulate(lanes, video, actions, late, tables=None, revision=1):
    samples = [signed16(word << 6) >> 6 for word in video]
    flags = [word & (LINE_FLAG | FIELD_FLAG | REF_FLAG) for word in video]
    timings = schedule(actions)
    starts = [t.late if late else t.early for t in timings]
    if tables is None:
        tables = {"spectrum": [None] * POINTS, "twiddles": [None] * 512}
    result = Result(len(actions))
    video_domain = VideoDomain(lanes, samples, flags, tables, late, result.trace, revision)
    host = HostPort(late)
    resets = indicator_windows(actions, timings, late)
    for low, release, clear in resets:
        host.add_video_reset(low, release)

    reset_starts = [t.low[0] for a, t in zip(actions, timings) if a.op in (VIDEO_RESET, HOST_RESET)]

    # HOST SEQUENCE
    requests = []
    host_reads = []
    releases = {}
    release = None
    table_select = 0
    table_address = 0
    irq_enable = 0
    for index, action in enumerate(actions):
        start = starts[index]
        following = starts[index + 1] if index + 1 < len(actions) else float("inf")
        low, high = effect_window(action)
        first = start + low
        last = max(first, min(start + high, following - 1))
        if action.edge:
            releases[index] = release
        if action.op == HOST_RESET:
            release = timings[index].release
            low_cycle = timings[index].low[1 if late else 0]
            high_cycle = release[1 if late else 0]
            host.host_resets.append((low_cycle, high_cycle))
            host.events.append((low_cycle, 2, "host low", 0))
            host.events.append((high_cycle, 2, "host high", 0))
            table_select = 0
            table_address = 0
            irq_enable = 0
            continue
        if action.op == IRQ_CHECK:
            host_reads.append((index, first, last))
            continue
        if action.op in (VIDEO_RESET, END):
            continue
        if action.kind == "bad":
            result.responses[index] = ERROR
            continue
        if action.kind == "unmapped":
            result.responses[index] = OKAY
            result.values[index] = (0, 0xFFFFFFFF)
            continue
        if action.kind == "host":
            result.responses[index] = OKAY
            if action.op == WRITE:
                cycle = last if late else first
                if action.address == IRQ_STATUS:
                    host.events.append((cycle, 3, "w1c", action.data & 3))
                elif action.address == IRQ_ENABLE:
                    irq_enable = action.data & 1
                    host.events.append((cycle, 3, "enable", irq_enable))
                elif action.address == TABLE_SEL:
                    table_select = action.data & 3
                elif action.address == TABLE_ADDR:
                    table_address = action.data & 0x7FF
            elif action.address == ID:
                result.values[index] = (id_value(lanes, revision), 0xFFFFFFFF)
            elif action.address == IRQ_ENABLE:
                result.values[index] = (irq_enable, 0xFFFFFFFF)
            elif action.address == TABLE_SEL:
                result.values[index] = (table_select, 0xFFFFFFFF)
            elif action.address == TABLE_ADDR:
                result.values[index] = (table_address, 0xFFFFFFFF)
            else:
                host_reads.append((index, first, last))
            continue

        # video domain access: the reset indicator answers ERROR at once
        phase = (start, start + HCLK + 1)
        inside = [any(l <= c < clear for l, _, clear in resets) for c in phase]
        busy_until = start + duration(action)[1] + 2
        in_flight = any(start < low_cycle < busy_until for low_cycle in reset_starts)
        if all(inside):
            result.responses[index] = ERROR
            continue
        if any(inside) or in_flight:
            result.responses[index] = EITHER
            if late:
                continue
        else:
            result.responses[index] = OKAY
        cycle = last if late else first
        frame = frame_at_cycle(cycle, late)
        if action.address == TABLE_DATA:
            payload = (action.op == WRITE, table_select, table_address, action.data)
            requests.append((frame, cycle, index, "table", payload))
            if action.resp == OKAY:
                table_address = (table_address + 1) & 0x7FF
        elif action.op == WRITE:
            requests.append((frame, cycle, index, "write", (action.address, action.data)))
        else:
            for sample_cycle in (first, last):
                requests.append((frame_at_cycle(sample_cycle, late), sample_cycle, index, "read",
                                 action.address))

    # VIDEO DOMAIN
    def apply(request):
        _, cycle, index, kind, payload = request
        if kind == "write":
            video_domain.write_register(payload[0], payload[1], video_domain.frame, cycle)
        elif kind == "table":
            response, value = video_domain.table_access(*payload)
            if result.responses[index] != EITHER:
                result.responses[index] = response
            if not payload[0] and response == OKAY:
                result.values[index] = (value, 0xFFFFFFFF)
        else:
            seen = result.values[index] or []
            seen.append(video_domain.read_register(payload))
            result.values[index] = seen

    requests.sort(key=lambda request: (request[0], request[2]))
    pending = sorted(resets)
    last_frame = len(video) - 65
    position = 0
    m = 0
    while m <= last_frame:
        if pending and FIRST_STROBE + SAMPLE_CYCLES * m + OUTPUT_DELAY >= pending[0][0]:
            low, release, _ = pending.pop(0)
            while position < len(requests) and requests[position][1] < low:
                apply(requests[position])
                position += 1
            kept = [r for r in requests[position:] if not low <= r[1] < release + 3]
            requests[position:] = kept
            first_sample = int(math.ceil((release + 2 - FIRST_STROBE) / SAMPLE_CYCLES))
            video_domain.video_reset(first_sample, low)
            m = first_sample
            continue
        video_domain.frame = m
        while position < len(requests) and requests[position][0] <= m:
            apply(requests[position])
            position += 1
        video_domain.process_frame(m)
        m += 1
    result.outputs = video_domain.outputs
    result.updates = video_domain.responses

    # HOST PORT
    host.build(video_domain.host_events, 16 + hclk_bound(14))
    for index, first, last in host_reads:
        action = actions[index]
        if action.op == IRQ_CHECK:
            values = [(host.irq.at(first), 1), (host.irq.at(last), 1)]
        elif action.address == IRQ_STATUS:
            values = [host.status.at(first), host.status.at(last)]
        elif action.address in COUNTERS and action.edge:
            history = video_domain.counter_history[COUNTERS[action.address]]
            values = host.counter_after_reset(history, releases[index], action.edge)
        elif action.address == HOST_STATUS and action.edge:
            values = host.host_status_after_reset(releases[index], action.edge, (first, last))
        elif action.address in COUNTERS:
            history = video_domain.counter_history[COUNTERS[action.address]]
            values = []
            for cycle in (first - hclk_bound(8), last):
                value = host.counter(history, cycle)
                values.append(None if value is None else (value, 0xFFFFFFFF))
        elif action.address == HOST_STATUS:
            values = [(int(host.in_indicator(c)), 0xFFFFFFFF) for c in (first, last)]
        else:
            raise ModelError("no host model for %s" % action.describe())
        result.values[index] = values
    return result


def normalize(value):
    if value is None:
        return None
    if isinstance(value, list):
        return [normalize(v) for v in value]
    if isinstance(value, tuple):
        return value
    return (value, 0xFFFFFFFF)


def run_case(lanes, video, actions, tables=None, revision=1):
    early = simulate(lanes, video, actions, False, None if tables is None else {
        name: list(table) for name, table in tables.items()}, revision)
    late = simulate(lanes, video, actions, True, None if tables is None else {
        name: list(table) for name, table in tables.items()}, revision)
    problems = []
    if early.outputs != late.outputs:
        for (m_early, y_early), (m_late, y_late) in zip(early.outputs, late.outputs):
            if (m_early, y_early) != (m_late, y_late):
                problems.append("output of sample %d depends on host timing (%d against %d)"
                                % (m_early, y_early, y_late))
                break
        else:
            problems.append("output count depends on host timing")
    for index, action in enumerate(actions):
        if action.op == IRQ_CHECK:
            levels = {v[0] for v in early.values[index] + late.values[index]}
            if len(levels) > 1:
                problems.append("%s: irq_update level depends on timing" % action.describe())
            else:
                action.expect = levels.pop()
                if action.want is not None and action.want != action.expect:
                    problems.append("%s: model gives irq_update %d, the case wants %d"
                                    % (action.describe(), action.expect, action.want))
            continue
        if action.op not in (READ, WRITE, CYCLES_READ):
            continue
        responses = {early.responses[index], late.responses[index]}
        if EITHER in responses or len(responses) > 1:
            if action.resp != EITHER:
                problems.append("%s: response is not fixed" % action.describe())
                continue
        elif action.resp != EITHER and action.resp not in responses:
            problems.append("%s: declared response %d, model gives %d"
                            % (action.describe(), action.resp, responses.pop()))
            continue
        if action.op not in (READ, CYCLES_READ):
            continue
        if action.resp != OKAY:
            action.mask = 0
            action.expect = 0
            continue
        samples = []
        for value in (early.values[index], late.values[index]):
            value = normalize(value)
            samples.extend(value if isinstance(value, list) else [value])
        if any(sample is None or sample[0] is None for sample in samples):
            if action.mask:
                problems.append("%s: value not known" % action.describe())
            continue
        known = 0xFFFFFFFF
        for _, sample_known in samples:
            known &= sample_known
        if action.mask & ~known & 0xFFFFFFFF:
            problems.append("%s: mask 0x%x covers bits the model cannot know"
                            % (action.describe(), action.mask))
            continue
        values = {sample[0] & action.mask for sample in samples}
        if len(values) > 1:
            problems.append("%s: value depends on timing (%s)"
                            % (action.describe(), ", ".join("0x%x" % v for v in sorted(values))))
            continue
        action.expect = values.pop()
        if action.want is not None and (action.want & action.mask) != action.expect:
            problems.append("%s: model reads 0x%x, the case wants 0x%x"
                            % (action.describe(), action.expect, action.want & action.mask))
    if problems:
        raise ModelError("\n".join(problems))
    return early


# SELF-TEST
def rounding_noise(halving, forward):
    # Expected rms error per point, in output steps: each stage adds the
    # rounding of its twiddle products and of its halving, and every later
    # stage doubles the noise power, or halves it when that stage halves.
    power = 0.0
    for position, halve in enumerate(halving):
        stage = position if forward else len(halving) - 1 - position
        rotated = 1.0 - 2.0 / (1 << stage) if stage else 0.0
        power = power * (0.5 if halve else 2.0)
        power += (2.0 / 12.0) * rotated * (1.0 if forward else 0.5)
        if halve:
            power += 0.25
    return math.sqrt(power)


def rounding_bias(halving):
    # Halving rounds half up, so it adds a quarter step on average. The offset
    # adds up coherently in output 0 and doubles in every later stage that
    # does not halve.
    bias = 0.0
    for position, halve in enumerate(halving):
        if halve:
            bias += 0.25 * 2 ** sum(1 for later in halving[position + 1:] if not later)
    return bias


def check(condition, message, failures):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def selftest():
    import numpy
    failures = []
    generator = random.Random(1)
    twiddles = host_twiddles()

    # arithmetic
    check(rhu(3, 1) == 2 and rhu(-3, 1) == -1 and rhu(-2, 1) == -1 and rhu(5, 0) == 5,
          "round half up", failures)
    check(sat(40000, 16) == 32767 and sat(-40000, 16) == -32768 and sat(-512, 10) == -512,
          "saturation", failures)
    check(lane_tap(32767) == 8191 and lane_tap(-32768) == -8192 and lane_tap(6) == 2,
          "lane tap rounding", failures)
    check(sum(SIGNS) == 0, "field signs add to zero", failures)

    # forward transform against numpy
    for trial in range(4):
        amplitude = (50, 500, 2000, 4000)[trial]
        capture = [generator.randint(-amplitude, amplitude) for _ in range(POINTS)]
        spectrum = [join_word(16384, 0)] * POINTS
        result = transform(capture, twiddles, spectrum, 14)
        real, imag = result.forward
        model = numpy.array(real) + 1j * numpy.array(imag)
        reference = numpy.fft.fft(numpy.array(capture, dtype=float)) / 2.0 ** result.exponent_forward
        error = numpy.abs(model - reference)
        expected = rounding_noise(result.forward_halving, True)
        bias = rounding_bias(result.forward_halving)
        rms = math.sqrt((error ** 2).mean())
        check(rms <= 1.5 * expected + 0.5 and error.max() <= 6 * expected + 2 + 1.5 * bias,
              "forward transform, input %d: error rms %.2f max %.2f, rounding noise %.2f, bias %.2f"
              % (amplitude, rms, error.max(), expected, bias), failures)

    # inverse transform against numpy
    for trial in range(3):
        amplitude = (300, 3000, 12000)[trial]
        real = [generator.randint(-amplitude, amplitude) for _ in range(POINTS)]
        imag = [generator.randint(-amplitude, amplitude) for _ in range(POINTS)]
        spectrum = [join_word(r, i) for r, i in zip(real, imag)]
        capture = [0] * POINTS
        capture[0] = 1
        result = transform(capture, twiddles, spectrum, 0)
        product = numpy.array(result.product[0]) + 1j * numpy.array(result.product[1])
        reference = numpy.fft.ifft(product).real * POINTS / 2.0 ** result.exponent_inverse
        error = numpy.abs(numpy.array(result.response, dtype=float) - reference)
        expected = rounding_noise(result.inverse_halving, False)
        bias = rounding_bias(result.inverse_halving)
        rms = math.sqrt((error ** 2).mean())
        check(rms <= 1.5 * expected + 0.5 and error.max() <= 6 * expected + 2 + 1.5 * bias,
              "inverse transform, product %d: error rms %.2f max %.2f, rounding noise %.2f, bias %.2f"
              % (amplitude, rms, error.max(), expected, bias), failures)

    # block floating point threshold
    capture = [0] * POINTS
    capture[0] = 1
    exponents = []
    for peak in (16384, 16385):
        spectrum = [0] * POINTS
        spectrum[5] = join_word(peak, 0)
        result = transform(capture, twiddles, spectrum, 0)
        exponents.append(result.inverse_halving[0])
    check(exponents == [False, True], "inverse stage 10 halves above 16,384 only", failures)

    # response of an echo channel
    reference = broadband_reference()
    spectrum, shift = host_spectrum(reference)
    channel = {0: 1.0, 300: 0.25, -20: -0.125}
    capture = [0] * POINTS
    for delay, gain in channel.items():
        for n in range(POINTS):
            capture[(n + delay) % POINTS] += 8 * gain * reference[n]
    capture = [int(round(v)) for v in capture]
    result = transform(capture, twiddles, spectrum, shift)
    values = [result.value(n) for n in (0, 300, POINTS - 20)]
    expected = [32768, 8192, -4096]
    close = all(abs(v - e) < 0.005 * 32768 for v, e in zip(values, expected))
    check(close, "echo response %s against %s" % (values, expected), failures)

    # the same channel's residual, with the main path's measured gain taken away
    result = transform(capture, twiddles, spectrum, shift, residual=True)
    values = [result.value(n) for n in (0, 300, POINTS - 20)]
    expected = [0, 8192, -4096]
    close = all(abs(v - e) < 0.005 * 32768 for v, e in zip(values, expected))
    check(close and result.accepted and result.kept_bins == POINTS and abs(result.main_tap - 32768) < 0.005 * 32768,
          "residual echo response %s against %s, N %d, main tap %d"
          % (["%.1f" % v for v in values], expected, result.kept_bins, result.main_tap), failures)

    # a band-limited reference: the whole response shows the main path's side lobes, the residual does not
    limited = [0] * POINTS
    for n in range(800):
        limited[64 + n] = int(round(45 * math.sin(math.pi * 0.62 * n * n / 1600)))
    limited_spectrum, limited_shift = host_spectrum(limited, 0.2, "rms")
    loaded = sum(1 for word in limited_spectrum if word)
    capture = [8 * v for v in limited]
    whole = transform(capture, twiddles, limited_spectrum, limited_shift)
    result = transform(capture, twiddles, limited_spectrum, limited_shift, residual=True)
    lobes = max(abs(whole.value(n)) for n in range(3, 1024))
    residue = max(abs(result.value(n)) for n in range(POINTS))
    check(lobes > 1000 and residue <= 64 and result.accepted and result.kept_bins == loaded
          and abs(result.main_tap - 16 * loaded) <= 64,
          "band-limited reference, %d bins kept: side lobes %d in the whole response, %.1f in the residual, "
          "main tap %d against 16 N = %d" % (result.kept_bins, lobes, residue, result.main_tap, 16 * loaded),
          failures)

    # the same reference at a gain of 0.7 with an echo: the residual keeps the echo alone
    gained = [0] * POINTS
    for n in range(POINTS):
        gained[n] += 0.7 * capture[n]
        gained[(n + 400) % POINTS] += 0.15 * capture[n]
    gained = [int(round(v)) for v in gained]
    whole = transform(gained, twiddles, limited_spectrum, limited_shift)
    result = transform(gained, twiddles, limited_spectrum, limited_shift, residual=True)
    echo = max(range(3, 1024), key=lambda n: abs(result.value(n)))
    others = max(abs(result.value(n)) for n in range(POINTS) if abs(n - 400) > 40 and n < 2048 - 40 and n > 40)
    main_lobes = max(abs(whole.value(n)) for n in range(3, 40))
    check(echo == 400 and result.accepted and abs(result.main_tap - 0.7 * 16 * loaded) < 0.01 * 16 * loaded
          and others < 0.02 * abs(result.value(400)) and main_lobes > 1000,
          "gain 0.7 with an echo of 0.15 at 400: largest residual %.0f at %d, elsewhere %.0f, main path lobes %d "
          "in the whole response, main tap %d against 0.7 * 16 N = %.0f"
          % (result.value(echo), echo, others, main_lobes, result.main_tap, 0.7 * 16 * loaded), failures)

    # gain pass: the keep threshold, floor divisions and bins with a spectrum word but no capture energy
    real = [0] * POINTS
    imag = [0] * POINTS
    words = [0] * POINTS
    shift_s, exponent = 10, 2
    threshold = 1 << (shift_s + 4 - exponent)
    for k, gain in enumerate((threshold // 4, threshold // 4 - 1, threshold, 3 * threshold, 0, -threshold)):
        real[k] = gain
        words[k] = join_word(1, 0)
    words[6] = join_word(0, 5)
    imag[6] = 0
    _, kept, count, total, bias, main = gain_pass(real, imag, words, shift_s, exponent)
    expected_total = threshold // 4 + threshold + 3 * threshold
    low_kept = gain_pass([1, 0] + [0] * (POINTS - 2), imag, [join_word(1, 0)] * 2 + [0] * (POINTS - 2), 2, 7)
    check(kept[:7] == [True, False, True, True, False, False, False] and count == 3 and total == expected_total
          and bias == expected_total // 3 and main == expected_total >> (shift_s - exponent)
          and low_kept[2] == 1 and gain_pass(real, imag, [0] * POINTS, shift_s, exponent)[2] == 0,
          "gain pass: kept %s, N %d, A %d, b %d, M %d; below the threshold's fraction a >= 1 keeps %d bin"
          % (kept[:7], count, total, bias, main, low_kept[2]), failures)

    # residual tap update: v[n] / 2^MU has fraction bits here and is floored
    result = TransformResult()
    result.residual = True
    result.response = [0] * POINTS
    result.response[FIR_TAPS - 64 + POINTS - FIR_TAPS] = -3
    result.response[POINTS - FIR_TAPS + 1] = 5
    result.exponent_forward, result.exponent_inverse = 3, 4
    store = [100, 100] + [0] * 6
    update_taps(store, result, [], 1)
    check(store[:2] == [101, 99], "residual update with step 2^-2: taps %s (101, 99)" % store[:2], failures)

    # main tap check bounds of each revision
    result = TransformResult()
    result.response = [0] * POINTS
    outcomes = []
    for value in (16383, 16384, 49152, 49153):
        result.response[0] = value
        outcomes.append(result.accepted)
    result.residual = True
    result.kept_bins = 100
    result.shift = 8
    for value in (799, 800, 2400, 2401):
        result.gain_main = value
        outcomes.append(result.accepted)
    result.gain_main = 1600
    result.shift = 7
    outcomes.append(result.accepted)
    result.shift = 8
    result.kept_bins = 0
    result.gain_main = 0
    outcomes.append(result.accepted)
    result.kept_bins = 2048
    result.gain_main = 140000
    register = result.main_tap_register
    check(outcomes == [False, True, True, False] * 2 + [False, False] and register == 131071,
          "main tap check %s, MAIN_TAP %d at the 18-bit limit" % (outcomes, register), failures)

    # update lengths of the specification's table and closed forms
    lengths = [update_cycles(40, False), update_cycles(40, True), update_cycles(40, False, 3),
               update_cycles(40, True, 3), update_cycles(16, False, 3), update_cycles(16, True, 3)]
    check(lengths == [48971, 52820, 49008, 52857, 48624, 49539],
          "update and placement cycles %s" % lengths, failures)

    # placement on a known response
    response = [0] * POINTS
    response[0] = 16000
    response[3] = 900
    response[500] = 700
    response[1023] = 800
    response[510] = 50
    starts = place_windows(response, 4)
    check(starts == [3, 992, 479, 35], "placement %s (3, 992, 479, 35)" % starts, failures)

    # filter against a floating-point recursion
    lanes = 32
    video = [0] * 3000
    video[1200] = 400
    store = [0] * taps_for(lanes)
    store[10] = 9000
    store[FIR_TAPS + 5] = -6000
    filter_ = Filter(lanes, video)
    filter_.load_shadow(store, filter_.delays)
    filter_.swap()
    outputs = [filter_.step(m)[0] for m in range(2900)]
    history = [0.0] * 2900
    float_out = [0.0] * 2900
    for m in range(2900):
        value = video[m] + lane_tap(9000) / 8192.0 * video[m + 54]
        value += lane_tap(-6000) / 8192.0 * history[m - 3 - 5]
        history[m] = value
        float_out[m] = value
    error = max(abs(o - f) for o, f in zip(outputs, float_out))
    check(error <= 1.0, "filter within %.2f of the floating-point recursion" % error, failures)

    # RESTART behind a LOAD: the swap sample has the loaded taps and the next sample zero taps
    video = [generator.randint(-200, 200) for _ in range(400)]
    flags = [0] * 400
    flags[200] = FIELD_FLAG | LINE_FLAG
    domain = VideoDomain(16, video, flags, {}, False, [], 3)
    domain.store[10] = 9000
    reference = Filter(16, video)
    reference.load_shadow(domain.store, reference.delays)
    reference.swap()
    loaded = [reference.step(m)[0] for m in range(201)]
    for m in range(300):
        if m in (50, 60):
            domain.write_register(CTRL, 4 if m == 50 else 2, m, FIRST_STROBE + SAMPLE_CYCLES * m)
        domain.process_frame(m)
    outputs = [y for _, y in domain.outputs]
    one_set = outputs[200] == loaded[200] != video[200]
    zero = outputs[:200] + outputs[201:] == video[:200] + video[201:300]
    check(one_set and zero, "RESTART behind a LOAD: swap sample %d with the loaded taps %d, input %d; zero taps "
          "elsewhere %s" % (outputs[200], loaded[200], video[200], zero), failures)

    print("selftest: %d failures" % len(failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
