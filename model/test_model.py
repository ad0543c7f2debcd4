#!/usr/bin/env python3
# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from imc_model import (  # noqa: E402
    CONTROL, LANES, LOOP_DELAY, OUT_BIAS, STATUS, WORDS, ImcModel, Op, Schedule, ScheduleError, beat_taps, forward,
    lane_forward, pack_word, tanh_pwl, train)


def hand_lanes():
    """Lane 0 and lane 1 carry a few weights, every other weight is zero."""
    lanes = [[0] * 39 for _ in range(16)]
    lanes[0][0] = 16383
    lanes[0][2] = -300
    lanes[0][36] = 5000
    lanes[0][37] = 1000
    lanes[0][38] = -2000
    lanes[1][36] = -16384
    lanes[1][37] = 300
    lanes[1][38] = 50
    return lanes


# Frame 3 of the schedule below, worked by hand:
#   band 0 beat (-32768, 1000) gives taps x0 = -512, x1 = 15, x2 = 33768 >> 7 = 263
#   lane 0: (-512 * 16383) >>> 6 = -131064, (263 * -300) >>> 6 = -1233, 5000 * 128 = 640000
#           S = 507703, t = 30, a = 30, d = 128
#   lane 1: S = -16384 * 128 = -2097152, t = -128, a = -(64 + 32) = -96, d = 64
#   P_I = 30 * 1000 - 96 * 300 = 1200, 1200 >>> 6 = 18, plus bias -20 gives -2
#   P_Q = 30 * -2000 - 96 * 50 = -64800, -64800 >>> 6 = -1013, plus bias 7 gives -1006
HAND_FRAME = (3, -2, -1006)

# Update of the same frame with r = (1000, -3000) and STEP 2, worked by hand:
#   e_I = (-2 - 1000) >>> 6 = -16, e_Q = (-1006 + 3000) >>> 6 = 31
#   lane 0: q = (-16000 - 62000) >>> 14 = -5, delta = -5
#           w0 = 16383 - 640 = 15743, w1 = 0 + 19 = 19, w2 = -300 + 329 = 29,
#           b = 5000 + 80 = 5080, u = 1000 + 120 = 1120, v = -2000 - 232 = -2232
#   lane 1: q = -3250 >>> 14 = -1, delta = (-1 * 64) >>> 7 = -1
#           w0 = -128, w1 = 4, w2 = 66, b = -16384 + 16 = -16368, u = 300 - 384 = -84, v = 50 + 744 = 794
HAND_LANE_0 = {0: 15743, 1: 19, 2: 29, 36: 5080, 37: 1120, 38: -2232}
HAND_LANE_1 = {0: -128, 1: 4, 2: 66, 36: -16368, 37: -84, 38: 794}


def hand_schedule():
    schedule = Schedule()
    schedule.op("load", weights=hand_lanes(), blocking=True)
    schedule.op("commit", blocking=True)
    schedule.op("write", addr=OUT_BIAS, data=(7 << 16) | (-20 & 0xFFFF), blocking=True)
    schedule.op("write", addr=CONTROL, data=0x002, blocking=True)
    zero = (0, 0)
    for frame in range(4):
        band0 = (-32768, 1000) if frame == 3 else zero
        schedule.beat(tx=(0, *band0))
        schedule.beat(tx=(1, *zero))
        schedule.beat(tx=(2, *zero))
    schedule.idle(16)
    return schedule


def mismatches(outputs, expected):
    """Frames whose sample differs from the expected (frame, I, Q) triples."""
    seen = {entry.frame: (entry.i, entry.q) for entry in outputs}
    return [frame for frame, i, q in expected if seen.get(frame) != (i, q)]


