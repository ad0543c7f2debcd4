#!/usr/bin/env python3
# Gondalen-IMC test cases

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from imc_model import (  # noqa: E402
    AXI_MARGIN, CONTROL, LANES, LOOP_DELAY, OKAY, OUT_BIAS, OUTPUT_DELAY, PASS_LENGTH, SLVERR, STATUS,
    PARITY_ERRORS, SWAP_DELAY, TEST, COMMAND, WORDS, ImcModel, Op, Schedule, ScheduleError, forward, lane_forward,
    beat_taps, weight_address, half_data, sat, strobe_edges)

KINDS = {"write": 1, "read": 2, "commit": 3, "load": 4, "check": 5, "rst": 6, "arst": 7,
         "strobe": 8, "mark": 9, "figure": 10}

# Words of the meta file that the bench reads by position
META_FIELDS = ["slots", "ops", "outputs", "snapshots", "segment", "observe", "segment_end",
               "old_snapshot", "new_snapshot", "check_lane", "check_word"]


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def clip15(value):
    return max(-16384, min(16383, int(round(value))))


class Source:
    """Two tones and a little noise per band, at about two thirds of full scale."""

    def __init__(self, rng, scale=1.0):
        self.rng = rng
        self.tones = []
        for _ in range(3):
            self.tones.append([(rng.uniform(5000, 15000) * scale, rng.uniform(0.02, 0.6), rng.uniform(0, 2 * math.pi))
                               for _ in range(2)])
        self.time = [0, 0, 0]

    def sample(self, band):
        n = self.time[band]
        self.time[band] += 1
        i = sum(a * math.cos(w * n + p) for a, w, p in self.tones[band]) + self.rng.gauss(0, 300)
        q = sum(a * math.sin(w * n + p) for a, w, p in self.tones[band]) + self.rng.gauss(0, 300)
        return clip16(i), clip16(q)


