"""Cycle model of the loader, the lanes and the output unit.

The model steps every unit once per cycle with the timing below and counts
the cycles from the first accepted word to the last beat. Per-column symbol
counts and codeword positions come from pass_trace().

  engine       one MQ decision per cycle, a column without a symbol costs one
               cycle, START_DECODE cycles before the first column of a decode
               job and START_OTHER before a zero or forward job
  window       a column is coded once the engine holds it and, within the
               stripe, the column to its right; the window pops at most one
               word per cycle and holds the words up to column k + 1
  links        five FIFOs of depth D with FIFO_LATENCY from push to pop, and
               the state link (256 words) with STATE_LATENCY
  segments     a word written by the loader is usable RING_LATENCY cycles
               later; a column waits for the words that hold the bytes its
               symbols take, plus one byte of look-ahead
  rings        256 words per type; a segment is written only once its ring
               has room for all of it, and its words are freed one cycle
               after its job ends
  loader       one word per cycle; the lane is chosen once the length words
               are in, as the lane choice rule says
  bit-plane    CU0 and CU1 queue writes (four each), one write per cycle,
               round robin; readout takes one word in a cycle without a
               write, into a two-beat buffer
  output       one beat per cycle, code-blocks in arrival order

A decode or forward job cannot start a column until its words are there, so
jobs of the next code-block follow the last one on each engine with no gap
other than the start-up cycles.
"""

from collections import deque

from . import t1

LANES = 2
RING_WORDS = 256
STATE_WORDS = 256
FIFO_LATENCY = 2
STATE_LATENCY = 4
RING_LATENCY = 3
START_DECODE = 3
START_OTHER = 1
WRITE_QUEUE = 4
BEAT_BUFFER = 2
BLOCK_QUEUE = 2
ORDER_DEPTH = 8
DEPTHS = (2, 4, 8, 16, 34)
TARGET = 2.0
MARGIN_TARGET = 2.1
ENGINES = ('SP0', 'MR0', 'CU0', 'SP1', 'MR1', 'CU1')
TYPES = ('SP', 'MR', 'CU')


class Link:
    def __init__(self, depth, latency):
        self.depth = depth
        self.latency = latency
        self.words = deque()  # (tag, column, usable from cycle)

    def room(self):
        return len(self.words) < self.depth

    def push(self, tag, column, now):
        self.words.append((tag, column, now + self.latency))


class Segment:
    def __init__(self, length):
        self.length = length
        self.written = []  # cycle of each word write

    def usable(self, now):
        count = 0
        for cycle in self.written:
            if cycle + RING_LATENCY > now:
                break
            count += 1
        return count


