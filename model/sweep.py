import argparse
import json
import multiprocessing
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lodm_model.arith import PORTS, SLICES, LINE_DUTY, SLICE_PERIOD_NS, CORE_PERIOD_NS
from lodm_model.core import Core
from lodm_model.slotmap import (SlotMap, random_map, three_port_map, stall_map, even_map, defect_map, single_map,
                                review_r2_map, r2_full_map, workload_map, port26_map, SLOT_COUNT)
from lodm_model.timing import sweep_events, round_ns

WORKERS = 6
START_FRAME = 19
FRAMES = 70
# label: K distinct clients, staggered gating, two expander lanes, ranking ('round': urgent engines by round,
# urgent lead 0 ranks every engine by round; 'lead': every engine by lead; 'promote': one urgent engine ahead of
# the engine order; 'order', the default: a kept order, to whose front an engine moves when its least lag over
# FLOOR_CYCLES is more than FRONT_MARGIN_WORDS beyond the first engine's, or with front_margin None when it turns
# urgent), rounds opened while
# the slices write them (cut, the default) or once published, urgent lead and the lead at which an engine is no
# longer urgent (None: below the urgent
# lead), and the words of the slice's next round from which a lead of 6 overruns (None: at once)
FORMER_OVERRUN = dict(late_words=None, cut=False)
SCHEDULERS = {
    'round order, staggered': dict(k=2, stagger=True, interleave=False, rank='round', urgent_lead=0, **FORMER_OVERRUN),
    'round order': dict(k=2, stagger=False, interleave=False, rank='round', urgent_lead=0, **FORMER_OVERRUN),
    'two lanes, round order': dict(k=2, stagger=False, interleave=True, rank='round', urgent_lead=0, **FORMER_OVERRUN),
    'two lanes, lead order': dict(k=2, stagger=False, interleave=True, rank='lead', lead_floor=1, **FORMER_OVERRUN),
    'two lanes, fixed order, urgent 4': dict(k=2, stagger=False, interleave=True, rank='round', urgent_lead=4,
                                             urgent_clear=None, **FORMER_OVERRUN),
    'two lanes, fixed order, urgent 3 to 1': dict(k=2, stagger=False, interleave=True, rank='round', urgent_lead=3,
                                                 urgent_clear=1, **FORMER_OVERRUN),
    'urgent 3 to 1, late overrun': dict(k=2, stagger=False, interleave=True, rank='round', urgent_lead=3,
                                        urgent_clear=1, cut=False),
    'promoted, former overrun': dict(k=2, stagger=False, interleave=True, rank='promote', **FORMER_OVERRUN),
    'promoted, late overrun': dict(k=2, stagger=False, interleave=True, rank='promote', cut=False),
    'moved to front, words as written': dict(k=2, stagger=False, interleave=True, front_margin=None),
    'moved to front by least lag': dict(k=2, stagger=False, interleave=True),
}
CHOSEN = 'moved to front by least lag'
FORMER = 'round order, staggered'
PREVIOUS = 'moved to front, words as written'
DUTIES = (0.975, 0.97, 0.965, 0.95)
SKEWS = (2, 3, 3.5, 4)
STALLS = (80, 100, 120)
SKEWED_STALLS = (20, 40, 60)
LOADED_STALLS = (80, 100)
STALL_START = 12000
# stalls a multiframe and more apart, in runs of about 4.4 multiframes
SERIES_GAP = 27000
SERIES_START = 20000
SERIES_FRAMES = 95
# two ports stalled together ten times, as the grade testbench's ready run does
PAIR_STALLS = (60, 90)
PAIR_GAP = 350


def slice_offsets(rng, skew, mode):
    if mode == 'one':
        return [skew, 0.0, 0.0, 0.0]
    if isinstance(mode, int):
        return [skew if s == mode else 0.0 for s in range(SLICES)]
    return [rng.uniform(0, skew) for _ in range(SLICES)]


