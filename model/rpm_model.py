from collections import deque

READ = 0x1
WRITE = 0x2
WRITE_RESPONSE = 0x3
PROBE = 0x8
PROBE_RESPONSE = 0x9
RESPONSE = 0xD

REQUEST_TYPES = (READ, WRITE, WRITE_RESPONSE, PROBE)
EXPECTS_RESPONSE = (READ, WRITE_RESPONSE, PROBE)

STATUS_GOOD = 0x0000
STATUS_TIMEOUT = 0x0001
STATUS_REFUSED = 0x0002
STATUS_NO_ROUTE = 0x0003

PLANE_A = 0
PLANE_B = 1
PLANE_NAMES = "AB"

SLOT_CYCLES = 4
TICK_CYCLES = 256
TICK_SLOTS = TICK_CYCLES // SLOT_CYCLES
SWEEP_CYCLES = 256
QUIET_CYCLES = 64 * TICK_CYCLES
TIDS = 256
WINDOW = 64

# register addresses
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_COMMAND = 0x0002
REG_STATUS = 0x0003
REG_OWN_ID = 0x0004
REG_REQUEST_TIMEOUT = 0x0005
REG_DRAIN_TIMEOUT = 0x0006
REG_PROBE_TIMEOUT = 0x0007
REG_PROBE_INTERVAL = 0x0008
REG_MISS_THRESHOLD = 0x0009
REG_PROBE_OVERDUE = 0x000A
REG_COUNTER = 0x0010
REG_ROUTE_STANDBY = 0x1000
REG_ROUTE_ACTIVE = 0x1100
REG_HEALTH_LOW = 0x1200
REG_HEALTH_HIGH = 0x1300

ID_VALUE = 0x5250
NOT_READY = 0xDEAD

COUNT_HOST_CRC = 0x0
COUNT_A_CRC = 0x1
COUNT_B_CRC = 0x2
COUNT_FRAMING = 0x3
COUNT_REFUSED = 0x4
COUNT_DUPLICATES = 0x5
COUNT_STRAYS = 0x6
COUNT_PROBES = 0x7
COUNT_MISSES = 0x8
COUNT_REPLAYED = 0x9
COUNT_TIMEOUTS = 0xA
COUNT_SYNC = 0xB
COUNT_UNDERRUNS = 0xC
COUNT_REMOTE_DROPPED = 0xD
COUNT_STAGING_FULL = 0xE

CONTROL_RESET = 0x13

ROUTE_NONE = 0
ROUTE_A = 1
ROUTE_B = 2
ROUTE_BOTH = 3
ROUTE_PROBED = 4


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def with_crc(body, invert=False):
    crc = crc16(body)
    if invert:
        crc ^= 0xFFFF
    return bytes(body) + bytes((crc >> 8, crc & 0xFF))


def crc_good(wire):
    return len(wire) >= 8 and crc16(wire[:-2]) == (wire[-2] << 8 | wire[-1])


def packet(kind, dest, src, tid, word, payload=b""):
    """Header and payload of a packet, without its CRC."""
    assert len(payload) <= 8
    return bytes((kind << 4 | len(payload), dest, src, tid, word >> 8, word & 0xFF)) + bytes(payload)


class Header:
    def __init__(self, body):
        self.kind = body[0] >> 4
        self.length = body[0] & 0xF
        self.dest = body[1]
        self.src = body[2]
        self.tid = body[3]
        self.word = body[4] << 8 | body[5]
        self.payload = bytes(body[6:6 + self.length])


def memory_default(dest, address):
    return bytes((dest, address >> 8, address & 0xFF, 0x5A,
                  dest ^ 0xFF, (address >> 8) ^ 0xFF, (address & 0xFF) ^ 0xFF, 0xA5))


def error_response(request, status):
    """Response that the part makes itself for a host request."""
    head = Header(request)
    return packet(RESPONSE, head.src, head.dest, head.tid, status)


