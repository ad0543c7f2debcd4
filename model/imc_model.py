# Gondalen-IMC reference model

import copy
from dataclasses import dataclass, field

LANES = 12
WORDS = 13
TAPS = 36
LANE_WEIGHTS = 39

CONTROL = 0x000
LOOP_DELAY = 0x004
OUT_BIAS = 0x008
COMMAND = 0x00C
STATUS = 0x010
PARITY_ERRORS = 0x014
TEST = 0x018
WEIGHT_BASE = 0x800

OKAY = 0
SLVERR = 2

# Frame and update timing in clk_s cycles
OUTPUT_DELAY = 14
SWAP_DELAY = 19
PASS_LENGTH = 20

# Slots from an update's observation to its last master write (34 clk_half)
LAST_WRITE = 17

# Restore pass bound after rst_n, in clk_pll cycles (32 clk_half)
RESTORE_LENGTH = 64

# Slots allowed for one AXI transfer to be carried out and answered
AXI_MARGIN = 16

# Slots between two fetches (17 clk_half, and a spare one for the return to idle). A fetch that falls due
# sooner after a LOOP_DELAY write may be made or skipped (interface document, section Observation beats).
FETCH_LENGTH = 10

# Slots before a LOOP_DELAY write in which a fetching close or a counted beat is refused
DELAY_GUARD = 1


class ScheduleError(Exception):
    pass


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def training(frame):
    return frame >= 8 and frame % 8 == 0


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Arithmetic of the specification, section Function

def beat_taps(i, q):
    envelope = min((abs(i) + abs(q)) >> 7, 511)
    return (i >> 6, q >> 6, envelope)


def tanh_pwl(t):
    m = abs(t)
    if m < 64:
        magnitude, derivative = m, 128
    elif m < 192:
        magnitude, derivative = 64 + ((m - 64) >> 1), 64
    else:
        magnitude, derivative = 127, 8
    return (-magnitude if t < 0 else magnitude), derivative


def lane_sum(x, weights):
    return sum((x[j] * weights[j]) >> 6 for j in range(TAPS)) + weights[36] * 128


def lane_forward(x, weights):
    total = lane_sum(x, weights)
    t = total >> 14
    a, d = tanh_pwl(t)
    return total, t, a, d


def network_output(a, lanes, bias_i, bias_q):
    p_i = sum(a[l] * lanes[l][37] for l in range(LANES))
    p_q = sum(a[l] * lanes[l][38] for l in range(LANES))
    return sat((p_i >> 6) + bias_i, 16), sat((p_q >> 6) + bias_q, 16)


def forward(x, lanes, bias_i, bias_q):
    results = [lane_forward(x, lanes[l]) for l in range(LANES)]
    a = [r[2] for r in results]
    d = [r[3] for r in results]
    return a, d, network_output(a, lanes, bias_i, bias_q)


def train(lanes, x, a, d, c, r, step):
    e_i = sat((c[0] - r[0]) >> 6, 10)
    e_q = sat((c[1] - r[1]) >> 6, 10)
    result = []
    for l in range(LANES):
        old = lanes[l]
        u, v = old[37], old[38]
        q = sat((e_i * u + e_q * v) >> 14, 10)
        delta = (q * d[l]) >> 7
        new = [sat(old[j] - ((delta * x[j]) >> step), 15) for j in range(TAPS)]
        new.append(sat(old[36] - ((delta * 64) >> step), 15))
        new.append(sat(u - ((e_i * a[l]) >> step), 15))
        new.append(sat(v - ((e_q * a[l]) >> step), 15))
        result.append(new)
    return result


# Weight words and their AXI view

def pack_word(values, bad_parity=False):
    bits = 0
    for position, value in enumerate(values):
        bits |= (value & 0x7FFF) << (15 * position)
    parity = bin(bits).count("1") & 1
    if bad_parity:
        parity ^= 1
    return bits | (parity << 45)


def word_values(lane_weights, word):
    return lane_weights[3 * word:3 * word + 3]


def half_data(lane_weights, word, half):
    first, second, third = word_values(lane_weights, word)
    if half == 0:
        return (first & 0x7FFF) | ((second & 0x7FFF) << 16)
    return third & 0x7FFF


def weight_address(lane, word, half):
    return WEIGHT_BASE + 128 * lane + 8 * word + 4 * half


def decode_weight(address):
    offset = address - WEIGHT_BASE
    return offset >> 7, (offset >> 3) & 15, (offset >> 2) & 1