def make_ready(rng, duty, stall, stall_port):
    if stall == 'windows':
        # ready low on (port, first cycle, length) windows
        windows = stall_port
        return lambda p, t: not any(p == q and a <= t < a + n for q, a, n in windows)
    if stall == 'pair':
        windows = []
        start = STALL_START
        for index in range(10):
            start += PAIR_GAP + 41 * index
            length = PAIR_STALLS[index % 2]
            windows.append((start, start + length))
            start += length
        return lambda p, t: not (p in stall_port and any(a <= t < b for a, b in windows))
    if stall:
        # ready low once for `stall` cycles on one port, or on every port
        return lambda p, t: not ((stall_port is None or p == stall_port) and STALL_START <= t < STALL_START + stall)
    if duty >= 1.0:
        return None
    return lambda p, t: rng.random() < duty


def run_case(job):
    rng = random.Random(job['seed'])
    slot_map = job['map']
    duty = job['duty']
    offsets = slice_offsets(rng, job['skew'], job.get('skew_mode', 'random'))
    events = []
    for s in range(SLICES):
        # a slice that is ahead by x rounds starts x rounds earlier on the common time line
        lead_ns = (job['skew'] - offsets[s]) * round_ns(duty)
        phase = rng.uniform(0, SLICE_PERIOD_NS) + lead_ns
        events.append(sweep_events(START_FRAME, job.get('frames', FRAMES), phase, duty, rng.random(), rng,
                                   job['core_ns']))
    preset = {client: 952 for client in slot_map.client_numbers()}
    ready = make_ready(random.Random(job['seed'] + 7), job.get('ready', 1.0), job.get('stall', 0),
                       job.get('stall_port'))
    scheduler = SCHEDULERS[job['label']]
    core = Core(slot_map, events, ob_depth=job['ob'], ready=ready, preset_cm=preset, **scheduler)
    core.run(min(e[-1][0] for e in events))
    ports = []
    for engine in core.engines:
        ports.append({
            'slots': len(slot_map.port_slots(engine.port)),
            'overruns': engine.overruns,
            'lead': engine.worst_lead,
            'words': engine.worst_words,
            'lag': engine.worst_gate_lag,
            'wait': engine.worst_wait,
            'sent': core.sent[engine.port],
            'requests': engine.requests,
            'pick_to_port': core.worst_pick_to_port[engine.port],
        })
    result = {key: value for key, value in job.items() if key != 'map'}
    result.update(name=slot_map.name, ports=ports, corrupt=core.corrupt_reads,
                  skew_rounds=max(offsets) - min(offsets), steps=core.step_count)
    return result


def twenty_map(rng, name):
    # 20 slots a port as one to four clients on random slots
    order = list(range(SLOT_COUNT))
    rng.shuffle(order)
    slot_map = SlotMap(name=name)
    for port in range(PORTS):
        port_slots = order[20 * port:20 * port + 20]
        numbers = rng.sample(range(32 * port, 32 * port + 32), 32)
        cuts = sorted(rng.sample(range(1, 20), rng.choice((1, 2, 3, 4)) - 1)) + [20]
        first = 0
        for index, cut in enumerate(cuts):
            slot_map.assign(numbers[index], sorted(port_slots[first:cut]))
            first = cut
    return slot_map


def three3_map():
    # three ports of 25 slots whose port 3 overran a 100-cycle stall with the engines in fixed order
    slot_map = SlotMap(name='three3')
    plan = {2: [4, 12, 20, 21, 37, 39, 44, 53, 59, 60, 65, 68], 4: [7, 9, 17, 25, 27, 28, 40, 54, 70],
            7: [6, 56, 66, 73], 34: [15, 19, 22, 23, 33, 45, 46, 51, 63], 36: [8, 16, 29, 30, 35, 42, 48, 58],
            38: [11, 13, 18, 38, 50, 57, 62, 72], 67: [2, 10, 34, 43, 74], 98: [24, 32, 49, 55, 61, 75, 78],
            100: [26, 52, 69, 76], 101: [0, 64, 67, 79], 105: [1, 3, 5, 14, 36, 47, 71, 77], 106: [31, 41]}
    for client, slots in plan.items():
        slot_map.assign(client, slots)
    return slot_map