class HandFrame(unittest.TestCase):

    def test_taps(self):
        self.assertEqual(beat_taps(-32768, 1000), (-512, 15, 263))
        self.assertEqual(beat_taps(-32768, -32768), (-512, -512, 511))
        self.assertEqual(beat_taps(1000, -2000), (15, -32, 23))

    def test_tanh(self):
        self.assertEqual(tanh_pwl(63), (63, 128))
        self.assertEqual(tanh_pwl(64), (64, 64))
        self.assertEqual(tanh_pwl(191), (127, 64))
        self.assertEqual(tanh_pwl(192), (127, 8))
        self.assertEqual(tanh_pwl(-100), (-82, 64))
        self.assertEqual(tanh_pwl(-512), (-127, 8))

    def test_sum_limit(self):
        x = [-512, -512, 511] * 12
        weights = [-16384, -16384, 16383] * 12 + [16383, 0, 0]
        total, t, a, d = lane_forward(x, weights)
        self.assertEqual(total, 6812448)
        self.assertLess(total, 1 << 23)
        self.assertEqual((t, a, d), (415, 127, 8))

    def test_frame_matches_hand(self):
        model = ImcModel()
        model.run(hand_schedule())
        self.assertEqual([entry.frame for entry in model.outputs], [3])
        self.assertEqual(mismatches(model.outputs, [HAND_FRAME]), [])

    def test_corrupted_frame_fails(self):
        model = ImcModel()
        model.run(hand_schedule())
        frame, i, q = HAND_FRAME
        self.assertEqual(mismatches(model.outputs, [(frame, i + 1, q)]), [frame])
        self.assertEqual(mismatches(model.outputs, [(frame, i, q ^ 0x4000)]), [frame])

    def test_update_matches_hand(self):
        model = ImcModel()
        model.run(hand_schedule())
        x, a, d, c = model.frames[3]
        new = train(hand_lanes(), x, a, d, c, (1000, -3000), 2)
        for lane, hand in ((0, HAND_LANE_0), (1, HAND_LANE_1)):
            for index, value in hand.items():
                self.assertEqual(new[lane][index], value, f"lane {lane} weight {index}")
        self.assertEqual(new[2], [0] * 39)

    def test_parity(self):
        self.assertEqual(pack_word([1, 0, 0]) >> 45, 1)
        self.assertEqual(pack_word([3, 0, 0]) >> 45, 0)
        self.assertEqual(pack_word([3, 0, 0], bad_parity=True) >> 45, 1)


class UpdateTiming(unittest.TestCase):

    def test_first_frame_with_new_weights(self):
        """An observation in any slot after frame t closes gives new weights from frame t + 7."""
        for position in range(3):
            schedule = Schedule()
            lanes = hand_lanes()
            schedule.op("load", weights=lanes, blocking=True)
            schedule.op("commit", blocking=True)
            schedule.op("write", addr=CONTROL, data=0x023, blocking=True)
            schedule.op("write", addr=LOOP_DELAY, data=8, blocking=True)
            beats = []
            for frame in range(30):
                for band in range(3):
                    sample = ((frame * 977 + band * 131) % 4000 - 2000, (frame * 613 + band * 71) % 4000 - 2000)
                    schedule.beat(tx=(band, *sample))
                    beats.append(sample)
            schedule.slots[3 * 16 + 2 + position] = (schedule.slots[3 * 16 + 2 + position][0], (3000, -3000))
            schedule.idle(20)
            model = ImcModel()
            model.run(schedule)
            self.assertEqual(model.update_slots, [3 * 16 + 2 + position])
            self.assertEqual(len(model.outputs), 27)
            new = model.snapshots[-1]
            x, a, d, c = model.frames[8]
            trained = train(lanes, x, a, d, c, (3000, -3000), 2)
            for entry in model.outputs:
                x = model.frames[entry.frame][0]
                weights = trained if entry.frame >= 23 else lanes
                _, _, expected = forward(x, weights, 0, 0)
                self.assertEqual((entry.i, entry.q), expected, f"frame {entry.frame}, position {position}")
            self.assertEqual(len(new), LANES * WORDS)

    def test_observation_at_reset_rejected(self):
        schedule = hand_schedule()
        schedule.slots[13] = (schedule.slots[13][0], (0, 0))
        schedule.ops.append(Op("rst", 13, phase=1, length=16))
        with self.assertRaises(ScheduleError):
            ImcModel().run(schedule)



def traffic(schedule, frames, observe=lambda number: True):
    """Full-rate frames with an observation beat in the slot of each close."""
    for frame in range(frames):
        for band in range(3):
            sample = ((frame * 977 + band * 131) % 4000 - 2000, (frame * 613 + band * 71) % 4000 - 2000)
            rx = (1000, -1000) if band == 2 and observe(frame) else None
            schedule.beat(tx=(band, *sample), rx=rx)


def delay_write(slot, data, **fields):
    return Op("write", slot, addr=LOOP_DELAY, data=data, **fields)


