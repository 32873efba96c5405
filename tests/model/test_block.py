import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

from lodm_model.arith import LINE_DUTY, payload_fields, tag, payload_index
from lodm_model.block import simulate, check_outputs
from lodm_model.core import Core
from lodm_model.frames import SliceSource, SliceReceiver
from lodm_model.slotmap import SlotMap, r1_map, review_r2_map, order_map, defect_map, single_map, stall_map
from lodm_model.timing import sweep_events
from sweep import sweep_maps


class Slice(unittest.TestCase):
    def run_frames(self, slot_map, frames, corrupt=None):
        source = SliceSource(1, slot_map)
        receiver = SliceReceiver(slot_map.expected_msi(1))
        written = []
        for number in range(frames):
            words = source.frame(number)
            if corrupt and number == corrupt[0]:
                words[corrupt[1]] ^= 1 << 5
            for index, data in enumerate(words):
                output = receiver.word(data, index == 0)
                if output is not None:
                    written.append((number, index, output))
        return receiver, written

    def test_acquisition_and_tags(self):
        receiver, written = self.run_frames(order_map(), 8)
        self.assertTrue(receiver.in_frame and receiver.in_mf)
        # in frame at frame 1, in multiframe at row 4 of frame 3, first written frame is 4
        self.assertEqual(written[0][0], 4)
        for number, index, (ts, j, data, _) in written:
            self.assertEqual((ts, j), tag(number % 20, payload_index(index)))
            fields = payload_fields(data)
            if fields is not None:
                self.assertEqual(fields, (1, ts, number // 20, j))
        self.assertEqual(receiver.bip_errors, 0)
        self.assertFalse(any(receiver.msi_mismatch))

    def test_bip_error_counts_once(self):
        receiver, _ = self.run_frames(order_map(), 8, corrupt=(3, 500))
        self.assertEqual(receiver.bip_errors, 1)

    def test_jc_report_of_last_slot(self):
        slot_map = order_map()
        slot_map.cm = {5: 600}
        _, written = self.run_frames(slot_map, 24)
        reports = [output[3] for _, _, output in written if output[3] is not None]
        self.assertIn((2, 600, True), reports)
        self.assertIn((4, 0, True), reports)


    def test_jc_steps_decoded_against_the_slot(self):
        slot_map = order_map()
        plan = {0: 600, 1: 600, 2: 600, 3: 601, 4: 600, 5: 602, 6: 700}
        source = SliceSource(1, slot_map, cm=lambda client, multiframe: plan.get(multiframe, 700))
        receiver = SliceReceiver(slot_map.expected_msi(1))
        reports = []
        for number in range(20 * 7):
            for index, data in enumerate(source.frame(number)):
                output = receiver.word(data, index == 0)
                if output is not None and output[3] is not None and output[3][0] == 2:
                    reports.append(output[3])
        # multiframe k carries the Cm of k + 1: 600 whole, 601 (+1), 600 (-1), 602 (+2, bad), 700 (whole)
        self.assertEqual(reports[0:3], [(2, 600, True), (2, 601, True), (2, 600, True)])
        self.assertFalse(reports[3][2])
        self.assertEqual(reports[4], (2, 700, True))

    def test_msi_accepted_after_three_receptions(self):
        slot_map = order_map()
        source = SliceSource(1, slot_map)
        expected = slot_map.expected_msi(1)
        expected[2] = 0x86
        receiver = SliceReceiver(expected)
        for number in range(256 * 3 + 24):
            for index, data in enumerate(source.frame(number)):
                receiver.word(data, index == 0)
            if number == 256 * 2 + 6:
                self.assertEqual(receiver.msi_accepted[2], None)
                self.assertFalse(any(receiver.msi_mismatch))
        self.assertEqual(receiver.msi_accepted[2], 0x8085)
        self.assertEqual(receiver.msi_accepted[3], 0x8000)
        self.assertEqual([ts for ts in range(20) if receiver.msi_mismatch[ts]], [2])


class CreditLoop(unittest.TestCase):
    def test_round_trip_is_seven_cycles(self):
        slot_map = SlotMap()
        slot_map.assign(0, list(range(20)))
        events = [sweep_events(19, 3, 0.3, 1.0, 0.0, None) for _ in range(4)]
        core = Core(slot_map, events, ob_depth=1, preset_cm={0: 952}, record=True)
        core.run(events[0][-1][0])
        edges = [item[0] for item in core.outputs[0]]
        gaps = {b - a for a, b in zip(edges, edges[1:])}
        self.assertEqual(min(gaps), 7)


class Scheduler(unittest.TestCase):
    def run_r2(self, rotate, **scheduler):
        slot_map = review_r2_map()
        events = [sweep_events(19, 8, phase, LINE_DUTY, 0.0, None) for phase in (0.1, 0.5, 0.2, 0.9)]
        core = Core(slot_map, events, rotate=rotate, preset_cm={0: 952, 64: 952}, **scheduler)
        core.run(min(e[-1][0] for e in events))
        return core

    def test_fixed_order_sustains_review_map(self):
        core = self.run_r2(False)
        self.assertEqual([e.overruns for e in core.engines], [0, 0, 0, 0])
        self.assertEqual(core.corrupt_reads, 0)

    def test_rotating_order_overruns_review_map(self):
        core = self.run_r2(True, rank='round', late_words=None, cut=False)
        self.assertGreater(core.engines[0].overruns + core.engines[2].overruns, 0)

    def run_map(self, slot_map, frames, **scheduler):
        events = [sweep_events(19, frames, 0.3 * s, 1.0, 0.1 * s, None) for s in range(4)]
        core = Core(slot_map, events, preset_cm={client: 952 for client in slot_map.client_numbers()}, **scheduler)
        core.run(min(e[-1][0] for e in events))
        return core

    def f105(self):
        return next(m for m, _ in sweep_maps(150, 2024) if m.name == 'F105')

    def test_round_order_clusters_and_overruns(self):
        # every engine ranked by round and expanding one operation at a time
        core = self.run_map(self.f105(), 36, interleave=False, rank='round', urgent_lead=0, late_words=None, cut=False)
        self.assertGreater(sum(e.overruns for e in core.engines), 0)
        self.assertEqual(core.corrupt_reads, 0)

    def test_fixed_order_sustains_f105(self):
        core = self.run_map(self.f105(), 36)
        self.assertEqual([e.overruns for e in core.engines], [0, 0, 0, 0])
        self.assertLessEqual(max(e.worst_gate_lag for e in core.engines), 2)

    def test_three_ports_of_25_sustain(self):
        core = self.run_map(defect_map(), 70)
        self.assertEqual([e.overruns for e in core.engines], [0, 0, 0, 0])
        self.assertLessEqual(max(e.worst_lead for e in core.engines), 3)
        self.assertEqual(core.corrupt_reads, 0)

    def test_stall_of_100_cycles_on_every_port(self):
        for port in range(4):
            events = [sweep_events(19, 30, 0.3 * s, 1.0, 0.1 * s, None) for s in range(4)]
            slot_map = stall_map(port, 1)
            ready = lambda p, t: not (12000 <= t < 12100)
            core = Core(slot_map, events, ready=ready, preset_cm={client: 952 for client in slot_map.client_numbers()})
            core.run(min(e[-1][0] for e in events))
            self.assertEqual(core.engines[port].overruns, 0)
            self.assertLessEqual(core.engines[port].worst_lead, 5)

    def test_staggered_gating_costs_a_round_of_stall(self):
        events = [sweep_events(19, 30, 0.3 * s, 1.0, 0.1 * s, None) for s in range(4)]
        slot_map = stall_map(1, 1)
        ready = lambda p, t: not (12000 <= t < 12120)
        core = Core(slot_map, events, ready=ready, stagger=True, interleave=False, rank='round', urgent_lead=0,
                    late_words=None, cut=False, preset_cm={client: 952 for client in slot_map.client_numbers()})
        core.run(min(e[-1][0] for e in events))
        self.assertEqual(core.engines[1].overruns, 1)


    def stall_single25(self, port, **scheduler):
        events = [sweep_events(19, 70, 0.05 * s, 1.0, 0.1 * s, None) for s in range(4)]
        slot_map = single_map()
        ready = lambda p, t: not (p == port and 30000 <= t < 30100)
        core = Core(slot_map, events, ready=ready, preset_cm={client: 952 for client in slot_map.client_numbers()},
                    **scheduler)
        core.run(min(e[-1][0] for e in events))
        return core

    def test_promoted_engine_recovers_without_overrunning_others(self):
        # a stall of port 0 on the map whose port 1 is one client of 25 slots
        core = self.stall_single25(0)
        self.assertEqual([e.overruns for e in core.engines], [0, 0, 0, 0])
        self.assertEqual(core.corrupt_reads, 0)
        former = self.stall_single25(0, rank='round', late_words=None, cut=False)
        self.assertGreater(sum(e.overruns for e in former.engines[1:]), 0)

    def test_stall_of_a_port_at_a_lead_of_2(self):
        core = self.stall_single25(2)
        self.assertEqual([e.overruns for e in core.engines], [0, 0, 0, 0])
        self.assertEqual(core.corrupt_reads, 0)
        former = self.stall_single25(2, rank='round', late_words=None, cut=False)
        self.assertEqual(former.engines[2].overruns, 1)


class Overrun(unittest.TestCase):
    def test_ready_low_overruns_without_bad_reads(self):
        slot_map = SlotMap()
        slot_map.assign(0, list(range(0, 80, 4)))
        events = [sweep_events(19, 6, 0.1 * s, 1.0, 0.0, None) for s in range(4)]
        ready = lambda port, t: not (3000 <= t < 3400)
        core = Core(slot_map, events, ready=ready, preset_cm={0: 952})
        core.run(min(e[-1][0] for e in events))
        engine = core.engines[0]
        self.assertEqual(engine.overruns, 1)
        self.assertEqual(core.corrupt_reads, 0)
        # the engine restarts at the next multiframe, after the last event here
        self.assertEqual(engine.state, 'resync')

    def test_short_stall_is_absorbed(self):
        slot_map = SlotMap()
        slot_map.assign(0, list(range(0, 80, 4)))
        events = [sweep_events(19, 6, 0.1 * s, 1.0, 0.0, None) for s in range(4)]
        ready = lambda port, t: not (3000 <= t < 3060)
        core = Core(slot_map, events, ready=ready, preset_cm={0: 952})
        core.run(min(e[-1][0] for e in events))
        self.assertEqual(core.engines[0].overruns, 0)


class Block(unittest.TestCase):
    def test_r1_words_per_multiframe(self):
        slot_map = r1_map()
        core, _ = simulate(slot_map, frames=44)
        report = check_outputs(core, slot_map)
        self.assertEqual(sorted(report), [2, 40, 70, 100])
        for client, result in report.items():
            self.assertIsNone(result['error'])
            self.assertEqual(result['complete'][0], (1, slot_map.cm_of(client) * len(slot_map.slots(client))))
        self.assertEqual(core.corrupt_reads, 0)

    def test_loss_of_frame_squelches_only_its_clients(self):
        slot_map = r1_map()
        # slice 1 loses frame from frame 34 and is back in multiframe at frame 40
        core, _ = simulate(slot_map, frames=100, bad_fas={1: range(30, 37)})
        report = check_outputs(core, slot_map)
        # multiframe 4 ends with the run, complete or not by a few rounds
        for client in (2, 70):
            self.assertEqual([m for m, _ in report[client]['complete']][:3], [1, 2, 3])
        for client in (40, 100):
            # cut in multiframe 1, a good JC report in multiframe 2, released at multiframe 3
            self.assertEqual([m for m, _ in report[client]['cut']], [1])
            self.assertEqual([m for m, _ in report[client]['complete']][:1], [3])
        self.assertTrue(all(result['error'] is None for result in report.values()))
        self.assertEqual(core.corrupt_reads, 0)

    def test_order_slice_first(self):
        slot_map = order_map()
        core, _ = simulate(slot_map, frames=62)
        words = [payload_fields(item[2]) for item in core.outputs[0]]
        # JC from TS 2.3 arrives in multiframe 1, so the client starts at multiframe 2
        self.assertEqual(words[0], (0, 7, 2, 0))
        self.assertEqual(words[1], (1, 2, 2, 0))
        self.assertEqual(words[2], (0, 7, 2, 1))
        self.assertIsNone(check_outputs(core, slot_map)[5]['error'])


if __name__ == '__main__':
    unittest.main()