def skew20_map():
    # 20 slots a port whose ports 2 and 3 overran 40-cycle stalls with one slice 3 rounds ahead
    slot_map = SlotMap(name='skew20')
    plan = {1: [6, 7, 37, 41, 43, 47, 51, 54, 67, 72], 4: [3, 5, 8, 11, 15, 23, 33, 53, 58, 69],
            33: [10, 18, 21, 55, 62, 63, 65], 36: [2, 9, 16, 40, 49, 60, 78], 39: [30, 31, 34, 38, 52, 75],
            65: [13, 17, 19, 20, 39, 44, 64, 70, 71, 74], 68: [0, 12, 25, 27, 29, 36, 48, 73, 76, 79],
            97: [4, 24, 26, 28, 32, 45, 46, 57, 59, 68], 100: [1, 14, 22, 35, 42, 50, 56, 61, 66, 77]}
    for client, slots in plan.items():
        slot_map.assign(client, slots)
    return slot_map


def trade_map():
    # ports 1 and 3 of 25 slots whose engines traded the promotion after a stall of port 1
    slot_map = SlotMap(name='trade')
    plan = {1: [7, 36, 51, 72], 2: [10], 34: [8, 12, 17, 37, 47, 52, 54, 61, 76],
            35: [2, 4, 11, 18, 22, 24, 26, 28, 43, 50, 55, 56, 62, 70, 71, 79], 67: [21, 29, 34, 46, 53, 60, 66, 68],
            69: [9, 16, 19, 25, 27, 31, 38, 45, 48, 49, 64, 65, 75], 70: [6, 30, 39, 44],
            98: [0, 5, 33, 57, 67, 69, 73], 102: [3, 23, 42, 77],
            105: [1, 13, 14, 15, 20, 32, 35, 40, 41, 58, 59, 63, 74, 78]}
    for client, slots in plan.items():
        slot_map.assign(client, slots)
    return slot_map


def skew25_map():
    # three ports of 25 slots whose port 1 overran after a 40-cycle stall of port 0 with slice 2 ahead
    slot_map = SlotMap(name='skew25')
    plan = {0: [1, 29, 31, 33, 34, 37, 56, 74], 4: [0, 12, 20, 25, 35, 36, 39, 44, 46, 58, 62, 72, 79],
            7: [14, 21, 75, 78], 33: [2, 3, 4, 5, 6, 8, 9, 10, 13, 17, 22, 24, 32, 41, 42, 48, 51, 52, 53, 57, 59,
                                      67, 68, 71, 73],
            67: [11, 30, 40, 49, 54, 55, 77], 69: [18, 26, 47, 76], 70: [16, 19, 27, 38, 43, 45, 63, 69, 70],
            74: [7, 15, 23, 61, 64]}
    for client, slots in plan.items():
        slot_map.assign(client, slots)
    return slot_map


def sweep_maps(count, seed):
    rng = random.Random(seed)
    maps = []
    for index in range(count):
        line = index % 3 == 2
        maps.append((random_map(rng, line_rate=line, name='%s%03d' % ('L' if line else 'F', index)), line))
    return maps


def three_port_maps(count, seed):
    rng = random.Random(seed)
    return [(three_port_map(rng, name='T%02d' % index), False) for index in range(count)]


def grade_ready_map():
    # the grade testbench's ready run: ports of 20, 19, 12 and 20 slots, engines 0, 1 and 3 on slices 0 and 2
    slot_map = SlotMap(name='ready')
    for client, s, first, count in ((0, 0, 0, 5), (0, 2, 0, 11), (12, 1, 0, 4), (33, 0, 10, 10), (33, 2, 11, 9),
                                    (64, 1, 4, 12), (100, 0, 5, 5), (100, 3, 0, 11), (101, 1, 16, 4)):
        slot_map.assign(client, [20 * s + ts for ts in range(first, first + count)])
    return slot_map


def named_maps():
    return [(review_r2_map(), False), (review_r2_map(), True), (r2_full_map(), False), (r2_full_map(), True),
            (workload_map(), False), (port26_map(), True), (defect_map(), False), (even_map(), False),
            (single_map(), False)]


