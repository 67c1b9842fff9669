# ==========================================================================
# hca_model.py  reference model of the crevasse-hca block
# ==========================================================================

import os
import sys
import zlib

CCLK_NS = 0.892857
LCLK_NS = 3.125
TXCLK_NS = 1.5625
BUNCH_CYCLES = 28
TABLE_ENTRIES = 128
FIFO_DEPTH = 16
BUFFER_WORDS = 2048
MASK_ENTRIES = 16
LANES = 8
ID_VALUE = 0x48434131

LANE_RESET = {0x00: 0x00000001, 0x01: 0x01ff0000, 0x02: 0x01ff0000}
LANE_WRITE_MASK = {0x00: 0x00000001, 0x01: 0x01ff01ff, 0x02: 0x01ff01ff}
MASK_WRITE_MASK = 0x81ff01ff

# Timing allowances
# The specification leaves these delays open, so the model carries each
# decision over the whole allowance and refuses a case whose outcome would
# change inside it. Values are in cclk cycles unless the name says otherwise.
TAKE_MIN = 1
TAKE_MAX = 20
READ_MAX = 8
BUNCH_START_MIN = 1
BUNCH_START_MAX = 7
TOP_EXEC = (2, 16)
LANE_EXEC = (3, 40)
REPLY_LATENCY = (4, 60)
SEND_SLACK = 200
SEND_PER_RECORD = 8
COMMIT_SLACK = 200
COMMIT_PER_RECORD = 3
DONE_MARGIN = 30
LCLK_OPEN_FROM = 2
LCLK_OPEN_TO = 24
CORE_OPEN_CCLK = 40
ASSERT_GUARD_LCLK = 3
ENABLE_SYNC_NS = 15.0
OUT_SLOWDOWN = 1.5
BUFFER_MARGIN = 64
RELEASE_NS = 60.0
TX_RESET_REACH_NS = 15.0


class Ambiguous(Exception):
    """The outcome depends on timing that the specification leaves open."""


# --------------------------------------------------------------------------
# Words and packets
# --------------------------------------------------------------------------

def hit_word(col, row, tot, tag):
    return ((col & 0x1ff) << 22) | ((row & 0x1ff) << 13) | ((tot & 0x1f) << 8) | (tag & 0xff)


def trailer_word(tag):
    return 0x80000000 | (tag & 0xff)


def decode_word(word):
    if word >> 31:
        return ('trailer', word & 0xff)
    return ('hit', (word >> 22) & 0x1ff, (word >> 13) & 0x1ff, (word >> 8) & 0x1f, word & 0xff)


def record_word(col_min, col_max, row_min, row_max, charge, count, tag):
    return ((col_min << 55) | (col_max << 46) | (row_min << 37) | (row_max << 28)
            | (charge << 16) | (count << 8) | (tag & 0xff))


def crc32_words(words):
    data = b''.join(word.to_bytes(8, 'little') for word in words)
    return zlib.crc32(data) & 0xffffffff


def frame(header, payload, tag_or_id):
    body = [header] + list(payload)
    trailer = ((tag_or_id & 0xff) << 48) | crc32_words(body)
    packet = body + [trailer]
    if len(packet) % 2:
        packet.append(0)
    return packet


def event_header(tag, lane_trunc, buffer_trunc, count, lost):
    return ((0xE << 60) | (lane_trunc << 59) | (buffer_trunc << 58) | ((tag & 0xff) << 48)
            | ((count & 0xfff) << 36) | ((lost & 0xffff) << 20))


def reply_header(status, ident, unit, address):
    return ((0xC << 60) | (status << 56) | ((ident & 0xff) << 48) | (1 << 36)
            | ((unit & 0xf) << 32) | (address & 0xff))


def event_packet(tag, records, lane_trunc=0, buffer_trunc=0, lost=0):
    header = event_header(tag, lane_trunc, buffer_trunc, len(records), lost)
    return frame(header, records, tag)


def reply_packet(status, ident, unit, address, value):
    return frame(reply_header(status, ident, unit, address), [value & 0xffffffff], ident)


def packet_words(records):
    words = records + 2
    return words + (words % 2)


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

class Stimulus:
    def __init__(self):
        self.cclk_ns = CCLK_NS
        self.lclk_ns = [LCLK_NS] * LANES
        self.lclk_phase_ns = [0.0] * LANES
        self.txclk_ns = TXCLK_NS
        self.links = [[] for _ in range(LANES)]
        self.commands = []
        self.resets = []
        self.ready = []
        self.check = 'exact'
        self.figure = 'none'

    def word_time(self, lane, cycle):
        # offered after edge cycle, sampled at the next edge
        return self.lclk_phase_ns[lane] + (cycle + 1) * self.lclk_ns[lane]

    @classmethod
    def load(cls, folder):
        stimulus = cls()

        def lines(name):
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                return []
            with open(path) as handle:
                return [line.split() for line in handle
                        if line.strip() and not line.startswith('#')]

        for fields in lines('run.txt'):
            key, values = fields[0], fields[1:]
            if key == 'cclk_ps':
                stimulus.cclk_ns = CCLK_NS if abs(float(values[0]) / 1000 - CCLK_NS) < 0.002 \
                    else float(values[0]) / 1000
            elif key == 'lclk_ps':
                stimulus.lclk_ns = [float(value) / 1000 for value in values]
            elif key == 'lclk_phase_ps':
                stimulus.lclk_phase_ns = [float(value) / 1000 for value in values]
            elif key == 'txclk_ps':
                stimulus.txclk_ns = float(values[0]) / 1000
            elif key == 'check':
                stimulus.check = values[0]
            elif key == 'figure':
                stimulus.figure = values[0]
        for lane in range(LANES):
            stimulus.links[lane] = [(int(cycle), int(word, 16))
                                    for cycle, word in lines('link%d.txt' % lane)]
        stimulus.commands = [(int(cycle), int(word, 16)) for cycle, word in lines('cmd.txt')]
        stimulus.resets = [(float(time), signal, int(level))
                           for time, signal, level in lines('resets.txt')]
        stimulus.ready = [(float(time), int(level)) for time, level in lines('ready.txt')]
        return stimulus


