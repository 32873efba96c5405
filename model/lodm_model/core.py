from collections import deque

from .arith import (SLICES, SLOTS, PORTS, ROUNDS, HALF_ROUNDS, OVERRUN_LEAD,
                    gmp_step)

# The engines pick in an order of their own. The lag of an engine is its distance behind the slices of its gating
# set in words (rounds behind the slice furthest behind, times 20, plus the words of that slice's next round).
# Every FLOOR_CYCLES the least lag of each engine over them is compared with that of the first engine, and an
# engine more than FRONT_MARGIN_WORDS further behind moves to the front.
FLOOR_CYCLES = 32
FRONT_MARGIN_WORDS = 20
# Previous scheduler: an engine urgent once its lag stayed above FLOOR_WORDS for HOLD_CYCLES moves to the front,
# and is urgent until its lag is back at CLEAR_WORDS.
FLOOR_WORDS = 30
HOLD_CYCLES = 32
CLEAR_WORDS = 20
# A round opens once the slices have published the round before it, and a word of the round that a slice is
# writing is picked only once written, as the scheduler sees the writes READY_DELAY cycles late.
READY_DELAY = 3
# Former schedulers: an engine urgent at URGENT_LEAD rounds behind its newest slice until URGENT_CLEAR, and one
# urgent engine promoted ahead of the engine order, displaced by another urgent one PROMOTE_MARGIN rounds behind.
URGENT_LEAD = 3
URGENT_CLEAR = 1
PROMOTE_MARGIN = 2
# A lead of OVERRUN_LEAD overruns once the slice has written LATE_WORDS words of its next round.
LATE_WORDS = 14

OB_DEPTH = 12
K = 2
STALL_TIMEOUT = 64
# a credit returned at a port transfer can be spent two steps later (credit register, then count)
CREDIT_DELAY = 2
# The engine pipeline of the RTL, in core cycles. A round published at edge t opens the gate for an
# operation at t + GATE_DELAY (published round register, difference, window, round open). The operation
# reaches the expander OPERATION_DELAY later (stage, result, operation queue), and its requests can be
# picked REQUEST_DELAY after they take their credit (request register, queue head). The overrun compare
# sees a published round OVERRUN_DELAY after it, against the oldest read of the previous cycle.
GATE_DELAY = 5
OPERATION_DELAY = 4
REQUEST_DELAY = 2
OVERRUN_DELAY = 3
# operations issued and not yet taken by the expander
OPERATION_DEPTH = 4


class Client:
    __slots__ = ('number', 'slots', 'slices', 'last', 'cm', 'next_cm', 'acc', 'jc_valid', 'released')

    def __init__(self, number, slots, cm=None):
        self.number = number
        self.slots = slots
        self.slices = sorted({s for s, _ in slots})
        self.last = SLOTS * slots[-1][0] + slots[-1][1]
        self.cm = cm or 0
        self.next_cm = cm or 0
        self.acc = 0
        self.jc_valid = cm is not None
        self.released = False


class Engine:
    def __init__(self, port, entries, ob_depth, preset_cm):
        self.port = port
        self.clients = [Client(number, slots, preset_cm.get(number) if preset_cm else None)
                        for number, slots in entries]
        self.slices = sorted({s for client in self.clients for s in client.slices})
        self.state = 'resync'
        self.target = ROUNDS - 1
        self.round = 0
        self.index = 0
        self.op_queue = deque()
        self.op_pipe = deque()
        self.op_slot = 0
        self.expanding = []
        self.turn = 0
        self.request_pipe = deque()
        self.queue = []
        self.credits = ob_depth
        self.jc_pending = deque()
        self.granted_prev = None
        self.granted_now = None
        # statistics
        self.overruns = 0
        self.first_overrun = None
        self.worst_lead = -99
        self.worst_words = -999
        self.worst_gate_lag = -99
        self.worst_wait = 0
        self.jc_errors = 0
        self.requests = 0


