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
from lodm_model.slotmap import (random_map, review_r2_map, r2_full_map, workload_map, port26_map)
from lodm_model.timing import sweep_events, round_ns

WORKERS = 4
START_FRAME = 19
FRAMES = 25
# label, K distinct clients, rotating ties, reorder window, staggered gating
SCHEDULERS = (('K=1', 1, False, 0, False), ('K=2', 2, False, 0, False), ('K=3', 3, False, 0, False),
              ('K=2 rotating', 2, True, 0, False), ('W=3 reorder', 0, False, 3, False),
              ('K=1 staggered', 1, False, 0, True), ('K=2 staggered', 2, False, 0, True),
              ('K=3 staggered', 3, False, 0, True))
CHOSEN = 'K=2'
OB_DEPTHS = (7, 8, 10, 11, 12)
DUTIES = (1.0, 0.99, 0.98, 0.975, 0.97, 0.965, 0.96, 0.955, 0.95, 0.945, 0.94)
SKEWS = (0, 1, 2, 3, 3.5, 4, 4.5, 5, 5.5, 6)
STALLS = (40, 60, 80, 100, 120, 140, 160)


def slice_offsets(rng, skew, mode):
    if mode == 'one':
        return [skew, 0.0, 0.0, 0.0]
    return [rng.uniform(0, skew) for _ in range(SLICES)]


