import os
import subprocess
import sys

import pytest

import rpm_model as m

HOST = 0x01


def system(routes, latency=16):
    sim = m.System()
    for dest, value in routes.items():
        sim.part.tables[0][dest] = value
        for plane in sim.planes:
            plane.set_path(dest, "normal", latency)
    return sim


def read(dest, tid, address, kind=m.READ):
    return m.with_crc(m.packet(kind, dest, HOST, tid, address))


def write(dest, tid, address, value):
    return m.with_crc(m.packet(m.WRITE_RESPONSE, dest, HOST, tid, address, bytes((value,)) * 8))


def heads(wires):
    return [m.Header(wire[:-2]) for wire in wires]


def test_crc_check_value():
    assert m.crc16(b"123456789") == 0x29B1
    assert m.crc_good(m.with_crc(b"\x10\x20\x01\x05\x00\x00"))
    assert not m.crc_good(m.with_crc(b"\x10\x20\x01\x05\x00\x00", invert=True))


def test_redundant_read_gives_one_response_with_host_tid():
    sim = system({0x20: m.ROUTE_BOTH})
    sim.planes[1].set_path(0x20, "normal", 40)
    sim.send_host(read(0x20, 0x99, 0x0123))
    sim.run_quiet()
    assert len(sim.host_received) == 1
    head = m.Header(sim.host_received[0][:-2])
    assert (head.kind, head.dest, head.src, head.tid) == (m.RESPONSE, HOST, 0x20, 0x99)
    assert head.payload == m.memory_default(0x20, 0x0123)
    assert sim.part.counters[m.COUNT_DUPLICATES] == 1
    sent = [m.Header(wire[:-2]) for _, wire in sim.planes[0].received + sim.planes[1].received]
    assert len(sent) == 2 and sent[0].tid == sent[1].tid != 0x99


def test_allocation_takes_lowest_tid_with_idle_window_bit():
    part = m.Part()
    part.pointer = 250
    part.window[0x30] = 1 << (250 % 64) | 1 << (251 % 64)
    assert part.allocate(0x30) == 252
    assert part.pointer == 253
    assert part.window[0x30] >> (252 % 64) & 1


def test_sixty_four_live_to_one_destination_then_refused():
    sim = system({0x51: m.ROUTE_A})
    sim.planes[0].set_path(0x51, "dead", 0)
    for tid in range(66):
        sim.send_host(read(0x51, tid, tid))
    sim.run_until(66 * 8 + 40)
    refused = [head for head in heads(sim.host_received) if head.word == m.STATUS_REFUSED]
    assert [head.tid for head in refused] == [64, 65]
    assert sim.part.counters[m.COUNT_REFUSED] == 2


def test_no_route_and_error_response_layout():
    sim = system({})
    sim.send_host(read(0x60, 0x21, 0x0001))
    sim.run_quiet()
    assert sim.host_received == [m.with_crc(bytes((0xD0, HOST, 0x60, 0x21, 0x00, 0x03)))]


def test_timeout_answers_with_error_and_counts_a_miss():
    sim = system({0x61: m.ROUTE_A})
    sim.part.registers[m.REG_REQUEST_TIMEOUT] = 2
    sim.planes[0].set_path(0x61, "dead", 0)
    sim.send_host(read(0x61, 0x07, 0x0002))
    sim.run_until(600)
    assert heads(sim.host_received)[0].word == m.STATUS_TIMEOUT
    assert sim.part.misses[m.PLANE_A][0x61] == 1


def test_swap_holds_a_moved_request_until_the_earlier_one_is_answered():
    sim = system({0x38: m.ROUTE_A})
    sim.part.tables[1][0x38] = m.ROUTE_B
    sim.planes[0].set_path(0x38, "normal", 400)
    sim.send_host(write(0x38, 1, 0x0200, 1))
    sim.run_until(30)
    sim.part.swap_pending = True
    sim.send_host(write(0x38, 2, 0x0200, 2))
    sim.send_host(read(0x38, 3, 0x0200))
    sim.run_quiet()
    data = [head.payload for head in heads(sim.host_received) if head.tid == 3]
    assert data == [bytes((2,)) * 8]
    first_b = sim.planes[1].received[0][0]
    assert first_b > sim.planes[0].latency[0x38]