class Writer:
    """Core side of one slice: bank writes, published round, live state."""

    def __init__(self, index, events):
        self.index = index
        self.events = events
        self.pointer = 0
        self.last_abs = None
        self.expect = None
        self.run_start = None
        self.published = -10 ** 6
        self.history = deque([-10 ** 6] * (GATE_DELAY + 1), maxlen=GATE_DELAY + 1)
        # words written of the round after the published one
        self.position = 0
        self.position_history = deque([0] * (GATE_DELAY + 1), maxlen=GATE_DELAY + 1)
        self.live = False
        self.last_complete = 0
        self.enabled = True


class Core:
    def __init__(self, slot_map, slice_events, ob_depth=OB_DEPTH, k=K, rotate=False,
                 ready=None, preset_cm=None, record=False, window=0, stagger=False, interleave=True,
                 urgent_lead=URGENT_LEAD, urgent_clear=URGENT_CLEAR, rank='order', lead_floor=0,
                 promote_margin=PROMOTE_MARGIN, late_words=LATE_WORDS, floor_words=FLOOR_WORDS,
                 hold_cycles=HOLD_CYCLES, clear_words=CLEAR_WORDS, cut=True, front_margin=FRONT_MARGIN_WORDS):
        self.slot_map = slot_map
        self.ob_depth = ob_depth
        self.k = k
        self.rotate = rotate
        self.stagger = stagger
        # interleave: the expander takes two operations of one round at once and alternates their requests
        self.interleave = interleave
        # rank 'order': engines pick in a kept order. Every FLOOR_CYCLES an engine whose least lag over them is
        # more than front_margin words beyond the first engine's moves to the front, on equal moves the lower
        # engine first. With front_margin None, an engine whose lag stays above floor_words for hold_cycles
        # moves to the front instead, and is urgent until its lag is clear_words or less.
        # rank 'promote': one urgent engine at a lead of urgent_lead or more is promoted ahead of the engine
        # order, and another urgent engine displaces it at promote_margin rounds further behind. rank 'round':
        # urgent engines rank by the round of their oldest candidate, then engine order, ahead of the others,
        # which rank by engine order alone (urgent_lead 0: every engine urgent). rank 'lead' ranks every engine
        # by its lead, at least lead_floor, then engine order. An engine turns urgent at a lead of urgent_lead
        # and stays so until its lead is urgent_clear or less (None: only while at urgent_lead).
        # late_words: a lead of OVERRUN_LEAD overruns once that many words of the slice's next round are
        # written (None: at once).
        self.urgent_lead = urgent_lead
        self.urgent_clear = urgent_clear
        self.urgent_state = [False] * PORTS
        self.rank = rank
        self.lead_floor = lead_floor
        self.promote_margin = promote_margin
        self.promoted = None
        self.floor_words = floor_words
        self.hold_cycles = hold_cycles
        self.clear_words = clear_words
        self.above_count = [0] * PORTS
        self.front_margin = front_margin
        self.lag_least = [None] * PORTS
        self.lag_floor = [0] * PORTS
        # cut: rounds open while the slices write them (False: once published)
        self.cut = cut
        self.order = list(range(PORTS))
        self.order_urgent = [False] * PORTS
        self.late_words = late_words
        # window > 0: any of the first `window` requests may be picked, and the output buffer
        # restores queue order from an entry reserved with the credit
        self.window = window
        self.reserved = [{} for _ in range(PORTS)]
        self.head = [0] * PORTS
        self.tail = [0] * PORTS
        self.ready = ready
        self.record = record
        lists = slot_map.engine_lists()
        self.engines = [Engine(p, lists[p] or [], ob_depth, preset_cm) for p in range(PORTS)]
        self.refused = [lists[p] is None for p in range(PORTS)]
        self.client_of_slot = {}
        for engine in self.engines:
            for client in engine.clients:
                for s, ts in client.slots:
                    self.client_of_slot[SLOTS * s + ts] = (engine, client)
        self.writers = [Writer(s, slice_events[s]) for s in range(SLICES)]
        self.banks = [[None] * 128 for _ in range(2 * SLICES)]
        self.obs = [deque() for _ in range(PORTS)]
        self.in_flight = deque()
        self.returns = deque()
        self.rotation = 0
        self.outputs = [[] for _ in range(PORTS)]
        self.sent = [0] * PORTS
        self.worst_pick_to_port = [0] * PORTS
        self.corrupt_reads = 0
        self.collisions = 0
        self.step_count = 0

    # SLICE WRITERS
    def unwrap(self, writer, j):
        reference = writer.last_abs
        if reference is None:
            known = [w.last_abs for w in self.writers if w.last_abs is not None]
            if not known:
                return j
            reference = max(known)
        delta = (j - reference) % ROUNDS
        if delta >= HALF_ROUNDS:
            delta -= ROUNDS
        return reference + delta

    def apply_writes(self, t):
        for writer in self.writers:
            events = writer.events
            while writer.pointer < len(events) and events[writer.pointer][0] <= t:
                edge, ts, j, data, jc = events[writer.pointer]
                writer.pointer += 1
                self.write_word(writer, edge, ts, j, data, jc)
            if writer.live and t - writer.last_complete > STALL_TIMEOUT:
                self.set_live(writer, False)

    def write_word(self, writer, edge, ts, j, data, jc):
        absolute = self.unwrap(writer, j)
        writer.last_abs = absolute
        s = writer.index
        self.banks[2 * s + (j & 1)][((j >> 1) & 3) << 5 | ts] = (absolute, ts, data, edge)
        if writer.expect != (absolute, ts):
            if writer.live:
                self.set_live(writer, False)
            writer.run_start = None
        if ts == 0 and writer.run_start is None:
            writer.run_start = absolute
        writer.expect = (absolute, ts + 1) if ts < SLOTS - 1 else (absolute + 1, 0)
        following = writer.run_start is not None and absolute == writer.published + 1
        writer.position = ts + 1 if following and ts < SLOTS - 1 else 0
        if ts == SLOTS - 1 and writer.run_start is not None and writer.run_start <= absolute:
            writer.published = absolute
            writer.last_complete = edge
            if not writer.live and writer.enabled:
                self.set_live(writer, True)
        if jc is not None:
            self.route_jc(s, jc[0], jc[1:])

    def set_live(self, writer, live):
        writer.live = live
        if live:
            return
        writer.run_start = None
        for engine in self.engines:
            for client in engine.clients:
                if writer.index in client.slices:
                    client.released = False
                    client.jc_valid = False

    def route_jc(self, s, ts, report):
        n = SLOTS * s + ts
        found = self.client_of_slot.get(n)
        if found is None:
            return
        engine, client = found
        if client.last == n:
            engine.jc_pending.append((client, report[0], report[1]))

    # ENGINE HELPERS
    def gate(self, engine):
        return [s for s in engine.slices if self.writers[s].live]

    def seen(self, writer, delay):
        # published round as a register chain of the given length shows it
        return writer.history[-1 - delay]

    def oldest_read(self, engine):
        oldest = engine.round
        if engine.op_pipe:
            oldest = min(oldest, engine.op_pipe[0][1])
        if engine.op_queue:
            oldest = min(oldest, engine.op_queue[0][1])
        for item in engine.expanding:
            oldest = min(oldest, item[1])
        if engine.request_pipe:
            oldest = min(oldest, engine.request_pipe[0][1][3])
        if engine.queue:
            oldest = min(oldest, engine.queue[0][3])
        if engine.granted_prev is not None:
            oldest = min(oldest, engine.granted_prev)
        return oldest

    def overrun(self, engine, t, newest):
        engine.overruns += 1
        if engine.first_overrun is None:
            engine.first_overrun = t
        engine.credits += len(engine.queue)
        for request in engine.queue:
            self.reserved[engine.port][request[7]] = None
        engine.credits += len(engine.request_pipe)
        engine.queue = []
        engine.request_pipe.clear()
        engine.op_queue.clear()
        engine.op_pipe.clear()
        engine.op_slot = 0
        engine.expanding = []
        for client in engine.clients:
            client.released = False
        self.resync(engine, newest)

    def resync(self, engine, newest):
        engine.state = 'resync'
        engine.target = newest + 1 + (ROUNDS - 1 - (newest + 1)) % ROUNDS

    # ONE CORE CYCLE: STEP t COMPUTES EDGE t + 1
    def step(self, t):
        self.apply_writes(t)
        writers = self.writers
        engines = self.engines
        for writer in writers:
            writer.history.append(writer.published)
            writer.position_history.append(writer.position)
        for engine in engines:
            while engine.op_pipe and engine.op_pipe[0][2] <= t:
                engine.op_queue.append(engine.op_pipe.popleft()[:2])
            while engine.request_pipe and engine.request_pipe[0][0] <= t:
                engine.queue.append(engine.request_pipe.popleft()[1])

        # port transfers
        for p in range(PORTS):
            ob = self.obs[p]
            if self.window:
                reserved = self.reserved[p]
                while self.head[p] in reserved and reserved[self.head[p]] is None:
                    del reserved[self.head[p]]
                    self.head[p] += 1
                if self.head[p] in reserved:
                    ob.append(reserved.pop(self.head[p]))
                    self.head[p] += 1
            if ob and (self.ready is None or self.ready(p, t)):
                word = ob.popleft()
                self.sent[p] += 1
                if t - word[6] > self.worst_pick_to_port[p]:
                    self.worst_pick_to_port[p] = t - word[6]
                if self.record:
                    self.outputs[p].append((t + 1,) + word)
                self.returns.append((t + CREDIT_DELAY, p))

        # output buffer writes
        in_flight = self.in_flight
        while in_flight and in_flight[0][0] <= t:
            _, p, word, sequence = in_flight.popleft()
            if self.window:
                self.reserved[p][sequence] = word
            else:
                self.obs[p].append(word)

        # macro reads of the grants made last step
        for engine in engines:
            request = engine.granted_now
            engine.granted_now = None
            engine.granted_prev = None if request is None else request[3]
            if request is not None:
                self.read(engine, request, t)

        # credit returns
        returns = self.returns
        while returns and returns[0][0] <= t:
            _, p = returns.popleft()
            engines[p].credits += 1

        # overrun check
        for engine in engines:
            if engine.state != 'run':
                self.urgent_state[engine.port] = False
                self.above_count[engine.port] = 0
                continue
            gate = self.gate(engine)
            if not gate:
                self.urgent_state[engine.port] = False
                self.above_count[engine.port] = 0
                continue
            published = [self.seen(writers[s], OVERRUN_DELAY) for s in gate]
            oldest = self.oldest_read(engine)
            lead = max(published) - oldest
            if self.rank != 'order' and lead >= self.urgent_lead:
                self.urgent_state[engine.port] = True
            elif self.rank != 'order' and self.urgent_clear is not None and lead <= self.urgent_clear:
                self.urgent_state[engine.port] = False
            if lead > engine.worst_lead:
                engine.worst_lead = lead
            lag = min(published) - oldest
            if lag > engine.worst_gate_lag:
                engine.worst_gate_lag = lag
            # lead in words: rounds ahead times 20 plus the words of the slice's next round
            words = [(self.seen(writers[s], OVERRUN_DELAY) - oldest) * SLOTS
                     + writers[s].position_history[-1 - OVERRUN_DELAY] for s in gate]
            if self.rank == 'order' and self.front_margin is not None:
                lag = min(words)
                least = self.lag_least[engine.port]
                self.lag_least[engine.port] = lag if least is None else min(least, lag)
            elif self.rank == 'order':
                lag = min(words)
                count = self.above_count[engine.port] + 1 if lag > self.floor_words else 0
                self.above_count[engine.port] = count
                if count >= self.hold_cycles:
                    self.urgent_state[engine.port] = True
                elif lag <= self.clear_words:
                    self.urgent_state[engine.port] = False
            if max(words) > engine.worst_words:
                engine.worst_words = max(words)
            if self.late_words is None:
                over = lead >= OVERRUN_LEAD
            else:
                over = max(words) >= OVERRUN_LEAD * SLOTS + self.late_words
            if over:
                self.overrun(engine, t, max(published))

        self.schedule(t)

        for engine in engines:
            self.expand(engine, t)
            self.operate(engine, t)
        self.step_count = t + 1

    def read(self, engine, request, t):
        client, s, ts, r, bank, address, _, sequence = request
        stored = self.banks[bank][address]
        ok = stored is not None and stored[0] == r and stored[1] == ts
        writer = self.writers[s]
        if writer.pointer < len(writer.events):
            edge, next_ts, next_j = writer.events[writer.pointer][:3]
            if edge == t + 1 and 2 * s + (next_j & 1) == bank and (((next_j >> 1) & 3) << 5 | next_ts) == address:
                self.collisions += 1
                ok = False
        if not ok:
            self.corrupt_reads += 1
        data = stored[2] if stored is not None else None
        self.in_flight.append((t + 2, engine.port, (client.number, data, r, s, ts, ok, t), sequence))

    # SCHEDULER
    def schedule(self, t):
        ranked = []
        if self.rank == 'promote':
            self.promote()
        if self.rank == 'order' and self.front_margin is not None:
            if t % FLOOR_CYCLES == FLOOR_CYCLES - 1:
                self.move_to_front()
        elif self.rank == 'order':
            self.reorder()
        for engine in self.engines:
            if not engine.queue:
                continue
            candidates = []
            seen = set()
            for request in engine.queue:
                if self.window:
                    candidates.append(request)
                    if len(candidates) == self.window:
                        break
                    continue
                number = request[0].number
                if number not in seen:
                    seen.add(number)
                    candidates.append(request)
                    if len(candidates) == self.k:
                        break
            if self.cut:
                candidates = [request for request in candidates if self.written(request)]
            order = (engine.port - self.rotation) % PORTS if self.rotate else engine.port
            if self.rank == 'order':
                ranked.append((self.order.index(engine.port), engine, candidates))
            elif self.rank == 'promote':
                ranked.append(((0 if engine.port == self.promoted else 1, order), engine, candidates))
            elif self.rank == 'lead':
                ranked.append(((-max(self.lead(engine), self.lead_floor), order), engine, candidates))
            elif self.urgent(engine):
                ranked.append(((0, candidates[0][3], order), engine, candidates))
            else:
                ranked.append(((1, 0, order), engine, candidates))
        if self.rotate:
            self.rotation = (self.rotation + 1) % PORTS
        ranked.sort(key=lambda item: item[0])
        busy = set()
        for _, engine, candidates in ranked:
            for request in candidates:
                if request[4] not in busy:
                    busy.add(request[4])
                    engine.queue.remove(request)
                    if self.cut and not request[0].released:
                        # a squelched client's word is dropped: no read, and its credit comes back
                        engine.credits += 1
                        self.reserved[engine.port][request[7]] = None
                        break
                    engine.granted_now = request
                    wait = t - request[6] - 1
                    if wait > engine.worst_wait:
                        engine.worst_wait = wait
                    break

    def written(self, request):
        # a word not written of a slice that is not live is taken, and dropped since its client is squelched
        s, ts, r = request[1], request[2], request[3]
        writer = self.writers[s]
        published = self.seen(writer, READY_DELAY)
        written = r <= published or (r == published + 1 and ts < writer.position_history[-1 - READY_DELAY])
        return written or not writer.live

    def move_to_front(self):
        # an engine that is not running or has no gating slice counts as no lag
        self.lag_floor = [least if least is not None else 0 for least in self.lag_least]
        self.lag_least = [None] * PORTS
        first = self.order[0]
        moved = [p for p in range(PORTS)
                 if p != first and self.lag_floor[p] > self.lag_floor[first] + self.front_margin]
        if moved:
            self.order = moved + [p for p in self.order if p not in moved]

    def reorder(self):
        # engines that turned urgent move to the front, the lowest first
        for p in reversed(range(PORTS)):
            if self.urgent_state[p] and not self.order_urgent[p]:
                self.order.remove(p)
                self.order.insert(0, p)
        self.order_urgent = list(self.urgent_state)

    def promote(self):
        leads = [self.lead(engine) for engine in self.engines]
        promoted = self.promoted
        if promoted is not None and not self.urgent_state[promoted]:
            promoted = None
        best = None
        for p in range(PORTS):
            if self.urgent_state[p] and leads[p] >= self.urgent_lead and (best is None or leads[p] > leads[best]):
                best = p
        if best is not None and (promoted is None or leads[best] >= leads[promoted] + self.promote_margin):
            promoted = best
        self.promoted = promoted

    def lead(self, engine):
        gate = self.gate(engine)
        if engine.state != 'run' or not gate:
            return 0
        newest = max(self.seen(self.writers[s], OVERRUN_DELAY) for s in gate)
        return newest - self.oldest_read(engine)

    def urgent(self, engine):
        gate = self.gate(engine)
        if engine.state != 'run' or not gate:
            return self.urgent_lead == 0
        if self.urgent_clear is None:
            return self.lead(engine) >= self.urgent_lead
        return self.urgent_state[engine.port]

    # REQUEST EXPANSION
    def expand(self, engine, t):
        if self.interleave:
            self.expand_two(engine, t)
            return
        if not engine.op_queue or engine.credits <= 0:
            return
        client, r = engine.op_queue[0]
        s, ts = client.slots[engine.op_slot]
        self.issue(engine, client, r, s, ts, t)
        engine.op_slot += 1
        if engine.op_slot == len(client.slots):
            engine.op_queue.popleft()
            engine.op_slot = 0

    def expand_two(self, engine, t):
        # engine.expanding holds up to two [client, round, next slot] of one round; requests alternate
        # between them, so the queue holds two clients and stays in round order
        while (len(engine.expanding) < 2 and engine.op_queue
               and (not engine.expanding or engine.op_queue[0][1] == engine.expanding[0][1])):
            client, r = engine.op_queue.popleft()
            engine.expanding.append([client, r, 0])
        if not engine.expanding or engine.credits <= 0:
            return
        index = engine.turn % len(engine.expanding)
        item = engine.expanding[index]
        client, r, slot = item
        s, ts = client.slots[slot]
        self.issue(engine, client, r, s, ts, t)
        item[2] += 1
        if item[2] == len(client.slots):
            del engine.expanding[index]
            engine.turn = index
        else:
            engine.turn = index + 1

    def issue(self, engine, client, r, s, ts, t):
        bank = 2 * s + (r & 1)
        address = ((r % ROUNDS >> 1) & 3) << 5 | ts
        engine.request_pipe.append((t + REQUEST_DELAY - 1, (client, s, ts, r, bank, address, t, self.tail[engine.port])))
        self.tail[engine.port] += 1
        engine.credits -= 1
        engine.requests += 1

    # CONTEXT OPERATIONS
    def operate(self, engine, t):
        if engine.jc_pending:
            client, cm, good = engine.jc_pending.popleft()
            if good:
                client.next_cm = cm
                # JC-valid is held clear while any slice of the client is not live
                client.jc_valid = all(self.writers[s].live for s in client.slices)
            else:
                engine.jc_errors += 1
            return

        gate = self.gate(engine)
        if engine.state == 'resync':
            if not gate:
                return
            newest = max(self.seen(self.writers[s], GATE_DELAY) for s in gate)
            if newest >= engine.target:
                engine.state = 'run'
                engine.round = engine.target + 1
                engine.index = 0
            else:
                return
        elif not gate:
            # nothing left to gate on: wait for the slices as after an overrun, without counting one
            self.resync(engine, engine.round)
            return

        waiting = len(engine.op_pipe) + len(engine.op_queue) - (1 if engine.op_queue and engine.op_slot else 0)
        if self.interleave:
            waiting = len(engine.op_pipe) + len(engine.op_queue)
        if waiting >= OPERATION_DEPTH:
            return
        if engine.index == len(engine.clients):
            engine.round += 1
            engine.index = 0
        r = engine.round
        # staggered gating: odd engines start a round one round later, so neighbours use opposite banks
        offset = engine.port & 1 if self.stagger else 0
        for s in gate:
            if self.seen(self.writers[s], GATE_DELAY) < r + offset - (1 if self.cut else 0):
                return
        j = r % ROUNDS
        clients = engine.clients
        while engine.index < len(clients):
            client = clients[engine.index]
            engine.index += 1
            if j == 0 and not client.released:
                client.released = (client.jc_valid
                                   and all(self.writers[s].live for s in client.slices))
            if not client.released:
                continue
            if j == 0:
                client.acc = 0
                client.cm = client.next_cm
            data, client.acc = gmp_step(client.acc, client.cm)
            if data:
                engine.op_pipe.append((client, r, t + OPERATION_DELAY))
            return

    def run(self, steps, start=0):
        for t in range(start, start + steps):
            self.step(t)
