import math

from .arith import WORDS_PER_FRAME, MF_FRAMES, SLICE_PERIOD_NS, CORE_PERIOD_NS, payload_index, tag

# slice clock edge to bank write: two synchronizer flops, the FIFO read register, the bank writer
SYNC_EDGES = 3
# a write pointer change this close before a core edge may be missed by the first synchronizer flop
METASTABLE_NS = 0.05


def valid_times(count, phase_ns, duty, valid_phase):
    """Times of `count` valid words on a slice clock of the given phase and valid duty."""
    times = []
    accumulator = valid_phase
    k = 0
    while len(times) < count:
        accumulator += duty
        if accumulator >= 1.0:
            accumulator -= 1.0
            times.append(phase_ns + k * SLICE_PERIOD_NS)
        k += 1
    return times


def write_edges(times, rng=None, core_ns=CORE_PERIOD_NS):
    """Core edge at which the bank writer stores each word, one word per core cycle at most."""
    edges = []
    last = -1
    for time in times:
        capture = math.ceil(time / core_ns)
        if rng is not None and capture * core_ns - time < METASTABLE_NS and rng.random() < 0.5:
            capture += 1
        edge = max(capture + SYNC_EDGES, last + 1)
        edges.append(edge)
        last = edge
    return edges


def tagged_positions(start_frame, frames):
    """(ts, j) of every word of the frames in order; None for overhead words."""
    tags = []
    for frame in range(start_frame, start_frame + frames):
        omfi = frame % MF_FRAMES
        for word in range(WORDS_PER_FRAME):
            p = payload_index(word)
            tags.append(None if p is None else tag(omfi, p))
    return tags


def sweep_events(start_frame, frames, phase_ns, duty, valid_phase, rng, core_ns=CORE_PERIOD_NS):
    """Bank write events (edge, ts, j, data, jc) of a slice that is in multiframe from its first word."""
    tags = tagged_positions(start_frame, frames)
    times = valid_times(len(tags), phase_ns, duty, valid_phase)
    edges = write_edges(times, rng, core_ns)
    return [(edge, item[0], item[1], None, None) for edge, item in zip(edges, tags) if item is not None]


def round_ns(duty):
    """Time between rounds of one slice, in ns."""
    return 20.0 * WORDS_PER_FRAME / (WORDS_PER_FRAME - 4) * SLICE_PERIOD_NS / duty