def test_failover_replays_in_issue_order_and_later_requests_wait():
    sim = system({0x30: m.ROUTE_A})
    sim.planes[0].set_path(0x30, "dead", 0)
    for value in range(1, 5):
        sim.send_host(write(0x30, value, 0x0100, value))
    sim.run_until(100)
    sim.part.write(m.REG_CONTROL, 0x14, sim.slot)
    sim.send_host(write(0x30, 5, 0x0100, 5))
    sim.send_host(read(0x30, 6, 0x0100))
    sim.run_quiet()
    order = [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received if wire[0] >> 4 == m.WRITE_RESPONSE]
    assert order == [1, 2, 3, 4, 5]
    assert sim.part.counters[m.COUNT_REPLAYED] == 4
    data = [head.payload for head in heads(sim.host_received) if head.tid == 6]
    assert data == [bytes((5,)) * 8]


def test_replayed_descriptor_is_discarded_from_the_failed_queue():
    sim = system({0x78: m.ROUTE_A})
    part = sim.part
    tid = part.host_header(write(0x78, 1, 0x0700, 1), 0)
    part.host_packet(write(0x78, 1, 0x0700, 1), 4, tid)
    part.path_failed[m.PLANE_A].add(0x78)
    part.failover(m.PLANE_A, 5)
    assert part.next_send(m.PLANE_B, 6) is not None
    assert part.next_send(m.PLANE_A, 6) is None
    assert not part.queues[m.PLANE_A]


def test_host_response_keeps_its_tid_and_remote_request_passes_unchanged():
    sim = system({0x90: m.ROUTE_A})
    remote = m.with_crc(m.packet(m.READ, HOST, 0x90, 0x41, 0x1234))
    sim.planes[0].inject(remote, 0)
    sim.send_host(m.with_crc(m.packet(m.RESPONSE, 0x90, HOST, 0x41, 0, bytes(8))), 60)
    sim.run_quiet()
    assert sim.host_received == [remote]
    sent = [wire for _, wire in sim.planes[0].received]
    assert len(sent) == 1 and sent[0][3] == 0x41


def test_probe_layout_and_idle_plane_probing():
    sim = system({0x10: m.ROUTE_BOTH | m.ROUTE_PROBED})
    sim.part.registers[m.REG_OWN_ID] = 0x7E
    sim.part.registers[m.REG_PROBE_INTERVAL] = 2
    sim.run_until(600)
    probes = [wire for _, wire in sim.planes[0].received]
    assert probes
    for wire in probes:
        assert wire[0] == 0x80 and wire[1] == 0x10 and wire[2] == 0x7E and wire[4:6] == b"\0\0"
    assert sim.host_received == []


def test_core_reset_discards_late_responses_in_quiet_period():
    sim = system({0x11: m.ROUTE_BOTH}, latency=400)
    sim.send_host(read(0x11, 0x01, 0x1000))
    sim.run_until(50)
    sim.core_reset(40)
    sim.run_until(600)
    assert sim.host_received == []
    assert len(sim.discarded) == 2
    assert sim.part.tables[0][0x11] == 0


def test_cut_packet_is_forwarded_with_inverted_crc():
    sim = system({0x13: m.ROUTE_A})
    cut = m.packet(m.WRITE_RESPONSE, 0x13, HOST, 0x05, 0x0B00, bytes(range(8)))[:10]
    sim.send_host(cut)
    sim.send_host(read(0x13, 0x06, 0x0B00))
    sim.run_quiet()
    first = sim.planes[0].received[0][1]
    assert not m.crc_good(first)
    assert sim.part.counters[m.COUNT_FRAMING] == 1
    assert len(sim.host_received) == 1


def test_cut_through_cut_short_counts_an_underrun():
    sim = system({0x13: m.ROUTE_A})
    cut = m.packet(m.WRITE_RESPONSE, 0x13, HOST, 0x05, 0x0B00, bytes(range(8)))[:10]
    sim.send_host(cut)
    sim.send_host(read(0x13, 0x06, 0x0B00))
    sim.run_quiet()
    assert sim.part.counters[m.COUNT_UNDERRUNS] == 1