def trained_schedule(control=0x023, delay=16):
    schedule = Schedule()
    schedule.op("load", weights=hand_lanes(), blocking=True)
    schedule.op("commit", blocking=True)
    schedule.op("write", addr=CONTROL, data=control, blocking=True)
    schedule.op("write", addr=LOOP_DELAY, data=delay, blocking=True)
    return schedule


class CancelEnable(unittest.TestCase):

    def test_samples_dropped_without_cancel_enable(self):
        schedule = trained_schedule(control=0x021)
        traffic(schedule, 12)
        schedule.idle(20)
        model = ImcModel()
        model.run(schedule)
        self.assertEqual(model.outputs, [])

    def test_unknown_weights_may_not_leave(self):
        schedule = Schedule()
        traffic(schedule, 6)
        schedule.idle(20)
        ImcModel().run(schedule)
        schedule = Schedule()
        schedule.op("write", addr=CONTROL, data=0x002, blocking=True)
        traffic(schedule, 6)
        schedule.idle(20)
        with self.assertRaises(ScheduleError):
            ImcModel().run(schedule)

    def test_samples_near_the_write_are_optional(self):
        schedule = trained_schedule(control=0x000)
        traffic(schedule, 20, observe=lambda number: False)
        schedule.slots.extend([(None, None)] * 20)
        schedule.ops.append(Op("write", 30, addr=CONTROL, data=0x002))
        model = ImcModel()
        model.run(schedule)
        optional = [entry.slot for entry in model.outputs if entry.optional]
        self.assertEqual(optional, list(range(31, 46, 3)))
        self.assertTrue(all(entry.slot >= 30 for entry in model.outputs))


class FetchRule(unittest.TestCase):

    def test_missing_observation_costs_one_update(self):
        schedule = trained_schedule()
        traffic(schedule, 60, observe=lambda number: number != 32)
        schedule.idle(20)
        model = ImcModel()
        model.run(schedule)
        self.assertEqual(len(model.update_slots), 4)
        self.assertEqual(model.dropped, [])

    def test_delay_change_after_fetch_drops_the_beat(self):
        schedule = trained_schedule(delay=80)
        traffic(schedule, 95, observe=lambda number: number < 95)

        # Frame 94 closes in slot 284 and fetches frame 16; D = 40 turns the beat after frame 96 into frame 56's
        schedule.ops.append(delay_write(286, 40, margin=8))
        for frame in (95, 96):
            for band in range(3):
                schedule.beat(tx=(band, 0, 0))
        schedule.idle(3)
        schedule.beat(rx=(1000, -1000))
        schedule.idle(20)
        model = ImcModel()
        model.run(schedule)
        self.assertIn((294, 56), model.dropped)
        self.assertEqual(model.fetches[-1], (284, 16))

    def test_delay_write_meeting_a_fetch_rejected(self):
        schedule = trained_schedule(delay=16)
        traffic(schedule, 40, observe=lambda number: False)
        schedule.idle(20)

        # Frame 38 closes in slot 116 and fetches under D = 16
        schedule.ops.append(delay_write(110, 12))
        with self.assertRaises(ScheduleError):
            ImcModel().run(schedule)

    def test_same_delay_write_after_fetch_drops_the_beat(self):
        schedule = trained_schedule(delay=16)
        traffic(schedule, 31)

        # Frame 30 closes in slot 92 and fetches frame 16; D is written again with 16 while transmit pauses
        schedule.idle(20)
        write = delay_write(94, 16)
        schedule.ops.append(write)
        traffic(schedule, 20)
        schedule.idle(20)
        model = ImcModel()
        model.run(schedule)
        self.assertEqual(model.fetches[1], (92, 16))
        self.assertEqual(model.dropped, [(118, 16)])
        self.assertEqual(model.update_slots, [74, 142, 166])

    def test_same_delay_write_next_to_a_fetch_rejected(self):
        for slot, margin in ((93, 16), (80, 13)):
            schedule = trained_schedule(delay=16)
            traffic(schedule, 31, observe=lambda number: False)
            schedule.idle(20)
            schedule.ops.append(delay_write(slot, 16, margin=margin))
            with self.assertRaisesRegex(ScheduleError, "which fetches taps", msg=f"slot {slot}"):
                ImcModel().run(schedule)

    def test_delay_write_that_aresetn_may_cut_rejected(self):
        schedule = trained_schedule(delay=16)
        traffic(schedule, 20, observe=lambda number: False)
        schedule.idle(40)
        schedule.ops.append(delay_write(70, 16, cuttable=True))
        with self.assertRaisesRegex(ScheduleError, "aresetn may cut"):
            ImcModel().run(schedule)

    def test_fetch_while_a_fetch_runs_either_way(self):
        # Frame 30 fetches frame 16 in slot 92, and D = 17 fetches it again at frame 31 in slot 95, while the
        # first fetch may still run. The beat after frame 33 is frame 16's, and trains only if the fetch was made.
        models = []
        for made in (True, False):
            schedule = trained_schedule(delay=16)
            traffic(schedule, 48, observe=lambda number: number == 33)
            schedule.idle(20)
            schedule.ops.append(delay_write(94, 17, margin=1))
            model = ImcModel(window_made=made)
            model.run(schedule)
            self.assertEqual([(w.previous, w.slot, w.frame) for w in model.windows], [(92, 95, 16)])
            models.append(model)
        made, skipped = models
        self.assertEqual(made.update_slots, [101])
        self.assertIn((95, 16), made.fetches)
        self.assertNotIn((95, 16), skipped.fetches)
        self.assertEqual(skipped.update_slots, [])
        self.assertEqual(skipped.dropped, [(101, 16)])

        # Both ways give the same samples until the swap, and the new weights from frame t + 7 on
        swap = 101 + 19
        for one, other in zip(made.outputs, skipped.outputs):
            self.assertEqual(one.frame, other.frame)
            if one.slot - 14 < swap:
                self.assertEqual((one.i, one.q), (other.i, other.q), f"frame {one.frame}")
        self.assertEqual(min(entry.frame for entry in made.outputs if entry.slot - 14 >= swap), 33 + 7)
        self.assertNotEqual([(e.i, e.q) for e in made.outputs], [(e.i, e.q) for e in skipped.outputs])

    def test_window_write_next_to_its_first_close(self):
        # The write in the slot after a fetching close is refused, unless the next fetch makes a window of it
        schedule = trained_schedule(delay=16)
        traffic(schedule, 40, observe=lambda number: False)
        schedule.idle(20)
        schedule.ops.append(delay_write(93, 12, margin=4))
        with self.assertRaisesRegex(ScheduleError, "which fetches taps"):
            ImcModel().run(schedule)
        schedule = trained_schedule(delay=16)
        traffic(schedule, 40, observe=lambda number: False)
        schedule.idle(20)
        schedule.ops.append(delay_write(93, 18, margin=12))
        model = ImcModel()
        model.run(schedule)
        self.assertEqual([(w.previous, w.slot, w.frame) for w in model.windows], [(92, 98, 16)])

    def test_delay_write_waits_for_the_pass(self):
        schedule = trained_schedule(delay=16)
        traffic(schedule, 25)
        schedule.idle(40)
        write = delay_write(76, 24)
        schedule.ops.append(write)
        model = ImcModel()
        model.run(schedule)
        self.assertEqual(model.update_slots, [74])
        self.assertEqual((write.earliest, write.deadline), (74 + 17, 74 + 20 + 16))