class PlaneEmulator:
    """A switch plane and the nodes behind it, as the testbench plays them.

    A request reaches its node a fixed number of slots after its last byte
    (the path latency). The node then applies a write to its memory, which
    both planes share, and sends its response at once. A path can be set to
    drop every request (dead) or to answer each one twice.
    """

    def __init__(self, index, memory):
        self.index = index
        self.memory = memory
        self.mode = {}
        self.latency = {}
        self.default_latency = 8
        self.arriving = []
        self.pending = []
        self.sent = {}
        self.received = []
        self.order = 0

    def set_path(self, dest, mode, latency):
        self.mode[dest] = mode
        self.latency[dest] = latency

    def receive(self, wire, slot):
        self.received.append((slot, wire))
        if not crc_good(wire):
            return
        head = Header(wire[:-2])
        if head.kind not in REQUEST_TYPES:
            return
        if self.mode.get(head.dest, "normal") == "dead":
            return
        due = slot + self.latency.get(head.dest, self.default_latency)
        self.order += 1
        self.arriving.append((due, self.order, wire))

    def deliver(self, slot):
        """Requests reaching their nodes by this slot, in order of arrival."""
        due = sorted(item for item in self.arriving if item[0] <= slot)
        for item in due:
            self.arriving.remove(item)
            when, _, wire = item
            head = Header(wire[:-2])
            key = (head.dest, head.word)
            if head.kind in (WRITE, WRITE_RESPONSE):
                # a node applies each write once, whichever plane brings its first copy
                applied = self.memory.setdefault("applied", set())
                if (key, head.payload) not in applied:
                    applied.add((key, head.payload))
                    self.memory[key] = head.payload.ljust(8, b"\0")
            if head.kind not in EXPECTS_RESPONSE:
                continue
            if head.kind == PROBE:
                body = packet(PROBE_RESPONSE, head.src, head.dest, head.tid, 0)
            elif head.kind == READ:
                data = self.memory.get(key, memory_default(*key))
                body = packet(RESPONSE, head.src, head.dest, head.tid, STATUS_GOOD, data)
            else:
                body = packet(RESPONSE, head.src, head.dest, head.tid, STATUS_GOOD)
            self.order += 1
            self.pending.append((when, self.order, with_crc(body)))
            if head.kind != PROBE:
                self.sent[key] = with_crc(body)
            if self.mode.get(head.dest) == "twice":
                self.order += 1
                self.pending.append((when, self.order, with_crc(body)))

    def resend(self, dest, address, slot):
        self.order += 1
        self.pending.append((slot, self.order, self.sent[(dest, address)]))

    def inject(self, wire, slot):
        self.order += 1
        self.pending.append((slot, self.order, bytes(wire)))

    def pop_due(self, slot):
        """Oldest packet ready to go by this slot."""
        self.deliver(slot)
        due = [item for item in self.pending if item[0] <= slot]
        if not due:
            return None
        item = min(due)
        self.pending.remove(item)
        return item[2]

    def idle(self):
        return not self.arriving and not self.pending


class Entry:
    def __init__(self):
        self.state = "free"
        self.kind = None
        self.dest = 0
        self.host_tid = 0
        self.planes = set()
        self.queued = [False, False]
        self.sent = [0, 0]
        self.copies_expected = 0
        self.copies_back = 0
        self.sequence = 0
        self.epoch = 0
        self.counted = False
        self.allocated = 0
        self.answered = 0
        self.body = b""
        self.complete = True
        self.waiting_host = False
        self.timed_out = False
        self.error = None


class Ordering:
    """Current and pending plane sets of one destination, with their counts."""

    def __init__(self):
        self.current = None
        self.current_count = 0
        self.current_epoch = 0
        self.pending = None
        self.pending_count = 0
        self.epochs = 0
        self.newest_posted = False
        self.sent_until = 0
        # a request of the current set ended unsent, so the set ends as one that ended unanswered
        self.marked = False

    def join(self, planes, posted=False, current_usable=True, one_plane=False):
        """Plane set and epoch of a new packet to this destination."""
        planes = frozenset(planes)
        # a sent posted packet may still be on its way, so the packet after it keeps its planes
        if (self.pending is None and self.newest_posted and self.current is not None and current_usable
                and not planes <= self.current):
            planes = self.current
        self.newest_posted = posted
        if self.pending is not None:
            self.pending_count += 1
            # a host response keeps to its own plane in a pending set of both
            if one_plane and len(self.pending) == 2:
                return planes, self.current_epoch + 1
            return self.pending, self.current_epoch + 1
        if self.current is None or planes == self.current or self.current_count == 0:
            if self.current_count == 0:
                self.marked = False
            if planes != self.current:
                self.current = planes
                self.current_epoch += 1
            self.current_count += 1
            return planes, self.current_epoch
        self.pending = planes
        self.pending_count = 1
        return planes, self.current_epoch + 1

    def settle(self, epoch, unsent=False):
        """A packet stops counting; an unsent one is a request that timed out with no copy sent."""
        if epoch == self.current_epoch:
            self.current_count -= 1
            if unsent and self.current_count > 0:
                self.marked = True
            # the bound after a marked end, as after an unanswered one, is not kept here
            if self.current_count == 0 and self.pending is None and self.marked:
                self.newest_posted = True
        else:
            self.pending_count -= 1
            if unsent:
                self.newest_posted = True
        if self.current_count == 0 and self.pending is not None:
            self.current = self.pending
            self.current_count = self.pending_count
            self.current_epoch += 1
            self.pending = None
            self.pending_count = 0
            self.marked = False

    def may_leave(self, epoch):
        return epoch == self.current_epoch

    def merged(self, plane):
        """A replay has left both sets naming this plane alone."""
        return self.pending is not None and self.pending == self.current == frozenset({plane})

    def drop_plane(self, plane):
        """A failover takes the failed plane out of both sets, and a set of that plane alone becomes the other."""
        def without(planes):
            if planes is None or plane not in planes:
                return planes
            return planes - {plane} or frozenset({1 - plane})

        self.current = without(self.current)
        self.pending = without(self.pending)