def random_lanes(rng, spread=14000, output=5000):
    lanes = []
    for lane in range(LANES):
        sign = 1 if lane % 2 else -1
        weights = []
        for tap in range(36):
            value = rng.gauss(0, spread)
            if tap % 3 == 2:
                value = sign * rng.uniform(spread / 2, 16383)
            weights.append(clip15(value))
        if lane in (0, LANES - 1):
            weights = [sign * 16383 if tap % 3 == 2 else value for tap, value in enumerate(weights)]
            weights.append(sign * 16383)
        else:
            weights.append(clip15(-15500 + lane * 2070 + rng.randint(-700, 700)))
        weights.append(rng.randint(-output, output))
        weights.append(rng.randint(-output, output))
        lanes.append(weights)
    return lanes


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.source = Source(self.rng)
        self.schedule = Schedule()
        self.cursor = 0
        self.frame = 0
        self.delay = 16
        self.accept = 0
        self.last_close = -100
        self.last_rx = -100
        self.last_access = -100
        self.meta = {}
        self.rx_cycle = 0
        self.updates = []
        self.restore_end = 0

    # Slots and beats

    def slot(self, index):
        while len(self.schedule.slots) <= index:
            self.schedule.slots.append([None, None])
        return self.schedule.slots[index]

    def tx(self, band, i=None, q=None):
        if i is None:
            i, q = self.source.sample(band % 3)
        self.slot(self.cursor)[0] = (band, i, q)
        self.cursor += 1

    def rx(self, slot, i=None, q=None):
        if i is None:
            i, q = self.rng.randint(-9000, 9000), self.rng.randint(-9000, 9000)
        self.slot(slot)[1] = (i, q)
        self.last_rx = max(self.last_rx, slot)

    def gap(self, count=1):
        self.cursor += count
        self.slot(self.cursor - 1)

    def close(self, observe, position, values):
        number = self.frame
        self.frame += 1
        self.last_close = self.cursor - 1
        g = number - self.delay
        if observe(number, g):
            if position is None:
                offset = self.rx_cycle % 3
                self.rx_cycle += 1
            else:
                offset = position

            # Skip a beat that would land on the last cycle of a pass, which is undefined
            if any(self.last_close + offset == update + 20 for update in self.updates):
                return number
            self.rx(self.last_close + offset, *(values() if values else (None, None)))
            if g >= 8 and g % 8 == 0:
                self.updates.append(self.last_close + offset)
        return number

    def frames(self, count, observe=lambda t, g: True, position=None, beats=None, values=None, gaps=None):
        for _ in range(count):
            samples = beats() if beats else [None, None, None]
            for band in range(3):
                if gaps and band:
                    self.gap(gaps())
                self.tx(band, *(samples[band] or (None, None)))
            self.close(observe, position, values)
            if gaps:
                self.gap(gaps())

    def stretched_frame(self, observe=lambda t, g: True):
        """A frame with an empty slot after its band-0 beat, as needed after a strobe."""
        self.tx(0)
        self.gap(1)
        self.tx(1)
        self.tx(2)
        self.close(observe, 0, None)

    def pass_end(self, slot):
        """End of the update pass that runs at slot, or slot itself."""
        ends = [update + PASS_LENGTH for update in self.updates if update <= slot < update + PASS_LENGTH]
        return max(ends, default=slot)

    def drain(self):
        self.cursor = max(self.cursor, self.last_close + 16, self.last_rx + 22, self.last_access + 40)
        self.slot(self.cursor)

    # Operations

    def op(self, kind, slot=None, **fields):
        new = Op(kind, self.cursor if slot is None else slot, **fields)
        self.schedule.ops.append(new)
        self.slot(new.slot)
        if not new.blocking and kind in ("write", "read", "figure", "load", "commit"):
            self.last_access = max(self.last_access, new.slot + max(0, new.margin - AXI_MARGIN))
        return new

    def write(self, addr, data, blocking=True, **fields):
        if addr == LOOP_DELAY:
            self.delay = min(max(data & 0xFF, 8), 240)
        return self.op("write", addr=addr, data=data & 0xFFFFFFFF, blocking=blocking, **fields)

    def read(self, addr, blocking=True, **fields):
        return self.op("read", addr=addr, blocking=blocking, **fields)

    def weight_write(self, lane, word, half, data, **fields):
        return self.write(weight_address(lane, word, half), data, **fields)

    def weight_read(self, lane, word, half, **fields):
        return self.read(weight_address(lane, word, half), **fields)

    def load(self, lanes, blocking=True, **fields):
        return self.op("load", weights=[list(lane) for lane in lanes], blocking=blocking, **fields)

    def commit(self, blocking=True, **fields):
        return self.op("commit", blocking=blocking, **fields)

    def check(self, lanes=0xFFFF, words=0x1FFF):
        return self.op("check", lanes=lanes, words=words, blocking=True)

    def reset(self, phase=0, length=16):
        """rst_n low from the clk_pll edge `phase` after the next slot edge; returns the first slot taken."""
        op = self.op("rst", phase=phase, length=length)
        release = 4 * op.slot + phase + length
        self.accept = -(-(release + 4) // 4)
        self.restore_end = -(-(release + 64) // 4)
        self.frame = 0
        self.delay = 16
        self.last_close = -100
        return self.accept

    def setup(self, lanes, control, delay=16, bias=0):
        self.load(lanes)
        self.commit()
        self.write(OUT_BIAS, bias)
        self.write(CONTROL, control)
        self.write(LOOP_DELAY, delay)
        self.read(CONTROL)
        self.read(LOOP_DELAY)
        self.read(OUT_BIAS)

    # Model run and files

    def build(self, directory):
        other = copy.deepcopy(self.schedule)
        model = ImcModel()
        model.run(self.schedule)
        if model.windows:
            merge_window(self.schedule, model, other)
        self.model = model
        os.makedirs(directory, exist_ok=True)
        header = f"// made by model/gen_cases.py {self.name}\n"
        with open(os.path.join(directory, "stim.hex"), "w") as out:
            out.write(header)
            for tx, rx in self.schedule.slots:
                rx_field = 0 if rx is None else (1 << 32) | ((rx[0] & 0xFFFF) << 16) | (rx[1] & 0xFFFF)
                tx_field = 0 if tx is None else ((8 | tx[0]) << 32) | ((tx[1] & 0xFFFF) << 16) | (tx[2] & 0xFFFF)
                out.write(f"{(rx_field << 36) | tx_field:018x}\n")
        ops = sorted(self.schedule.ops, key=lambda op: op.slot)
        with open(os.path.join(directory, "ops.hex"), "w") as out:
            out.write(header)
            for op in ops:
                out.write(f"{encode_op(op):072x}\n")
        with open(os.path.join(directory, "expect.hex"), "w") as out:
            out.write(header)
            for entry in model.outputs:
                flags = (int(entry.cut) | (int(entry.optional) << 1) | (int(entry.alt is not None) << 2)
                         | (int(entry.window) << 3))
                alt_i, alt_q = entry.alt or (0, 0)
                value = (entry.slot << 104) | (entry.frame << 72) | (flags << 64) | ((alt_i & 0xFFFF) << 48) \
                    | ((alt_q & 0xFFFF) << 32) | ((entry.i & 0xFFFF) << 16) | (entry.q & 0xFFFF)
                out.write(f"{value:034x}\n")
        with open(os.path.join(directory, "weights.hex"), "w") as out:
            out.write(header)
            for snapshot in model.snapshots:
                for word in snapshot:
                    out.write(f"{word:012x}\n")
        self.meta.update(slots=len(self.schedule.slots), ops=len(ops), outputs=len(model.outputs),
                         snapshots=len(model.snapshots))
        with open(os.path.join(directory, "meta.hex"), "w") as out:
            out.write(header)
            for name in META_FIELDS:
                out.write(f"{self.meta.get(name, 0) & 0xFFFFFFFF:08x}\n")
        return model


def merge_window(schedule, model, other_schedule):
    """Run the model again with the window's fetch skipped, and give every result that differs both values."""
    if len(model.windows) > 1:
        raise ScheduleError("more than one LOOP_DELAY window in a case")
    window = model.windows[0]
    other = ImcModel(window_made=False)
    other.run(other_schedule)

    # The write carries the slots of both fetching closes, so that the testbench can see the window hit
    window.write.window = True
    window.write.tag = ((window.write.slot - window.previous) << 8) | (window.slot - window.write.slot)

    if [(e.slot, e.frame, e.cut, e.optional) for e in model.outputs] != \
            [(e.slot, e.frame, e.cut, e.optional) for e in other.outputs]:
        raise ScheduleError("the two ways of the window leave different samples")
    for made, skipped in zip(model.outputs, other.outputs):
        if (made.i, made.q) != (skipped.i, skipped.q):
            if made.alt is not None or skipped.alt is not None:
                raise ScheduleError(f"frame {made.frame}: a window and a commit both give it an alternative")
            made.alt = (skipped.i, skipped.q)
            made.window = True

    for made, skipped in zip(schedule.ops, other_schedule.ops):
        if (made.deadline, made.earliest, made.resp) != (skipped.deadline, skipped.earliest, skipped.resp):
            raise ScheduleError(f"slot {made.slot}: {made.kind} depends on the way of the window")
        if made.kind in ("read", "figure") and (made.expect & made.mask) != (skipped.expect & skipped.mask):
            if made.alt is not None:
                raise ScheduleError(f"slot {made.slot}: read with two alternatives")
            made.alt = skipped.expect
            made.mask &= skipped.mask
            made.window = True
        elif made.kind == "check" and model.snapshots[made.snapshot] != other.snapshots[skipped.snapshot]:
            model.snapshots.append(other.snapshots[skipped.snapshot])
            made.alt = len(model.snapshots) - 1
            made.window = True


def encode_op(op):
    flags = (int(op.blocking) | (int(op.after_rst) << 1) | (int(op.after_arst) << 2) | (int(op.cuttable) << 3)
             | (int(op.alt is not None) << 4) | (int(op.any_resp) << 5) | (int(op.window) << 6))
    if op.kind == "rst":
        arg, arg2 = op.length, op.phase
    elif op.kind == "arst":
        arg, arg2 = op.length, 0
    elif op.kind == "strobe":
        arg, arg2 = 0, op.phase
    elif op.kind == "check":
        arg, arg2 = op.lanes, op.words
    else:
        arg, arg2 = op.earliest, op.tag
    address = op.snapshot if op.kind in ("load", "check") else op.addr
    data = op.frames if op.kind == "figure" else op.data
    fields = [
        (KINDS[op.kind] << 24) | (flags << 16) | (op.resp << 8) | op.delay,
        op.slot,
        op.deadline,
        (arg << 16) | arg2,
        address,
        data,
        op.expect & 0xFFFFFFFF,
        (op.alt or 0) & 0xFFFFFFFF,
        op.mask & 0xFFFFFFFF,
    ]
    value = 0
    for word in fields:
        value = (value << 32) | (word & 0xFFFFFFFF)
    return value


def report(case, model):
    regions = [0, 0, 0]
    for number, (x, a, d, c) in model.frames.items():
        for value in d or []:
            regions[{128: 0, 64: 1, 8: 2}[value]] += 1
    print(f"  {case.name}: {len(case.schedule.slots)} slots, {len(model.outputs)} outputs, "
          f"{len(model.update_slots)} updates, {len(model.dropped)} beats dropped by the fetch rule, "
          f"{len(model.snapshots)} weight snapshots, "
          f"tanh regions {regions[0]}/{regions[1]}/{regions[2]}")
    for window in model.windows:
        print(f"  {case.name}: LOOP_DELAY window, fetches due in slots {window.previous} and {window.slot}, "
              f"frame {window.frame} trained or not")


# Runs

def extreme_sample(rng):
    return rng.choice((-32768, 32767)), rng.choice((-32768, 32767))


def case_workload():
    case = Case("workload", 1)
    lanes = random_lanes(case.rng)
    case.setup(lanes, control=0x073, delay=16, bias=(0x0123 << 16) | 0xFF80)
    case.frames(40)
    case.op("mark", tag=1)
    case.frames(60)
    case.op("figure", tag=1)
    case.frames(240)
    case.op("figure", tag=2)
    case.frames(50)
    case.op("mark", tag=2)
    case.frames(10)
    case.drain()
    case.check()
    case.read(STATUS)
    case.read(PARITY_ERRORS)
    return case


def case_resets():
    case = Case("resets", 2)
    lanes = random_lanes(case.rng)
    case.setup(lanes, control=0x063, delay=8)

    # aresetn alone between the first two updates, with a read cut off and one in the first cycle after
    case.frames(19, observe=lambda t, g: t <= 16)
    cut = case.weight_read(0, 12, 0, blocking=False, cuttable=True)
    case.op("arst", length=6, delay=3)
    case.weight_read(0, 12, 0, blocking=False, after_arst=True, slot=cut.slot + 6)
    case.frames(14, observe=lambda t, g: 24 <= t <= 32)

    # rst_n alone after three updates, the first slot taken carrying band 1
    case.frames(8, observe=lambda t, g: False)
    accept = case.reset(phase=1, length=24)
    while case.cursor < accept:
        case.tx((case.cursor - accept) % 3)
    case.tx(1)
    case.tx(2)
    case.rx(case.cursor - 1)
    case.weight_read(5, 3, 1, blocking=False, after_rst=True, slot=case.restore_end)
    case.write(CONTROL, 0x063, blocking=False, slot=case.restore_end + 16)
    quiet = case.restore_end + 40
    case.frames(36, observe=lambda t, g: case.cursor > quiet and t <= 28)

    # rst_n again after one more update, with band 0 in the first slot taken
    accept = case.reset(phase=3, length=16)
    while case.cursor < accept:
        case.tx((case.cursor - accept) % 3)
    case.write(CONTROL, 0x063, blocking=False, after_rst=True, slot=case.restore_end)
    case.frames(12, observe=lambda t, g: False)
    case.drain()
    case.check(words=1 << 12)
    case.check(lanes=1 << 5)
    case.read(STATUS)
    return case


def case_reset_phase():
    case = Case("reset_phase", 3)
    lanes = random_lanes(case.rng)
    case.setup(lanes, control=0x002, bias=(0xFFF0 << 16) | 0x0010)
    case.frames(8, observe=lambda t, g: False)
    for phase in range(4):
        accept = case.reset(phase=phase, length=16)

        # A band-0 beat in the last slot ignored, then a fresh frame in the first slot taken
        while case.cursor < accept - 1:
            case.tx(3)
        case.tx(0, -32768, 32767)
        enable_slot = case.restore_end
        if phase == 2:
            case.weight_read(7, 12, 0, blocking=False, after_rst=True, slot=case.restore_end)
            enable_slot += AXI_MARGIN
        enable = case.write(CONTROL, 0x002, blocking=False, after_rst=True, slot=enable_slot)

        # Hold back the rest of frame 0 so that frame 3 leaves after the write's deadline
        case.tx(0)
        case.gap(max(0, enable.slot + AXI_MARGIN - (case.cursor + 1 + 9 + OUTPUT_DELAY)))
        case.tx(1)
        case.tx(2)
        case.close(lambda t, g: False, None, None)
        case.frames(7, observe=lambda t, g: False)
    case.drain()
    return case


def case_strobe():
    case = Case("strobe", 4)
    lanes = random_lanes(case.rng)
    case.setup(lanes, control=0x073, delay=16)

    # Train on every other training frame, to leave room for strobes between updates
    observe = lambda t, g: g % 16 == 0
    case.frames(40, observe=observe, position=0)
    for phases in ([1], [2], [3], [0], [1, None], [2]):
        while True:
            slot = case.cursor
            closing = case.frame - case.delay
            clear = all(not slot - 21 <= update <= slot + 3 for update in case.updates)
            if clear and not (closing >= 8 and closing % 16 == 0):
                break
            case.frames(1, observe=observe, position=0)
        case.op("strobe", phase=phases[0])
        case.stretched_frame(observe=observe)

        # A second strobe at the least spacing that the interface document allows
        if len(phases) > 1:
            first = strobe_edges(case.schedule)[-1]
            case.slot(case.cursor + 4)
            for phase in range(4):
                second = case.op("strobe", phase=phase)
                if strobe_edges(case.schedule)[-1] - first >= 16:
                    break
                case.schedule.ops.remove(second)
            case.stretched_frame(observe=observe)
        case.frames(6, observe=observe, position=0)
    case.frames(20, observe=observe, position=0)
    case.drain()
    case.check(words=1 << 12)
    return case


def case_axi():
    case = Case("axi", 5)

    # Reset values and decode
    for addr in (CONTROL, LOOP_DELAY, OUT_BIAS, COMMAND, STATUS, PARITY_ERRORS, TEST, 0x01C, 0x400, 0x7FC):
        case.read(addr)
    case.write(0x01C, 0xDEADBEEF)
    case.read(0x01C)
    for value in (0xFFFFFFFE, 0xFFFFFF0F, 0x00000080):
        case.write(CONTROL, value)
        case.read(CONTROL)
    for value in (3, 250, 0x1FF, 0x100, 77):
        case.write(LOOP_DELAY, value)
        case.read(LOOP_DELAY)
    case.write(OUT_BIAS, 0x80007FFF)
    case.read(OUT_BIAS)
    for lane, word, half in ((3, 13, 0), (9, 15, 1), (LANES, 2, 0), (15, 12, 1)):
        case.weight_write(lane, word, half, 0x12345678)
        case.weight_read(lane, word, half)

    # The last lane stays zero, so that an access meeting an update cannot change the output
    lanes = random_lanes(case.rng)
    lanes[LANES - 1] = [0] * 39
    case.load(lanes)
    case.reset()
    case.gap(case.restore_end - case.cursor)
    case.read(PARITY_ERRORS)
    case.write(CONTROL, 0x063)
    case.write(LOOP_DELAY, 8)
    case.write(OUT_BIAS, (0x0040 << 16) | 0xFFC0)

    # One access per update, every other training frame, swept across the pass and its end
    accesses = [("read", 26, 0), ("write", 26, 0), ("read", 1, 0), ("write", 2, 1), ("read", 8, 0),
                ("write", 12, 0)]
    for offset in (17, 18, 19, 20, 21, 22):
        for delay in (0, 1):
            accesses.append(("write" if (offset + delay) % 2 else "read", offset, delay))
    observe = lambda t, g: g % 16 == 8
    for kind, offset, delay in accesses:
        count = len(case.updates)
        while len(case.updates) == count:
            case.frames(1, observe=observe)
        slot = case.updates[-1] + offset
        lane, word, half = case.rng.randrange(LANES - 1), case.rng.randrange(13), case.rng.randrange(2)
        if kind == "read":
            case.weight_read(lane, word, half, blocking=False, slot=slot, delay=delay)
        else:
            data = case.rng.getrandbits(15) | (case.rng.getrandbits(15) << 16) if half == 0 else case.rng.getrandbits(15)
            case.weight_write(lane, word, half, data, blocking=False, slot=slot, delay=delay)
    case.frames(14, observe=lambda t, g: False)
    case.read(STATUS, blocking=False, slot=case.last_access + 20)
    case.frames(8, observe=lambda t, g: False)

    # Only the first observation beat after a frame close counts
    case.drain()
    while (case.frame - case.delay) % 8 != 0:
        case.frames(1, observe=lambda t, g: False)
    case.frames(1, observe=lambda t, g: True, position=1)
    case.gap(4)
    case.tx(3)
    case.gap(20)
    case.rx(case.cursor)
    case.gap(2)
    case.frames(12, observe=lambda t, g: False)

    # A write to the zero lane just before an update, in either order
    for word, half, lead, delay in ((5, 0, 1, 0), (7, 1, 2, 3)):
        case.drain()
        first = case.frame
        case.frames(4, observe=lambda t, g: False)
        count = len(case.updates)
        while len(case.updates) < count + 2:
            case.frames(1, observe=lambda t, g: g >= first, position=0)
        meet = case.updates[-1]
        data = 0x2A5A1234 if half == 0 else 0x00004321
        case.weight_write(LANES - 1, word, half, data, blocking=False, meet=True, slot=meet - lead, delay=delay)
        case.frames(8, observe=lambda t, g: False)
        case.drain()
        case.commit()
        case.check(lanes=1 << (LANES - 1))
        case.weight_write(LANES - 1, word, half, 0)
        case.commit()

    # Parity error injected on one word
    case.drain()
    case.write(TEST, 1)
    case.read(TEST)
    case.weight_write(2, 3, 0, 0x11112222 & 0x7FFF7FFF)
    case.read(TEST)
    case.weight_read(2, 3, 0)
    case.read(PARITY_ERRORS)
    case.weight_read(2, 3, 1)
    case.read(PARITY_ERRORS)
    case.commit()
    case.read(PARITY_ERRORS)
    case.frames(6, observe=lambda t, g: False)
    case.drain()
    case.reset()
    case.gap(case.restore_end - case.cursor)
    case.read(PARITY_ERRORS)
    case.weight_write(2, 3, 0, 0x0BCD0123)
    case.weight_read(2, 3, 0)
    case.drain()
    case.reset(phase=2)
    case.gap(case.restore_end - case.cursor)
    case.read(PARITY_ERRORS)
    case.check()
    return case


def case_reset_update():
    case = Case("reset_update", 7)
    lanes = random_lanes(case.rng, spread=12000, output=6000)
    load = case.load(lanes)
    case.commit()
    case.drain()

    # The segment that the bench repeats with rst_n at every cycle of the update
    case.meta["segment"] = case.cursor
    case.reset()
    case.gap(case.restore_end - case.cursor)
    case.write(CONTROL, 0x033)
    case.write(LOOP_DELAY, 8)
    case.frames(17, observe=lambda t, g: t == 16, position=1)
    case.meta["observe"] = case.updates[-1]
    case.drain()
    case.meta["segment_end"] = case.cursor
    case.meta["old_snapshot"] = 0
    case.meta["new_snapshot"] = 1

    # New weights in use, then the master read back
    case.frames(10, observe=lambda t, g: False)
    case.drain()
    case.check()
    return case


def case_delays():
    case = Case("delays", 8)
    lanes = random_lanes(case.rng)
    case.setup(lanes, control=0x073, delay=7)
    case.frames(100)
    case.drain()
    case.check(words=1 << 12)

    # Below full rate, so that the fetched taps wait longer for their observation
    case.frames(60, gaps=lambda: case.rng.choice((0, 0, 1, 2, 5)))
    case.drain()
    case.check(words=1 << 12)

    case.reset()
    case.gap(case.restore_end - case.cursor)
    case.write(CONTROL, 0x073)
    case.write(LOOP_DELAY, 241)
    case.read(LOOP_DELAY)
    case.frames(300)
    case.drain()
    case.check()

    # D from 240 to 234 just after a fetch, with the next fetch due eight slots later at full rate
    delay_window(case, 234, spacing=8, wait_first=False)
    return case


def limit_lanes(rng, output):
    high, low = 16383, -16384
    patterns = [
        lambda tap: high, lambda tap: low,
        lambda tap: low if tap % 3 == 2 else high, lambda tap: high if tap % 3 == 2 else low,
        lambda tap: high if tap % 3 == 2 else low, lambda tap: low if tap % 3 == 2 else high,
    ]
    biases = [high, low, high, low, high, low]
    lanes = []
    for lane in range(LANES):
        if lane < len(patterns):
            weights = [patterns[lane](tap) for tap in range(36)] + [biases[lane]]
        else:
            weights = [rng.choice((high, low)) for _ in range(37)]
        lanes.append(weights + list(output(lane)))
    return lanes


def case_limits():
    case = Case("limits", 9)

    # Input weights and biases at their limits, output weights small and distinct
    lanes = limit_lanes(case.rng, lambda lane: ((lane + 1) * 61, (-1) ** lane * (lane + 3) * 47))
    case.setup(lanes, control=0x002)
    fixed = [[(-32768, -32768)] * 3, [(32767, 32767)] * 3, [(-32768, 32767)] * 3, [(32767, -32768)] * 3]
    order = iter(fixed * 4)
    case.frames(16, observe=lambda t, g: False, beats=lambda: next(order))
    case.frames(16, observe=lambda t, g: False, beats=lambda: [extreme_sample(case.rng) for _ in range(3)])
    case.drain()

    # Output weights and bias at their limits, so that the output saturates
    lanes = limit_lanes(case.rng, lambda lane: ((-1) ** lane * 16383 - (lane % 2), (-1) ** (lane // 2) * 16383))
    case.load(lanes)
    case.commit()
    case.write(OUT_BIAS, 0x7FFF8000)
    case.frames(12, observe=lambda t, g: False, beats=lambda: [extreme_sample(case.rng) for _ in range(3)])
    case.drain()

    # Training with STEP 0 and observations at full scale
    case.write(OUT_BIAS, 0)
    case.write(CONTROL, 0x003)
    case.write(LOOP_DELAY, 8)
    case.frames(70, beats=lambda: [extreme_sample(case.rng) for _ in range(3)],
                values=lambda: extreme_sample(case.rng))
    case.drain()
    case.check()
    return case


def case_reset_min():
    case = Case("reset_min", 10)
    lanes = random_lanes(case.rng)
    case.load(lanes)
    case.reset(phase=2)
    case.gap(case.restore_end - case.cursor)
    case.write(CONTROL, 0x063)
    case.write(LOOP_DELAY, 8)
    case.frames(40)
    case.drain()
    case.check()
    case.read(PARITY_ERRORS)
    return case

def case_power_up():
    case = Case("power_up", 11)
    lanes = random_lanes(case.rng)

    # Traffic on whatever the macros came up with, CONTROL at its reset value
    case.read(CONTROL)
    case.frames(20)
    case.read(STATUS, blocking=False, mask=0xFFFF0000)
    case.frames(12)
    case.read(CONTROL, blocking=False)
    case.frames(12)
    case.read(STATUS, blocking=False, mask=0xFFFF0000)
    case.frames(8)
    case.drain()
    case.read(STATUS)

    # Load, commit, then enable the output and training
    case.load(lanes)
    case.commit()
    case.write(CONTROL, 0x073)
    case.read(CONTROL)
    first = case.frame
    case.frames(50, observe=lambda t, g: g >= first)
    case.drain()
    case.check()
    case.read(STATUS)

    # aresetn alone keeps CANCEL_EN, and the samples go on
    case.frames(6, observe=lambda t, g: False)
    case.op("arst", length=6, delay=3)
    case.read(CONTROL, blocking=False, after_arst=True, slot=case.cursor + 6)
    case.frames(12, observe=lambda t, g: False)

    # rst_n alone clears it, and the restored banks give the master's samples once it is set again
    accept = case.reset(phase=2)
    while case.cursor < accept:
        case.tx((case.cursor - accept) % 3)
    case.read(CONTROL, blocking=False, after_rst=True, slot=case.restore_end)
    case.write(CONTROL, 0x002, blocking=False, slot=case.restore_end + AXI_MARGIN)
    case.frames(30, observe=lambda t, g: False)
    case.drain()
    case.check()
    case.read(STATUS)
    case.read(PARITY_ERRORS)
    return case


def write_delay_during_update(case, delay, frames):
    """Write D two slots into the next update, pause transmit until the write is answered, then run and check."""
    count = len(case.updates)
    while len(case.updates) == count:
        case.frames(1, position=0)
    case.write(LOOP_DELAY, delay, blocking=False, slot=case.updates[-1] + 2)
    case.gap(case.updates[-1] + PASS_LENGTH + AXI_MARGIN - case.cursor)
    case.frames(frames)
    case.drain()
    case.check()
    case.read(STATUS)
    case.read(LOOP_DELAY)


# Slots allowed for the LOOP_DELAY write of a window, which must be answered before the next observation
WINDOW_MARGIN = 12


def delay_window(case, delay, spacing, wait_first):
    """Write LOOP_DELAY in the slot after a fetching close, with the next fetch due `spacing` slots after it."""

    # Reach a fetching close with no update running
    quiet = lambda t, g: False
    case.frames(8, observe=quiet)
    while (case.frame + 2 - case.delay) % 8:
        case.frames(1, observe=quiet)
    case.frames(1, observe=quiet)
    first = case.last_close
    case.write(LOOP_DELAY, delay, blocking=False, slot=first + 1, margin=WINDOW_MARGIN)

    # Leave the history unwritten for two slots, so that the running fetch ends sooner
    if wait_first:
        case.gap(2)
    case.frames(1, observe=quiet)

    # Close the frame after next at the given spacing, then send its observation and go on training
    case.tx(0)
    case.tx(1)
    case.gap(first + spacing - case.cursor)
    case.tx(2)
    case.close(quiet, None, None)
    fetched = case.frame - 1 + 2 - case.delay
    case.frames(1, observe=quiet)
    case.frames(1, observe=lambda t, g: g == fetched, position=0)
    case.frames(30)
    case.drain()
    case.check()
    case.read(STATUS)
    case.read(LOOP_DELAY)


def case_observe():
    case = Case("observe", 12)
    lanes = random_lanes(case.rng)
    case.setup(lanes, control=0x073, delay=80)

    # Observations of training frames left out, once and in a run of three
    missing = {16, 40, 64, 72, 80}
    case.frames(200, observe=lambda t, g: g not in missing)

    # D from 80 to 40 after the fetch of frame g and before its observation, which then trains nothing
    while not (case.frame + 2 - 80 >= 8 and (case.frame + 2 - 80) % 8 == 0):
        case.frames(1)
    case.frames(1, position=0)
    slot = case.cursor + 1
    case.write(LOOP_DELAY, 40, blocking=False, slot=slot)
    deadline = case.pass_end(slot) + AXI_MARGIN
    case.frames(2, observe=lambda t, g: False)
    case.gap(max(0, deadline - case.cursor))
    case.rx(case.cursor)
    case.gap(1)
    case.read(STATUS, blocking=False, mask=0xFFFF0000)
    case.frames(6, observe=lambda t, g: False)
    case.frames(18)
    case.drain()
    case.check()
    case.read(STATUS)

    # D from 40 to 24 while an update runs: the write waits for the pass, and transmit pauses meanwhile
    write_delay_during_update(case, 24, 60)

    # D written again with 24 after the fetch of frame g, so that its observation trains nothing
    while (case.frame + 2 - 24) % 8:
        case.frames(1)
    case.frames(1, position=0)
    slot = case.cursor + 1
    case.write(LOOP_DELAY, 24, blocking=False, slot=slot)
    case.gap(case.pass_end(slot) + AXI_MARGIN - case.cursor)
    case.frames(2, position=0)
    case.gap(1)
    case.read(STATUS, blocking=False, mask=0xFFFF0000)
    case.frames(12)
    case.drain()
    case.check()
    case.read(STATUS)

    # D from 24 to 32 after an update, so that the same frame is fetched and trained again
    write_delay_during_update(case, 32, 30)

    # D from 32 to 34 just after a fetch, with the next fetch due nine slots later and the first one shortened
    delay_window(case, 34, spacing=9, wait_first=True)
    return case


# Slots allowed for the 312 weight writes of a load in traffic, and for a commit with its polls
LOAD_MARGIN = 2600
COMMIT_MARGIN = 60


def case_commit():
    case = Case("commit", 13)
    old = random_lanes(case.rng)
    new = random_lanes(case.rng, spread=12000, output=6000)
    case.setup(old, control=0x073, delay=8)

    # Three updates, so that bank 0 of the copies is live
    case.frames(36, observe=lambda t, g: t <= 32)
    case.drain()
    case.write(CONTROL, 0x002)

    # Every weight written in traffic: the samples keep the old set
    case.frames(4)
    load = case.load(new, blocking=False, margin=LOAD_MARGIN)
    while case.cursor < load.slot + LOAD_MARGIN:
        case.frames(1)

    # Commit in traffic: each frame old or new in full, and new from 19 cycles after the response
    commit = case.commit(blocking=False, margin=COMMIT_MARGIN)
    while case.cursor < commit.slot + COMMIT_MARGIN + SWAP_DELAY + 12:
        case.frames(1)
    case.drain()
    case.check()
    case.read(STATUS)

    # Training goes on from the new set
    case.write(CONTROL, 0x073)
    first = case.frame
    case.frames(30, observe=lambda t, g: g >= first)
    case.drain()
    case.check()
    case.read(STATUS)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the top-level testbench.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    builders = {name[5:]: value for name, value in globals().items() if name.startswith("case_")}
    names = args.names or list(builders)
    for name in names:
        print(f"gen_cases: building {name}")
        case = builders[name]()
        model = case.build(os.path.join(args.out, name))
        report(case, model)
    print(f"gen_cases: wrote {len(names)} cases to {os.path.normpath(args.out)}")


if __name__ == "__main__":
    main()