def test_short_plane_packet_is_a_framing_error_before_a_frame_and_a_crc_error_before_idle():
    sim = system({})
    body = m.packet(m.RESPONSE, HOST, 0x94, 0x50, 0, bytes(8))
    sim.planes[0].inject(m.with_crc(body[:6], invert=True), 0)
    sim.planes[0].inject(m.with_crc(m.packet(m.READ, HOST, 0x94, 0x51, 0x0A00)), 0)
    sim.planes[1].inject(m.with_crc(body[:6], invert=True), 0)
    sim.planes[1].inject(m.with_crc(m.packet(m.READ, HOST, 0x95, 0x52, 0x0A00)), 40)
    sim.run_quiet()
    assert sim.part.counters[m.COUNT_FRAMING] == 1
    assert sim.part.counters[m.COUNT_A_CRC] == 0
    assert sim.part.counters[m.COUNT_B_CRC] == 1
    assert len(sim.host_received) == 2


def test_frame_with_an_illegal_length_that_cuts_a_plane_packet_counts_once():
    sim = system({})
    body = m.packet(m.RESPONSE, HOST, 0x94, 0x50, 0, bytes(8))
    sim.planes[0].inject(body[:4], 0)
    sim.planes[0].inject(bytes((0x1B, HOST, 0x94, 0x51)) + bytes(12), 0)
    sim.planes[0].inject(m.with_crc(m.packet(m.READ, HOST, 0x94, 0x52, 0x0A00)), 0)
    sim.run_quiet()
    assert sim.part.counters[m.COUNT_FRAMING] == 1
    assert len(sim.host_received) == 1


def test_replay_waits_for_an_older_request_on_the_surviving_plane():
    sim = system({0x3F: m.ROUTE_B}, latency=16)
    sim.planes[1].set_path(0x3F, "normal", 300)
    sim.planes[0].set_path(0x3F, "dead", 0)
    sim.send_host(write(0x3F, 1, 0x0B00, 1))
    sim.run_until(20)
    sim.part.tables[sim.part.active][0x3F] = m.ROUTE_A
    sim.send_host(write(0x3F, 2, 0x0B00, 2))
    sim.run_until(60)
    sim.part.write(m.REG_CONTROL, 0x14, sim.slot)
    sim.run_until(200)
    assert [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received] == [1]
    sim.run_quiet()
    assert [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received] == [1, 2]
    assert sim.planes[1].received[1][0] > 300


def test_failover_takes_the_failed_plane_out_of_the_plane_sets():
    sim = system({0x30: m.ROUTE_A})
    sim.planes[0].set_path(0x30, "dead", 0)
    sim.send_host(write(0x30, 1, 0x0100, 1))
    sim.run_until(40)
    sim.part.write(m.REG_CONTROL, 0x14, sim.slot)
    assert sim.part.ordering[0x30].current == frozenset({m.PLANE_B})


def plain(dest, tid, address, value):
    return m.with_crc(m.packet(m.WRITE, dest, HOST, tid, address, bytes((value,)) * 8))


def test_pending_head_leaves_once_the_older_replays_are_sent():
    sim = system({0x3F: m.ROUTE_B}, latency=16)
    sim.planes[1].set_path(0x3F, "normal", 400)
    sim.planes[0].set_path(0x3F, "dead", 0)
    sim.send_host(write(0x3F, 1, 0x0B00, 1))
    sim.run_until(20)
    sim.part.tables[sim.part.active][0x3F] = m.ROUTE_A
    sim.send_host(write(0x3F, 2, 0x0B00, 2))
    sim.run_until(60)
    sim.part.tables[sim.part.active][0x3F] = m.ROUTE_B
    sim.send_host(write(0x3F, 3, 0x0B00, 3))
    sim.run_until(90)
    # a pending head of the old write's plane waits for the current count, but once the replay has moved
    # both sets onto B it leaves as soon as no older entry is left to replay
    order = sim.part.ordering[0x3F]
    assert order.pending == frozenset({m.PLANE_A})
    sim.part.write(m.REG_CONTROL, 0x14, sim.slot)
    assert order.merged(m.PLANE_B)
    sim.run_quiet()
    values = [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received]
    assert values == [1, 2, 3]