def jobs_for(args):
    maps = sweep_maps(args.maps, args.seed)
    threes = three_port_maps(args.three, args.seed + 1)
    named = named_maps()
    jobs = []

    def add(group, slot_map, line, seed, label=CHOSEN, **extra):
        job = dict(group=group, map=slot_map, line=line, duty=LINE_DUTY if line else 1.0, skew=args.skew,
                   ob=12, label=label, seed=seed, core_ns=args.core_ns)
        job.update(extra)
        jobs.append(job)

    labels = [label for label in SCHEDULERS if label in args.schedulers]
    stalled = [label for label in (FORMER, PREVIOUS, CHOSEN) if label in labels]
    phased = [label for label in (PREVIOUS, CHOSEN) if label in labels]

    # scheduler comparison: random maps with random skew, three-port maps and named maps aligned
    for label in labels:
        for index, (slot_map, line) in enumerate(maps):
            add('sched', slot_map, line, 1000 + index, label=label)
        for index, (slot_map, line) in enumerate(threes + named):
            add('sched', slot_map, line, 1500 + index, label=label, skew=0.0)

    # one ready-low stall on one port: a 25-slot port of one to four clients aligned, and 20 slots a port
    # with slice 0 three rounds ahead
    for label in stalled:
        for port in range(PORTS):
            for clients in (1, 4):
                for stall in STALLS:
                    add('stall', stall_map(port, clients), False, 2000 + port, label=label, skew=0.0,
                        stall=stall, stall_port=port)
            for stall in SKEWED_STALLS:
                add('stall', even_map(), False, 2100 + port, label=label, skew=3.0, skew_mode='one',
                    stall=stall, stall_port=port)
        # the other ports loaded too: every 25-slot port of the first 8 three-port maps
        for index, (slot_map, line) in enumerate(threes[:8] + [(single_map(), False)]):
            for port in range(PORTS):
                if len(slot_map.port_slots(port)) == 25:
                    for stall in LOADED_STALLS:
                        add('loaded', slot_map, line, 2200 + index, label=label, skew=0.0, stall=stall,
                            stall_port=port)
        # ports 0 and 3 of the grade testbench's ready map stalled together
        for seed in range(4):
            add('pair', grade_ready_map(), False, 2300 + seed, label=label, skew=0.0, stall='pair',
                stall_port=(0, 3))

    # stalls at every phase of a round: a 100-cycle stall on each 25-slot port of 16 further three-port maps and
    # of the two named three-port maps, and 40-cycle stalls on each port in turn with one slice 3 rounds ahead
    # stall lengths are kept as times at another core clock
    scale = CORE_PERIOD_NS / args.core_ns
    long_stall, short_stall = round(100 * scale), round(40 * scale)
    phase_rng = random.Random(args.seed + 35)
    loaded = [three_port_map(phase_rng, name='P%02d' % index) for index in range(16)] + [single_map(), three3_map()]
    twenty = [twenty_map(phase_rng, 'W%02d' % index) for index in range(11)] + [skew20_map()]
    for label in phased:
        for index, slot_map in enumerate(loaded):
            for port in range(PORTS):
                if len(slot_map.port_slots(port)) == 25:
                    for repeat in range(2 if index >= 16 else 1):
                        start = STALL_START + phase_rng.randrange(26)
                        add('phase', slot_map, False, 2500 + index, label=label, skew=0.0, stall='windows',
                            stall_port=[(port, start, long_stall)], stall_cycles=100, phase_port=port)
        for index, slot_map in enumerate(twenty):
            offsets = (0, 7, 13, 19)
            windows = [(port, STALL_START + 6750 * port + offsets[(port + index) % 4], short_stall)
                       for port in range(PORTS)]
            add('phase', slot_map, False, 2600 + index, label=label, skew=3.0, skew_mode=index % SLICES,
                stall='windows', stall_port=windows, stall_cycles=40, phase_port=None)

    # single stalls a multiframe apart: 100 cycles on each 25-slot port in turn with aligned slices, and 40
    # cycles with one slice 3 rounds ahead, on 24 further three-port maps and the named maps trade and skew25
    series_rng = random.Random(args.seed + 38)
    series = [three_port_map(series_rng, name='S%02d' % index) for index in range(24)] + [trade_map(), skew25_map()]
    gap = round(SERIES_GAP * scale)
    for label in phased:
        for index, slot_map in enumerate(series):
            full = [port for port in range(PORTS) if len(slot_map.port_slots(port)) == 25]
            for skewed in (False, True):
                start = SERIES_START if skewed else STALL_START
                windows = [(port, start + gap * number + series_rng.randrange(26), short_stall if skewed else long_stall)
                           for number, port in enumerate(full)]
                mode = 2 if slot_map.name == 'skew25' else series_rng.randrange(SLICES)
                add('series', slot_map, False, 2700 + index, label=label, skew=3.0 if skewed else 0.0,
                    skew_mode=mode if skewed else 'one', stall='windows', stall_port=windows,
                    stall_cycles=40 if skewed else 100, frames=SERIES_FRAMES, phase_port=None)

    # ready duty on the fullest ports
    heavy = [(m, line) for m, line in maps if max(len(m.port_slots(p)) for p in range(PORTS)) >= 25][:8]
    heavy += [(workload_map(), False), (port26_map(), True)]
    for duty in DUTIES:
        for index, (slot_map, line) in enumerate(heavy):
            add('ready', slot_map, line, 3000 + index, ready=duty)

    # skew: slice 0 ahead of the others by a fixed amount
    skewed = maps[:12] + named[4:6]
    for skew in SKEWS:
        for index, (slot_map, line) in enumerate(skewed):
            add('skew', slot_map, line, 4000 + index, skew=skew, skew_mode='one')

    # 26 slots at one word per slice clock must overrun
    add('full26', port26_map(), False, 5000)
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--maps', type=int, default=48)
    parser.add_argument('--three', type=int, default=24, help='maps of three 25-slot ports')
    parser.add_argument('--seed', type=int, default=2024)
    parser.add_argument('--skew', type=float, default=3.0, help='random slice skew, rounds')
    parser.add_argument('--out', default='build/model/sweep.json')
    parser.add_argument('--workers', type=int, default=WORKERS)
    parser.add_argument('--core-ns', type=float, default=CORE_PERIOD_NS, help='core clock period')
    parser.add_argument('--schedulers', type=lambda text: text.split(';'), default=list(SCHEDULERS),
                        help='labels to run, separated by semicolons')
    parser.add_argument('--report', action='store_true', help='report the runs of --out again')
    parser.add_argument('--trace', help='print the lag of one random map over time, without skew')
    args = parser.parse_args()

    if args.trace:
        trace(args)
        return
    if args.report:
        with open(args.out) as handle:
            report(json.load(handle), args, 0.0)
        return

    jobs = jobs_for(args)
    start = time.time()
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.map(run_case, jobs, chunksize=4)
    os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
    with open(args.out, 'w') as handle:
        json.dump(results, handle, indent=0)
    report(results, args, time.time() - start)