class Job:
    def __init__(self, uid, block, kind, plane, mode, drop, record, segment):
        self.uid = uid
        self.block = block
        self.kind = kind
        self.plane = plane
        self.mode = mode
        self.drop = drop
        self.segment = segment
        # link words are tagged with the job that reads them
        self.tag = (block.index, plane)
        self.out_tag = (block.index, plane - 1 if kind == 'CU' else plane)
        width = block.width
        self.columns = block.columns
        self.right = [k + 1 if (k % width) != width - 1 else k for k in range(self.columns)]
        if mode == 'decode':
            self.cost = [max(1, n) for n in record['column_symbols']]
            length = segment.length
            self.need = [min(length, (used + 1 + 3) // 4) for used in record['column_bytes']]
        else:
            self.cost = [1] * self.columns
            self.need = [0] * self.columns
        self.reads = not (kind == 'SP' and mode == 'zero')
        self.writes = None
        if kind == 'CU':
            addresses = {request[0] for request in record['writes']}
            self.writes = [int((k // width) * 32 + k % width in addresses)
                           for k in range(self.columns)]


class Block:
    def __init__(self, index, source):
        self.index = index
        self.width = source['width']
        self.height = source['height']
        self.columns = t1.stripe_columns(self.width, self.height)
        self.symbols = source['symbols']
        self.source = source
        self.lengths = source['lengths']
        self.kinds = [kind for kind, _ in t1.pass_list(source['first_plane'], source['passes'])]
        self.records = None
        self.lane = None
        self.segments = []
        self.cu_left = 0
        self.beats_left = self.columns

    def trace(self):
        source = self.source
        records = t1.pass_trace(self.width, self.height, source['orient'],
                                source['first_plane'], source['raw'])
        self.records = records


class Engine:
    def __init__(self, name, lane):
        self.name = name
        self.lane = lane
        self.queue = deque()
        self.job = None
        self.input = None
        self.output = None
        self.writes = None
        self.busy_cycles = 0

    def _take(self):
        self.job = self.queue.popleft()
        self.startup = START_DECODE if self.job.mode == 'decode' else START_OTHER
        self.column = 0
        self.popped = 0
        self.left = 0
        self.pending = False

    def _push(self, now):
        job = self.job
        k = self.column
        if not job.drop and not self.output.room():
            return False
        if job.writes is not None and job.writes[k] and len(self.writes) >= WRITE_QUEUE:
            return False
        if not job.drop:
            self.output.push(job.out_tag, k, now)
        if job.writes is not None and job.writes[k]:
            self.writes.append(job.block)
        return True

    def step(self, now):
        if self.job is None:
            if not self.queue:
                return
            self._take()
        job = self.job
        self.busy_cycles += 1

        # window fill
        if job.reads and self.popped < job.columns and self.popped <= self.column + 1:
            words = self.input.words
            if words and words[0][0] == job.tag and words[0][2] <= now:
                words.popleft()
                self.popped += 1

        if self.startup:
            self.startup -= 1
            return

        if not self.pending and self.left == 0:
            k = self.column
            if job.reads and self.popped <= job.right[k]:
                return
            if job.need[k] and job.segment.usable(now) < job.need[k]:
                return
            self.left = job.cost[k]

        if self.left:
            self.left -= 1
            if self.left:
                return
            self.pending = True

        if self.pending and self._push(now):
            self.pending = False
            self.column += 1
            if self.column == job.columns:
                self.lane.job_done(job, now)
                self.job = None


class Lane:
    def __init__(self, index, depth):
        self.index = index
        self.engines = {name: Engine(name, self) for name in ENGINES}
        for upstream, downstream in zip(ENGINES, ENGINES[1:] + ENGINES[:1]):
            if upstream == 'CU1':
                link = Link(STATE_WORDS, STATE_LATENCY)
            else:
                link = Link(depth, FIFO_LATENCY)
            self.engines[upstream].output = link
            self.engines[downstream].input = link
        self.write_queues = {'CU0': deque(), 'CU1': deque()}
        self.engines['CU0'].writes = self.write_queues['CU0']
        self.engines['CU1'].writes = self.write_queues['CU1']
        self.round_robin = 0
        self.ring_free = {kind: RING_WORDS for kind in TYPES}
        self.frees = []
        self.blocks = deque()        # handed over, not started
        self.halves = [None, None]   # block decoding or reading out
        self.readout = deque()       # started blocks in order, for readout
        self.reading = None
        self.read_count = 0
        self.beats = deque()
        self.job_uid = 0

    def free_words(self):
        return sum(self.ring_free.values())

    def start_blocks(self):
        while self.blocks and None in self.halves:
            block = self.blocks.popleft()
            self.halves[self.halves.index(None)] = block
            self.readout.append(block)
            block.cu_left = sum(1 for r in block.records if r['pass'] == 'CU')
            for record in block.records:
                segment = None
                if record['segment'] is not None:
                    segment = block.segments[record['segment']]
                self.job_uid += 1
                job = Job(self.job_uid, block, record['pass'], record['plane'], record['mode'],
                          record['drop'], record, segment)
                name = '%s%d' % (record['pass'], record['set'])
                self.engines[name].queue.append(job)

    def job_done(self, job, now):
        if job.segment is not None:
            self.frees.append((now + 1, job.kind, job.segment.length))
        if job.kind == 'CU':
            job.block.cu_left -= 1

    def step(self, now):
        # segment frees
        if self.frees:
            keep = []
            for cycle, kind, length in self.frees:
                if cycle <= now:
                    self.ring_free[kind] += length
                else:
                    keep.append((cycle, kind, length))
            self.frees = keep

        self.start_blocks()
        for name in ENGINES:
            self.engines[name].step(now)

        # bit-plane port
        wrote = False
        for attempt in range(2):
            name = ('CU0', 'CU1')[(self.round_robin + attempt) % 2]
            queue = self.write_queues[name]
            if queue:
                queue.popleft()
                self.round_robin = (self.round_robin + attempt + 1) % 2
                wrote = True
                break

        # readout
        if self.reading is None and self.readout:
            head = self.readout[0]
            if head.cu_left == 0 and not self._queued_writes(head):
                self.reading = self.readout.popleft()
                self.read_count = 0
        if self.reading is not None and not wrote and len(self.beats) < BEAT_BUFFER:
            self.beats.append((self.reading, now + 1))
            self.read_count += 1
            if self.read_count == self.reading.columns:
                self.halves[self.halves.index(self.reading)] = None
                self.reading = None

    def _queued_writes(self, block):
        return any(b is block for q in self.write_queues.values() for b in q)


class Model:
    def __init__(self, sources, depth):
        self.blocks = [Block(k, source) for k, source in enumerate(sources)]
        self.lanes = [Lane(k, depth) for k in range(LANES)]
        self.order = deque()
        self.last_lane = LANES - 1
        self.loader_block = 0
        self.loader_word = 0
        self.loader_stalls = 0

    def _choose_lane(self, block):
        sums = {kind: 0 for kind in TYPES}
        for kind, length in zip(block.kinds, block.lengths):
            sums[kind] += length
        for step in range(1, LANES + 1):
            lane = self.lanes[(self.last_lane + step) % LANES]
            if all(lane.ring_free[kind] >= sums[kind] for kind in TYPES):
                return lane
        return max(self.lanes, key=lambda lane: (lane.free_words(), -lane.index))

    def _load(self, now):
        """Take at most one word of the stream."""
        if self.loader_block >= len(self.blocks):
            return
        block = self.blocks[self.loader_block]
        header_words = 1 + (len(block.lengths) + 3) // 4
        word = self.loader_word
        if word < header_words:
            self.loader_word += 1
        else:
            if block.lane is None:
                lane = self._choose_lane(block)
                if len(lane.blocks) >= BLOCK_QUEUE:
                    self.loader_stalls += 1
                    return
                block.lane = lane
                self.last_lane = lane.index
                block.segments = [Segment(length) for length in block.lengths]
                lane.blocks.append(block)
            if word == header_words and not block.lengths:
                pass
            else:
                # word position within the segments
                position = word - header_words
                index = 0
                while position >= block.lengths[index]:
                    position -= block.lengths[index]
                    index += 1
                lane = block.lane
                kind = block.kinds[index]
                segment = block.segments[index]
                if position == 0 and lane.ring_free[kind] < segment.length:
                    self.loader_stalls += 1
                    return
                if position == 0:
                    lane.ring_free[kind] -= segment.length
                segment.written.append(now)
                self.loader_word += 1

        total = header_words + sum(block.lengths)
        if self.loader_word == total and block.lane is not None:
            if len(self.order) >= ORDER_DEPTH:
                return
            self.order.append(block)
            self.loader_block += 1
            self.loader_word = 0
        elif self.loader_word == total and block.lane is None:
            # no segment words: the lane is chosen in the next cycle
            pass

    def run(self, limit=2_000_000):
        for block in self.blocks:
            if block.records is None:
                block.trace()
        now = 0
        last_beat = None
        sent = 0
        while sent < len(self.blocks):
            self._load(now)
            for lane in self.lanes:
                lane.step(now)

            # output unit
            if self.order:
                head = self.order[0]
                beats = head.lane.beats
                if beats and beats[0][0] is head and beats[0][1] <= now:
                    beats.popleft()
                    head.beats_left -= 1
                    if head.beats_left == 0:
                        self.order.popleft()
                        sent += 1
                        last_beat = now
            now += 1
            if now > limit:
                raise RuntimeError('cycle model did not finish in %d cycles' % limit)
        cycles = last_beat + 1
        symbols = sum(block.symbols for block in self.blocks)
        lanes = [sum(b.symbols for b in self.blocks if b.lane is lane) for lane in self.lanes]
        return dict(cycles=cycles, symbols=symbols, rate=symbols / cycles / LANES,
                    lane_symbols=lanes, loader_stalls=self.loader_stalls,
                    engine_busy={'%d.%s' % (lane.index, name): engine.busy_cycles
                                 for lane in self.lanes
                                 for name, engine in lane.engines.items()})


def simulate(sources, depth):
    return Model(sources, depth).run()


def choose_depth(sources, depths=DEPTHS, log=print):
    figures = []
    chosen = None
    for depth in depths:
        result = simulate(sources, depth)
        figures.append((depth, result))
        log('depth %2d: %d cycles, %.3f symbols per cycle per lane, loader stalls %d, lanes %s'
            % (depth, result['cycles'], result['rate'], result['loader_stalls'],
               result['lane_symbols']))
        if chosen is None and result['rate'] >= MARGIN_TARGET:
            chosen = depth
    return dict(depths=figures, chosen=chosen)