# Schedule in clk_s slots

@dataclass
class Op:
    kind: str
    slot: int
    addr: int = 0
    data: int = 0
    blocking: bool = False
    after_rst: bool = False
    after_arst: bool = False
    cuttable: bool = False
    meet: bool = False
    delay: int = 0
    phase: int = 0
    length: int = 0
    lanes: int = 0xFFFF
    words: int = 0x1FFF
    weights: list = None
    tag: int = 0
    snapshot: int = 0
    deadline: int = 0
    expect: int = 0
    alt: int = None
    mask: int = 0xFFFFFFFF
    resp: int = OKAY
    any_resp: bool = False
    frames: int = 0
    margin: int = 0
    earliest: int = 0
    window: bool = False


@dataclass
class Output:
    slot: int
    frame: int
    i: int
    q: int
    cut: bool = False
    optional: bool = False
    alt: tuple = None
    window: bool = False


@dataclass
class Window:
    """A fetch that fell due while the previous one may still run, and the LOOP_DELAY write before it."""
    previous: int
    slot: int
    frame: int
    write: Op


@dataclass
class Schedule:
    slots: list = field(default_factory=list)
    ops: list = field(default_factory=list)

    @property
    def now(self):
        return len(self.slots)

    def beat(self, tx=None, rx=None):
        self.slots.append((tx, rx))

    def idle(self, count=1):
        for _ in range(count):
            self.slots.append((None, None))

    def op(self, kind, **fields):
        new = Op(kind, self.now, **fields)
        self.ops.append(new)
        return new


def strobe_edges(schedule):
    """Edge of each strobe, in clk_pll cycles from slot 0, by the strobe rule of the interface document."""
    phases = {}
    for op in schedule.ops:
        if op.kind == "strobe":
            phases.setdefault(op.slot, []).append(op.phase)
    current = previous = 0
    strobe = -100
    last = -4
    pending = []
    result = []
    for slot in range(len(schedule.slots)):
        n = last
        while True:
            n += 1
            for edge in [e for e in pending if e == n]:
                previous, current, strobe = current, edge % 4, edge
                pending.remove(edge)
            phase = previous if n <= strobe + 1 else current
            if n % 4 == phase and n - last >= 4:
                break
        last = n
        for phase in phases.get(slot, []):
            pending.append(n + phase)
            result.append(n + phase)
    return sorted(result)