# --------------------------------------------------------------------------
# Reset intervals
# --------------------------------------------------------------------------

def reset_intervals(resets, signal):
    # every reset is asserted at time 0
    intervals = []
    start = 0.0
    for time, name, level in sorted((r for r in resets if r[1] == signal), key=lambda r: r[0]):
        if level == 1 and start is not None:
            intervals.append((start, time))
            start = None
        elif level == 0 and start is None:
            start = time
    if start is not None:
        intervals.append((start, float('inf')))
    return intervals


def in_intervals(time, intervals):
    return any(start <= time < end for start, end in intervals)


# --------------------------------------------------------------------------
# Bunch counter and close_tag
# --------------------------------------------------------------------------

class Segment:
    """Bunch counter between two core resets, in absolute bunch numbers."""

    def __init__(self, start_ns, base, cclk_ns):
        self.start_ns = start_ns
        self.cclk_ns = cclk_ns
        self.period = BUNCH_CYCLES * cclk_ns
        self.anchors = [(start_ns + BUNCH_START_MIN * cclk_ns,
                         start_ns + BUNCH_START_MAX * cclk_ns, base)]
        self.latencies = [(start_ns, start_ns, 8)]
        self.moved_back = []

    def _bunch_at(self, index, time):
        lo, hi, value = self.anchors[index]
        if time >= hi:
            return (value + int((time - hi) // self.period), value + int((time - lo) // self.period))
        if time >= lo:
            first = [value, value + int((time - lo) // self.period)]
            if index:
                first += list(self._bunch_at(index - 1, time))
            return (min(first), max(first))
        if index:
            return self._bunch_at(index - 1, time)
        return (self.anchors[0][2] - 1, self.anchors[0][2] - 1)

    def bunch_range(self, time):
        index = len(self.anchors) - 1
        while index and self.anchors[index][0] > time:
            index -= 1
        return self._bunch_at(index, time)

    def latency_range(self, time):
        values = []
        for lo, hi, value in self.latencies:
            if hi <= time:
                values = [value]
            elif lo <= time:
                values.append(value)
        return (min(values), max(values))

    def close_range(self, time):
        bunch_lo, bunch_hi = self.bunch_range(time)
        latency_lo, latency_hi = self.latency_range(time)
        return (bunch_lo - latency_hi, bunch_hi - latency_lo)

    def set_bunch(self, lo, hi, value8):
        reference = self.bunch_range(lo)[0]
        step = (value8 - reference) % 256
        if step >= 128:
            self.moved_back.append((lo, hi))
        self.anchors.append((lo, hi, reference + step))

    def set_latency(self, lo, hi, value):
        old = self.latency_range(hi)[1]
        if value > old:
            self.moved_back.append((lo, hi))
        self.latencies.append((lo, hi, value))

    def reached(self, tag, since, lo, hi):
        """Whether close_tag has reached an absolute tag at some time from since
        on: certainly by lo (True), certainly not by hi (False), or open (None)."""
        # close_tag only rises between two moves back, so each stretch is
        # judged at its last instant
        ends = sorted(end - 0.001 for start, end in self.moved_back if since < end)
        if any(self.close_range(t)[0] >= tag for t in [since, lo] + [t for t in ends if t <= lo]):
            return True
        if any(self.close_range(t)[1] >= tag for t in [hi] + [t for t in ends if t <= hi]):
            return None
        return False

    def absolute(self, tag8, time):
        reference = self.close_range(time)[0]
        ahead = (tag8 - reference) % 256
        if 0 < ahead < 128:
            return reference + ahead
        return reference - ((reference - tag8) % 256)

    def close_window(self, tag, horizon):
        """Earliest and latest time at which close_tag reaches an absolute tag, and
        the time from which the tag is live for that close."""
        # close_tag only rises between two moves back, and a move back can
        # make a closed tag live again
        bounds = sorted({self.start_ns} | {hi for lo, hi in self.moved_back
                                           if self.start_ns < hi < horizon})
        pieces = list(zip(bounds, bounds[1:] + [horizon]))
        opened = self.start_ns
        for lo, _ in pieces[1:]:
            if self.close_range(lo)[1] < tag:
                opened = lo

        def first(test):
            for lo, end in pieces:
                if end <= opened:
                    continue
                hi = end if end == horizon else end - 0.001
                if not test(hi):
                    continue
                if test(lo):
                    return lo
                while hi - lo > 0.01:
                    middle = (lo + hi) / 2
                    if test(middle):
                        hi = middle
                    else:
                        lo = middle
                return hi
            return float('inf')
        return (first(lambda t: self.close_range(t)[1] >= tag),
                first(lambda t: self.close_range(t)[0] >= tag), opened)


# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

class Command:
    def __init__(self, header, data, present_ns, data_ns=None):
        self.header = header
        self.data = data
        self.present_ns = present_ns
        self.data_ns = present_ns if data_ns is None else data_ns
        self.opcode = header >> 28
        self.unit = (header >> 24) & 0xf
        self.ident = (header >> 16) & 0xff
        self.address = header & 0xff
        self.exec_lo = self.exec_hi = None
        self.status = 0
        self.value = None
        self.read_of = None


def parse_commands(words, cclk_ns):
    commands = []
    index = 0
    while index < len(words):
        cycle, header = words[index]
        opcode = header >> 28
        unit = (header >> 24) & 0xf
        data = None
        data_cycle = cycle
        index += 1
        if opcode == 1:
            if index >= len(words):
                raise ValueError('write header without data word')
            data_cycle, data = words[index]
            index += 1
        commands.append(Command(header, data, cycle * cclk_ns, data_cycle * cclk_ns))
    return commands


# --------------------------------------------------------------------------
# Lane configuration timeline
# --------------------------------------------------------------------------

class LaneConfig:
    def __init__(self):
        self.registers = dict(LANE_RESET)
        self.masks = [0] * MASK_ENTRIES

    def copy(self):
        other = LaneConfig()
        other.registers = dict(self.registers)
        other.masks = list(self.masks)
        return other

    def write(self, address, value):
        if address in LANE_WRITE_MASK:
            self.registers[address] = value & LANE_WRITE_MASK[address]
            return self.registers[address]
        self.masks[address - 0x40] = value & MASK_WRITE_MASK
        return self.masks[address - 0x40]

    def enabled(self):
        return self.registers[0x00] & 1

    def passes(self, col, row):
        cols, rows = self.registers[0x01], self.registers[0x02]
        if col < (cols & 0x1ff) or col > ((cols >> 16) & 0x1ff):
            return False
        if row < (rows & 0x1ff) or row > ((rows >> 16) & 0x1ff):
            return False
        for entry in self.masks:
            if entry >> 31 and (entry & 0x1ff) == col and ((entry >> 16) & 0x1ff) == row:
                return False
        return True


class ConfigTimeline:
    """Configuration of one lane as a function of time, with uncertain edges."""

    def __init__(self):
        self.changes = []
        self.resets = []

    def add(self, lo, hi, address, value):
        self.changes.append((lo, hi, address, value))

    def versions(self, lo, hi, slack=0.0):
        """Every configuration that a word handled within [lo, hi] can see."""
        start = max([r for r in self.resets if r <= lo] + [-1.0])
        certain = LaneConfig()
        uncertain = []
        for change in self.changes:
            if change[1] < start:
                continue
            if change[1] + slack < lo:
                certain.write(change[2], change[3])
            elif change[0] - slack <= hi:
                uncertain.append(change)
        versions = [certain.copy()]
        current = certain.copy()
        for change in uncertain:
            current.write(change[2], change[3])
            versions.append(current.copy())
        return versions


# --------------------------------------------------------------------------
# Lane model
# --------------------------------------------------------------------------

class Cluster:
    def __init__(self, lane, tag, window, col, row, tot, segment):
        self.lane = lane
        self.tag = tag
        self.window = window
        self.segment = segment
        self.col_min = self.col_max = col
        self.row_min = self.row_max = row
        self.charge = tot
        self.count = 1
        self.closed = False
        self.close_lo = self.close_hi = None
        self.absorbed = 0
        self.lost = False
        self.into = None
        self.absorbed_into = None
        self.sent_hi = None

    def add(self, col, row, tot):
        self.col_min = min(self.col_min, col)
        self.col_max = max(self.col_max, col)
        self.row_min = min(self.row_min, row)
        self.row_max = max(self.row_max, row)
        self.charge = min(4095, self.charge + tot)
        self.count = min(255, self.count + 1)

    def absorb(self, other):
        self.col_min = min(self.col_min, other.col_min)
        self.col_max = max(self.col_max, other.col_max)
        self.row_min = min(self.row_min, other.row_min)
        self.row_max = max(self.row_max, other.row_max)
        self.charge = min(4095, self.charge + other.charge)
        self.count = min(255, self.count + other.count)
        self.absorbed += 1 + other.absorbed

    def record(self):
        return record_word(self.col_min, self.col_max, self.row_min, self.row_max,
                           self.charge, self.count, self.lane)


class Window:
    def __init__(self, tag):
        self.tag = tag
        self.pixels = {}
        self.open = []


class Counter:
    """A saturating lane counter whose increments carry time windows."""

    def __init__(self):
        self.events = []
        self.resets = []

    def add(self, lo, hi, certain=True):
        self.events.append((lo, hi, certain))

    def value(self, lo, hi):
        start = max([r for r in self.resets if r <= lo] + [-1.0])
        low = high = 0
        for event in self.events:
            if event[1] < start:
                continue
            if event[1] < lo:
                high += 1
                low += 1 if event[2] else 0
            elif event[0] <= hi:
                high += 1
        return (min(low, 0xffff), min(high, 0xffff))


class Lane:
    def __init__(self, model, number):
        self.model = model
        self.number = number
        self.config = ConfigTimeline()
        self.clusters = []
        self.live = []
        self.tag_counts = {}
        self.flags = {}
        self.link_loss = Counter()
        self.lost_hits = Counter()
        self.offered = 0
        self.dropped = 0
        self.reset_state(None)

    def reset_state(self, segment):
        self.segment = segment
        self.progress = None
        self.progress_since = None
        self.last = None
        self.window = None

    # closing

    def close_cluster(self, cluster, lo, hi):
        if not cluster.closed:
            cluster.closed = True
            cluster.close_lo, cluster.close_hi = lo, hi

    def end_window(self, lo, hi):
        if self.window:
            for cluster in self.window.open:
                self.close_cluster(cluster, lo, hi)
            self.window.open = []
        self.window = None
        self.progress = None

    def close_by_time(self, lo):
        for cluster in self.live:
            if cluster.closed or cluster.lost:
                continue
            window = self.model.tag_close(self.segment, cluster.tag)
            if window[1] <= lo:
                self.close_cluster(cluster, window[0], window[1])
                if self.window and cluster in self.window.open:
                    self.window.open.remove(cluster)

    def sent_by(self, cluster):
        if cluster.sent_hi is None:
            tag_close = self.model.tag_close(cluster.segment, cluster.tag)[1]
            same = min(TABLE_ENTRIES, self.tag_counts[(id(cluster.segment), cluster.tag)])
            cycles = SEND_SLACK + SEND_PER_RECORD * same
            cluster.sent_hi = max(cluster.close_hi, tag_close) + cycles * self.model.cclk_ns
        return cluster.sent_hi

    def prune(self, time):
        keep = []
        for cluster in self.live:
            if cluster.lost:
                continue
            if cluster.closed and self.sent_by(cluster) < time:
                continue
            keep.append(cluster)
        self.live = keep

    # table occupancy

    def occupancy(self, lo, hi):
        # A closed record holds its entry at least until close_tag reaches
        # its tag, and an absorbed entry may stay in use until its survivor
        # leaves, because the fold has no fixed cycle.
        self.prune(lo)
        fewest = most = 0
        for cluster in self.live:
            if cluster.lost:
                continue
            if not cluster.closed:
                fewest += 1
                most += 1 + cluster.absorbed
                continue
            tag_close = self.model.tag_close(cluster.segment, cluster.tag)[0]
            if max(cluster.close_lo, tag_close) >= lo:
                fewest += 1
            if self.sent_by(cluster) > lo:
                most += 1 + cluster.absorbed
        return fewest, most

    # done_tag against a late hit

    def holds_work(self, tag, time):
        pending = sorted((c for c in self.live if not c.lost and c.tag <= tag),
                         key=lambda c: (c.tag, c.close_lo if c.closed else float('inf')))
        departure = -float('inf')
        for cluster in pending:
            if not cluster.closed:
                return True
            departure = max(departure, cluster.close_lo) + self.model.cclk_ns
            if departure > time:
                return True
        return False

    def surely_idle(self, tag, time):
        margin = DONE_MARGIN * self.model.cclk_ns
        if self.model.tag_close(self.segment, tag)[1] > time - margin:
            return False
        for cluster in self.live:
            if cluster.lost or cluster.tag > tag:
                continue
            if not cluster.closed or self.sent_by(cluster) > time - margin:
                return False
        return True

    # tag in progress

    def progress_lapsed(self, lo, hi):
        # The tag in progress ends once close_tag reaches it, even when
        # a later write moves close_tag back again.
        return self.segment.reached(self.progress, self.progress_since, lo, hi)

    # flags

    def flag(self, tag, lo, hi, reason):
        key = (id(self.segment), tag)
        if key not in self.flags:
            self.flags[key] = (self.segment, tag, lo, hi, reason)

    # word handling

    def handle(self, word, marked, lo, hi):
        model = self.model
        segment = self.segment
        self.close_by_time(lo)

        # step 1
        if self.progress is not None:
            decided = self.progress_lapsed(lo, hi)
            if decided is None:
                raise Ambiguous('lane %d: tag %d in progress closes while word %08x is handled'
                                % (self.number, self.progress & 0xff, word))
            if decided:
                self.progress = None
                self.window = None
        before = self.progress
        fields = decode_word(word)

        if marked:
            self.link_loss.add(lo, hi)

        # step 2
        if fields[0] == 'trailer':
            if before is not None and (before & 0xff) == fields[1]:
                self.end_window(lo, hi)
            if marked and before is not None:
                self.flag(before, lo, hi, 'loss mark')
            return

        _, col, row, tot, tag8 = fields

        # step 3
        if before is not None:
            other_tag = (before & 0xff) != tag8
            out_of_order = (row < self.last[0]) or (row == self.last[0] and col <= self.last[1])
            if other_tag or out_of_order:
                self.flag(before, lo, hi, 'implied end')
                self.end_window(lo, hi)
        if self.progress is None:
            self.progress = model.absolute(segment, tag8, lo, hi)
            self.progress_since = lo
            self.window = Window(self.progress)
        tag = self.progress
        self.last = (row, col)

        # step 4
        if marked:
            if before is not None:
                self.flag(before, lo, hi, 'loss mark')
            if model.at_or_before_close(segment, tag, lo, hi) is not False:
                raise Ambiguous('lane %d: marked hit of tag %d is late or nearly late'
                                % (self.number, tag8))
            self.flag(tag, lo, hi, 'loss mark')

        # step 5
        outcomes = {config.passes(col, row) for config in self.config.versions(lo, hi)}
        if len(outcomes) > 1:
            raise Ambiguous('lane %d: hit (%d,%d) meets a configuration change'
                            % (self.number, col, row))
        if not outcomes.pop():
            return

        # step 6
        late = model.at_or_before_close(segment, tag, lo, hi)
        if late is None:
            raise Ambiguous('lane %d: hit (%d,%d) of tag %d arrives at its close'
                            % (self.number, col, row, tag8))
        if late:
            self.lost_hits.add(lo, hi)
            if self.holds_work(tag, hi):
                self.flag(tag, lo, hi, 'late hit')
            elif not self.surely_idle(tag, lo):
                raise Ambiguous('lane %d: late hit of tag %d may or may not be flagged'
                                % (self.number, tag8))
            return

        # step 7
        window = self.window
        neighbours = []
        for pixel in ((col - 1, row - 1), (col, row - 1), (col + 1, row - 1), (col - 1, row)):
            cluster = window.pixels.get(pixel)
            if cluster is not None:
                while cluster.into is not None:
                    cluster = cluster.into
                if cluster not in neighbours:
                    neighbours.append(cluster)
        if not neighbours:
            fewest, most = self.occupancy(lo, hi)
            if fewest >= TABLE_ENTRIES:
                self.lost_hits.add(lo, hi)
                self.flag(tag, lo, hi, 'table full')
                self.close_rows(row, lo, hi)
                return
            if most >= TABLE_ENTRIES:
                raise Ambiguous('lane %d: cluster table may be full for hit (%d,%d) of tag %d'
                                % (self.number, col, row, tag8))
            cluster = Cluster(self.number, tag, window, col, row, tot, segment)
            self.clusters.append(cluster)
            self.live.append(cluster)
            key = (id(segment), tag)
            self.tag_counts[key] = self.tag_counts.get(key, 0) + 1
            window.open.append(cluster)
        else:
            cluster = neighbours[0]
            for other in neighbours[1:]:
                cluster.absorb(other)
                other.into = cluster
                other.lost = True
                other.absorbed_into = cluster
                window.open.remove(other)
            cluster.add(col, row, tot)
        window.pixels[(col, row)] = cluster
        self.close_rows(row, lo, hi)

    def close_rows(self, row, lo, hi):
        if not self.window:
            return
        for cluster in list(self.window.open):
            if cluster.row_max + 2 <= row:
                self.close_cluster(cluster, lo, hi)
                self.window.open.remove(cluster)

    def core_reset(self, time, segment):
        # A cluster that may have left before the reset keeps its record,
        # because its event can only arrive whole if the record was sent.
        self.close_by_time(time)
        for cluster in self.live:
            if cluster.lost:
                continue
            window = self.model.tag_close(self.segment, cluster.tag)
            if not cluster.closed and window[0] < time:
                self.close_cluster(cluster, window[0], window[1])
            if not cluster.closed or cluster.close_lo >= time:
                cluster.lost = True
        self.live = []
        self.reset_state(segment)


# --------------------------------------------------------------------------
# Block model
# --------------------------------------------------------------------------

class Event:
    def __init__(self, segment, tag):
        self.segment = segment
        self.tag = tag
        self.records = []
        self.lane_trunc = 0
        self.optional = 0
        self.lost = 0
        self.start_lo = float('inf')
        self.commit_lo = self.commit_hi = None
        self.out_lo = self.out_hi = None

    def words(self):
        return packet_words(len(self.records))


class Reply:
    def __init__(self, command):
        self.command = command
        self.header = reply_header(command.status, command.ident, command.unit, command.address)
        self.payload = None

    def line(self):
        payload = '*' if self.payload is None else '%016x' % self.payload
        return 'reply %016x %s' % (self.header, payload)


class Model:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.cclk_ns = stimulus.cclk_ns
        self.lanes = [Lane(self, lane) for lane in range(LANES)]
        self.close_cache = {}
        self.horizon = 0.0
        self.notes = []

    # timeline helpers

    def at_or_before_close(self, segment, tag, lo, hi):
        if segment.close_range(lo)[0] >= tag:
            return True
        if segment.close_range(hi)[1] < tag:
            return False
        return None

    def absolute(self, segment, tag8, lo, hi):
        first = segment.absolute(tag8, lo)
        if segment.absolute(tag8, hi) != first:
            raise Ambiguous('tag %d maps to two bunches' % tag8)
        return first

    def tag_close(self, segment, tag):
        key = (id(segment), tag)
        if key not in self.close_cache:
            self.close_cache[key] = segment.close_window(tag, segment.end_ns)
        return self.close_cache[key][:2]

    def tag_opened(self, segment, tag):
        self.tag_close(segment, tag)
        return self.close_cache[(id(segment), tag)][2]

    # run

    def run(self):
        stimulus = self.stimulus
        cclk_ns = self.cclk_ns
        self.core_resets = reset_intervals(stimulus.resets, 'cclk_rst_n')
        self.tx_resets = reset_intervals(stimulus.resets, 'txclk_rst_n')
        last_link = max([stimulus.word_time(lane, cycle) for lane in range(LANES)
                         for cycle, _ in stimulus.links[lane]] + [0.0])
        last_command = max([cycle * cclk_ns for cycle, _ in stimulus.commands] + [0.0])
        self.horizon = max(last_link, last_command) + 400 * BUNCH_CYCLES * cclk_ns

        # segments between core resets
        self.segments = []
        base = 0
        for index, (start, end) in enumerate(self.core_resets):
            if end == float('inf'):
                break
            segment = Segment(end, base, cclk_ns)
            following = self.core_resets[index + 1][0] if index + 1 < len(self.core_resets) \
                else self.horizon
            segment.end_ns = following
            segment.reset_ns = start
            self.segments.append(segment)
            base += 512

        for segment in self.segments[1:]:
            for lane in self.lanes:
                lane.config.resets.append(segment.reset_ns)
        self.run_commands()
        for lane in self.lanes:
            self.run_lane(lane)
        self.resolve_reads()
        self.build_events()
        self.schedule_output()
        self.classify()
        return self

    def segment_at(self, time):
        current = None
        for segment in self.segments:
            if segment.start_ns <= time:
                current = segment
        return current

    def in_core_reset(self, time):
        return in_intervals(time, self.core_resets)

    def run_commands(self):
        cclk_ns = self.cclk_ns
        commands = parse_commands(self.stimulus.commands, cclk_ns)
        ready_lo = ready_hi = 0.0
        current = None
        self.commands = commands
        self.replies = []
        for command in commands:
            start_lo = max(command.present_ns, ready_lo)
            start_hi = max(command.present_ns, ready_hi)
            for reset_start, reset_end in self.core_resets:
                if reset_start <= start_hi and start_lo < reset_end + 8 * cclk_ns:
                    if start_lo < reset_start:
                        raise Ambiguous('command %08x meets a core reset' % command.header)
                    start_lo = max(start_lo, reset_end + 2 * cclk_ns)
                    start_hi = max(start_hi, reset_end + 8 * cclk_ns)
            # a data word presented late holds the command in its data state
            last_lo = start_lo
            last_hi = start_hi
            if command.data is not None:
                last_lo = max(start_lo + cclk_ns, command.data_ns)
                last_hi = max(start_hi + cclk_ns, command.data_ns)
            lane_access = command.unit < 8 and command.opcode in (1, 2)
            extra = LANE_EXEC if lane_access else TOP_EXEC
            command.exec_lo = last_lo + extra[0] * cclk_ns
            command.exec_hi = last_hi + extra[1] * cclk_ns
            ready_lo = command.exec_lo + cclk_ns
            ready_hi = command.exec_hi + 6 * cclk_ns
            for reset_start, _ in self.core_resets:
                if start_lo < reset_start < command.exec_hi + REPLY_LATENCY[1] * cclk_ns + 300.0:
                    raise Ambiguous('command %08x is in flight at a core reset' % command.header)
            segment = self.segment_at(command.exec_lo)
            if segment is not current:
                current = segment
                top = {0x01: 8, 0x04: 0}
                lane_shadow = [LaneConfig() for _ in range(LANES)]
            self.execute(command, top, lane_shadow, segment)
            reply = Reply(command)
            reply.payload = command.value
            self.replies.append(reply)

    def execute(self, command, top, lane_shadow, segment):
        if command.opcode not in (1, 2):
            command.status = 1
            command.value = 0
            return
        if command.unit > 8:
            command.status = 2
            command.value = 0
            return
        write = command.opcode == 1
        address = command.address
        if command.unit == 8:
            if address == 0x00:
                command.value = ID_VALUE
            elif address == 0x01:
                if write:
                    value = command.data & 0x7f
                    top[0x01] = value if value else 1
                    segment.set_latency(command.exec_lo, command.exec_hi, top[0x01])
                command.value = top[0x01]
            elif address == 0x02:
                if write:
                    segment.set_bunch(command.exec_lo, command.exec_hi, command.data & 0xff)
                    command.value = command.data & 0xff
                else:
                    command.value = None
            elif address == 0x03:
                command.read_of = ('lost_events',)
                command.value = None
            elif address == 0x04:
                if write:
                    top[0x04] = command.data
                command.value = top[0x04]
            else:
                command.status = 3
                command.value = 0
            return
        lane = self.lanes[command.unit]
        shadow = lane_shadow[command.unit]
        if address in (0x00, 0x01, 0x02) or 0x40 <= address < 0x40 + MASK_ENTRIES:
            if write:
                command.value = shadow.write(address, command.data)
                lane.config.add(command.exec_lo, command.exec_hi, address, command.data)
            elif address < 0x40:
                command.value = shadow.registers[address]
            else:
                command.value = shadow.masks[address - 0x40]
        elif address in (0x03, 0x04, 0x05):
            command.read_of = ('lane', command.unit, address)
            command.value = None
        else:
            command.status = 3
            command.value = 0

    # link side

    def run_lane(self, lane):
        stimulus = self.stimulus
        cclk_ns = self.cclk_ns
        number = lane.number
        period = stimulus.lclk_ns[number]
        link_resets = reset_intervals(stimulus.resets, 'lclk%d_rst_n' % number)
        words = sorted(stimulus.links[number])
        lane.offered = len(words)

        # write side
        # A link reset marks the next word taken, and so does a word dropped
        # while the link is out of reset. A core reset withdraws whatever
        # mark is pending when it falls, and a link reset that overlaps a
        # core reset marks nothing.
        accepted = []
        pending = 'none'
        resets_seen = set()
        falls = sorted([(start, 'link', end) for start, end in link_resets]
                       + [(start, 'core', end) for start, end in self.core_resets])
        for cycle, word in words:
            time = stimulus.word_time(number, cycle)
            for start, kind, end in falls:
                if start > time or (kind, start) in resets_seen:
                    continue
                resets_seen.add((kind, start))
                if kind == 'core':
                    pending = 'none'
                elif any(s < end and start < e for s, e in self.core_resets):
                    pending = 'none'
                else:
                    pending = 'certain'

            fate = self.write_fate(number, time, period, link_resets)
            if fate == 'drop-quiet':
                lane.dropped += 1
                continue
            if fate == 'drop':
                lane.dropped += 1
                pending = 'certain' if pending != 'group' else 'group'
                continue
            if fate == 'maybe':
                accepted.append((time, word, 'maybe-' + pending))
                pending = 'group' if pending in ('certain', 'group') else 'maybe'
                continue
            accepted.append((time, word, pending))
            pending = 'none'

        # read side timing
        taken = []
        read_prev = lo_prev = hi_prev = -float('inf')
        sync = 3 * period
        for time, word, mark in accepted:
            read_hi = max(time + READ_MAX * cclk_ns, read_prev + cclk_ns)
            lo = max(time + TAKE_MIN * cclk_ns, lo_prev + cclk_ns)
            hi = max(read_hi + (TAKE_MAX - READ_MAX) * cclk_ns, hi_prev + cclk_ns)
            waiting = sum(1 for entry in taken if entry[5] + sync > time)
            if waiting >= FIFO_DEPTH - 2:
                raise Ambiguous('lane %d: link FIFO may be full at %.1f ns' % (number, time))
            for start, _ in self.core_resets + link_resets:
                if time < start <= read_hi + cclk_ns:
                    raise Ambiguous('lane %d: word %08x is in the FIFO at a reset' % (number, word))
            taken.append((lo, hi, word, mark, time, read_hi))
            read_prev, lo_prev, hi_prev = read_hi, lo, hi

        # handling in order
        segment = None
        group_lo = None
        for lo, hi, word, mark, time, read_hi in taken:
            current = self.segment_at(lo)
            if current is None or self.in_core_reset(lo):
                raise Ambiguous('lane %d: word taken in a core reset' % number)
            if current is not segment:
                if segment is not None:
                    lane.core_reset(current.reset_ns, current)
                    lane.link_loss.resets.append(current.reset_ns)
                    lane.lost_hits.resets.append(current.reset_ns)
                lane.reset_state(current)
                segment = current
            if mark in ('certain', 'none'):
                lane.handle(word, mark == 'certain', lo, hi)
                continue

            # words whose loss mark or very presence is open must do nothing
            lane.close_by_time(lo)
            if lane.progress is not None and lane.progress_lapsed(lo, hi) is not True:
                raise Ambiguous('lane %d: word %08x may carry a loss mark in tag %d'
                                % (number, word, lane.progress & 0xff))
            lane.progress = None
            lane.window = None
            if decode_word(word)[0] != 'trailer':
                raise Ambiguous('lane %d: hit %08x may carry a loss mark' % (number, word))
            if mark == 'maybe-certain':
                group_lo = lo
            elif mark == 'group':
                lane.link_loss.add(group_lo, hi)
                group_lo = None
            elif mark in ('maybe', 'maybe-none', 'maybe-maybe'):
                lane.link_loss.add(lo, hi, certain=False)
        for later in self.segments:
            if segment is not None and later.start_ns > segment.start_ns:
                lane.core_reset(later.reset_ns, later)
                segment = later
        lane.close_by_time(float('inf'))
        for cluster in lane.clusters:
            if not cluster.lost and (not cluster.closed or cluster.close_hi == float('inf')):
                raise Ambiguous('lane %d: a cluster of tag %d never closes' % (number, cluster.tag))

    def write_fate(self, number, time, period, link_resets):
        stimulus = self.stimulus
        for start, end in link_resets:
            if start - ASSERT_GUARD_LCLK * period <= time < start:
                raise Ambiguous('lane %d: word at %.1f ns meets a link reset' % (number, time))
            if start <= time < end:
                return 'drop-quiet'
            if end <= time <= end + LCLK_OPEN_FROM * period:
                return 'drop'
            if end + LCLK_OPEN_FROM * period < time < end + LCLK_OPEN_TO * period:
                raise Ambiguous('lane %d: word at %.1f ns is in the open window after a link reset'
                                % (number, time))
        for start, end in self.core_resets:
            if start - ASSERT_GUARD_LCLK * period <= time < start and start > 0.0:
                raise Ambiguous('lane %d: word at %.1f ns meets a core reset' % (number, time))
            if start <= time <= end:
                return 'drop'
            # at power-up the link reset's own window governs
            if any(s < end and start < e for s, e in link_resets):
                continue
            if end < time < end + LCLK_OPEN_TO * period + CORE_OPEN_CCLK * self.cclk_ns:
                return 'maybe'
        versions = self.lanes[number].config.versions(time, time, slack=ENABLE_SYNC_NS)
        enabled = {config.enabled() for config in versions}
        if len(enabled) > 1:
            raise Ambiguous('lane %d: word at %.1f ns meets a change of lane enable' % (number, time))
        if not enabled.pop():
            return 'drop'
        return 'take'

    # registers read back

    def resolve_reads(self):
        for reply in self.replies:
            command = reply.command
            if command.read_of is None:
                continue
            if command.read_of[0] == 'lost_events':
                reply.payload = 0 if self.stimulus.check == 'exact' else None
                continue
            _, unit, address = command.read_of
            lane = self.lanes[unit]
            if address == 0x05:
                reply.payload = None
                continue
            counter = lane.link_loss if address == 0x03 else lane.lost_hits
            low, high = counter.value(command.exec_lo, command.exec_hi)
            reply.payload = low if low == high else None
            if low != high:
                self.notes.append('reply id %02x: counter not predicted' % command.ident)

    # events

    def build_events(self):
        events = {}
        for lane in self.lanes:
            for cluster in lane.clusters:
                if cluster.lost:
                    continue
                key = (id(cluster.segment), cluster.tag)
                event = events.setdefault(key, Event(cluster.segment, cluster.tag))
                event.records.append(cluster.record())
                event.start_lo = min(event.start_lo, cluster.close_lo)
            for segment, tag, lo, hi, reason in lane.flags.values():
                key = (id(segment), tag)
                event = events.setdefault(key, Event(segment, tag))
                event.lane_trunc = 1
                event.start_lo = min(event.start_lo, lo)
        order = {id(segment): index for index, segment in enumerate(self.segments)}
        self.events = sorted(events.values(), key=lambda e: (order[id(e.segment)], e.tag))
        cclk_ns = self.cclk_ns
        for event in self.events:
            close_lo, close_hi = self.tag_close(event.segment, event.tag)
            for lo, hi in event.segment.moved_back:
                if event.start_lo <= hi and close_hi >= lo:
                    raise Ambiguous('close_tag moves back while tag %d is live'
                                    % (event.tag & 0xff))
            if event.start_lo < self.tag_opened(event.segment, event.tag):
                raise Ambiguous('tag %d is used both before and after close_tag moves back'
                                % (event.tag & 0xff))
            event.commit_lo = close_lo + 2 * cclk_ns
            event.commit_hi = close_hi + (COMMIT_SLACK + COMMIT_PER_RECORD * len(event.records)) \
                * cclk_ns

    # output

    def ready_windows(self):
        """Times at which out_ready is high and txclk is out of reset."""
        changes = sorted(self.stimulus.ready)
        windows = []
        level, since = 1, 0.0
        for time, value in changes:
            if value != level:
                if level:
                    windows.append((since, time))
                level, since = value, time
        if level:
            windows.append((since, float('inf')))
        blocked = [(start, end + 10 * self.stimulus.txclk_ns) for start, end in self.tx_resets]
        result = []
        for start, end in windows:
            pieces = [(start, end)]
            for block_start, block_end in blocked:
                next_pieces = []
                for a, b in pieces:
                    if block_end <= a or block_start >= b:
                        next_pieces.append((a, b))
                        continue
                    if a < block_start:
                        next_pieces.append((a, block_start))
                    if block_end < b:
                        next_pieces.append((block_end, b))
                pieces = next_pieces
            result.extend(pieces)
        return sorted(result)

    def advance(self, start, words, per_word):
        remaining = words * per_word
        for a, b in self.ready:
            if b <= start:
                continue
            begin = max(a, start)
            if b - begin >= remaining:
                return begin + remaining
            remaining -= b - begin
        return float('inf')

    def schedule_output(self):
        cclk_ns = self.cclk_ns
        txclk_ns = self.stimulus.txclk_ns
        self.ready = self.ready_windows()
        packets = []
        for event in self.events:
            packets.append((event.commit_lo, event.commit_hi, event.words(), event))
        for reply in self.replies:
            command = reply.command
            packets.append((command.exec_lo + REPLY_LATENCY[0] * cclk_ns,
                            command.exec_hi + REPLY_LATENCY[1] * cclk_ns, 4, reply))
        end_lo = 0.0
        for lo, hi, words, item in sorted(packets, key=lambda p: p[0]):
            if isinstance(item, Reply):
                item.out_lo = lo
                continue
            start = max(lo, end_lo)
            end_lo = self.advance(start, words, txclk_ns)
            item.out_lo = start
        end_hi = 0.0
        for lo, hi, words, item in sorted(packets, key=lambda p: p[1]):
            blockers = [e.commit_hi for e in self.events
                        if e.start_lo <= hi and e.commit_hi > hi and isinstance(item, Reply)]
            ready = max([hi] + blockers)
            start = max(ready, end_hi)
            end_hi = self.advance(start, words, OUT_SLOWDOWN * txclk_ns)
            item.out_hi = end_hi
        # nominal finish, for the bench's deadline rather than for any check
        end_nominal = 0.0
        nominal = []
        for lo, hi, words, item in packets:
            if isinstance(item, Event):
                close_lo, close_hi = self.tag_close(item.segment, item.tag)
                if close_hi == float('inf'):
                    continue
                ready = (close_lo + close_hi) / 2 + (40 + len(item.records)) * cclk_ns
            else:
                ready = (item.command.exec_lo + item.command.exec_hi) / 2 + 20 * cclk_ns
            nominal.append((ready, min(words, BUFFER_WORDS)))
        for ready, words in sorted(nominal):
            end_nominal = self.advance(max(ready, end_nominal), words, txclk_ns)
        self.end_ns = end_nominal

    def classify(self):
        margin = 40.0
        for event in self.events:
            for segment in self.segments:
                if segment.start_ns > event.segment.start_ns and \
                        event.out_hi > segment.reset_ns - margin:
                    event.optional = 1
            for start, end in self.tx_resets:
                if start > 0.0 and event.out_lo < start + TX_RESET_REACH_NS \
                        and event.out_hi > start - margin:
                    event.optional = 1
        for reply in self.replies:
            for start, end in self.tx_resets:
                if start > 0.0 and reply.out_lo < start + TX_RESET_REACH_NS \
                        and reply.out_hi > start - margin:
                    raise Ambiguous('reply %02x is in flight at an output reset'
                                    % reply.command.ident)
        if self.stimulus.check == 'exact':
            self.check_buffer()
        if self.stimulus.check == 'buffer':
            self.mark_lost()

    def check_buffer(self):
        limit = BUFFER_WORDS - BUFFER_MARGIN
        for event in self.events:
            time = event.start_lo
            used = sum(other.words() for other in self.events
                       if other.start_lo <= time < other.out_hi)
            if used > limit:
                raise Ambiguous('packet buffer may fill near %.0f ns (%d words)' % (time, used))

    def ready_low(self):
        """Intervals in which out_ready is low, each cut short at a core reset."""
        changes = sorted(self.stimulus.ready)
        intervals = []
        level, since = 1, 0.0
        for time, value in changes + [(float('inf'), 1)]:
            if value != level:
                if not level:
                    intervals.append((since, time))
                level, since = value, time
        result = []
        for low, high in intervals:
            for start, _ in self.core_resets:
                if low < start < high:
                    high = start
            result.append((low, high))
        return result

    def mark_lost(self):
        # While out_ready is low no packet is sent, so no buffer word is
        # freed. Once an event that started in such an interval cannot get
        # all its words, the buffer is full or one word short of full, and
        # every later event with records that starts before out_ready rises
        # cannot reserve its first and last words.
        for low, high in self.ready_low():
            held = 0
            full = False
            for event in self.events:
                if event.start_lo < low + RELEASE_NS or event.commit_hi >= high:
                    continue
                if full and event.records:
                    event.lost = 1
                elif held + event.words() > BUFFER_WORDS:
                    full = True
                else:
                    held += event.words()

    # results

    def expect_lines(self):
        lines = [reply.line() for reply in self.replies]
        for event in self.events:
            if event.lost:
                lines.append('lost %02x' % (event.tag & 0xff))
                continue
            lines.append('event %02x %d %d %d' % (event.tag & 0xff, event.lane_trunc,
                                                  event.optional, len(event.records)))
            lines.extend('%016x' % record for record in sorted(event.records))
        return lines

    def summary(self):
        records = sum(len(event.records) for event in self.events)
        words = sum(lane.offered for lane in self.lanes)
        return {'words': words, 'dropped': sum(lane.dropped for lane in self.lanes),
                'events': len(self.events), 'records': records,
                'replies': len(self.replies),
                'optional': sum(event.optional for event in self.events),
                'end_ns': self.end_ns}


def main(argv):
    if len(argv) != 2:
        print('usage: hca_model.py CASE_FOLDER', file=sys.stderr)
        return 2
    model = Model(Stimulus.load(argv[1])).run()
    for line in model.expect_lines():
        print(line)
    for note in model.notes:
        print('# ' + note)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
