import random

from .arith import (SLICES, SLOTS, ROUNDS, CLIENTS_PER_PORT, LINE_DUTY, SLICE_PERIOD_NS,
                    gmp_data, payload_word, payload_fields)
from .core import Core
from .frames import SliceSource, SliceReceiver
from .timing import valid_times, write_edges

# input register and frame logic ahead of the FIFO write, in slice clocks
SLICE_PIPELINE = 2


class Stimulus:
    """Words presented on one slice input: (time in ns, data, sof)."""

    def __init__(self, source, start_frame, frames, phase_ns, duty, valid_phase=0.0):
        self.source = source
        self.start_frame = start_frame
        words = []
        for number in range(start_frame, start_frame + frames):
            frame = source.frame(number)
            words += [(data, index == 0) for index, data in enumerate(frame)]
        self.times = valid_times(len(words), phase_ns, duty, valid_phase)
        self.words = words


def slice_events(stimulus, receiver, rng=None):
    """Run the slice clock side over a stimulus and time its FIFO writes onto core edges."""
    times = []
    items = []
    for time, (data, sof) in zip(stimulus.times, stimulus.words):
        output = receiver.word(data, sof)
        if output is not None:
            times.append(time + SLICE_PIPELINE * SLICE_PERIOD_NS)
            items.append(output)
    edges = write_edges(times, rng)
    return [(edge, ts, j, data, report)
            for edge, (ts, j, data, report) in zip(edges, items)]


def simulate(slot_map, frames=60, start_frame=0, line_rate=False, skew_ns=(0, 0, 0, 0), seed=1,
             cm=None, bad_crc=(), bad_fas=None, ready=None, ob_depth=12, k=2, stagger=False):
    rng = random.Random(seed)
    duty = LINE_DUTY if line_rate else 1.0
    events = []
    receivers = []
    for s in range(SLICES):
        source = SliceSource(s, slot_map, cm=cm, bad_crc=bad_crc, bad_fas=(bad_fas or {}).get(s, ()))
        phase = rng.uniform(0, SLICE_PERIOD_NS) + max(skew_ns) - skew_ns[s]
        stimulus = Stimulus(source, start_frame, frames, phase, duty, rng.random())
        receiver = SliceReceiver(slot_map.expected_msi(s))
        events.append(slice_events(stimulus, receiver, rng))
        receivers.append(receiver)
    core = Core(slot_map, events, ob_depth=ob_depth, k=k, ready=ready, record=True, stagger=stagger)
    core.run(min(e[-1][0] for e in events) if all(events) else 0)
    return core, receivers


def expected_words(slot_map, client, multiframe, cm):
    slots = [divmod(n, SLOTS) for n in slot_map.slots(client)]
    words = []
    for j in range(ROUNDS):
        if gmp_data(j, cm):
            words += [payload_word(s, ts, multiframe, j) for s, ts in slots]
    return words


def check_outputs(core, slot_map, cm=None):
    """Per client: each multiframe delivered, as complete, cut short by a squelch or overrun, or wrong."""
    cm = cm or (lambda client, multiframe: slot_map.cm_of(client))
    delivered = {}
    for port, outputs in enumerate(core.outputs):
        for item in outputs:
            client, data = item[1], item[2]
            if client // CLIENTS_PER_PORT != port:
                return {'error': 'client %d on port %d' % (client, port)}
            delivered.setdefault(client, []).append(data)
    report = {}
    for client, words in delivered.items():
        groups = []
        for data in words:
            fields = payload_fields(data)
            multiframe = None if fields is None else fields[2]
            if not groups or groups[-1][0] != multiframe:
                groups.append((multiframe, []))
            groups[-1][1].append(data)
        complete, cut, error = [], [], None
        for index, (multiframe, chunk) in enumerate(groups):
            if multiframe is None:
                error = 'not a data word: %032x' % chunk[0]
                break
            expected = expected_words(slot_map, client, multiframe, cm(client, multiframe))
            if chunk != expected[:len(chunk)]:
                bad = next(i for i, (a, b) in enumerate(zip(chunk, expected)) if a != b)
                error = 'multiframe %d word %d: got %032x expected %032x' % (
                    multiframe, bad, chunk[bad], expected[bad])
                break
            if len(chunk) == len(expected):
                complete.append((multiframe, len(chunk)))
            elif index < len(groups) - 1:
                cut.append((multiframe, len(chunk)))
        report[client] = {'first_multiframe': groups[0][0], 'complete': complete, 'cut': cut,
                          'words': len(words), 'error': error}
    return report