class ImcModel:

    def __init__(self, window_made=True):
        self.window_made = window_made
        self.windows = []
        self.master = None
        self.active = None
        self.bad = set()
        self.snapshots = []
        self.outputs = []
        self.update_slots = []
        self.counted_rx = []
        self.reset_slots = []
        self.strobe_slots = []
        self.arst_slots = []
        self.pass_end = -1
        self.swaps = []
        self.meet_open = False
        self.meet_pending = False
        self.open_reads = []
        self.last_deadline = 0
        self.restore_end = 0
        self.closes = []
        self.fetches = []
        self.dropped = []
        self.enable_events = []
        self.delay_writes = []
        self.commit_windows = []
        self.reset_registers()
        self.reset_frames(0)

        # The restore pass after power-up counted whatever parity the macros came up with
        self.parity_known = False

    # State cleared by rst_n

    def reset_registers(self):
        self.train_en = 0
        self.cancel_en = 0
        self.step = 8
        self.delay = 16
        self.bias_i = 0
        self.bias_q = 0
        self.parity_errors = 0
        self.parity_known = True
        self.updates = 0
        self.inject = False

    def reset_frames(self, accept_from):
        self.accept_from = accept_from
        self.started = False
        self.expect_band = 0
        self.partial = [None, None, None]
        self.history = [[], [], []]
        self.frame_count = 0
        self.last_close = None
        self.rx_taken = False
        self.frames = {}
        self.last_fetch = None
        self.fetch_slot = None
        self.delay_write = None

    def count_parity(self, count):
        self.parity_errors = min(self.parity_errors + count, 0xFFFF)

    def snapshot(self):
        words = []
        for lane in range(LANES):
            for word in range(WORDS):
                values = word_values(self.master[lane], word)
                words.append(pack_word(values, (lane, word) in self.bad))
        self.snapshots.append(words)
        return len(self.snapshots) - 1

    def passes_running(self, slot):
        return slot < self.pass_end

    # Transmit and observation beats

    def take_tx(self, slot, band, i, q):
        if band == 3:
            return
        if not self.started:
            if band != 0:
                return
            self.started = True
        if band != self.expect_band:
            raise ScheduleError(f"slot {slot}: band {band} out of order")
        self.partial[band] = beat_taps(i, q)
        self.expect_band = (band + 1) % 3
        if band == 2:
            self.close_frame(slot)

    def close_frame(self, slot):
        if self.last_close is not None and slot - self.last_close < 3:
            raise ScheduleError(f"slot {slot}: frames closer than three clk_s cycles")
        number = self.frame_count
        self.frame_count += 1
        self.last_close = slot
        self.rx_taken = False
        self.closes.append((slot, number))

        # Fetch the taps of a training frame two frames before its observation is due
        if training(number + 2 - self.delay):
            made = True
            if self.fetch_slot is not None and slot - self.fetch_slot < FETCH_LENGTH:
                if self.delay_write is None:
                    raise ScheduleError(f"slot {slot}: fetch of frame {number + 2 - self.delay} while the fetch "
                                        f"from slot {self.fetch_slot} may still run")

                # Just after a LOOP_DELAY write the block may make this fetch or skip it. Each run of the
                # model takes the way it was given, and the cases carry both.
                self.windows.append(Window(self.fetch_slot, slot, number + 2 - self.delay, self.delay_write))
                made = self.window_made
            if made:
                self.last_fetch = number + 2 - self.delay
                self.fetch_slot = slot
                self.delay_write = None
                self.fetches.append((slot, self.last_fetch))

        for band in range(3):
            self.history[band].insert(0, self.partial[band])
            del self.history[band][4:]
        x = [0] * TAPS
        for band in range(3):
            for age, taps in enumerate(self.history[band]):
                for signal in range(3):
                    x[12 * band + 3 * age + signal] = taps[signal]

        # Apply the bank swaps that this frame sees
        for effective, weights in list(self.swaps):
            if effective <= slot:
                self.active = weights
                self.swaps.remove((effective, weights))

        if number < 3:
            return

        # Weights unknown after power-up: the frame may only be dropped
        if self.active is None:
            self.frames[number] = (x, None, None, None)
            self.outputs.append(Output(slot + OUTPUT_DELAY, number, None, None))
            return

        # A frame inside a commit's window may use either set, and no update may use it
        window = next((w for w in self.commit_windows if w[0] <= slot < w[1]), None)
        if window is not None:
            _, _, c = forward(x, window[3], self.bias_i, self.bias_q)
            _, _, old = forward(x, window[2], self.bias_i, self.bias_q)
            self.frames[number] = (x, None, None, c)
            self.outputs.append(Output(slot + OUTPUT_DELAY, number, c[0], c[1], alt=None if old == c else old))
            return

        a, d, c = forward(x, self.active, self.bias_i, self.bias_q)
        self.frames[number] = (x, a, d, c)
        self.outputs.append(Output(slot + OUTPUT_DELAY, number, c[0], c[1]))

        # While an access that met an update is unresolved, the activations may hold either value
        if self.meet_open:
            self.frames[number] = (x, None, None, c)

    def take_rx(self, slot, i, q):
        if self.frame_count == 0 or self.rx_taken:
            return
        self.rx_taken = True
        self.counted_rx.append(slot)
        if self.passes_running(slot):
            return
        g = self.frame_count - 1 - self.delay
        if training(g) and self.train_en:
            if self.last_fetch != g:
                self.dropped.append((slot, g))
                return
            self.update(slot, g, (i, q))

    def update(self, slot, g, r):
        if self.bad:
            raise ScheduleError(f"slot {slot}: update with bad parity in the master")
        if self.meet_open:
            raise ScheduleError(f"slot {slot}: update while an access near an update is unresolved")
        self.meet_open = self.meet_pending
        self.meet_pending = False
        x, a, d, c = self.frames[g]
        if a is None:
            raise ScheduleError(f"slot {slot}: update of frame {g}, whose weights are not known")
        self.master = train(self.master, x, a, d, c, r, self.step)
        self.snapshot()
        self.swaps.append((slot + SWAP_DELAY, copy.deepcopy(self.master)))
        self.pass_end = slot + PASS_LENGTH
        self.updates = (self.updates + 1) & 0xFFFF
        self.update_slots.append(slot)
        for read in self.open_reads:
            if read.slot <= slot < read.deadline:
                self.resolve_read(read)

    # Register block

    def reg_write(self, addr, data):
        if addr >= WEIGHT_BASE:
            lane, word, half = decode_weight(addr)
            if word >= WORDS or lane >= LANES:
                return SLVERR
            if self.master is None:
                raise ScheduleError("weight write before the master is loaded")
            if (lane, word) in self.bad:
                self.parity_known = False
            weights = self.master[lane]
            if half == 0:
                weights[3 * word] = sext(data, 15)
                weights[3 * word + 1] = sext(data >> 16, 15)
            else:
                weights[3 * word + 2] = sext(data, 15)
            if self.inject:
                self.bad.add((lane, word))
                self.inject = False
            else:
                self.bad.discard((lane, word))
            return OKAY
        if addr == CONTROL:
            self.train_en = data & 1
            self.cancel_en = (data >> 1) & 1
            self.step = (data >> 4) & 15
        elif addr == LOOP_DELAY:
            self.delay = min(max(data & 0xFF, 8), 240)
        elif addr == OUT_BIAS:
            self.bias_i = sext(data, 16)
            self.bias_q = sext(data >> 16, 16)
        elif addr == TEST:
            self.inject = bool(data & 1)
        elif addr in (STATUS, PARITY_ERRORS, COMMAND):
            raise ScheduleError(f"write to {addr:#x} is not modelled")
        return OKAY

    def reg_read(self, addr):
        mask = 0xFFFFFFFF
        if addr >= WEIGHT_BASE:
            lane, word, half = decode_weight(addr)
            if word >= WORDS or lane >= LANES:
                return 0, SLVERR, 0
            data = half_data(self.master[lane], word, half)
            if (lane, word) in self.bad:
                self.count_parity(1)
                return data, SLVERR, mask
            return data, OKAY, mask
        if addr == CONTROL:
            data = self.train_en | (self.cancel_en << 1) | (self.step << 4)
        elif addr == LOOP_DELAY:
            data = self.delay
        elif addr == OUT_BIAS:
            data = (self.bias_i & 0xFFFF) | ((self.bias_q & 0xFFFF) << 16)
        elif addr == STATUS:
            data = self.updates << 16
        elif addr == PARITY_ERRORS:
            data = self.parity_errors
            if not self.parity_known:
                mask = 0
        elif addr == TEST:
            data = int(self.inject)
        else:
            data = 0
        return data, OKAY, mask

    def resolve_read(self, read):
        # An update inside the read's window may be seen or not
        if read.addr >= WEIGHT_BASE:
            lane, word, half = decode_weight(read.addr)
            read.alt = half_data(self.master[lane], word, half)
        elif read.addr == STATUS:
            read.alt = (read.expect + (1 << 16)) & 0xFFFFFFFF
            read.mask &= ~1

    # Operations

    def run_op(self, op):
        slot = op.slot
        access = op.kind in ("write", "read", "figure")
        if op.kind in ("write", "read", "figure", "commit", "load") and not op.blocking:
            start = slot

            # Weight accesses and LOOP_DELAY writes wait for the pass's last master write
            waits = access and (op.addr >= WEIGHT_BASE or (op.kind == "write" and op.addr == LOOP_DELAY))
            if waits and self.passes_running(slot):
                start = self.pass_end
                if not op.cuttable:
                    op.earliest = self.update_slots[-1] + LAST_WRITE
            elif op.meet:
                start = slot + PASS_LENGTH + 4
            op.deadline = start + (op.margin or AXI_MARGIN)
            self.last_deadline = max(self.last_deadline, op.deadline)
        if op.blocking or op.kind == "check":
            self.require_drained(op)

        if op.after_rst and slot < self.restore_end:
            raise ScheduleError(f"slot {slot}: access before the restore pass ends")

        if op.kind == "write":
            if op.cuttable:
                before, _, _ = self.reg_read(op.addr)
                if before != op.data or op.addr == LOOP_DELAY:
                    raise ScheduleError(f"slot {slot}: a write that aresetn may cut must not change state")
            old_delay = self.delay

            # Drop the fetched frame on every LOOP_DELAY write, of any value, so the next beat trains only
            # after a fetch of its own. The validator keeps fetching closes and counted beats out of the
            # write's window, so clearing at the issue slot gives the order that the block sees.
            if op.addr == LOOP_DELAY:
                self.last_fetch = None
                self.delay_write = op
            op.resp = self.reg_write(op.addr, op.data)
            op.any_resp = op.cuttable
            if op.addr == CONTROL:
                self.enable_events.append((slot, slot if op.blocking else op.deadline, self.cancel_en, False))
            elif op.addr == LOOP_DELAY and not op.blocking:
                self.delay_writes.append((op, old_delay, self.delay))
        elif op.kind in ("read", "figure"):
            if op.kind == "figure":
                op.addr = STATUS
                op.frames = self.frame_count
            op.expect, op.resp, op.mask = self.reg_read(op.addr)
            if op.addr == STATUS and not op.blocking:
                if self.passes_running(slot):
                    op.alt = (op.expect - (1 << 16)) & 0xFFFFFFFF
                op.mask &= ~1
                self.open_reads.append(op)
            elif op.addr >= WEIGHT_BASE and not op.blocking:
                self.open_reads.append(op)
        elif op.kind == "commit" and not op.blocking:
            if self.train_en or self.passes_running(slot) or self.active is None:
                raise ScheduleError(f"slot {slot}: a commit in traffic needs TRAIN_EN at 0, no pass and a set in use")
            self.count_parity(len(self.bad))
            new = copy.deepcopy(self.master)
            self.commit_windows.append((slot, op.deadline + SWAP_DELAY, self.active, new))
            self.swaps = [(op.deadline + SWAP_DELAY, new)]
        elif op.kind == "commit":
            self.count_parity(len(self.bad))
            self.active = copy.deepcopy(self.master)
            self.swaps = []
            self.meet_open = False
            self.meet_pending = False
        elif op.kind == "load":
            if self.inject:
                raise ScheduleError("load while PARITY_INJECT is set")
            self.master = copy.deepcopy(op.weights)
            self.bad = set()
            op.snapshot = self.snapshot()
        elif op.kind == "check":
            op.snapshot = self.snapshot()
            for lane in range(LANES):
                for word in range(WORDS):
                    if (op.lanes >> lane) & 1 and (op.words >> word) & 1 and (lane, word) in self.bad:
                        self.count_parity(2)
        elif op.kind == "rst":
            self.apply_reset(op)
        elif op.kind == "arst":
            self.arst_slots.append(slot)
        elif op.kind == "strobe":
            self.strobe_slots.append(slot)
        elif op.kind == "mark":
            pass
        else:
            raise ScheduleError(f"unknown op {op.kind}")
        if op.meet:
            self.meet_pending = True

    def require_drained(self, op):
        if op.slot < self.last_deadline:
            raise ScheduleError(f"slot {op.slot}: {op.kind} while an access is in flight")
        if self.passes_running(op.slot):
            raise ScheduleError(f"slot {op.slot}: {op.kind} during a pass")
        if self.outputs and self.outputs[-1].slot >= op.slot and not self.outputs[-1].cut:
            raise ScheduleError(f"slot {op.slot}: {op.kind} before the outputs have left")

    def apply_reset(self, op):
        start = 4 * op.slot + op.phase
        release = start + op.length
        if self.pass_end > op.slot:
            raise ScheduleError(f"slot {op.slot}: rst_n during a pass")
        for output in self.outputs:
            if 4 * output.slot >= start:
                output.cut = True
        self.reset_slots.append((op.slot, release))
        self.reset_registers()
        self.enable_events.append((op.slot, op.slot, 0, True))
        self.reset_frames(-(-(release + 4) // 4))
        self.swaps = []
        self.pass_end = -1
        self.meet_open = False
        self.meet_pending = False

        # Restore pass
        if self.master is not None:
            self.active = copy.deepcopy(self.master)
            self.count_parity(len(self.bad))
        self.restore_end = -(-(release + RESTORE_LENGTH) // 4)

    # Whole schedule

    def run(self, schedule):
        ops = sorted(schedule.ops, key=lambda op: op.slot)
        position = 0
        for slot, (tx, rx) in enumerate(schedule.slots):
            while position < len(ops) and ops[position].slot == slot:
                self.run_op(ops[position])
                position += 1
            if slot < self.accept_from:
                continue
            if tx is not None:
                self.take_tx(slot, *tx)
            if rx is not None:
                self.take_rx(slot, *rx)
        if position != len(ops):
            raise ScheduleError("operations after the last slot")
        if self.outputs and self.outputs[-1].slot >= len(schedule.slots) and not self.outputs[-1].cut:
            raise ScheduleError("schedule ends before the last output")
        self.settle_outputs()
        self.validate(schedule)

    def settle_outputs(self):
        # Drop the samples that CANCEL_EN holds back, and let those near its change leave or not
        kept = []
        for output in self.outputs:
            value, either = 0, False
            for start, end, new, reset in self.enable_events:
                if reset and output.cut:
                    continue
                if output.slot >= end:
                    value, either = new, False
                elif output.slot >= start:
                    either = new != value
                    break
                else:
                    break
            if not value and not either:
                continue
            if output.i is None:
                raise ScheduleError(f"frame {output.frame} can leave, but its weights are not known")
            output.optional = either
            kept.append(output)
        self.outputs = kept

    def validate(self, schedule):
        edges = strobe_edges(schedule)
        for first, second in zip(edges, edges[1:]):
            if second - first < 16:
                raise ScheduleError(f"strobes {second - first} clk_pll cycles apart")
        for reset, _ in self.reset_slots:
            if schedule.slots[reset][1] is not None:
                raise ScheduleError(f"slot {reset}: observation beat at the rst_n slot")
        for strobe in self.strobe_slots:
            if strobe + 1 < len(schedule.slots) and any(part is not None for part in schedule.slots[strobe + 1]):
                raise ScheduleError(f"slot {strobe + 1}: beat in the clk_s cycle after a strobe")
            if any(strobe - PASS_LENGTH <= update <= strobe + 3 for update in self.update_slots):
                raise ScheduleError(f"slot {strobe}: strobe near an update")
        for slot in self.counted_rx:
            if any(slot == update + PASS_LENGTH for update in self.update_slots):
                raise ScheduleError(f"slot {slot}: observation at the end of a pass")
        windows = []
        for op in schedule.ops:
            if op.blocking or op.deadline == 0:
                continue
            window = range(op.slot, op.deadline)
            for other in windows:
                if op.cuttable:
                    break
                if op.slot < other.stop and other.start < op.deadline:
                    raise ScheduleError(f"slot {op.slot}: overlapping register accesses")
            if not op.cuttable:
                windows.append(window)
            for reset, _ in self.reset_slots:
                if reset in window and not op.after_rst:
                    raise ScheduleError(f"slot {op.slot}: access in flight at rst_n")
            if any(arst in window for arst in self.arst_slots) and not op.cuttable:
                raise ScheduleError(f"slot {op.slot}: access in flight at aresetn")
            if op.kind in ("load", "commit"):
                tail = PASS_LENGTH if op.kind == "commit" else 0
                if any(op.slot - PASS_LENGTH <= update < op.deadline + tail for update in self.update_slots):
                    raise ScheduleError(f"slot {op.slot}: {op.kind} in traffic meets an update")
            if op.kind == "write":
                if op.addr >= WEIGHT_BASE and not op.meet:
                    if any(update in window for update in self.update_slots):
                        raise ScheduleError(f"slot {op.slot}: weight write meets an update")
                if op.addr == CONTROL:
                    if any(rx in window for rx in self.counted_rx):
                        raise ScheduleError(f"slot {op.slot}: register write meets an observation")
                if op.addr == LOOP_DELAY:
                    if any(op.slot - DELAY_GUARD <= rx < op.deadline for rx in self.counted_rx):
                        raise ScheduleError(f"slot {op.slot}: LOOP_DELAY write meets an observation")
                if op.addr in (OUT_BIAS, TEST, COMMAND):
                    raise ScheduleError(f"slot {op.slot}: write to {op.addr:#x} must be blocking")

        # Refuse a LOOP_DELAY write that meets a close fetching under either delay. The fetch and the update
        # decision come a clk_half cycle after the capture edge, so the slot before the write is refused too,
        # and the order does not rest on how fast the write crosses.
        # The closes of a window need no guard. The earlier one comes before the write starts, and the later
        # one fetches only under the new delay, so a write that lands after it has the outcome of a skip.
        for op, old, new in self.delay_writes:
            exempt = [slot for window in self.windows if window.write is op
                      for slot in (window.previous, window.slot)]
            for slot, number in self.closes:
                if slot in exempt:
                    continue
                if op.slot - DELAY_GUARD <= slot < op.deadline and (training(number + 2 - old)
                                                                      or training(number + 2 - new)):
                    raise ScheduleError(f"slot {op.slot}: LOOP_DELAY write from {old} to {new} meets the close "
                                        f"of frame {number} at slot {slot}, which fetches taps")