def trace(args):
    found = [(m, line) for m, line in sweep_maps(args.maps, args.seed) + three_port_maps(args.three, args.seed + 1)
             + named_maps() if m.name == args.trace]
    slot_map, line = found[0]
    print(slot_map.describe())
    for label in (FORMER, CHOSEN):
        duty = LINE_DUTY if line else 1.0
        events = [sweep_events(START_FRAME, FRAMES, 0.3 * s, duty, 0.1 * s, None) for s in range(SLICES)]
        core = Core(slot_map, events, preset_cm={client: 952 for client in slot_map.client_numbers()},
                    **SCHEDULERS[label])
        start = None
        lags = []
        for t in range(min(e[-1][0] for e in events)):
            core.step(t)
            if start is None and core.engines[0].state == 'run':
                start = t
            if start is not None and (t - start) % 2580 == 0:
                lag = max(min(core.writers[s].published for s in core.gate(engine)) - core.oldest_read(engine)
                          for engine in core.engines if engine.state == 'run' and core.gate(engine))
                lags.append(lag)
        print('%s: lag every 100 rounds %s' % (label, ' '.join(map(str, lags))))
        for engine in core.engines:
            if engine.first_overrun is not None:
                print('  engine %d: first overrun after %.0f rounds' % (
                    engine.port, (engine.first_overrun - start) * CORE_PERIOD_NS / round_ns(duty)))


# REPORT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def summary(results):
    runs = len(results)
    failing = [r for r in results if any(p['overruns'] for p in r['ports'])]
    ports = [p for r in results for p in r['ports'] if p['slots']]
    lead = max(p['lead'] for p in ports)
    lag = max(p['lag'] for p in ports)
    wait = max(p['wait'] for p in ports)
    corrupt = sum(r['corrupt'] for r in results)
    return runs, failing, lead, lag, wait, corrupt


