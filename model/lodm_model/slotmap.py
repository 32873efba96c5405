from .arith import SLICES, SLOTS, PORTS, CLIENTS_PER_PORT, MAX_PORT_SLOTS, slot_of

SLOT_COUNT = SLICES * SLOTS


class SlotMap:
    """Slot n = 20 s + ts to client, client enables and Cm per client."""

    def __init__(self, clients=None, enabled=None, cm=None, name=''):
        self.clients = list(clients) if clients else [None] * SLOT_COUNT
        self.enabled = set(enabled) if enabled is not None else {c for c in self.clients if c is not None}
        self.cm = dict(cm) if cm else {}
        self.name = name

    def assign(self, client, slots):
        for n in slots:
            self.clients[n] = client
        self.enabled.add(client)

    def slots(self, client):
        return [n for n in range(SLOT_COUNT) if self.clients[n] == client]

    def client_numbers(self):
        return sorted({c for c in self.clients if c is not None})

    def cm_of(self, client):
        return self.cm.get(client, 952)

    def last_slot(self, client):
        slots = self.slots(client)
        return slots[-1] if slots else None

    def port_slots(self, port):
        return [n for n in range(SLOT_COUNT)
                if self.clients[n] is not None and self.clients[n] in self.enabled
                and self.clients[n] // CLIENTS_PER_PORT == port]

    def engine_lists(self):
        """Per engine: [(client, [(slice, ts), ...]), ...] in list order, or None when refused."""
        lists = []
        for port in range(PORTS):
            if len(self.port_slots(port)) > MAX_PORT_SLOTS:
                lists.append(None)
                continue
            entries = []
            for client in self.client_numbers():
                if client // CLIENTS_PER_PORT != port or client not in self.enabled:
                    continue
                entries.append((client, [slot_of(n) for n in self.slots(client)]))
            lists.append(entries)
        return lists

    def expected_msi(self, slice_index):
        msi = []
        for ts in range(SLOTS):
            client = self.clients[SLOTS * slice_index + ts]
            msi.append(0 if client is None else 0x80 | client)
        return msi

    def describe(self):
        lines = []
        for port in range(PORTS):
            parts = []
            for client in self.client_numbers():
                if client // CLIENTS_PER_PORT == port:
                    slots = ' '.join('%d.%d' % (n // SLOTS, n % SLOTS) for n in self.slots(client))
                    parts.append('c%d[%s]' % (client, slots))
            lines.append('port %d (%d slots): %s' % (port, len(self.port_slots(port)), ', '.join(parts)))
        return '\n'.join(lines)


# RANDOM MAPS
CLIENT_SIZES = (1, 1, 2, 2, 2, 4, 8, 8, 10, 20)


def port_counts(rng, line_rate):
    while True:
        if line_rate:
            counts = [26] + [0, 0, 0]
            rest = 80 - 26
            first = rng.randint(rest - 50, 25)
            second = rng.randint(max(rest - first - 25, 0), min(25, rest - first))
            counts[1:] = [first, second, rest - first - second]
        else:
            counts = [rng.randint(5, 25) for _ in range(3)]
            counts.append(80 - sum(counts))
        if all(1 <= c <= 25 for c in counts[1:]) and counts[0] <= 26:
            rng.shuffle(counts)
            return counts


def split_clients(rng, count):
    sizes = []
    while count:
        size = rng.choice(CLIENT_SIZES + (count,))
        if rng.random() < 0.15:
            size = rng.randint(1, count)
        size = min(size, count)
        sizes.append(size)
        count -= size
    return sizes


def random_map(rng, line_rate=False, name=''):
    counts = port_counts(rng, line_rate)
    order = list(range(SLOT_COUNT))
    if rng.random() < 0.25:
        # clustered: ports take runs of neighbouring slots
        start = rng.randrange(SLOT_COUNT)
        order = order[start:] + order[:start]
    else:
        rng.shuffle(order)
    slot_map = SlotMap(name=name)
    position = 0
    for port, count in enumerate(counts):
        port_slots = order[position:position + count]
        position += count
        numbers = rng.sample(range(CLIENTS_PER_PORT * port, CLIENTS_PER_PORT * (port + 1)), 32)
        for index, size in enumerate(split_clients(rng, count)):
            chosen = port_slots[:size]
            port_slots = port_slots[size:]
            slot_map.assign(numbers[index], chosen)
    return slot_map


def three_port_map(rng, name=''):
    # three ports of 25 slots and one of 5 or none, clients of 4 to 25 slots on scattered slots
    order = list(range(SLOT_COUNT))
    rng.shuffle(order)
    counts = [25, 25, 25]
    counts.insert(rng.randrange(PORTS), 5 if rng.random() < 0.5 else 0)
    slot_map = SlotMap(name=name)
    position = 0
    for port, count in enumerate(counts):
        port_slots = order[position:position + count]
        position += count
        numbers = rng.sample(range(CLIENTS_PER_PORT * port, CLIENTS_PER_PORT * (port + 1)), 32)
        index = 0
        while port_slots:
            size = min(len(port_slots), rng.choice((4, 6, 7, 8, 9, 12, 13, 25)))
            slot_map.assign(numbers[index], sorted(port_slots[:size]))
            port_slots = port_slots[size:]
            index += 1
    return slot_map


def stall_map(port, clients):
    # one port of 25 slots as up to four clients, slot k on slice k mod 4
    slot_map = SlotMap(name='stall%d-%d' % (port, clients))
    for k in range(25):
        client = CLIENTS_PER_PORT * port + k % clients
        slot_map.assign(client, slot_map.slots(client) + [SLOTS * (k % 4) + k // 4])
    return slot_map


def even_map():
    # 20 slots a port as five clients of four, each client on every slice
    slot_map = SlotMap(name='even')
    for n in range(SLOT_COUNT):
        client = CLIENTS_PER_PORT * (n % 4) + (n // 4) % 5
        slot_map.assign(client, slot_map.slots(client) + [n])
    return slot_map


def defect_map():
    # three ports of 25 slots at Cm 952 that overran engine 3 with the one-round stagger
    slot_map = SlotMap(name='three25')
    plan = {1: [9, 17, 24, 34, 35, 41, 44, 49, 51, 68, 69, 72, 79], 4: [2, 6, 10, 13, 26, 38, 53, 60, 61, 66, 75, 76],
            33: [0, 1, 30, 39, 42, 48, 58, 74, 77], 36: [16, 20, 23, 25, 37, 47, 50, 73],
            39: [28, 31, 52, 54, 59, 67, 70, 78], 97: [5, 7, 12, 18, 27, 32, 63], 100: [29, 33, 40, 55, 56, 64],
            103: [11, 19, 36, 43, 46, 62], 106: [3, 8, 14, 15, 22, 57]}
    for client, slots in plan.items():
        slot_map.assign(client, slots)
    return slot_map


def single_map():
    # three ports of 25 slots, port 1 as one client, so the other engines alone can avoid its banks
    slot_map = SlotMap(name='single25')
    plan = {
        3: [6, 20, 25, 33, 50, 64, 68],
        22: [0, 2, 9, 73],
        23: [12, 14, 30, 56, 66],
        27: [3, 10, 18, 27, 34, 35, 53, 61, 79],
        39: [4, 5, 7, 15, 21, 22, 24, 26, 28, 29, 32, 36, 37, 44, 48, 54, 55, 57, 63, 65, 67, 70, 75, 76, 77],
        72: [11, 38, 58, 71],
        79: [43, 45, 47, 60, 72, 78],
        84: [19, 31, 41, 46, 59, 62, 69],
        90: [1, 13, 16, 17, 39, 42, 51, 52],
        103: [8, 23, 40, 49, 74],
    }
    for client, slots in plan.items():
        slot_map.assign(client, slots)
    return slot_map


# NAMED MAPS
def review_r2_map():
    # port 0 client on slice 0 ts 0-10 and slice 2 ts 0-8, port 2 client on the rest of both slices
    slot_map = SlotMap(name='r2')
    slot_map.assign(0, [n for n in range(0, 11)] + [40 + ts for ts in range(0, 9)])
    slot_map.assign(64, [n for n in range(11, 20)] + [40 + ts for ts in range(9, 20)])
    return slot_map


def r2_full_map():
    # R2 pair plus the other two slices on ports 1 and 3, so every slot is used
    slot_map = review_r2_map()
    slot_map.name = 'r2-full'
    slot_map.assign(32, [20 + ts for ts in range(0, 11)] + [60 + ts for ts in range(0, 9)])
    slot_map.assign(96, [20 + ts for ts in range(11, 20)] + [60 + ts for ts in range(9, 20)])
    return slot_map


def workload_map():
    # 80 slots, 20 per port; multi-slot clients spread over slices
    slot_map = SlotMap(name='workload')
    plan = {
        0: [(0, [0, 1, 2, 3, 20, 21, 22, 23, 40, 41]), (1, [60, 61, 62, 63, 64, 4, 5, 6, 24, 25]),],
        1: [(32, [7, 8, 9, 10, 11, 26, 27, 28, 42, 43]), (33, [69, 70]), (34, [44, 45, 65, 66, 67, 68, 71, 72])],
        2: [(64, [12, 13, 14, 29, 30, 31, 46, 47, 48, 73]), (65, [49, 50]), (66, [15]), (67, [74, 75, 76, 77, 32, 33, 51])],
        3: [(96, [16, 17, 18, 19, 34, 35, 36, 37, 38, 39, 52, 53, 54, 55, 56, 57, 58, 59, 78, 79])],
    }
    for port, clients in plan.items():
        for client, slots in clients:
            slot_map.assign(client, slots)
    return slot_map


def port26_map():
    # port 1 carries 26 slots (one ODUflex of 20 and one of 6); the others share the remaining 54
    slot_map = SlotMap(name='port26')
    slot_map.assign(32, [2 * k for k in range(20)])
    slot_map.assign(33, [41, 43, 45, 61, 63, 65])
    rest = [n for n in range(SLOT_COUNT) if slot_map.clients[n] is None]
    slot_map.assign(0, rest[0:10])
    slot_map.assign(1, rest[10:18])
    slot_map.assign(64, rest[18:28])
    slot_map.assign(65, rest[28:36])
    slot_map.assign(96, rest[36:46])
    slot_map.assign(97, rest[46:54])
    return slot_map


def order_map():
    # client 5 on slot 7 of slice 0 and slot 2 of slice 1: slice-first and slot-first orders differ
    slot_map = SlotMap(name='order')
    slot_map.assign(5, [7, 22])
    return slot_map


def r1_map():
    # multi-slot clients whose JC is only in the last slot, with zeros in the other slots' JC bytes
    slot_map = SlotMap(name='r1')
    slot_map.assign(2, [3, 4])
    slot_map.assign(40, [10, 30, 50, 70])
    slot_map.assign(70, [61, 62, 63, 64, 65, 66, 67, 68])
    slot_map.assign(100, [15, 35])
    slot_map.cm = {2: 900, 40: 700, 70: 951, 100: 476}
    return slot_map