def make_ready(rng, duty, stall):
    if stall:
        # ready low once for `stall` cycles, half a multiframe in
        return lambda p, t: not (12000 <= t < 12000 + stall)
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
        events.append(sweep_events(START_FRAME, job.get('frames', FRAMES), phase, duty, rng.random(), rng))
    preset = {client: 952 for client in slot_map.client_numbers()}
    ready = make_ready(random.Random(job['seed'] + 7), job.get('ready', 1.0), job.get('stall', 0))
    core = Core(slot_map, events, ob_depth=job['ob'], k=job['k'], rotate=job['rotate'],
                ready=ready, preset_cm=preset, window=job.get('window', 0),
                stagger=job.get('stagger', False))
    core.run(min(e[-1][0] for e in events))
    ports = []
    for engine in core.engines:
        ports.append({
            'slots': len(slot_map.port_slots(engine.port)),
            'overruns': engine.overruns,
            'lead': engine.worst_lead,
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


def sweep_maps(count, seed):
    rng = random.Random(seed)
    maps = []
    for index in range(count):
        line = index % 3 == 2
        maps.append((random_map(rng, line_rate=line, name='%s%03d' % ('L' if line else 'F', index)), line))
    return maps


def named_maps():
    return [(review_r2_map(), False), (review_r2_map(), True), (r2_full_map(), False), (r2_full_map(), True),
            (workload_map(), False), (port26_map(), True)]


def jobs_for(args):
    maps = sweep_maps(args.maps, args.seed)
    named = named_maps()
    jobs = []

    chosen = next(item for item in SCHEDULERS if item[0] == CHOSEN)

    def add(group, slot_map, line, seed, **extra):
        job = dict(group=group, map=slot_map, line=line, duty=LINE_DUTY if line else 1.0, skew=args.skew,
                   ob=12, label=CHOSEN, k=chosen[1], rotate=chosen[2], window=chosen[3], stagger=chosen[4],
                   seed=seed)
        job.update(extra)
        jobs.append(job)

    # scheduler comparison at the planned depth
    for label, k, rotate, window, stagger in SCHEDULERS:
        for index, (slot_map, line) in enumerate(maps + named):
            add('sched', slot_map, line, 1000 + index, k=k, rotate=rotate, window=window, stagger=stagger,
                label=label)

    # queue wait with credits out of the way
    for index, (slot_map, line) in enumerate(maps + named):
        add('wait', slot_map, line, 1000 + index, ob=64)

    # output buffer depth
    for depth in OB_DEPTHS[:-1]:
        for index, (slot_map, line) in enumerate(maps + named):
            add('depth', slot_map, line, 1000 + index, ob=depth)

    # ready duty on the fullest ports
    heavy = [(m, line) for m, line in maps if max(len(m.port_slots(p)) for p in range(PORTS)) >= 25][:8]
    heavy += [(workload_map(), False), (port26_map(), True)]
    for duty in DUTIES[1:]:
        for index, (slot_map, line) in enumerate(heavy):
            add('ready', slot_map, line, 2000 + index, ready=duty)
    for stall in STALLS:
        for skew in (0.0, args.skew):
            for index, (slot_map, line) in enumerate(heavy):
                add('stall', slot_map, line, 2000 + index, stall=stall, skew=skew)

    # skew: slice 0 ahead of the others by a fixed amount
    skewed = maps[:12] + named[4:]
    for skew in SKEWS:
        for index, (slot_map, line) in enumerate(skewed):
            add('skew', slot_map, line, 3000 + index, skew=skew, skew_mode='one')

    # 26 slots at one word per slice clock must overrun
    add('full26', port26_map(), False, 4000)
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--maps', type=int, default=150)
    parser.add_argument('--seed', type=int, default=2024)
    parser.add_argument('--skew', type=float, default=3.0, help='random slice skew, rounds')
    parser.add_argument('--out', default='build/model/sweep.json')
    parser.add_argument('--workers', type=int, default=WORKERS)
    parser.add_argument('--trace', help='print the lag of one random map over time, without skew')
    args = parser.parse_args()

    if args.trace:
        trace(args)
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
    slot_map, line = next((m, line) for m, line in sweep_maps(args.maps, args.seed) if m.name == args.trace)
    print(slot_map.describe())
    for label, k, rotate, window, stagger in SCHEDULERS:
        if label not in ('K=2', CHOSEN):
            continue
        duty = LINE_DUTY if line else 1.0
        events = [sweep_events(START_FRAME, 40, 0.3 * s, duty, 0.1 * s, None) for s in range(SLICES)]
        core = Core(slot_map, events, k=k, rotate=rotate, window=window, stagger=stagger,
                    preset_cm={client: 952 for client in slot_map.client_numbers()})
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
    print('sweep: %d runs, %d random maps and %d named, skew up to %.1f rounds, %.0f s on %d workers'
          % (len(results), args.maps, len(named_maps()), args.skew, seconds, args.workers))
    ns_per_round = round_ns(1.0)

    print('\nScheduler comparison (OB_DEPTH 12, ready high)\n')
    rows = []
    for label, _, _, _, _ in SCHEDULERS:
        for line in (False, True):
            group = [r for r in results if r['group'] == 'sched' and r['label'] == label and r['line'] == line]
            runs, failing, lead, lag, wait, corrupt = summary(group)
            latency = max(p['pick_to_port'] for r in group for p in r['ports'])
            names = ' '.join(sorted({r['name'] for r in failing})[:4])
            rows.append((label, 'line' if line else 'full', runs, len(failing), lead, lag, wait, latency, corrupt,
                         names))
    print(table(('scheduler', 'rate', 'maps', 'overrun', 'lead', 'lag', 'wait', 'latency', 'bad', 'failing maps'),
                rows))

    print('\nWorst lead / lag per port (rounds)\n')
    rows = []
    for label in ('K=2', CHOSEN):
        for line in (False, True):
            group = [r for r in results if r['group'] == 'sched' and r['label'] == label and r['line'] == line]
            cells = []
            for p in range(PORTS):
                ports = [r['ports'][p] for r in group if r['ports'][p]['slots']]
                cells.append('%d / %d' % (max(q['lead'] for q in ports), max(q['lag'] for q in ports)))
            rows.append((label, 'line' if line else 'full') + tuple(cells))
    print(table(('scheduler', 'rate', 'port 0', 'port 1', 'port 2', 'port 3'), rows))

    print('\nNamed maps: overruns / lead / wait per port\n')
    rows = []
    for r in results:
        if r['group'] == 'sched' and r['name'][0] not in 'FL' and r['label'] in ('K=2', 'K=2 rotating', CHOSEN):
            cells = ['%d/%d/%d' % (p['overruns'], p['lead'], p['wait']) if p['slots'] else '-' for p in r['ports']]
            rows.append((r['name'], 'line' if r['line'] else 'full', r['label']) + tuple(cells))
    print(table(('map', 'rate', 'scheduler', 'port 0', 'port 1', 'port 2', 'port 3'), rows))

    group = [r for r in results if r['group'] == 'wait']
    runs, failing, lead, lag, wait, corrupt = summary(group)
    print('\nQueue wait, %s, OB_DEPTH 64: worst %d cycles, overruns in %d of %d runs' % (CHOSEN, wait, len(failing), runs))

    print('\nOutput buffer depth (%s, ready high)\n' % CHOSEN)
    rows = []
    for depth in OB_DEPTHS:
        if depth == 12:
            group = [r for r in results if r['group'] == 'sched' and r['label'] == CHOSEN]
        else:
            group = [r for r in results if r['group'] == 'depth' and r['ob'] == depth]
        runs, failing, lead, lag, wait, corrupt = summary(group)
        rows.append((depth, runs, len(failing), lead, lag, wait, ' '.join(sorted({r['name'] for r in failing})[:5])))
    print(table(('OB_DEPTH', 'runs', 'overrun', 'lead', 'lag', 'wait', 'failing maps'), rows))

    print('\nReady duty, random per cycle (%s, OB_DEPTH 12)\n' % CHOSEN)
    rows = []
    for duty in DUTIES[1:]:
        for slots, line in ((25, False), (26, True)):
            group = [r for r in results if r['group'] == 'ready' and r['ready'] == duty and r['line'] == line]
            failing = [p for r in group for p in r['ports'] if p['overruns'] and p['slots'] >= slots]
            worst = max((p['lead'] for r in group for p in r['ports'] if p['slots'] >= slots), default='-')
            rows.append((duty, slots, 'line' if line else 'full', len(group), len(failing), worst))
    print(table(('duty', 'slots', 'rate', 'runs', 'ports overrun', 'lead'), rows))

    print('\nOne ready-low stall (%s, OB_DEPTH 12)\n' % CHOSEN)
    rows = []
    for stall in STALLS:
        for slots, line in ((25, False), (26, True)):
            cells = []
            for skew in (0.0, args.skew):
                group = [r for r in results if r['group'] == 'stall' and r['stall'] == stall and r['line'] == line
                         and r['skew'] == skew]
                failing = [p for r in group for p in r['ports'] if p['overruns'] and p['slots'] >= slots]
                worst = max((p['lead'] for r in group for p in r['ports'] if p['slots'] >= slots), default='-')
                cells += ['%d of %d' % (len(failing), len(group)), worst]
            rows.append((stall, slots, 'line' if line else 'full') + tuple(cells))
    print(table(('cycles', 'slots', 'rate', 'overrun, no skew', 'lead', 'overrun, skew', 'lead'), rows))

    print('\nSlice skew, slice 0 ahead of the others (%s, OB_DEPTH 12)\n' % CHOSEN)
    rows = []
    for skew in SKEWS:
        group = [r for r in results if r['group'] == 'skew' and r['skew'] == skew]
        runs, failing, lead, lag, wait, corrupt = summary(group)
        rows.append((skew, '%.0f' % (skew * ns_per_round), runs, len(failing), lead, lag, corrupt))
    print(table(('rounds', 'ns', 'runs', 'overrun', 'lead', 'lag', 'bad'), rows))

    for r in results:
        if r['group'] == 'full26':
            print('\n26 slots at one word per slice clock (%s): overruns per port %s'
                  % (CHOSEN, [p['overruns'] for p in r['ports']]))
    bad = sum(r['corrupt'] for r in results)
    print('reads of an overwritten or unwritten word, all runs: %d' % bad)


if __name__ == '__main__':
    main()