def report(results, args, seconds):
    print('sweep: %d runs, %d random maps, %d three-port maps and %d named, %d frames, %.0f s on %d workers'
          % (len(results), args.maps, args.three, len(named_maps()), FRAMES, seconds, args.workers))
    ns_per_round = round_ns(1.0)
    labels = [label for label in SCHEDULERS if any(r['label'] == label and r['group'] == 'sched' for r in results)]
    stalled = [label for label in SCHEDULERS if any(r['label'] == label and r['group'] == 'stall' for r in results)]
    phased = [label for label in SCHEDULERS if any(r['label'] == label and r['group'] == 'phase' for r in results)]
    print('core clock period %.4f ns' % args.core_ns)

    print('\nScheduler comparison (OB_DEPTH 12, ready high)\n')
    rows = []
    for label in labels:
        for kind in ('full', 'line', 'three', 'named'):
            group = [r for r in results if r['group'] == 'sched' and r['label'] == label and kind_of(r) == kind]
            runs, failing, lead, lag, wait, corrupt = summary(group)
            latency = max(p['pick_to_port'] for r in group for p in r['ports'])
            names = ' '.join(sorted({r['name'] for r in failing})[:6])
            rows.append((label, kind, runs, len(failing), lead, lag, wait, latency, corrupt, names))
    print(table(('scheduler', 'maps', 'runs', 'overrun', 'lead', 'lag', 'wait', 'latency', 'bad', 'failing maps'),
                rows))

    print('\nWorst lead / lag per port, ready high (rounds)\n')
    rows = []
    for label in labels:
        group = [r for r in results if r['group'] == 'sched' and r['label'] == label]
        cells = []
        for p in range(PORTS):
            ports = [r['ports'][p] for r in group if r['ports'][p]['slots'] and not r['ports'][p]['overruns']]
            cells.append('%d / %d' % (max(q['lead'] for q in ports), max(q['lag'] for q in ports)))
        rows.append((label,) + tuple(cells))
    print(table(('scheduler', 'port 0', 'port 1', 'port 2', 'port 3'), rows))

    print('\nOne ready-low stall on one port (OB_DEPTH 12): stalled ports that overran, and their worst lead\n')
    rows = []
    for label in stalled:
        for skew, stalls in ((0.0, STALLS), (3.0, SKEWED_STALLS)):
            for stall in stalls:
                cells = []
                for p in range(PORTS):
                    group = [r for r in results if r['group'] == 'stall' and r['label'] == label
                             and r['stall'] == stall and r['skew'] == skew and r['stall_port'] == p]
                    over = sum(1 for r in group if r['ports'][p]['overruns'])
                    cells.append('%d of %d, %d' % (over, len(group), max(r['ports'][p]['lead'] for r in group)))
                rows.append((label, '%g' % skew, stall) + tuple(cells))
    print(table(('scheduler', 'skew', 'cycles', 'port 0', 'port 1', 'port 2', 'port 3'), rows))

    print('\nOne ready-low stall on one 25-slot port of a three-port map, aligned slices\n')
    rows = []
    for label in stalled:
        for stall in LOADED_STALLS:
            cells = []
            for p in range(PORTS):
                group = [r for r in results if r['group'] == 'loaded' and r['label'] == label
                         and r['stall'] == stall and r['stall_port'] == p]
                over = sum(1 for r in group if r['ports'][p]['overruns'])
                worst = max((r['ports'][p]['lead'] for r in group), default='-')
                cells.append('%d of %d, %s' % (over, len(group), worst))
            others = sum(1 for r in results if r['group'] == 'loaded' and r['label'] == label and r['stall'] == stall
                         and any(q['overruns'] for i, q in enumerate(r['ports']) if i != r['stall_port']))
            failing = ' '.join(sorted({r['name'] for r in results if r['group'] == 'loaded' and r['label'] == label
                                       and r['stall'] == stall and any(q['overruns'] for q in r['ports'])}))
            rows.append((label, stall) + tuple(cells) + (others, failing))
    print(table(('scheduler', 'cycles', 'port 0', 'port 1', 'port 2', 'port 3', 'other ports', 'maps'), rows))

    print('\nStalls at every phase of a round: 100 cycles on one 25-slot port of a three-port map, and 40 cycles on '
          'each port in turn with one slice 3 rounds ahead, as times of the base grade at other clocks. Words: the worst lead in words (rounds times 20 plus the '
          'words of the next round), against %d for an overrun with the late rule and 120 without\n'
          % (120 + 14))
    rows = []
    for label in phased:
        for cycles in (100, 40):
            group = [r for r in results if r['group'] == 'phase' and r['label'] == label and r['stall_cycles'] == cycles]
            failing = [r for r in group if any(q['overruns'] for q in r['ports'])]
            others = sum(1 for r in failing if r['phase_port'] is not None
                         and any(q['overruns'] for i, q in enumerate(r['ports']) if i != r['phase_port']))
            words = max(q['words'] for r in group for q in r['ports'] if q['slots'])
            lead = max(q['lead'] for r in group for q in r['ports'] if q['slots'])
            names = ' '.join(sorted({r['name'] for r in failing})[:6])
            rows.append((label, cycles, len(group), len(failing), others, lead, words, names))
    print(table(('scheduler', 'cycles', 'runs', 'overrun', 'other ports', 'lead', 'words', 'failing maps'), rows))

    print('\nSingle stalls a multiframe apart on each 25-slot port in turn: 100 cycles with aligned slices and 40 cycles '
          'with one slice 3 rounds ahead, on 24 three-port maps and the maps trade and skew25\n')
    rows = []
    for label in phased:
        for cycles in (100, 40):
            group = [r for r in results if r['group'] == 'series' and r['label'] == label
                     and r['stall_cycles'] == cycles]
            if not group:
                continue
            failing = [r for r in group if any(q['overruns'] for q in r['ports'])]
            words = max(q['words'] for r in group for q in r['ports'] if q['slots'])
            names = ' '.join(sorted({r['name'] for r in failing})[:8])
            rows.append((label, cycles, len(group), len(failing), words, names))
    print(table(('scheduler', 'cycles', 'runs', 'overrun', 'words', 'failing maps'), rows))

    print('\nPorts 0 and 3 of the ready map stalled together ten times, 60 and 90 cycles\n')
    rows = []
    for label in stalled:
        group = [r for r in results if r['group'] == 'pair' and r['label'] == label]
        over = sum(1 for r in group if any(q['overruns'] for q in r['ports']))
        worst = ' '.join(str(max(r['ports'][p]['lead'] for r in group)) for p in range(PORTS))
        rows.append((label, len(group), over, worst))
    print(table(('scheduler', 'runs', 'overrun', 'lead per port'), rows))

    print('\nReady duty, random per cycle (%s, OB_DEPTH 12)\n' % CHOSEN)
    rows = []
    for duty in DUTIES:
        for slots, line in ((25, False), (26, True)):
            group = [r for r in results if r['group'] == 'ready' and r['ready'] == duty and r['line'] == line]
            failing = [p for r in group for p in r['ports'] if p['overruns'] and p['slots'] >= slots]
            worst = max((p['lead'] for r in group for p in r['ports'] if p['slots'] >= slots), default='-')
            rows.append((duty, slots, 'line' if line else 'full', len(group), len(failing), worst))
    print(table(('duty', 'slots', 'rate', 'runs', 'ports overrun', 'lead'), rows))

    print('\nSlice skew, slice 0 ahead of the others (%s, OB_DEPTH 12)\n' % CHOSEN)
    rows = []
    for skew in SKEWS:
        group = [r for r in results if r['group'] == 'skew' and r['skew'] == skew]
        runs, failing, lead, lag, wait, corrupt = summary(group)
        rows.append((skew, '%.0f' % (skew * ns_per_round), runs, len(failing), lead, lag, corrupt,
                     ' '.join(sorted({r['name'] for r in failing})[:6])))
    print(table(('rounds', 'ns', 'runs', 'overrun', 'lead', 'lag', 'bad', 'failing maps'), rows))

    for r in results:
        if r['group'] == 'full26':
            print('\n26 slots at one word per slice clock (%s): overruns per port %s'
                  % (CHOSEN, [p['overruns'] for p in r['ports']]))
    bad = sum(r['corrupt'] for r in results)
    print('reads of an overwritten or unwritten word, all runs: %d' % bad)


def kind_of(result):
    if result['name'].startswith('T'):
        return 'three'
    if result['name'][0] in 'FL' and result['name'][1:].isdigit():
        return 'line' if result['line'] else 'full'
    return 'named'


if __name__ == '__main__':
    main()