def test_timeout_cancels_a_copy_queued_for_a_failed_plane():
    sim = system({0x6C: m.ROUTE_BOTH, 0x6B: m.ROUTE_B})
    part = sim.part
    part.registers[m.REG_REQUEST_TIMEOUT] = 2
    part.registers[m.REG_MISS_THRESHOLD] = 0
    sim.planes[1].set_path(0x6C, "dead", 0)
    sim.planes[1].set_path(0x6B, "normal", 600)
    sim.send_host(write(0x6B, 1, 0x1300, 1))
    sim.run_until(20)
    part.tables[part.active][0x6B] = m.ROUTE_A
    sim.send_host(plain(0x6B, 2, 0x1300, 2))
    sim.send_host(read(0x6C, 3, 0x1301))
    sim.run_until(400)
    tid = next(t for t, entry in enumerate(part.entries) if entry.state != "free" and entry.dest == 0x6C)
    assert part.entries[tid].state == "answered" and part.entries[tid].queued[m.PLANE_A]
    part.write(m.REG_CONTROL, 0x14, sim.slot)
    assert not part.entries[tid].queued[m.PLANE_A]
    part.write(m.REG_CONTROL, 0x10, sim.slot)
    sim.run_quiet()
    assert not any(wire[1] == 0x6C for _, wire in sim.planes[0].received)


def test_plane_failure_cuts_a_posted_copy_under_way_and_replays_it():
    sim = system({0x6A: m.ROUTE_A})
    sim.send_host(plain(0x6A, 1, 0x1100, 7))
    sim.run_until(10)
    sim.part.write(m.REG_CONTROL, 0x14, sim.slot)
    sim.run_quiet()
    assert [m.crc_good(wire) for _, wire in sim.planes[0].received] == [False]
    assert [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received] == [7]


def test_both_planes_failed_drop_the_posted_packets():
    sim = system({0x6B: m.ROUTE_B})
    part = sim.part
    sim.planes[1].set_path(0x6B, "dead", 0)
    part.registers[m.REG_REQUEST_TIMEOUT] = 2
    part.registers[m.REG_MISS_THRESHOLD] = 0
    sim.send_host(read(0x6B, 1, 0x1600))
    sim.run_until(20)
    part.tables[part.active][0x6B] = m.ROUTE_A
    sim.send_host(plain(0x6B, 2, 0x1601, 2))
    sim.run_until(60)
    part.write(m.REG_CONTROL, 0x1C, sim.slot)
    part.write(m.REG_CONTROL, 0x10, sim.slot)
    sim.run_quiet()
    assert sim.planes[0].received == []
    assert [head.word for head in heads(sim.host_received)] == [m.STATUS_TIMEOUT]


def test_pending_set_naming_a_failed_plane_sends_on_the_other():
    sim = system({0x6D: m.ROUTE_B})
    part = sim.part
    sim.planes[1].set_path(0x6D, "normal", 300)
    sim.send_host(write(0x6D, 1, 0x1400, 1))
    sim.run_until(20)
    part.tables[part.active][0x6D] = m.ROUTE_A
    sim.send_host(plain(0x6D, 2, 0x1400, 2))
    sim.run_until(40)
    part.path_failed[m.PLANE_A].add(0x6D)
    part.replay_flag[m.PLANE_A] = True
    sim.send_host(plain(0x6D, 3, 0x1400, 3))
    sim.run_until(80)
    tid = next(t for t, entry in enumerate(part.entries) if entry.state != "free" and entry.host_tid == 3)
    assert part.entries[tid].planes == {m.PLANE_B}


def test_timed_out_request_stops_counting_once_drained_before_delivery():
    part = m.Part()
    part.registers[m.REG_REQUEST_TIMEOUT] = 1
    part.registers[m.REG_DRAIN_TIMEOUT] = 1
    part.tables[0][0x61] = m.ROUTE_A
    tid = part.host_header(read(0x61, 1, 0), 0)
    part.host_packet(read(0x61, 1, 0), 2, tid)
    part.next_send(m.PLANE_A, 3)
    part.age(2 * m.TICK_SLOTS)
    entry = part.entries[tid]
    assert entry.timed_out and entry.waiting_host and entry.counted
    part.age(4 * m.TICK_SLOTS)
    assert entry.waiting_host and not entry.counted