class Part:
    """Packet-level behaviour of the chip after its ports have opened."""

    def __init__(self):
        self.registers = {
            REG_CONTROL: CONTROL_RESET,
            REG_OWN_ID: 0x00,
            REG_REQUEST_TIMEOUT: 40,
            REG_DRAIN_TIMEOUT: 64,
            REG_PROBE_TIMEOUT: 8,
            REG_PROBE_INTERVAL: 64,
            REG_MISS_THRESHOLD: 3,
            REG_PROBE_OVERDUE: 16,
        }
        self.tables = [[0] * 256, [0] * 256]
        self.active = 0
        self.swap_pending = False
        self.entries = [Entry() for _ in range(TIDS)]
        self.window = [0] * 256
        self.pointer = 0
        self.sequence = 0
        self.ordering = [Ordering() for _ in range(256)]
        self.detected_failed = [False, False]
        self.path_failed = [set(), set()]
        self.misses = [[0] * 256, [0] * 256]
        self.refreshed = [set(), set()]
        self.replay_flag = [False, False]
        self.replays = [[], []]
        self.queues = [deque(), deque()]
        self.refusals = deque()
        self.ready = []
        self.remote = deque()
        self.host_turn = 0
        self.counters = [0] * 16
        self.probe_due = [{}, {}]
        self.replayed_order = [[], []]
        self.started = None
        self.cut_hook = None

    # registers

    def count(self, index, amount=1):
        self.counters[index] = min(0xFFFF, self.counters[index] + amount)

    def plane_failed(self, plane):
        return self.detected_failed[plane] or bool(self.registers[REG_CONTROL] & (4 << plane))

    def status(self):
        value = self.active
        value |= int(self.swap_pending) << 1
        value |= int(self.plane_failed(0)) << 2
        value |= int(self.plane_failed(1)) << 3
        value |= int(self.replay_flag[0]) << 4
        value |= int(self.replay_flag[1]) << 5
        value |= 1 << 6
        value |= 1 << 8
        value |= 1 << 9
        return value

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status()
        if address in self.registers:
            return self.registers[address]
        if REG_COUNTER <= address < REG_COUNTER + 16:
            return self.counters[address - REG_COUNTER]
        if REG_ROUTE_STANDBY <= address < REG_ROUTE_STANDBY + 256:
            return self.tables[1 - self.active][address & 0xFF]
        if REG_ROUTE_ACTIVE <= address < REG_ROUTE_ACTIVE + 256:
            return self.tables[self.active][address & 0xFF]
        if REG_HEALTH_LOW <= address < REG_HEALTH_HIGH + 256:
            health = self.health(address & 0xFF)
            return health & 0xFFFF if address < REG_HEALTH_HIGH else health >> 16
        return 0

    def health(self, dest):
        """The 32-bit health entry of a destination."""
        order = self.ordering[dest]

        def code(planes):
            return 0 if planes is None else sum(1 << plane for plane in planes)

        value = order.current_count | order.pending_count << 7 | code(order.current) << 14
        value |= code(order.pending) << 16
        value |= self.misses[PLANE_A][dest] << 18 | self.misses[PLANE_B][dest] << 22
        value |= int(dest in self.path_failed[PLANE_A]) << 26 | int(dest in self.path_failed[PLANE_B]) << 27
        value |= int(dest in self.refreshed[PLANE_A]) << 28 | int(dest in self.refreshed[PLANE_B]) << 29
        value |= int(order.newest_posted) << 31
        return value

    def write(self, address, data, slot=0):
        if address in self.registers:
            if address == REG_MISS_THRESHOLD:
                data &= 0xF
            elif address == REG_CONTROL:
                data &= 0x1F
            else:
                data &= 0xFF
            before = [self.plane_failed(plane) for plane in (PLANE_A, PLANE_B)]
            self.registers[address] = data
            for plane in (PLANE_A, PLANE_B):
                if self.plane_failed(plane) and not before[plane]:
                    self.plane_down(plane, slot)
        elif address == REG_COMMAND:
            if data & 1:
                self.swap_pending = True
            if data & 2:
                self.counters = [0] * 16
            for plane in (PLANE_A, PLANE_B):
                if data & (4 << plane) and not self.registers[REG_CONTROL] & (4 << plane):
                    self.detected_failed[plane] = False
                    self.path_failed[plane].clear()
                    self.misses[plane] = [0] * 256
        elif REG_ROUTE_STANDBY <= address < REG_ROUTE_STANDBY + 256:
            self.tables[1 - self.active][address & 0xFF] = data & 0x7

    def tick(self, register):
        return max(1, self.registers[register]) * TICK_SLOTS

    # request path

    def usable(self, plane, dest):
        return not self.plane_failed(plane) and dest not in self.path_failed[plane]

    def route(self, dest, kind):
        """Plane set of a new host packet to dest."""
        entry = self.tables[self.active][dest] & 3
        if entry == ROUTE_NONE:
            return set()
        current = self.ordering[dest].current
        single = set(current) if current is not None and len(current) == 1 else {PLANE_A}
        if entry == ROUTE_BOTH:
            planes = {PLANE_A, PLANE_B} if self.registers[REG_CONTROL] & 0x10 else single
        else:
            planes = {PLANE_A if entry == ROUTE_A else PLANE_B}
        if kind in (RESPONSE, PROBE_RESPONSE) and len(planes) == 2:
            planes = single
        usable = {plane for plane in planes if self.usable(plane, dest)}
        if not usable:
            usable = {1 - plane for plane in planes if self.usable(1 - plane, dest)}
        return usable

    def allocate(self, dest, windowed=True):
        for step in range(TIDS):
            tid = (self.pointer + step) % TIDS
            entry = self.entries[tid]
            if entry.state != "free" or any(entry.queued):
                continue
            if windowed and self.window[dest] >> (tid % WINDOW) & 1:
                continue
            self.pointer = (tid + 1) % TIDS
            if windowed:
                self.window[dest] |= 1 << (tid % WINDOW)
            return tid
        return None

    def host_header(self, wire, slot):
        """Route lookup and allocation once the destination byte is in."""
        if (wire[0] & 0xF) > 8:
            return None
        body = wire[:6 + (wire[0] & 0xF)]
        head = Header(body.ljust(6, b"\0"))
        planes = self.route(head.dest, head.kind)
        if not planes:
            return None
        tid = self.allocate(head.dest)
        if tid is None:
            self.ordering[head.dest].newest_posted = True
            return None
        entry = self.entries[tid]
        entry.__init__()
        entry.state = "issued"
        if head.kind in EXPECTS_RESPONSE:
            entry.kind = "request"
        elif head.kind in (RESPONSE, PROBE_RESPONSE):
            entry.kind = "response"
        else:
            entry.kind = "posted"
        entry.dest = head.dest
        entry.host_tid = head.tid
        entry.allocated = slot
        entry.complete = False
        self.sequence += 1
        entry.sequence = self.sequence
        if head.kind in REQUEST_TYPES:
            entry.body = body[:3] + bytes((tid,)) + body[4:]
        else:
            entry.body = bytes(body)
        order = self.ordering[head.dest]
        # a posted packet to the destination sent more than the drain timeout ago has arrived
        recent = self.tick(REG_DRAIN_TIMEOUT)
        current_usable = order.current is not None and all(self.usable(plane, head.dest) for plane in order.current)
        in_flight = order.current is not None and (order.current_count > 0 or slot - order.sent_until < recent)
        planes, entry.epoch = order.join(planes, entry.kind != "request", current_usable and in_flight,
                                         entry.kind == "response")
        # a pending set that names a failed plane or path sends on the other plane, as the replay renames it
        usable = {plane for plane in planes if self.usable(plane, head.dest)}
        planes = usable or {1 - plane for plane in planes if self.usable(1 - plane, head.dest)}
        entry.planes = set(planes)
        entry.counted = True
        for plane in sorted(planes):
            entry.queued[plane] = True
            self.queues[plane].append(tid)
        return tid

    def in_scope(self, plane, dest):
        """The destination lies in a failed scope of the plane whose replay is pending."""
        return self.replay_flag[plane] and not self.usable(plane, dest)

    def replay_blocks(self, dest):
        return any(self.in_scope(plane, dest) for plane in (PLANE_A, PLANE_B))

    def may_leave(self, tid, plane):
        """Whether the queue head tid may leave on plane."""
        entry = self.entries[tid]
        # on the surviving plane it waits for the older replays of its destination
        if self.in_scope(1 - plane, entry.dest):
            if any(self.entries[t].dest == entry.dest and self.entries[t].sequence <= entry.sequence
                   for t in self.replays[plane]):
                return False
        order = self.ordering[entry.dest]
        return order.may_leave(entry.epoch) or order.merged(plane)

    def cut_through(self, tid, plane, slot):
        """Whether a new packet may start on an idle plane at once from the receive path."""
        if self.replays[plane] or self.due_probe(plane, slot, overdue=True) is not None:
            return False
        if any(self.entries[t].queued[plane] for t in self.queues[plane] if t != tid):
            return False
        if self.replay_blocks(self.entries[tid].dest) or not self.ordering[self.entries[tid].dest].may_leave(self.entries[tid].epoch):
            return False
        self.take(tid, plane)
        return True

    def take(self, tid, plane):
        entry = self.entries[tid]
        self.queues[plane].remove(tid)
        entry.queued[plane] = False
        entry.sent[plane] += 1
        self.started = tid
        self.write_error(tid)
        if entry.kind == "request":
            entry.copies_expected += 1

    def sent_done(self, tid, plane):
        """The last byte of a copy has left: a posted packet or host response stops counting once all have."""
        entry = self.entries[tid]
        if entry.state != "issued" or entry.kind == "request" or any(entry.queued):
            return
        self.settle(entry)
        self.free_if_done(tid)

    def cut(self, tid, plane):
        """A plane failure cuts the copy under way, which stays queued so that the replay sends it."""
        entry = self.entries[tid]
        if entry.state == "issued" and entry.kind in ("posted", "response"):
            entry.queued[plane] = True
            entry.sent[plane] -= 1

    def settle(self, entry, unsent=False):
        if entry.counted:
            entry.counted = False
            self.ordering[entry.dest].settle(entry.epoch, unsent)

    def host_packet(self, wire, slot, tid=None):
        """The end of a packet from the host, given whole with its CRC."""
        body = wire[:-2]
        legal = len(body) >= 6 and (body[0] & 0xF) <= 8 and len(body) == 6 + (body[0] & 0xF)
        if not legal or not crc_good(wire):
            self.count(COUNT_FRAMING if not legal else COUNT_HOST_CRC)
            if tid is not None:
                entry = self.entries[tid]
                entry.queued = [False, False]
                for plane in (PLANE_A, PLANE_B):
                    if tid in self.queues[plane]:
                        self.queues[plane].remove(tid)
                    if tid in self.replays[plane]:
                        self.replays[plane].remove(tid)
                        self.replay_done(1 - plane)
                self.settle(entry)
                self.ordering[entry.dest].newest_posted = True
                entry.copies_expected = 0
                self.free(tid)
            return None
        head = Header(body)
        if tid is None:
            self.count(COUNT_REFUSED)
            if head.kind in EXPECTS_RESPONSE:
                status = STATUS_REFUSED if self.route(head.dest, head.kind) else STATUS_NO_ROUTE
                self.refusals.append(with_crc(error_response(body, status)))
            return None
        entry = self.entries[tid]
        entry.complete = True
        if entry.kind != "request" and not any(entry.queued):
            self.free(tid)
        return tid

    def write_error(self, tid):
        """The error response of a timed-out request replaces its bytes in the slot, once no copy is left queued."""
        entry = self.entries[tid]
        if entry.error is not None and not any(entry.queued):
            self.to_host(entry.error, tid)
            entry.error = None

    def to_host(self, wire, tid):
        self.ready.append((tid, wire))
        if tid is not None:
            self.entries[tid].waiting_host = True

    def host_next(self):
        """Next packet for the host transmitter, with the TID it delivers."""
        if self.refusals:
            return None, self.refusals.popleft()
        sources = [source for source in ("ready", "remote") if getattr(self, source)]
        if not sources:
            return None
        source = sources[0]
        if len(sources) == 2:
            source = sources[self.host_turn]
            self.host_turn ^= 1
        return getattr(self, source).pop(0) if source == "ready" else self.remote.popleft()

    def delivered(self, tid):
        if tid is None:
            return
        entry = self.entries[tid]
        entry.waiting_host = False
        if entry.kind == "remote":
            self.free(tid)
        else:
            self.free_if_done(tid)

    # egress

    def next_send(self, plane, slot):
        """Next packet the plane's transmit port starts at a packet boundary."""
        # a replay obeys the ordering rule like a queue head, and the queue goes ahead while it waits
        # a replay waits for the end of its host packet, and a CRC error there cancels it
        if self.replays[plane] and self.entries[self.replays[plane][0]].complete and self.ordering[
                self.entries[self.replays[plane][0]].dest].may_leave(self.entries[self.replays[plane][0]].epoch):
            tid = self.replays[plane].pop(0)
            entry = self.entries[tid]
            self.count(COUNT_REPLAYED)
            self.replayed_order[plane].append(entry.sequence)
            entry.sent[plane] += 1
            self.started = tid
            if entry.kind == "request":
                entry.copies_expected += 1
            self.replay_done(1 - plane)
            return with_crc(entry.body)
        self.started = None
        overdue = self.due_probe(plane, slot, overdue=True)
        if overdue is not None:
            return self.send_probe(plane, overdue, slot)
        queue = self.queues[plane]
        while queue:
            tid = queue[0]
            entry = self.entries[tid]
            # a head on its own failed path is dropped unsent, and the replay takes its entry
            if not entry.queued[plane] or (self.replay_flag[plane] and entry.dest in self.path_failed[plane]):
                queue.popleft()
                continue
            if not entry.complete or not self.may_leave(tid, plane):
                return None
            self.take(tid, plane)
            return with_crc(entry.body)
        due = self.due_probe(plane, slot)
        if due is not None:
            return self.send_probe(plane, due, slot)
        return None

    # probes

    def start_sweep(self, slot):
        for plane in (PLANE_A, PLANE_B):
            self.probe_due[plane] = {}
            if not self.registers[REG_CONTROL] & 1 or self.plane_failed(plane):
                continue
            for dest in range(256):
                if not self.tables[self.active][dest] & ROUTE_PROBED:
                    continue
                if dest in self.path_failed[plane] or dest in self.refreshed[plane]:
                    continue
                self.probe_due[plane][dest] = slot
            self.refreshed[plane] = set()

    def due_probe(self, plane, slot, overdue=False):
        if not self.probe_due[plane]:
            return None
        dest = min(self.probe_due[plane], key=lambda dest: (self.probe_due[plane][dest], dest))
        if overdue and slot - self.probe_due[plane][dest] < self.tick(REG_PROBE_OVERDUE):
            return None
        return dest

    def send_probe(self, plane, dest, slot):
        tid = self.allocate(dest)
        if tid is None:
            return None
        del self.probe_due[plane][dest]
        entry = self.entries[tid]
        entry.__init__()
        entry.state = "issued"
        entry.kind = "probe"
        entry.dest = dest
        entry.planes = {plane}
        entry.allocated = slot
        entry.copies_expected = 1
        entry.sent[plane] = 1
        entry.body = packet(PROBE, dest, self.registers[REG_OWN_ID], tid, 0)
        self.count(COUNT_PROBES)
        return with_crc(entry.body)

    # response path

    def plane_packet(self, plane, wire, slot):
        body = wire[:-2]
        if len(body) < 6 or (body[0] & 0xF) > 8 or len(body) != 6 + (body[0] & 0xF):
            self.count(COUNT_FRAMING)
            return
        if not crc_good(wire):
            self.count(COUNT_A_CRC + plane)
            return
        head = Header(body)
        if head.kind in REQUEST_TYPES:
            self.remote_request(body, slot)
            return
        if head.kind not in (RESPONSE, PROBE_RESPONSE):
            self.count(COUNT_STRAYS)
            return
        entry = self.entries[head.tid]
        live = self.window[head.src] >> (head.tid % WINDOW) & 1
        if not live or entry.state == "free" or entry.dest != head.src or entry.kind not in ("request", "probe"):
            self.count(COUNT_STRAYS)
            return
        self.misses[plane][head.src] = 0
        self.refreshed[plane].add(head.src)
        entry.copies_back += 1
        if entry.state == "answered":
            self.count(COUNT_DUPLICATES)
            self.free_if_done(head.tid)
            return
        self.answer(head.tid, slot)
        if entry.kind == "request":
            restored = body[:3] + bytes((entry.host_tid,)) + body[4:]
            self.to_host(with_crc(restored), head.tid)
        self.free_if_done(head.tid)

    def answer(self, tid, slot, timeout=False):
        entry = self.entries[tid]
        entry.state = "answered"
        entry.answered = slot
        # a timeout leaves the other copy of a redundant request queued once one copy has left, because it
        # holds the request's place on its plane, unless that plane has failed and will never send it
        keep = timeout and any(entry.sent)
        for plane in (PLANE_A, PLANE_B):
            if not keep or self.plane_failed(plane):
                entry.queued[plane] = False
            if tid in self.replays[plane]:
                self.replays[plane].remove(tid)
        # a request that times out counts until its entry is freed
        if entry.kind == "request" and not timeout:
            self.settle(entry)

    def remote_request(self, body, slot):
        tid = self.allocate(0, windowed=False)
        if tid is None:
            self.count(COUNT_REMOTE_DROPPED)
            return
        entry = self.entries[tid]
        entry.__init__()
        entry.state = "issued"
        entry.kind = "remote"
        entry.waiting_host = True
        self.remote.append((tid, with_crc(body)))

    def free_if_done(self, tid):
        entry = self.entries[tid]
        if any(entry.queued) or entry.waiting_host or entry.state == "free":
            return
        if entry.kind in ("request", "probe"):
            if entry.state != "answered" or entry.copies_back < entry.copies_expected:
                return
        self.free(tid)

    def free(self, tid):
        entry = self.entries[tid]
        self.settle(entry)
        if entry.kind in ("request", "probe", "posted", "response"):
            self.window[entry.dest] &= ~(1 << (tid % WINDOW))
        entry.state = "free"

    # ageing

    def age(self, slot):
        for tid, entry in enumerate(self.entries):
            if entry.state == "issued" and entry.kind == "request" and slot - entry.allocated > self.tick(REG_REQUEST_TIMEOUT):
                entry.timed_out = True
                self.count(COUNT_TIMEOUTS)
                carried = [plane for plane in (PLANE_A, PLANE_B) if entry.sent[plane]]
                self.answer(tid, slot, timeout=True)
                entry.error = with_crc(error_response(entry.body[:3] + bytes((entry.host_tid,)) + entry.body[4:],
                                                      STATUS_TIMEOUT))
                entry.waiting_host = True
                self.write_error(tid)
                for plane in carried:
                    self.miss(plane, entry.dest, slot)
            elif entry.state == "issued" and entry.kind == "probe" and slot - entry.allocated > self.tick(REG_PROBE_TIMEOUT):
                self.count(COUNT_MISSES)
                self.answer(tid, slot)
                for plane in entry.planes:
                    self.miss(plane, entry.dest, slot)
                self.free_if_done(tid)
            elif entry.state == "answered" and slot - entry.answered > self.tick(REG_DRAIN_TIMEOUT):
                entry.copies_back = entry.copies_expected
                self.free_if_done(tid)
            if entry.state == "answered" and entry.timed_out and not any(entry.queued) and (
                    entry.copies_back >= entry.copies_expected or slot - entry.answered > self.tick(REG_DRAIN_TIMEOUT)):
                self.settle(entry, unsent=entry.copies_expected == 0)

    def miss(self, plane, dest, slot):
        self.misses[plane][dest] = min(15, self.misses[plane][dest] + 1)
        threshold = self.registers[REG_MISS_THRESHOLD]
        if threshold and self.misses[plane][dest] >= threshold and dest not in self.path_failed[plane]:
            self.path_failed[plane].add(dest)
            self.failover(plane, slot)
            probed = {d for d in range(256) if self.tables[self.active][d] & ROUTE_PROBED}
            if probed and probed <= self.path_failed[plane] and not self.plane_failed(plane):
                self.detected_failed[plane] = True
                self.plane_down(plane, slot)

    # failover

    def plane_down(self, plane, slot):
        self.probe_due[plane] = {}
        if self.cut_hook is not None:
            self.cut_hook(plane, slot)
        # replays offered to this plane go nowhere: posted packets are dropped, requests end by their timeout
        for tid in self.replays[plane]:
            self.drop(tid)
        self.replays[plane] = []
        self.replay_done(1 - plane)
        if self.registers[REG_CONTROL] & 2:
            self.swap_pending = True
        self.failover(plane, slot)

    def drop(self, tid):
        entry = self.entries[tid]
        if entry.kind in ("posted", "response") and entry.state == "issued":
            self.settle(entry)
            self.free_if_done(tid)

    def failover(self, plane, slot):
        """Replay of the entries of every failed scope of a plane, oldest first."""
        survivor = 1 - plane
        self.replay_flag[plane] = True
        scope = []
        for tid, entry in enumerate(self.entries):
            if self.usable(plane, entry.dest):
                continue
            # a request that timed out sends no copy on the failed plane, so a copy still queued there goes
            if entry.state != "issued":
                if entry.kind == "request" and entry.queued[plane]:
                    entry.queued[plane] = False
                    self.write_error(tid)
                continue
            if entry.kind == "request":
                pass
            elif entry.kind in ("posted", "response"):
                if not entry.queued[plane]:
                    continue
            else:
                continue
            if not (entry.sent[plane] or entry.queued[plane]):
                continue
            if entry.sent[survivor] or entry.queued[survivor] or tid in self.replays[survivor]:
                if entry.queued[plane]:
                    entry.queued[plane] = False
                self.ordering[entry.dest].drop_plane(plane)
                continue
            scope.append(tid)
            self.ordering[entry.dest].drop_plane(plane)
        scope.sort(key=lambda tid: self.entries[tid].sequence)
        for tid in scope:
            entry = self.entries[tid]
            entry.queued[plane] = False
            entry.planes = {survivor}
            if self.plane_failed(survivor):
                self.drop(tid)
                continue
            entry.allocated = slot
            self.replays[survivor].append(tid)
        # A later failure of the plane grows the scope, and the replays still waiting are offered again in issue
        # order, so that an older entry it adds goes ahead of one that the ordering rule holds.
        self.replays[survivor].sort(key=lambda tid: self.entries[tid].sequence)
        self.replay_done(plane)

    def replay_done(self, plane):
        if not self.replays[1 - plane]:
            self.replay_flag[plane] = False


