#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py  testbench cases from the reference model
# ==========================================================================

import argparse
import math
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hca_model import (CCLK_NS, BUNCH_CYCLES, COMMIT_PER_RECORD, COMMIT_SLACK,  # noqa: E402
                       LANE_EXEC, SEND_PER_RECORD, SEND_SLACK, Ambiguous, Model, Stimulus, hit_word, trailer_word)

GENERATOR = 'model/gen_cases.py'
BUNCH_NS = BUNCH_CYCLES * CCLK_NS
PHASE_FRACTIONS = [0.000, 0.127, 0.259, 0.400, 0.507, 0.643, 0.789, 0.929]
CORE_RELEASE_NS = 20
LINK_RELEASE_NS = 40
PRIMER_NS = 125.0
TRAFFIC_NS = 150.0
TOP = 8


# --------------------------------------------------------------------------
# Case builder
# --------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, check='exact', figure='none', lclk_ps=3125):
        self.name = name
        self.random = random.Random(seed)
        self.check = check
        self.figure = figure
        if isinstance(lclk_ps, int):
            lclk_ps = [lclk_ps] * 8
        self.lclk_ps = list(lclk_ps)
        self.phase_ps = [int(round(f * p)) for f, p in zip(PHASE_FRACTIONS, self.lclk_ps)]
        self.txclk_ps = 1562.5
        self.links = [dict() for _ in range(8)]
        self.commands = []
        self.resets = []
        self.ready = []
        self.ident = 0
        self.anchors = [(CORE_RELEASE_NS + 4 * CCLK_NS, 0)]
        self.latency = 8
        self.model = None
        self.min_end_ns = 0

    # clocks

    def period(self, lane):
        return self.lclk_ps[lane] / 1000.0

    def phase(self, lane):
        return self.phase_ps[lane] / 1000.0

    def cycle_at(self, lane, time):
        return max(0, math.ceil((time - self.phase(lane)) / self.period(lane)) - 1)

    def sample_time(self, lane, cycle):
        return self.phase(lane) + (cycle + 1) * self.period(lane)

    # link words

    def put(self, lane, cycle, word):
        if cycle in self.links[lane]:
            raise ValueError('%s: lane %d cycle %d used twice' % (self.name, lane, cycle))
        self.links[lane][cycle] = word

    def send(self, lane, time, words, spacing=1):
        """Offer words from time on, one every spacing lclk cycles, and return the next free time."""
        cycle = self.cycle_at(lane, time)
        for word in words:
            while cycle in self.links[lane]:
                cycle += 1
            self.put(lane, cycle, word)
            cycle += spacing
        return self.sample_time(lane, cycle - spacing) + self.period(lane)

    # commands

    def command(self, time, words, gap=0):
        """Queue a command's words at time, each later word gap cycles after the one before."""
        cycle = math.ceil(time / CCLK_NS)
        for index, word in enumerate(words):
            self.commands.append((cycle + index * gap, word))

    def header(self, opcode, unit, address):
        ident = self.ident
        self.ident = (self.ident + 1) & 0xff
        return (opcode << 28) | (unit << 24) | (ident << 16) | (address & 0xff)

    def write(self, time, unit, address, value, gap=0):
        self.command(time, [self.header(1, unit, address), value & 0xffffffff], gap)

    def read(self, time, unit, address):
        self.command(time, [self.header(2, unit, address)])

    # bunch plan

    def bunch_at(self, time):
        start, value = [a for a in self.anchors if a[0] <= time][-1]
        return value + int((time - start) // BUNCH_NS)

    def bunch_time(self, bunch):
        start, value = [a for a in self.anchors if a[1] <= bunch][-1]
        return start + (bunch - value) * BUNCH_NS

    def close_time(self, tag):
        return self.bunch_time(tag + self.latency)

    def set_bunch(self, time, value):
        """Plan a BUNCH write and return the new absolute bunch number."""
        now = self.bunch_at(time)
        target = now + ((value - now) % 256)
        self.write(time, TOP, 0x02, value & 0xff)
        self.anchors.append((time + 10 * CCLK_NS, target))
        return target

    def set_latency(self, time, value):
        self.write(time, TOP, 0x01, value)
        self.latency = value

    # resets and start-up

    def startup(self, lanes=range(8), last_low=()):
        self.resets.append((CORE_RELEASE_NS, 'cclk_rst_n', 1))
        for lane in range(8):
            self.resets.append((LINK_RELEASE_NS, 'lclk%d_rst_n' % lane, 1))
        self.resets.append((LINK_RELEASE_NS, 'txclk_rst_n', 1))

        # A word offered while the link reset is held is dropped without a
        # mark, and the overlapping core reset withdraws the reset's own mark.
        # The lanes in last_low offer it in the last cycle before the release.
        for lane in lanes:
            if lane in last_low:
                cycle = self.cycle_at(lane, LINK_RELEASE_NS) - 1
            else:
                cycle = self.cycle_at(lane, 30.0 - self.period(lane) / 2)
            self.put(lane, cycle, trailer_word(0xff))
            self.put(lane, self.cycle_at(lane, PRIMER_NS), trailer_word(0xff))

    def pulse(self, signal, start, end):
        self.resets.append((start, signal, 0))
        self.resets.append((end, signal, 1))

    # output

    def write_files(self, folder):
        if os.path.exists(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        banner = '# generated by %s, run %s\n' % (GENERATOR, self.name)

        def emit(name, lines):
            with open(os.path.join(folder, name), 'w') as handle:
                handle.write(banner)
                for line in lines:
                    handle.write(line + '\n')

        for lane in range(8):
            emit('link%d.txt' % lane, ['%d %08x' % (cycle, word)
                                      for cycle, word in sorted(self.links[lane].items())])
        emit('cmd.txt', ['%d %08x' % entry for entry in self.commands])
        emit('resets.txt', ['%s %s %d' % (number(time), signal, level)
                            for time, signal, level in sorted(self.resets)])
        emit('ready.txt', ['%s %d' % (number(time), level) for time, level in sorted(self.ready)])

        def emit_run(end_ns, check):
            emit('run.txt', [
                'cclk_ps %d' % round(CCLK_NS * 1000),
                'lclk_ps %s' % ' '.join(number(p) for p in self.lclk_ps),
                'lclk_phase_ps %s' % ' '.join('%d' % p for p in self.phase_ps),
                'txclk_ps %s' % number(self.txclk_ps),
                'end_ns %d' % end_ns,
                'check %s' % check,
                'figure %s' % self.figure,
            ])

        emit_run(0, self.check)
        stimulus = Stimulus.load(folder)
        try:
            self.model = Model(stimulus).run()
        except Ambiguous as problem:
            raise SystemExit('%s: %s' % (self.name, problem))
        last = max([stimulus.word_time(lane, cycle) for lane in range(8)
                    for cycle, _ in stimulus.links[lane]]
                   + [cycle * CCLK_NS for cycle, _ in stimulus.commands]
                   + [time for time, _, _ in stimulus.resets]
                   + [time for time, _ in stimulus.ready] + [0.0])
        latest = max([packet.out_hi for packet in self.model.events + self.model.replies
                      if packet.out_hi is not None and packet.out_hi != float('inf')] + [0.0])
        finish = max(self.model.end_ns, last, latest)
        self.end_ns = int(math.ceil(finish / 100.0) * 100 + 200)
        self.end_ns = max(self.end_ns, self.min_end_ns)
        check = self.check
        if check == 'reset' and not any(event.optional for event in self.model.events):
            check = 'exact'
        self.check = check
        emit_run(self.end_ns, check)
        emit('expect.txt', self.model.expect_lines())


def number(value):
    if float(value).is_integer():
        return '%d' % value
    return ('%.3f' % value).rstrip('0').rstrip('.')


# --------------------------------------------------------------------------
# Hit patterns
# --------------------------------------------------------------------------

def blob(rng, col, row, size, rows=3, width=8):
    pixels = {(col, row)}
    steps = [(1, 0), (-1, 0), (0, 1), (1, 1), (-1, 1), (0, -1), (1, -1), (-1, -1)]
    while len(pixels) < size:
        c, r = rng.choice(sorted(pixels))
        dc, dr = rng.choice(steps)
        c, r = c + dc, r + dr
        if 0 <= c <= 511 and row <= r < row + rows and r <= 511 and abs(c - col) < width:
            pixels.add((c, r))
    return pixels


def tag_hits(rng, pixels, tot=None):
    return [(c, r, rng.randrange(1, 32) if tot is None else tot)
            for r, c in sorted((r, c) for c, r in pixels)]


def words_of(hits, tag, trailer=True):
    words = [hit_word(c, r, t, tag) for c, r, t in hits]
    if trailer:
        words.append(trailer_word(tag))
    return words


def random_tag_pixels(rng, clusters, sizes, rows=3):
    pixels = set()
    for _ in range(clusters):
        size = rng.choice(sizes)
        col = rng.randrange(8, 504)
        row = rng.randrange(0, 509)
        pixels |= blob(rng, col, row, size, rows=rows)
    return pixels


def steady_traffic(case, lanes, start, stop, clusters, sizes, spacing=1, lead=1):
    """Per-lane tags of random clusters, each sent after its bunch and well before its close."""
    rng = case.random
    cursor = {lane: start for lane in lanes}
    first = case.bunch_at(start) + 1
    last = case.bunch_at(stop)
    for tag in range(first, last):
        for lane in lanes:
            count = rng.choice(clusters)
            if not count:
                continue
            hits = tag_hits(rng, random_tag_pixels(rng, count, sizes))
            earliest = max(cursor[lane], case.bunch_time(tag + lead))
            need = (len(hits) + 1) * spacing * case.period(lane)
            deadline = case.close_time(tag) - 2.5 * BUNCH_NS
            while earliest + need > deadline and len(hits) > 1:
                hits = hits[:len(hits) // 2]
                need = (len(hits) + 1) * spacing * case.period(lane)
            if earliest + need > deadline or earliest + need > stop:
                continue
            cursor[lane] = case.send(lane, earliest, words_of(hits, tag & 0xff), spacing)
    return max(cursor.values())


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def run_workload():
    case = Case('workload', seed=101)
    case.startup()
    end = steady_traffic(case, range(8), TRAFFIC_NS, TRAFFIC_NS + 80 * BUNCH_NS,
                         clusters=[0, 1, 1, 1, 2, 2], sizes=[3, 4, 5, 6, 6, 7, 8, 9, 10])
    case.write(600.0, TOP, 0x04, 0x5a5a0001)
    case.read(1200.0, TOP, 0x04)
    case.read(end + 50.0, 0, 0x05)
    return case


def run_backlog():
    case = Case('backlog', seed=202, figure='hits_per_cycle', lclk_ps=800)
    case.startup()
    for lane in range(8):
        case.read(150.0 + 40 * lane, lane, 0x05)
        case.read(150.0 + 40 * lane, lane, 0x04)

    start = 1000.0
    words_per_lane = 2400
    rng = case.random
    stop_times = []
    for lane in range(8):
        # one word in every cclk period on average, from a faster lclk
        period = case.period(lane)
        first = case.cycle_at(lane, start)
        offsets = []
        cycle = first
        while len(offsets) < words_per_lane:
            time_now = case.sample_time(lane, cycle) - case.sample_time(lane, first)
            time_next = time_now + period
            if math.floor(time_next / CCLK_NS) > math.floor(time_now / CCLK_NS):
                offsets.append(cycle)
            cycle += 1

        stream = []
        index = 0
        r3_done = False
        while index < words_per_lane:
            time = case.sample_time(lane, offsets[index])
            tag = case.bunch_at(time)
            budget = min(words_per_lane - index, 28)
            if not r3_done and time > start + 600.0:
                hits = [(c, 7, 1 + (c % 31)) for c in range(0, 128, 2)]
                hits += [(c, 8, 1 + (c % 29)) for c in range(1, 128, 4)]
                r3_done = True
            else:
                hits = []
                pixels = set()
                while len(pixels) < budget - 1:
                    size = rng.randrange(12, 28)
                    pixels |= blob(rng, rng.randrange(20, 490), rng.randrange(0, 500), size,
                                   rows=4, width=6)
                hits = tag_hits(rng, pixels)[:budget - 1]
            if index + len(hits) + 1 > words_per_lane:
                hits = hits[:words_per_lane - index - 1]
            words = words_of(hits, tag & 0xff)
            for word in words:
                case.put(lane, offsets[index], word)
                index += 1
            stream.append(tag)
        stop_times.append(case.sample_time(lane, offsets[-1]))
    after = max(stop_times) + 150.0
    for lane in range(8):
        case.read(after + 40 * lane, lane, 0x05)
        case.read(after + 40 * lane, lane, 0x04)
    return case


def run_idle():
    case = Case('idle', seed=303)
    case.resets.append((CORE_RELEASE_NS, 'cclk_rst_n', 1))
    for lane in range(8):
        case.resets.append((LINK_RELEASE_NS, 'lclk%d_rst_n' % lane, 1))
    case.resets.append((LINK_RELEASE_NS, 'txclk_rst_n', 1))
    case.min_end_ns = 2000
    return case


def run_reset_cclk():
    case = Case('reset_cclk', seed=404, check='reset')
    case.startup()
    case.set_latency(60.0, 12)
    case.write(100.0, TOP, 0x04, 0x0badcafe)
    case.write(160.0, 1, 0x01, 0x01000020)

    # lane 3: a word dropped while the lane is disabled, then nothing until
    # the reset, which must withdraw the pending loss mark
    case.write(220.0, 3, 0x00, 0)
    case.send(3, 400.0, [trailer_word(0xee)])

    # traffic that has left before one large event, the only packet on out_*
    big = case.bunch_at(900.0) + 1
    steady_traffic(case, [4, 5, 6, 7], TRAFFIC_NS, case.bunch_time(big) - 400.0,
                   clusters=[1, 1, 2], sizes=[3, 4, 5, 6])
    records = 0
    for lane in range(3):
        hits = [(c, 40 + 3 * lane, 5) for c in range(0, 200, 2)][:64 - 4 * lane]
        records += len(hits)
        case.send(lane, case.bunch_time(big) + 5.0, words_of(hits, big & 0xff))

    # out_ready freezes the event after a few words, and the reset falls
    close = case.close_time(big)
    case.ready.append((int(close - 20.0), 0))
    committed = close + (COMMIT_SLACK + COMMIT_PER_RECORD * records + 40) * CCLK_NS
    pulse_ns = int(committed + 30.0)
    case.ready.append((pulse_ns, 1))
    case.ready.append((pulse_ns + 8, 0))
    assert_ns = pulse_ns + 40
    release_ns = assert_ns + 60
    case.pulse('cclk_rst_n', assert_ns, release_ns)
    case.ready.append((release_ns + 30, 1))

    # Words offered across the reset are trailers of no tag in progress.
    # Lanes 0, 4 and 6 offer them only inside the reset, so the mark of the
    # last drop stays pending until the first word of the restarted traffic.
    for lane in (0, 1, 2, 4, 5, 6, 7):
        time = assert_ns + 10.0
        stop = release_ns + 24 * case.period(lane) + 40 * CCLK_NS + 40.0
        if lane in (0, 4, 6):
            stop = release_ns - 10.0
        while time < stop:
            case.send(lane, time, [trailer_word(0xee)])
            time += 4 * case.period(lane)

    # the bunch counter restarts from zero at the release
    case.anchors.append((release_ns + 4 * CCLK_NS, 1024))
    case.latency = 8
    after = release_ns + CCLK_NS
    case.read(after, TOP, 0x04)
    case.read(after + 40.0, TOP, 0x01)
    case.read(after + 80.0, 1, 0x01)
    case.read(after + 300.0, 2, 0x03)
    restart = release_ns + 24 * 3.125 + 40 * CCLK_NS + 80.0
    end = steady_traffic(case, range(8), restart, restart + 24 * BUNCH_NS,
                         clusters=[0, 1, 1, 2], sizes=[2, 3, 4, 6, 8])
    case.read(end + 300.0, 2, 0x03)
    case.read(end + 300.0, 3, 0x03)
    case.read(end + 300.0, 0, 0x03)

    # A second reset falls two cycles after a release, while every link
    # FIFO still holds the acknowledgement of the first, and ends before
    # that acknowledgement has fallen.
    edge = math.ceil((end + 1500.0) / CCLK_NS)
    first_ns = (edge + 1.0) * CCLK_NS
    release_ns = first_ns + 40 * CCLK_NS
    again_ns = release_ns + 2 * CCLK_NS
    last_ns = again_ns + 5 * CCLK_NS
    case.pulse('cclk_rst_n', first_ns, release_ns)
    case.pulse('cclk_rst_n', again_ns, last_ns)
    case.anchors.append((last_ns + 4 * CCLK_NS, 2048))
    case.latency = 8
    case.read(last_ns + CCLK_NS, TOP, 0x04)
    case.read(last_ns + 40.0, 0, 0x03)
    restart = last_ns + 24 * 3.125 + 40 * CCLK_NS + 80.0
    end = steady_traffic(case, range(8), restart, restart + 12 * BUNCH_NS,
                         clusters=[0, 1, 1, 2], sizes=[2, 3, 4, 6])
    case.read(end + 300.0, 0, 0x03)
    case.read(end + 300.0, 5, 0x04)
    return case


def run_reset_lclk():
    case = Case('reset_lclk', seed=505)
    case.startup(last_low=(0, 1, 2))
    case.set_latency(60.0, 20)
    rng = case.random
    steady_traffic(case, [0, 1, 2, 4, 6, 7], TRAFFIC_NS, TRAFFIC_NS + 40 * BUNCH_NS,
                   clusters=[0, 1, 1, 2], sizes=[2, 3, 4, 5, 6])

    # lane 3: a tag in progress across its link reset, after 12 words so
    # that the FIFO pointers stand at 13 with the primer
    tag = case.bunch_at(300.0)
    first = [(10 + 4 * i, 20, 3 + i) for i in range(12)]
    time = case.send(3, case.bunch_time(tag) + 3.0, words_of(first, tag & 0xff, trailer=False))
    assert_ns = int(time + 30.0)
    release_ns = assert_ns + 40
    case.pulse('lclk3_rst_n', assert_ns, release_ns)
    case.send(3, assert_ns + 10.0, [hit_word(90, 20, 4, tag)])
    edge = case.cycle_at(3, release_ns)
    case.put(3, edge - 1, hit_word(91, 20, 4, tag))
    case.put(3, edge, hit_word(92, 20, 4, tag))
    later = [(10 + 4 * i, 21, 7) for i in range(6)] + [(200, 30, 9), (201, 31, 9)]
    case.send(3, release_ns + 26 * case.period(3) + 5.0, words_of(later, tag & 0xff))

    # lane 5: traffic, idle, then a link reset of the idle lane
    first_tag = case.bunch_at(200.0)
    end = case.send(5, case.bunch_time(first_tag) + 2.0,
                    words_of(tag_hits(rng, blob(rng, 300, 100, 6)), first_tag & 0xff))
    for extra in range(1, 4):
        end = case.send(5, max(end, case.bunch_time(first_tag + extra) + 2.0),
                        words_of(tag_hits(rng, blob(rng, 100 + 40 * extra, 200, 5)),
                                 (first_tag + extra) & 0xff))
    idle_assert = int(end + 200.0)
    idle_release = idle_assert + 30
    case.pulse('lclk5_rst_n', idle_assert, idle_release)
    resume = idle_release + 300.0
    tag5 = case.bunch_at(resume) - 1
    case.send(5, resume, words_of(tag_hits(rng, blob(rng, 250, 300, 7)), tag5 & 0xff))
    tag5b = tag5 + 3
    case.send(5, case.bunch_time(tag5b) + 3.0,
              words_of(tag_hits(rng, blob(rng, 50, 60, 4)), tag5b & 0xff))

    # link reset of lane 0 with the whole block idle
    stop = case.close_time(tag5b) + 400.0
    case.pulse('lclk0_rst_n', int(stop), int(stop) + 30)
    quiet_tag = case.bunch_at(stop + 300.0)
    case.send(0, stop + 300.0, words_of([(400, 400, 12)], quiet_tag & 0xff))
    stop = case.close_time(quiet_tag) + 300.0
    for lane in (0, 1, 2, 3, 5):
        case.read(stop + 50.0 * lane, lane, 0x03)
    return case


def run_reset_txclk():
    case = Case('reset_txclk', seed=606, check='reset')
    case.startup()
    case.set_latency(60.0, 16)

    # Traffic stops well before the large event, so that every earlier
    # event has left when out_ready falls and the large one is the packet
    # frozen on out_*.
    big = case.bunch_at(300.0)
    steady_traffic(case, [4, 5, 6, 7], TRAFFIC_NS, case.bunch_time(big - 10),
                   clusters=[0, 1, 1, 2], sizes=[2, 3, 4, 5, 6])
    steady_traffic(case, [4, 5, 6, 7], case.bunch_time(big), TRAFFIC_NS + 36 * BUNCH_NS,
                   clusters=[0, 1, 1, 2], sizes=[2, 3, 4, 5, 6])

    # a large event frozen on out_* after a few words when the reset falls
    records = 0
    for lane in range(4):
        hits = [(c, 100 + 3 * lane, 7) for c in range(0, 160, 2)]
        records += len(hits)
        case.send(lane, case.bunch_time(big) + 2.0, words_of(hits, big & 0xff))
    close = case.close_time(big)
    case.ready.append((int(close - 20.0), 0))
    committed = close + (COMMIT_SLACK + COMMIT_PER_RECORD * records + 40) * CCLK_NS
    pulse_ns = int(committed + 30.0)
    case.ready.append((pulse_ns, 1))
    case.ready.append((pulse_ns + 8, 0))
    assert_ns = pulse_ns + 30
    release_ns = assert_ns + 80
    case.pulse('txclk_rst_n', assert_ns, release_ns)
    case.ready.append((release_ns + 20, 1))
    case.read(assert_ns + 20.0, TOP, 0x00)

    # idle output reset once everything has left
    quiet = release_ns + 2000.0
    case.pulse('txclk_rst_n', int(quiet), int(quiet) + 40)
    tag = case.bunch_at(quiet + 200.0)
    case.send(2, quiet + 200.0, words_of([(5, 5, 5), (6, 6, 6)], tag & 0xff))
    case.read(quiet + 250.0, TOP, 0x04)
    return case


def run_trunc_table():
    case = Case('trunc_table', seed=707)
    case.startup()
    case.set_latency(60.0, 60)
    rng = case.random
    t0 = 200.0

    # lane 0: 200 isolated hits of one tag in one row
    tag_a = case.bunch_at(t0)
    hits = [(c, 100, 1 + (c % 31)) for c in range(0, 400, 2)]
    case.send(0, t0, words_of(hits, tag_a & 0xff))

    # lane 1: a full table, then a tag whose only hit is dropped. The two
    # flagged tags are 2 and 3, so their reports sit in slots 2 and 3 with
    # the scan at or below them.
    tag_b = case.bunch_at(t0) - 5
    hits = [(c, 50, 3) for c in range(0, 256, 2)]
    end = case.send(1, t0, words_of(hits, tag_b & 0xff, trailer=False))
    tag_u = tag_b + 1
    case.send(1, end + 5.0, [hit_word(400, 300, 9, tag_u), trailer_word(tag_u)])

    # lane 2: a large tag while the other lanes run at moderate load
    tag_c = case.bunch_at(t0) - 2
    pixels = set()
    for index in range(64):
        pixels |= {(8 * (index % 32) + 2, 10 + 4 * (index // 32)),
                   (8 * (index % 32) + 3, 11 + 4 * (index // 32))}
    end = case.send(2, t0, words_of(tag_hits(rng, pixels), tag_c & 0xff))

    # lane 2: a late hit of a tag in report slot 124 while the lane still
    # sends it, after the tag two later (slot 126) has been reported
    tag_g = tag_c - 9
    assert tag_g & 0x7f == 124
    hits = [(c, 300, 5) for c in range(0, 112, 2)]
    case.send(2, end + 20.0, words_of(hits, tag_g & 0xff, trailer=False))
    later = tag_g + 2
    case.send(2, case.close_time(tag_g) + 12 * CCLK_NS,
              [hit_word(10, 5, 1, later), hit_word(10, 3, 2, later), trailer_word(later),
               hit_word(500, 500, 1, tag_g)])
    for lane in (3, 7):
        time = t0
        for tag in range(tag_c + 1, tag_c + 28):
            time = max(time, case.bunch_time(tag) + 1.0)
            time = case.send(lane, time, words_of(tag_hits(rng, blob(rng, 60 + 10 * (tag % 30),
                                                                     20, 3)), tag & 0xff))

    # lane 4: a trailer closing 100 clusters, then 16 short tags
    tag_d = case.bunch_at(t0) - 36
    hits = [(c, 200 + 2 * (c // 200), 4) for c in range(0, 400, 4)][:100]
    hits = sorted(hits, key=lambda h: (h[1], h[0]))
    end = case.send(4, t0, words_of(hits, tag_d & 0xff))
    for tag in range(tag_d + 1, tag_d + 17):
        end = case.send(4, end, words_of([(tag % 500, 5, 2)], tag & 0xff))

    # lane 5: a 300-hit cluster with saturating charge and count
    tag_e = case.bunch_at(t0) - 10
    hits = [(c, r, 31) for r in range(200, 220) for c in range(300, 315)]
    case.send(5, t0, words_of(hits, tag_e & 0xff))

    # lane 6: a late hit while the lane still sends its tag, whose clusters
    # include an alias pair in entries 66 and 67 after 66 fill clusters
    tag_f = case.bunch_at(t0) - 40
    hits = [(c, 70, 6) for c in range(0, 132, 2)]
    hits += alias_pair(200, 72)
    hits += [(c, 77, 6) for c in range(0, 112, 2)]
    case.send(6, t0, words_of(hits, tag_f & 0xff, trailer=False))
    close_f = case.close_time(tag_f)
    case.send(6, close_f + 20 * CCLK_NS, [hit_word(500, 500, 1, tag_f)])

    # counters, then the same tag number 256 bunches after the dropped hit
    settle = case.close_time(tag_a) + 3000.0
    for lane, address in ((0, 0x04), (1, 0x04), (6, 0x04), (0, 0x03), (2, 0x04)):
        case.read(settle, lane, address)
        settle += 60.0
    case.set_latency(settle, 8)
    settle += 60.0
    now = case.bunch_at(settle)
    target = tag_u + 256 - 6 + case.latency
    while target - now > 0:
        step = min(60, target - now)
        now = case.set_bunch(settle, (now + step) & 0xff)
        settle += 60.0
    again = tag_u + 256
    case.send(1, settle + 60.0, words_of([(400, 300, 9), (401, 300, 8)], again & 0xff))
    case.send(0, settle + 60.0, words_of([(10, 10, 1)], again & 0xff))
    case.read(case.close_time(again) + 400.0, 1, 0x04)

    far_flags(case, case.close_time(again) + 800.0)
    return case


def run_trunc_buffer():
    case = Case('trunc_buffer', seed=808, check='buffer')
    case.startup()
    case.set_latency(60.0, 10)

    # out_ready held low while nine events of 400 records arrive, so the
    # buffer takes five whole, cuts the sixth and loses the rest
    case.ready.append((200, 0))
    first = case.bunch_at(250.0) + 1
    tags = [first + 16 * index for index in range(9)]
    for tag in tags:
        for lane in range(8):
            hits = [(2 * k + (lane % 2), 20 + 2 * (tag % 7), 1 + (k + lane) % 31)
                    for k in range(50)]
            case.send(lane, case.bunch_time(tag) + 1.0, words_of(hits, tag & 0xff))
    release = case.close_time(tags[-1]) + 600.0
    case.ready.append((int(release), 1))

    # two small events after the buffer has drained carry the lost count
    later = case.bunch_at(release + 3500.0) + 1
    for tag in (later, later + 2):
        for lane in (0, 5):
            case.send(lane, case.bunch_time(tag) + 1.0,
                      words_of([(100 + lane, 30, 4), (101 + lane, 30, 5)], tag & 0xff))
    case.read(case.close_time(later + 2) + 400.0, TOP, 0x03)
    return case


def run_config():
    case = Case('config', seed=909)
    lanes = [0, 1, 2, 4, 6, 7]
    case.write(CORE_RELEASE_NS + 10.0, 3, 0x00, 0)
    case.startup(lanes)

    # lane 3 disabled and offered traffic, lane 5 silent
    steady_traffic(case, [3, 6, 7], TRAFFIC_NS, TRAFFIC_NS + 80 * BUNCH_NS,
                   clusters=[0, 1, 1, 2], sizes=[2, 3, 4, 5])

    # lane 2: column and row limits
    case.write(200.0, 2, 0x01, 0xff000010)
    case.write(260.0, 2, 0x02, 0x00c80020)
    tag2 = case.bunch_at(500.0)
    hits = [(15, 31, 1), (16, 32, 2), (17, 33, 3), (255, 200, 4), (256, 200, 5), (257, 200, 6),
            (100, 201, 7), (50, 100, 8), (51, 101, 9)]
    hits = sorted(hits, key=lambda h: (h[1], h[0]))
    case.send(2, case.bunch_time(tag2) + 1.0, words_of(hits, tag2 & 0xff))

    # lane 1: a mask entry written between two tags
    tag1 = case.bunch_at(350.0)
    pattern = [(39, 49, 2), (40, 50, 3), (41, 51, 4)]
    case.send(1, case.bunch_time(tag1) + 2.0, words_of(pattern, tag1 & 0xff))
    write_time = case.bunch_time(tag1) + 150.0
    case.write(write_time, 1, 0x40, 0x80000000 | (50 << 16) | 40)
    tag1b = case.bunch_at(write_time + 250.0)
    case.send(1, write_time + 250.0, words_of(pattern, tag1b & 0xff))

    # lane 4: disabled in traffic, words dropped, enabled again
    tag4 = case.bunch_at(600.0)
    case.send(4, case.bunch_time(tag4) + 1.0,
              words_of([(300, 300, 4), (301, 301, 5)], tag4 & 0xff, trailer=False))
    off = case.bunch_time(tag4) + 60.0
    case.write(off, 4, 0x00, 0)
    case.send(4, off + 150.0, words_of([(302, 302, 6), (100, 400, 6)], tag4 & 0xff))
    on = off + 250.0
    case.write(on, 4, 0x00, 0xffffffff)
    tag4b = case.bunch_at(on + 150.0)
    case.send(4, on + 150.0, words_of([(7, 8, 9), (8, 8, 9)], tag4b & 0xff))

    # back-to-back mask writes and their readback
    t = 1300.0
    values = [0x80000000 | (r << 16) | c for r, c in
              ((30, 20), (31, 22), (511, 511), (0, 0), (100, 200), (7, 7), (8, 9), (300, 1))]
    for index, value in enumerate(values):
        case.write(t, 0, 0x40 + index, value)
    for index in range(len(values)):
        case.read(t, 0, 0x40 + index)
    case.write(t, 0, 0x48, 0x7fffffff)
    case.read(t, 0, 0x48)
    case.read(t, 1, 0x40)
    case.read(t, 2, 0x01)
    case.read(t, 2, 0x02)

    # lane 0: hits on masked pixels
    tag = case.bunch_at(2400.0)
    hits = [(19, 30, 3), (20, 30, 4), (21, 30, 5), (22, 31, 6), (0, 0, 8), (1, 1, 9),
            (511, 511, 7)]
    hits = sorted(hits, key=lambda h: (h[1], h[0]))
    case.send(0, case.bunch_time(tag) + 2.0, words_of(hits, tag & 0xff))

    # writes whose data word comes some cycles after the header
    case.write(2250.0, TOP, 0x04, 0x600dda7a, gap=5)
    case.write(2310.0, 5, 0x01, 0x01230045, gap=9)
    case.write(2370.0, 9, 0x04, 0x28000004, gap=3)
    case.read(2430.0, TOP, 0x04)
    case.read(2430.0, 5, 0x01)

    # every register, and unknown opcode, unit and address
    t = 2600.0
    for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x3f, 0x70, 0xff):
        case.read(t, 6, address)
    case.write(t, 6, 0x3f, 0x12345678)
    for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0xff):
        case.read(t, TOP, address)
    case.write(t, TOP, 0x04, 0xcafef00d)
    case.read(t, TOP, 0x04)
    case.command(t, [case.header(0x3, 2, 0x00)])
    case.command(t, [case.header(0xf, TOP, 0x01)])
    case.command(t, [case.header(0x1, 9, 0x00), 0xffffffff])
    case.command(t, [case.header(0x2, 15, 0x04)])
    case.read(t, 2, 0x00)
    case.write(t, 7, 0x00, 0xfffffffe)
    case.write(t, 7, 0x00, 0x00000001)

    # writes to read-only registers, and the order of the status checks
    case.write(t, 6, 0x03, 0xffffffff)
    case.write(t, 6, 0x04, 0x00001234)
    case.write(t, TOP, 0x00, 0x00000000)
    case.write(t, TOP, 0x03, 0x0000ffff)
    case.read(t, 6, 0x03)
    case.read(t, TOP, 0x00)
    case.command(t, [case.header(0x0, 12, 0xff)])
    case.command(t, [case.header(0x2, 10, 0x77)])
    case.command(t, [case.header(0x1, 9, 0xff), 0x12345678])

    done = case.close_time(case.bunch_at(TRAFFIC_NS + 80 * BUNCH_NS)) + 500.0
    for lane in range(8):
        case.read(done, lane, 0x03)
        case.read(done, lane, 0x04)
    case.write(done, TOP, 0x01, 0xffffff88)
    case.write(done, TOP, 0x01, 0)

    # every lane: the limits and all mask entries written back at their
    # reset values, then hits on each masked pixel and on every pixel one
    # bit away from it, once the lane's writes have certainly landed.
    # ROWS is read back after writes of other values, so that a read that
    # changed the register would drop the hits of the higher rows. COLS is
    # written again last, so that a write that also reached a mask entry
    # would unmask a pixel.
    quiet = done + 1500.0
    case.set_latency(quiet, 8)
    pixels = mask_pixels()
    writes = len(pixels) + 4
    for lane in range(8):
        case.write(quiet, lane, 0x01, 0x01ff0000)
        case.write(quiet, lane, 0x02, 0x01ff0000)
        for index, (col, row) in enumerate(pixels):
            case.write(quiet, lane, 0x40 + index, 0x80000000 | (row << 16) | col)
        case.read(quiet, lane, 0x02)
        case.write(quiet, lane, 0x01, 0x01ff0000)
        start = quiet + 100.0 + (lane + 1) * writes * (LANE_EXEC[1] + 8) * CCLK_NS
        for group in range(8):
            tag = case.bunch_at(start) + 2
            hits = []
            for col, row in pixels[2 * group:2 * group + 2]:
                hits.append((col, row, 1 + group))
                hits += [(col ^ (1 << bit), row, 2) for bit in range(9)]
                hits += [(col, row ^ (1 << bit), 3) for bit in range(9)]
            hits = sorted(hits, key=lambda h: (h[1], h[0]))
            case.send(lane, case.bunch_time(tag) + 1.0, words_of(hits, tag & 0xff))
            start = case.bunch_time(tag) + 4 * BUNCH_NS
    for index in range(len(pixels)):
        case.read(quiet, 5, 0x40 + index)
    return case


def mask_pixels():
    """Sixteen pixels whose columns and rows take every bit at 0 and at 1.

    No pixel lies one bit away from another, so each flipped hit is a
    plain hit.
    """
    pixels = []
    for index in range(16):
        col = (index * 0x95 + 0x0a3) & 0x1ff
        row = (index * 0x6b + 0x15c) & 0x1ff
        pixels.append((col, row))
    for bit in range(9):
        assert {(c >> bit) & 1 for c, _ in pixels} == {0, 1}
        assert {(r >> bit) & 1 for _, r in pixels} == {0, 1}
    for first in pixels:
        for second in pixels:
            distance = bin(first[0] ^ second[0]).count('1') + bin(first[1] ^ second[1]).count('1')
            assert first == second or distance > 1
    return pixels


def run_tags():
    case = Case('tags', seed=1010)
    case.startup()
    rng = case.random
    case.set_latency(60.0, 16)
    case.set_bunch(100.0, 236)
    t0 = 250.0
    now = case.bunch_at(t0)

    # lanes starting at different tags, across the wrap
    for lane in (3, 4, 5, 7):
        time = case.bunch_time(now + 2 * lane - 4)
        for tag in range(now + 2 * lane - 4, now + 2 * lane + 20, 2):
            time = max(time, case.bunch_time(tag) + 1.0)
            time = case.send(lane, time, words_of(tag_hits(rng, blob(rng, 30 * lane, 5 * lane, 4)),
                                                  tag & 0xff))

    # lane 0: row order broken, then a column repeated
    tag = now + 1
    hits = [(10, 10, 1), (12, 10, 2), (11, 10, 3), (10, 11, 4), (40, 9, 5), (41, 9, 6)]
    case.send(0, case.bunch_time(tag) + 1.0, words_of(hits, tag & 0xff))

    # lane 1: tag jump without a trailer, trailer of a tag not in progress
    tag = now + 2
    case.send(1, case.bunch_time(tag) + 1.0,
              words_of([(100, 100, 1), (101, 101, 2)], tag & 0xff, trailer=False)
              + [hit_word(50, 50, 3, tag + 5), trailer_word(tag + 9), hit_word(51, 51, 4, tag + 5),
                 trailer_word(tag + 5)])

    # lane 2: trailer lost to a link reset, the next tag marked
    tag = now + 3
    end = case.send(2, case.bunch_time(tag) + 1.0,
                    words_of([(200, 200, 8), (201, 200, 8), (300, 301, 8)], tag & 0xff, trailer=False))
    assert_ns = int(end + 40.0)
    case.pulse('lclk2_rst_n', assert_ns, assert_ns + 30)
    case.send(2, assert_ns + 10.0, [trailer_word(tag)])
    case.send(2, assert_ns + 30 + 30 * 3.125,
              words_of([(5, 400, 3), (6, 400, 3)], (tag + 3) & 0xff))

    # all eight lanes in one tag at the same pixels
    common = now + 12
    for lane in range(8):
        case.send(lane, case.bunch_time(common) + 10.0, words_of([(10, 20, 5), (11, 20, 6)], common & 0xff))

    # lane 0 holds open clusters of T while lane 1 offers T+1
    tag = now + 20
    hits = [(c, 60, 2) for c in range(0, 120, 2)]
    case.send(0, case.bunch_time(tag) + 1.0, words_of(hits, tag & 0xff, trailer=False))
    case.send(1, case.bunch_time(tag + 1) + 1.0, words_of([(77, 77, 7)], (tag + 1) & 0xff))

    # lane 6: a late hit long after its tag closed
    late = now + 4
    case.send(6, case.bunch_time(late) + 1.0, words_of([(9, 9, 9)], late & 0xff))
    case.send(6, case.close_time(late) + 14 * BUNCH_NS, [hit_word(9, 10, 9, late & 0xff)])

    # same tag again after an implied end
    tag = now + 26
    hits = [(300, 300, 1), (301, 301, 1), (299, 300, 2), (300, 301, 3)]
    case.send(6, case.bunch_time(tag) + 1.0, words_of(hits, tag & 0xff))

    stop = case.close_time(now + 30) + 300.0
    for lane in (0, 1, 2, 6):
        case.read(stop + 60.0 * lane, lane, 0x04)
    case.read(stop + 500.0, 2, 0x03)

    # close_tag moved back on a quiet block, first by CLOSE_LATENCY and then
    # by BUNCH, over tags that the builder has already finished
    quiet = stop + 700.0
    case.set_latency(quiet, 40)
    reused = case.bunch_at(quiet + 100.0) - 30
    for lane in (4, 5):
        case.send(lane, quiet + 100.0,
                  words_of([(60 + lane, 70, 3), (61 + lane, 71, 4)], reused & 0xff))
    quiet = case.close_time(reused) + 400.0
    now = case.bunch_at(quiet)
    case.set_bunch(quiet, (now - 50) & 0xff)
    case.set_latency(quiet + 40.0, 16)
    start = quiet + 150.0
    back = case.bunch_at(start) - 8
    for offset, lane in ((0, 4), (0, 7), (2, 3)):
        case.send(lane, start, words_of([(200 + offset, 300, 5), (201 + offset, 300, 6)],
                                        (back + offset) & 0xff))
    case.read(case.close_time(back + 2) + 300.0, TOP, 0x03)

    # CLOSE_LATENCY at its maximum: sixteen tags two bunches behind the
    # counter, of which each lane breaks the order of two, eight bunches
    # apart. Its truncation reports then name tags about 124 bunches ahead
    # of its scan, with bit 3 of the scan at 0 and at 1, and no other lane
    # flags the same tag. The bunch counter first jumps ahead, so that raising the
    # latency reopens no tag that was used. Lowering the latency again
    # closes them at once.
    quiet = case.close_time(back + 2) + 700.0
    case.set_bunch(quiet, (case.bunch_at(quiet) + 120) & 0xff)
    case.set_latency(quiet + 40.0, 127)
    first = case.bunch_at(quiet + 140.0) + 1
    for tag in range(first, first + 16):
        for lane in range(8):
            columns = [10 + 2 * lane, 9 + 2 * lane]
            if lane != (tag - first) % 8:
                columns.reverse()
            words = [hit_word(columns[0], 5, 1, tag), hit_word(columns[1], 5, 2, tag),
                     trailer_word(tag)]
            case.send(lane, case.bunch_time(tag + 2) + 2.0 + lane, words)
    case.set_latency(case.bunch_time(first + 19), 8)

    quiet_spells(case, case.bunch_time(first + 27) + 600.0)
    return case


def run_patterns():
    case = Case('patterns', seed=1111, lclk_ps=850)
    case.startup()
    patterns = []

    # every field at its maximum
    patterns.append([(511, 511, 31)])
    patterns.append([(0, 0, 0), (511, 0, 31), (0, 511, 31), (511, 511, 31)])

    # row end of the label words
    patterns.append([(10, 5, 1), (12, 5, 2), (11, 6, 3)])
    for left in (62, 126, 254, 508):
        patterns.append([(left, 5, 1), (left + 2, 5, 2), (left + 1, 6, 3)])
    patterns.append([(1, 5, 1), (3, 5, 2), (2, 6, 3), (0, 7, 4), (4, 7, 5)])

    # merged label reused
    patterns.append([(8, 1, 1), (9, 1, 2), (40, 1, 3), (7, 2, 4)])
    patterns.append([(8, 0, 1), (10, 0, 1), (9, 1, 2), (40, 1, 3), (7, 2, 4), (41, 2, 5)])
    patterns.append([(8, 0, 1), (10, 0, 1), (9, 1, 2), (30, 1, 3), (7, 2, 4), (31, 3, 5),
                     (9, 3, 6)])

    # four hits each touching a cluster above, then one below
    patterns.append([(0, 9, 1), (2, 9, 1), (4, 9, 1), (6, 9, 1),
                     (0, 10, 2), (2, 10, 2), (4, 10, 2), (6, 10, 2), (2, 11, 3)])
    patterns.append([(1, 9, 1), (3, 9, 1), (5, 9, 1), (7, 9, 1),
                     (0, 10, 2), (2, 10, 2), (4, 10, 2), (6, 10, 2), (2, 11, 3)])
    patterns.append([(101, 9, 1), (105, 9, 1), (109, 9, 1), (113, 9, 1),
                     (100, 10, 2), (104, 10, 2), (108, 10, 2), (112, 10, 2), (104, 11, 3)])

    # V, U, diagonal and staircase merges
    patterns.append([(10, 20, 1), (20, 20, 1), (11, 21, 1), (19, 21, 1), (12, 22, 1), (18, 22, 1),
                     (13, 23, 1), (17, 23, 1), (14, 24, 1), (16, 24, 1), (15, 25, 1)])
    patterns.append([(30, 20, 2), (36, 20, 2), (30, 21, 2), (36, 21, 2), (30, 22, 2),
                     (36, 22, 2)] + [(c, 23, 2) for c in range(30, 37)])
    patterns.append([(50 + k, 30 + k, 3) for k in range(16)])
    patterns.append([(90 - k, 30 + k, 3) for k in range(16)])
    patterns.append([(200 + 2 * k, 40, 1) for k in range(8)] + [(201 + 2 * k, 41, 2)
                                                                for k in range(7)])
    patterns.append([(300, 50, 1), (310, 50, 1), (320, 50, 1), (301, 51, 1), (311, 51, 1),
                     (321, 51, 1)])

    # two separate clusters in alternating columns of one row pair
    patterns.append([(c, 60, 4) for c in range(0, 24, 3)] + [(c, 61, 4) for c in range(2, 24, 3)])
    patterns.append([(c, 62, 4) for c in range(0, 30)])
    patterns.append([(c, 63, 4) for c in range(0, 30, 2)] + [(c, 65, 4) for c in range(1, 30, 2)])

    time = 200.0
    lane = 0
    for pattern in patterns:
        tag = case.bunch_at(time)
        words = words_of(sorted(pattern, key=lambda h: (h[1], h[0])), tag & 0xff)
        case.send(lane, time + 1.0, words)
        lane = (lane + 1) % 8
        if lane == 0:
            time += BUNCH_NS * 1.5

    # every lane: a new window in the row of the last one, one column on
    time = 400.0
    for lane in range(8):
        tag = case.bunch_at(time)
        words = [hit_word(30, 400, 3, tag), hit_word(31, 400, 4, tag + 1), trailer_word(tag + 1),
                 hit_word(40, 402, 5, tag + 2), trailer_word(tag + 2), hit_word(41, 402, 6, tag + 3),
                 trailer_word(tag + 3)]
        case.send(lane, time + 1.0 + 3.0 * lane, [word & 0xffffffff for word in words])

    # every lane: the table filled by one row and merged by the next, then
    # labels in each role at two fill levels
    finish = 0.0
    for lane in range(8):
        time = comb_merge(case, lane, 1000.0)
        time = alias_units(case, lane, time, fill=0, units=42)
        finish = max(finish, alias_units(case, lane, time, fill=43, units=28))

    # every lane: a link reset released for one lclk edge and asserted
    # again for 4.4 cycles, so that the second reset meets the read side's
    # acknowledgement of the first and ends before it falls
    quiet = finish + 200.0
    for lane in range(8):
        period = case.period(lane)
        edge = math.ceil((quiet - case.phase(lane)) / period)
        first_ns = case.phase(lane) + (edge + 0.5) * period
        release_ns = first_ns + 40 * period
        again_ns = release_ns + 0.8 * period
        last_ns = again_ns + 4.4 * period
        case.pulse('lclk%d_rst_n' % lane, round(first_ns, 3), round(release_ns, 3))
        case.pulse('lclk%d_rst_n' % lane, round(again_ns, 3), round(last_ns, 3))
        tag = case.bunch_at(last_ns + 30 * period) + 1
        case.send(lane, case.bunch_time(tag) + 2.0,
                  words_of([(20 + lane, 40, 3), (21 + lane, 41, 4), (60, 40, 5)], tag & 0xff))
    stop = case.close_time(case.bunch_at(quiet) + 3) + 400.0
    for lane in range(8):
        case.read(stop, lane, 0x03)
    return case


def send_rows(case, lane, time, rows, tag):
    """Offer rows of hits, each row with its own spacing, and a trailer."""
    for hits, spacing in rows:
        if hits:
            time = case.send(lane, time, [hit_word(c, r, t, tag) for c, r, t in hits], spacing)
    return case.send(lane, time, [trailer_word(tag)])


def after_close(case, tag, clusters):
    # Absorbed entries may stay in use until the survivor has left, which
    # the model allows up to the send time of every cluster of the tag.
    return case.close_time(tag) + (SEND_SLACK + SEND_PER_RECORD * clusters + 40) * CCLK_NS


def comb_merge(case, lane, time):
    """A full table of 128 clusters in one row, merged by the next row into one.

    The row change is sent in consecutive cycles, so the last six label
    words of the first row wait in the tail and are read from it.
    """
    tag = case.bunch_at(time) + 14
    top = [(c, 100, 1 + (c // 2) % 31) for c in range(0, 256, 2)]
    bottom = [(c, 101, 2) for c in range(1, 254, 2)]
    rows = [(top[:-8], 2), (top[-8:], 1), (bottom[:8], 1), (bottom[8:], 2)]
    send_rows(case, lane, time, rows, tag & 0xff)
    return after_close(case, tag, len(top))


def alias_units(case, lane, time, fill, units):
    """Units of three clusters whose labels are read while absorbed.

    In each unit an arch K is absorbed by L from the left, and the hit
    below its right foot then reads K's label as the second of two upper
    runs. A chain in the last row absorbs every L, so each K and N is
    moved once more. fill isolated clusters first shift the labels.
    """
    tag = case.bunch_at(time) + 50
    base = 200
    filler = [(2 * k, base, 1) for k in range(fill)]
    centres = [8 * u + 7 for u in range(units)]
    arch = [(x + d, base + 2, 2) for x in centres for d in (-2, -1, 0)]
    legs = [(x + d, base + 3, 3) for x in centres for d in (-3, 1)]
    feet = [(x + d, base + 4, 4 + (d & 3)) for x in centres for d in (-5, -3, -1, 1)]
    below = [(x + d, base + 5, 5) for x in centres for d in (-4, -2, 0)]
    chain = [(x + d, base + 6, 6) for x in centres[1:] for d in (-7, -6, -5)]
    rows = [(filler, 2), (arch, 2), (legs, 2), (feet, 2), (below, 4), (chain, 2)]
    send_rows(case, lane, time, rows, tag & 0xff)
    return after_close(case, tag, fill + 3 * units)


def alias_pair(col, row):
    """An arch K read as a second upper run while absorbed, beside a cluster
    M that was absorbed before it into a separate open cluster Z.

    K and M are the first new clusters of the unit and are taken one after
    the other, so a lookup of K that returned the alias of the entry beside
    it would join the unit's two clusters.
    """
    arch = [(col - 2, row, 2), (col - 1, row, 2), (col, row, 2), (col + 5, row, 3)]
    legs = [(col - 3, row + 1, 3), (col + 1, row + 1, 3), (col + 3, row + 1, 4), (col + 5, row + 1, 3)]
    feet = [(col - 5, row + 2, 4), (col - 3, row + 2, 5), (col - 1, row + 2, 6), (col + 1, row + 2, 7),
            (col + 4, row + 2, 4)]
    below = [(col - 4, row + 3, 5), (col - 2, row + 3, 5), (col, row + 3, 5)]
    return arch + legs + feet + below


def run_backpressure():
    case = Case('backpressure', seed=1212)
    case.startup()
    end = steady_traffic(case, range(8), TRAFFIC_NS, TRAFFIC_NS + 50 * BUNCH_NS,
                         clusters=[0, 1, 1, 1], sizes=[2, 3, 4, 5])
    rng = case.random
    time = 300.0
    level = 1
    while time < end + 1500.0:
        level ^= 1
        case.ready.append((int(time), level))
        time += rng.choice([3, 5, 8, 13, 20, 40, 70]) * (1.0 if level else 0.8)
    case.ready.append((int(time), 1))
    case.read(700.0, TOP, 0x00)
    case.read(1400.0, 4, 0x00)
    return case


def lapse_tag(case, lane, time, tag, pixels, drop_trailer=True):
    """Hits of a tag left in progress, its trailer offered inside a link reset."""
    end = case.send(lane, time, words_of([(c, r, 4) for c, r in pixels], tag & 0xff, trailer=False))
    if not drop_trailer:
        return end
    assert_ns = int(end + 20.0)
    case.pulse('lclk%d_rst_n' % lane, assert_ns, assert_ns + 19)
    case.send(lane, assert_ns + 5.0, [trailer_word(tag)])
    return assert_ns + 19.0


def quiet_spells(case, start):
    """Tags left in progress over quiet spells, with CLOSE_LATENCY at 8 from start on."""
    # Each lane leaves a tag T in progress and stays quiet until close_tag
    # is the given number of bunches past T. Lane 7 leaves the trailer out,
    # the others lose it in a link reset, so their next hit is marked.
    spells = [127, 128, 129, 130, 255, 256, 300, 200]
    first = case.bunch_at(start) + 1
    last_new = 0
    for lane, spell in enumerate(spells):
        bunch = first + 2 * lane
        tag = bunch - case.latency + 4
        lapse_tag(case, lane, case.bunch_time(bunch) + 3.0 + lane, tag, [(10, 10), (11, 10)],
                  drop_trailer=lane != 7)
        new = tag + spell + 4
        case.send(lane, case.bunch_time(tag + spell + case.latency) + 6.0, words_of([(30, 30, 3)], new & 0xff))
        last_new = max(last_new, new)

    # lane 0: a BUNCH write moves close_tag 100 bunches past T while its
    # cluster is still open
    start = case.bunch_time(last_new + case.latency) + 600.0
    bunch = case.bunch_at(start) + 1
    tag = bunch - case.latency + 4
    end = lapse_tag(case, 0, case.bunch_time(bunch) + 3.0, tag, [(10, 10), (11, 10)])
    case.set_bunch(end + 20.0, case.bunch_at(end + 20.0) + 100)
    case.send(0, case.bunch_time(tag + 130 + case.latency) + 6.0, words_of([(30, 30, 3)], (tag + 134) & 0xff))

    # lane 1: a CLOSE_LATENCY write moves close_tag 119 bunches past T,
    # whose hits lie below the column limit, so the region is stopped
    start = case.bunch_time(tag + 134 + case.latency) + 600.0
    case.write(start, 1, 0x01, 0x01ff0001)
    case.set_bunch(start + 100.0, case.bunch_at(start + 100.0) + 120)
    case.set_latency(start + 140.0, 127)
    bunch = case.bunch_at(start + 300.0) + 1
    tag = bunch - case.latency + 4
    end = lapse_tag(case, 1, case.bunch_time(bunch) + 3.0, tag, [(0, 10), (0, 11)])
    case.set_latency(end + 20.0, 8)
    case.send(1, case.bunch_time(tag + 130 + case.latency) + 6.0, words_of([(30, 30, 3)], (tag + 134) & 0xff))

    # The run lasts until close_tag reaches T + 256 of every lane, where an
    # 8-bit tag in progress would surface as a flag.
    case.min_end_ns = math.ceil((case.bunch_time(tag + 256 + case.latency) + 1000.0) / 100.0) * 100


def far_flags(case, start):
    """Flags of tags 127 ahead of close_tag while the lanes' scans lag."""
    # The bunch counter first jumps ahead, so that raising CLOSE_LATENCY
    # to 127 reopens no tag that was used.
    case.set_bunch(start, case.bunch_at(start) + 120)
    case.set_latency(start + 40.0, 127)

    # 100 isolated clusters of tag A in every lane keep each lane's scan at
    # A for 10 to 32 bunches after close_tag has passed A
    start += 200.0
    tag_a = case.bunch_at(start) - case.latency + 20
    for lane in range(8):
        case.send(lane, start + lane, words_of([(2 * k, 20, 1 + k % 31) for k in range(100)], tag_a & 0xff))

    # While close_tag is A + 2 to A + 9, a lane sends a hit of the bunch
    # counter's tag, 127 ahead of close_tag, and ends it without a trailer:
    # by a lower row in even lanes and by a hit of another tag in odd ones.
    for lane in range(8):
        tag = tag_a + 2 + lane + case.latency
        if lane % 2 == 0:
            words = [hit_word(100, 100, 5, tag)] + words_of([(100, 90, 6)], tag & 0xff)
        else:
            words = [hit_word(100, 100, 5, tag)] + words_of([(50, 50, 6)], (tag - 40) & 0xff)
        case.send(lane, case.bunch_time(tag) + 12.0, words)


RUNS = [run_workload, run_backlog, run_idle, run_reset_cclk, run_reset_lclk, run_reset_txclk,
        run_trunc_table, run_trunc_buffer, run_config, run_tags, run_patterns, run_backpressure]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--only', nargs='*')
    options = parser.parse_args()
    print('%-14s %7s %7s %8s %8s %9s  %s' % ('run', 'words', 'events', 'records', 'replies',
                                             'end_ns', 'check'))
    for build in RUNS:
        case = build()
        if options.only and case.name not in options.only:
            continue
        case.write_files(os.path.join(options.out, case.name))
        summary = case.model.summary()
        print('%-14s %7d %7d %8d %8d %9d  %s' % (case.name, summary['words'], summary['events'],
                                                 summary['records'], summary['replies'],
                                                 case.end_ns, case.check))
    return 0


if __name__ == '__main__':
    sys.exit(main())