def test_grown_scope_replays_an_older_entry_ahead_of_a_held_one():
    sim = system({0x3E: m.ROUTE_A, 0x3F: m.ROUTE_B})
    part = sim.part
    part.registers[m.REG_MISS_THRESHOLD] = 1
    sim.planes[0].set_path(0x3E, "dead", 0)
    sim.planes[1].set_path(0x3F, "normal", 300)
    sim.send_host(write(0x3E, 1, 0x0C00, 1))
    sim.send_host(write(0x3F, 2, 0x0C01, 2))
    sim.run_until(40)
    part.tables[part.active][0x3F] = m.ROUTE_A
    sim.send_host(write(0x3F, 3, 0x0C01, 3))
    sim.run_until(80)
    part.miss(m.PLANE_A, 0x3F, sim.slot)
    sim.run_until(120)
    part.miss(m.PLANE_A, 0x3E, sim.slot)
    sim.run_until(200)
    # the replay of write 3 waits for the answer to write 2, and the older write 1 goes ahead of it
    values = [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received]
    assert values == [2, 1]
    sim.run_quiet()
    values = [m.Header(wire[:-2]).payload[0] for _, wire in sim.planes[1].received]
    assert values == [2, 1, 3]
    assert [head.word for head in heads(sim.host_received)] == [m.STATUS_GOOD] * 3


def test_error_response_waits_for_a_copy_held_behind_a_queue_head():
    sim = system({0x6C: m.ROUTE_BOTH, 0x6B: m.ROUTE_B})
    part = sim.part
    part.registers[m.REG_REQUEST_TIMEOUT] = 2
    part.registers[m.REG_MISS_THRESHOLD] = 0
    sim.planes[1].set_path(0x6C, "dead", 0)
    sim.planes[1].set_path(0x6B, "normal", 600)
    sim.send_host(write(0x6B, 1, 0x1300, 1))
    sim.run_until(20)
    part.tables[part.active][0x6B] = m.ROUTE_A
    sim.send_host(plain(0x6B, 2, 0x1300, 2))
    sim.send_host(read(0x6C, 3, 0x1301))
    sim.run_until(400)
    # both requests have timed out, and only the one with no copy left queued has been answered
    assert part.counters[m.COUNT_TIMEOUTS] == 2
    assert [wire[3] for wire in sim.host_received] == [1]
    sim.run_quiet()
    copy = next(slot for slot, wire in sim.plane_tx[m.PLANE_A].log if wire[1] == 0x6C)
    error = next(slot for slot, wire in sim.host_tx.log if wire[3] == 3)
    assert copy > 600 and error >= copy
    assert heads([wire for _, wire in sim.host_tx.log if wire[3] == 3])[0].word == m.STATUS_TIMEOUT


def test_sweep_waits_for_the_ports_after_a_core_reset():
    # a sweep due in the quiet period starts as the ports open, and a later one when it falls due
    for interval in (32, 100):
        sim = system({})
        sim.core_reset(4)
        sim.part.tables[0][0x30] = m.ROUTE_BOTH | m.ROUTE_PROBED
        sim.part.registers[m.REG_PROBE_INTERVAL] = interval
        sim.run_until(200 * m.TICK_SLOTS)
        opening = (4 + m.SWEEP_CYCLES + m.QUIET_CYCLES) // m.SLOT_CYCLES + 2
        due = (4 + m.SWEEP_CYCLES) // m.SLOT_CYCLES + interval * m.TICK_SLOTS
        for plane in (m.PLANE_A, m.PLANE_B):
            probes = [slot for slot, wire in sim.plane_tx[plane].log if wire[0] >> 4 == m.PROBE]
            assert probes[0] == max(opening, due), (interval, plane)


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = sorted(os.listdir(os.path.join(ROOT, "tb", "vectors")))



@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("vectors")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "generate.py"), "--out", str(folder)],
                   check=True, capture_output=True)
    return folder


@pytest.mark.parametrize("name", VECTORS)
def test_committed_vectors_match_the_generator(generated, name):
    with open(os.path.join(ROOT, "tb", "vectors", name)) as handle:
        assert handle.read() == (generated / name).read_text(), name