class Port:
    """One port direction: a packet at a time, one byte per slot."""

    def __init__(self):
        self.busy_until = 0
        self.log = []

    def idle(self, slot):
        return slot >= self.busy_until

    def start(self, wire, slot):
        self.busy_until = slot + len(wire)
        self.log.append((slot, wire))
        return self.busy_until


class System:
    """The part between a host and two planes, stepped one slot at a time."""

    def __init__(self):
        self.part = Part()
        self.memory = {}
        self.planes = [PlaneEmulator(PLANE_A, self.memory), PlaneEmulator(PLANE_B, self.memory)]
        self.host_queue = deque()
        self.host_rx = Port()
        self.host_tx = Port()
        self.plane_tx = [Port(), Port()]
        self.plane_rx = [Port(), Port()]
        self.arrivals = []
        self.host_received = []
        self.slot = 0
        self.next_sweep = 0
        self.interval_start = 0
        self.actions = []
        self.closed_until = 0
        self.discarded = []
        self.lookups = {}
        self.in_flight = [None, None]
        self.short = [None, None]
        self.part.cut_hook = self.cut_plane

    def launch(self, plane, tid, wire, start):
        """A packet starts on a plane's transmit port and reaches the plane at its last byte."""
        end = self.plane_tx[plane].start(wire, start)
        if tid is not None and self.part.entries[tid].kind in ("posted", "response"):
            self.part.ordering[self.part.entries[tid].dest].sent_until = end
        record = {"tid": tid, "wire": wire, "end": end, "cut": False, "part": self.part}
        self.in_flight[plane] = record
        self.at(end, lambda system, plane=plane, record=record: system.land(plane, record))
        return end

    def land(self, plane, record):
        wire = record["wire"]
        if record["cut"]:
            wire = with_crc(wire[:-2], invert=True)
        self.planes[plane].receive(wire, self.slot)
        if record["tid"] is not None and not record["cut"] and record["part"] is self.part:
            self.part.sent_done(record["tid"], plane)

    def cut_plane(self, plane, slot):
        """A plane fails: its copy under way ends with an inverted CRC unless its last data byte has been read.
        A probe under way is never cut, since it was counted as sent when it was loaded."""
        record = self.in_flight[plane]
        if record is None or record["cut"] or slot > record["end"] - 3 or record["wire"][0] >> 4 == PROBE:
            return
        record["cut"] = True
        if record["tid"] is not None:
            self.part.cut(record["tid"], plane)

    def cut_short(self, plane, slot, following):
        """A FRAME before the declared end of a short plane packet makes it a framing error."""
        if self.short[plane] is None:
            return
        item, wire = self.short[plane]
        self.short[plane] = None
        if item in self.arrivals and slot < item[0]:
            self.arrivals.remove(item)
            # a FRAME with an illegal length gives one framing error for both packets
            if (following[0] & 0xF) <= 8:
                self.arrivals.append((slot, plane, wire))

    def core_reset(self, cycles):
        """Reset of the core alone: the sweep clears every table, registers return to reset values."""
        self.part = Part()
        self.part.cut_hook = self.cut_plane
        self.host_queue = deque(item for item in self.host_queue if item[0] > self.slot)
        self.arrivals = []
        self.closed_until = self.slot + (cycles + SWEEP_CYCLES + QUIET_CYCLES) // SLOT_CYCLES + 2
        self.interval_start = self.slot + (cycles + SWEEP_CYCLES) // SLOT_CYCLES
        self.next_sweep = None

    def send_host(self, wire, slot=None):
        self.host_queue.append((self.slot if slot is None else slot, bytes(wire)))

    def at(self, slot, action):
        self.actions.append((slot, action))

    def run_until(self, end):
        while self.slot < end:
            self.step()

    def run_quiet(self, limit=200000):
        start = self.slot
        while self.slot - start < limit:
            self.step()
            if self.quiet():
                return
        raise RuntimeError("model did not settle")

    def quiet(self):
        part = self.part
        return (not self.host_queue and not self.arrivals and not part.ready and not part.remote and not part.refusals
                and not self.actions
                and all(plane.idle() for plane in self.planes)
                and all(not queue for queue in part.queues)
                and all(not replay for replay in part.replays)
                and all(entry.state == "free" for entry in part.entries)
                and self.host_rx.idle(self.slot) and self.host_tx.idle(self.slot)
                and all(port.idle(self.slot) for port in self.plane_tx + self.plane_rx))

    def lookup(self, wire):
        part = self.part
        tid = part.host_header(wire, self.slot)
        if tid is None:
            return
        self.lookups[id(wire)] = tid
        entry = part.entries[tid]
        for plane in sorted(entry.planes):
            if self.plane_tx[plane].idle(self.slot + 2) and part.cut_through(tid, plane, self.slot):
                sent = entry.body
                legal = len(wire) - 2 == 6 + (wire[0] & 0xF)
                if legal and crc_good(wire):
                    sent = with_crc(sent)
                else:
                    sent = with_crc(sent[:max(0, len(wire) - 2)], invert=True)
                # a FRAME that cuts the host packet short leaves the plane port without its next byte
                if len(wire) < 8 + (wire[0] & 0xF):
                    part.count(COUNT_UNDERRUNS)
                self.launch(plane, tid, sent, self.slot + 2)

    def step(self):
        slot = self.slot
        part = self.part

        for when, action in sorted([item for item in self.actions if item[0] <= slot], key=lambda item: item[0]):
            self.actions.remove((when, action))
            action(self)
            part = self.part

        # whole packets reach the part at their last byte
        for item in sorted([item for item in self.arrivals if item[0] <= slot], key=lambda item: str(item[1])):
            self.arrivals.remove(item)
            _, source, wire = item
            if slot < self.closed_until:
                self.discarded.append((source, wire))
            elif source == "host":
                part.host_packet(wire, slot, self.lookups.pop(id(wire), None))
            else:
                part.plane_packet(source, wire, slot)

        # a swap waits for a host packet boundary
        if part.swap_pending and self.host_rx.idle(slot):
            part.active = 1 - part.active
            part.swap_pending = False

        if self.host_queue and self.host_queue[0][0] <= slot and self.host_rx.idle(slot):
            _, wire = self.host_queue.popleft()
            wire = bytes(wire)
            end = self.host_rx.start(wire, slot)
            self.arrivals.append((end, "host", wire))
            if slot >= self.closed_until and len(wire) > 2:
                self.at(slot + 2, lambda system, wire=wire: system.lookup(wire))

        for plane in (PLANE_A, PLANE_B):
            if self.plane_rx[plane].idle(slot):
                wire = self.planes[plane].pop_due(slot)
                if wire is not None:
                    self.cut_short(plane, slot, wire)
                    end = self.plane_rx[plane].start(wire, slot)
                    declared = 8 + (wire[0] & 0xF)
                    if (wire[0] & 0xF) <= 8 and len(wire) < declared:
                        # the receive port takes the idle bytes that follow as the rest of the packet
                        item = (slot + declared, plane, wire + bytes(declared - len(wire)))
                        self.short[plane] = (item, wire)
                        self.arrivals.append(item)
                    else:
                        self.arrivals.append((end, plane, wire))

        # After a core reset the interval counts from the end of the clearing sweep. A sweep never starts while
        # the receive ports are closed, because its answers would be discarded, and one that fell due there starts
        # as they open.
        due = self.next_sweep
        if due is None:
            due = self.interval_start + part.registers[REG_PROBE_INTERVAL] * TICK_SLOTS
        if slot >= due and slot >= self.closed_until:
            part.start_sweep(slot)
            self.next_sweep = slot + part.registers[REG_PROBE_INTERVAL] * TICK_SLOTS
        if slot % TICK_SLOTS == 0 and slot >= self.closed_until:
            part.age(slot)

        for plane in (PLANE_A, PLANE_B):
            if self.plane_tx[plane].idle(slot) and slot >= self.closed_until:
                wire = part.next_send(plane, slot)
                if wire is not None:
                    self.launch(plane, part.started, wire, slot)

        if self.host_tx.idle(slot) and slot >= self.closed_until:
            picked = part.host_next()
            if picked is not None:
                tid, wire = picked
                self.host_tx.start(wire, slot)
                self.host_received.append(wire)
                self.at(slot + len(wire), lambda system, tid=tid, part=part: part.delivered(tid) if system.part is part else None)

        self.slot += 1