class CommitInTraffic(unittest.TestCase):

    def test_frames_near_a_commit_take_either_set(self):
        schedule = trained_schedule(control=0x002)
        new = hand_lanes()
        new[0][37] = 5000
        traffic(schedule, 60, observe=lambda number: False)
        schedule.idle(20)
        load = Op("load", 10, weights=new, margin=20)
        commit = Op("commit", 60, margin=30)
        schedule.ops.extend([load, commit])
        model = ImcModel()
        model.run(schedule)
        old_frames = [entry for entry in model.outputs if entry.slot - 14 < 60]
        near = [entry for entry in model.outputs if 60 <= entry.slot - 14 < 60 + 30 + 19]
        late = [entry for entry in model.outputs if entry.slot - 14 >= 60 + 30 + 19]
        self.assertTrue(all(entry.alt is None for entry in old_frames + late))
        self.assertTrue(near and all(entry.alt is not None for entry in near))
        for entry in late:
            _, _, expected = forward(model.frames[entry.frame][0], new, 0, 0)
            self.assertEqual((entry.i, entry.q), expected)

    def test_commit_with_training_rejected(self):
        schedule = trained_schedule(control=0x003)
        traffic(schedule, 20, observe=lambda number: False)
        schedule.idle(20)
        schedule.ops.append(Op("commit", 30, margin=30))
        with self.assertRaises(ScheduleError):
            ImcModel().run(schedule)


if __name__ == "__main__":
    unittest.main(verbosity=2)
