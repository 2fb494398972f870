"""Tier-1 coding of one code-block with RESET, TERMALL and VCAUSAL.

Contexts follow ISO/IEC 15444-1 Annex D: labels 0 to 8 zero coding, 9 to 13
sign coding, 14 to 16 refinement, 17 run length and 18 uniform. Every pass
starts from the initial states (all 0 with MPS 0, except label 0 at state 4,
17 at state 3 and 18 at state 46) and is an MQ codeword of its own. Samples
of the stripe below, and samples outside the block, count as insignificant.

Orientation codes are those of the header: 0 LL, 1 HL, 2 LH, 3 HH. The
passes run CU(P), SP(P-1), MR(P-1), CU(P-1) and so on down to CU(0), so a
block with N passes covers planes P down to P - ceil((N-1)/3).

encode_block() codes every pass down to plane 0. P is the highest plane with
a magnitude bit set. An all-zero block gets P = 0 and no pass, as a tier-2
encoder that never includes it would send. A pass that codes no symbol is
given an empty codeword (length 0). Every other pass ends with the MQ FLUSH.
Truncation keeps the first N segments.

pass_trace() returns one record per engine job in job order (SP, MR, CU for
each plane from P down to the last one):

  pass       'SP', 'MR' or 'CU'
  plane      bit-plane of the job
  set        engine set, plane & 1
  mode       'decode', 'zero' (SP of plane P) or 'forward' (MR of plane P,
             passes removed by truncation from the last plane, and CU(P)
             when N = 0)
  first      plane == P
  last       the last plane of the block
  drop       CU of the last plane, whose output words have no reader
  segment    index of the pass in the stream, or None
  inputs     column words taken (empty for the zero SP job, which has no
             upstream job)
  outputs    column words produced (also given when drop is set)
  writes     CU only: bit-plane write requests (addr, plane, first, mag, sign)
  symbols    MQ decisions of the job
  column_symbols  MQ decisions per stripe column
  column_bytes    codeword bytes taken into the decoder after each column

Column words are 20-bit ints in stripe column order (stripe 0 columns 0 to
W-1, then stripe 1 and so on). For row r of the stripe column: bit 4r
significant, 4r+1 sign (1 negative), 4r+2 refined, 4r+3 visited (coded by SP
in this plane), 16+r magnitude bit in the current plane. Rows beyond H are 0.
SP in decode mode clears visited and magnitude bits on input, sets visited on
every sample it codes and the magnitude bit of every sample that becomes
significant. MR sets refined on every sample it codes and ORs in refinement
1s. CU ORs in new significance, issues its writes, and outputs words with
visited and magnitude bits clear. Zero jobs output zero words, and forward
jobs pass words through, except that a forward CU still issues its writes
and clears visited and magnitude bits.

A write request has addr = stripe * 32 + column, mag and sign holding rows 0
to 3 in bits 0 to 3. On the first plane every column is written, whole; on a
later plane only columns with a magnitude bit set. The sign is taken from the
column word for every row.
"""

from . import mq

LL, HL, LH, HH = 0, 1, 2, 3
LABELS = 19
LABEL_RL = 17
LABEL_UNIFORM = 18
MAX_PLANE = 14


def initial_contexts():
    contexts = [[0, 0] for _ in range(LABELS)]
    contexts[0][0] = 4
    contexts[LABEL_RL][0] = 3
    contexts[LABEL_UNIFORM][0] = 46
    return contexts


def _zc_label(orient, h, v, d):
    if orient == HL:
        h, v = v, h
    if orient == HH:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv >= 1 else 6
        if d == 1:
            return 5 if hv >= 2 else (4 if hv == 1 else 3)
        return 2 if hv >= 2 else (1 if hv == 1 else 0)
    if h == 2:
        return 8
    if h == 1:
        if v >= 1:
            return 7
        return 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    if d >= 2:
        return 2
    return 1 if d == 1 else 0


# index h * 15 + v * 5 + d
ZC_TABLES = tuple(
    tuple(_zc_label(orient, h, v, d) for h in range(3) for v in range(3) for d in range(5))
    for orient in range(4))

# index (h + 1) * 3 + (v + 1), value (label, xor bit)
SC_TABLE = (
    (13, 1), (12, 1), (11, 1),
    (10, 1), (9, 0), (10, 0),
    (11, 0), (12, 0), (13, 0),
)


def stripe_columns(width, height):
    return width * ((height + 3) // 4)


def planes_covered(first_plane, passes):
    """Lowest plane reached by the first `passes` passes."""
    if passes <= 1:
        return first_plane
    return first_plane - (passes + 1) // 3


def pass_list(first_plane, passes):
    """(type, plane) of each coded pass in stream order."""
    result = []
    plane = first_plane
    for index in range(passes):
        if index == 0:
            result.append(('CU', plane))
            continue
        kind = ('SP', 'MR', 'CU')[(index - 1) % 3]
        if kind == 'SP':
            plane -= 1
        result.append((kind, plane))
    return result


class _Plane:
    """Sample state of one code-block with a zero border."""

    def __init__(self, width, height, orient):
        self.width = width
        self.height = height
        self.orient = orient
        self.stride = width + 2
        size = self.stride * (height + 2)
        self.sig = [0] * size
        self.neg = [0] * size
        self.refined = [0] * size
        self.visited = [0] * size
        self.mag = [0] * size
        self.value = [0] * size
        self.zc = ZC_TABLES[orient]
        self.stripes = (height + 3) // 4

    def index(self, y, x):
        return (y + 1) * self.stride + x + 1

    def column_word(self, stripe, x):
        word = 0
        for r in range(min(4, self.height - 4 * stripe)):
            i = self.index(4 * stripe + r, x)
            word |= (self.sig[i] | self.neg[i] << 1 | self.refined[i] << 2
                     | self.visited[i] << 3) << (4 * r)
            word |= self.mag[i] << (16 + r)
        return word

    def words(self):
        return [self.column_word(s, x) for s in range(self.stripes) for x in range(self.width)]

    def load_words(self, words):
        for s in range(self.stripes):
            for x in range(self.width):
                word = words[s * self.width + x]
                for r in range(min(4, self.height - 4 * s)):
                    i = self.index(4 * s + r, x)
                    self.sig[i] = word >> (4 * r) & 1
                    self.neg[i] = word >> (4 * r + 1) & 1
                    self.refined[i] = word >> (4 * r + 2) & 1
                    self.visited[i] = word >> (4 * r + 3) & 1
                    self.mag[i] = word >> (16 + r) & 1

    def _zc_sums(self, i, causal):
        sig = self.sig
        up = i - self.stride
        h = sig[i - 1] + sig[i + 1]
        v = sig[up]
        d = sig[up - 1] + sig[up + 1]
        if not causal:
            down = i + self.stride
            v += sig[down]
            d += sig[down - 1] + sig[down + 1]
        return h, v, d

    def _zc(self, i, causal):
        h, v, d = self._zc_sums(i, causal)
        return self.zc[h * 15 + v * 5 + d]

    def _sc(self, i, causal):
        sig = self.sig
        neg = self.neg
        left, right, up = i - 1, i + 1, i - self.stride
        h = sig[left] * (1 - 2 * neg[left]) + sig[right] * (1 - 2 * neg[right])
        v = sig[up] * (1 - 2 * neg[up])
        if not causal:
            down = i + self.stride
            v += sig[down] * (1 - 2 * neg[down])
        h = max(-1, min(1, h))
        v = max(-1, min(1, v))
        return SC_TABLE[(h + 1) * 3 + v + 1]

    def _sign(self, coder, i, causal, truth):
        label, xor = self._sc(i, causal)
        bit = coder.decide(label, (truth[i] < 0) ^ xor if truth else 0) ^ xor
        self.sig[i] = 1
        self.neg[i] = bit
        self.mag[i] = 1

    # PASSES
    # Each pass walks the stripe columns in order and returns the symbols and
    # codeword bytes after each column. truth holds the signed samples when
    # encoding and is None when decoding.

    def significance(self, coder, plane, truth):
        counts, used = [], []
        for i in range(len(self.visited)):
            self.visited[i] = 0
            self.mag[i] = 0
        for s in range(self.stripes):
            rows = min(4, self.height - 4 * s)
            for x in range(self.width):
                start = coder.symbols
                for r in range(rows):
                    i = self.index(4 * s + r, x)
                    if self.sig[i]:
                        continue
                    causal = r == 3
                    h, v, d = self._zc_sums(i, causal)
                    if h + v + d == 0:
                        continue
                    self.visited[i] = 1
                    bit = coder.decide(self.zc[h * 15 + v * 5 + d],
                                       abs(truth[i]) >> plane & 1 if truth else 0)
                    if bit:
                        self._sign(coder, i, causal, truth)
                counts.append(coder.symbols - start)
                used.append(_bytes_used(coder))
        return counts, used

    def refinement(self, coder, plane, truth):
        counts, used = [], []
        for s in range(self.stripes):
            rows = min(4, self.height - 4 * s)
            for x in range(self.width):
                start = coder.symbols
                for r in range(rows):
                    i = self.index(4 * s + r, x)
                    if not self.sig[i] or self.visited[i]:
                        continue
                    if self.refined[i]:
                        label = 16
                    else:
                        h, v, d = self._zc_sums(i, r == 3)
                        label = 15 if h + v + d else 14
                    bit = coder.decide(label, abs(truth[i]) >> plane & 1 if truth else 0)
                    self.refined[i] = 1
                    if bit:
                        self.mag[i] = 1
                counts.append(coder.symbols - start)
                used.append(_bytes_used(coder))
        return counts, used

    def cleanup(self, coder, plane, truth):
        counts, used = [], []
        for s in range(self.stripes):
            rows = min(4, self.height - 4 * s)
            for x in range(self.width):
                start = coder.symbols
                first_row = 0
                column = [self.index(4 * s + r, x) for r in range(rows)]
                if rows == 4 and all(
                        not self.sig[i] and not self.visited[i]
                        and self._zc(i, r == 3) == 0 for r, i in enumerate(column)):
                    bits = [abs(truth[i]) >> plane & 1 for i in column] if truth else [0] * 4
                    if not coder.decide(LABEL_RL, int(any(bits))):
                        counts.append(coder.symbols - start)
                        used.append(_bytes_used(coder))
                        continue
                    row = bits.index(1) if truth else 0
                    high = coder.decide(LABEL_UNIFORM, row >> 1)
                    low = coder.decide(LABEL_UNIFORM, row & 1)
                    row = high * 2 + low
                    self._sign(coder, column[row], row == 3, truth)
                    first_row = row + 1
                for r in range(first_row, rows):
                    i = column[r]
                    if self.sig[i] or self.visited[i]:
                        continue
                    causal = r == 3
                    bit = coder.decide(self._zc(i, causal),
                                       abs(truth[i]) >> plane & 1 if truth else 0)
                    if bit:
                        self._sign(coder, i, causal, truth)
                counts.append(coder.symbols - start)
                used.append(_bytes_used(coder))
        return counts, used

    def writes(self, plane, first):
        requests = []
        for s in range(self.stripes):
            for x in range(self.width):
                word = self.column_word(s, x)
                mag = word >> 16 & 0xF
                sign = 0
                for r in range(4):
                    sign |= (word >> (4 * r + 1) & 1) << r
                if first or mag:
                    requests.append((s * 32 + x, plane, int(first), mag, sign))
        return requests

    def close_plane(self, plane):
        for i in range(len(self.mag)):
            if self.mag[i]:
                self.value[i] |= 1 << plane
            self.mag[i] = 0
            self.visited[i] = 0

    def samples(self):
        rows = []
        for y in range(self.height):
            row = []
            for x in range(self.width):
                i = self.index(y, x)
                row.append(-self.value[i] if self.neg[i] else self.value[i])
            rows.append(row)
        return rows


def _bytes_used(coder):
    if isinstance(coder, mq.Decoder):
        return coder.bytes_used()
    return 0


class _Counter:
    """Stands in for the MQ coder in jobs that code nothing."""
    symbols = 0

    def decide(self, label, bit):
        raise AssertionError('symbol in a job without a codeword')


def _check_size(width, height, orient):
    if not (1 <= width <= 32 and 1 <= height <= 32):
        raise ValueError('code-block size %dx%d' % (width, height))
    if orient not in (LL, HL, LH, HH):
        raise ValueError('orientation %r' % (orient,))


def encode_block(coeffs, orient, keep_recon=False):
    """Code every pass of a block. Returns dict(P, segments, symbols)."""
    height = len(coeffs)
    width = len(coeffs[0]) if height else 0
    _check_size(width, height, orient)
    state = _Plane(width, height, orient)
    truth = [0] * len(state.sig)
    peak = 0
    for y in range(height):
        for x in range(width):
            value = int(coeffs[y][x])
            if abs(value) >= 1 << 15:
                raise ValueError('magnitude of %d does not fit 15 bits' % value)
            truth[state.index(y, x)] = value
            peak = max(peak, abs(value))
    if peak == 0:
        result = dict(P=0, segments=[], symbols=[])
        if keep_recon:
            result['recon'] = [state.samples()]
        return result
    first_plane = peak.bit_length() - 1
    if first_plane > MAX_PLANE:
        raise ValueError('first plane %d above %d' % (first_plane, MAX_PLANE))

    segments, symbols, recon = [], [], [state.samples()]
    for kind, plane in pass_list(first_plane, 3 * first_plane + 1):
        coder = mq.Encoder(initial_contexts())
        if kind == 'SP':
            state.significance(coder, plane, truth)
        elif kind == 'MR':
            state.refinement(coder, plane, truth)
        else:
            state.cleanup(coder, plane, truth)
        segments.append(coder.flush() if coder.symbols else b'')
        symbols.append(coder.symbols)
        if keep_recon:
            # coefficients a decoder holds after this pass
            snapshot = _Plane(width, height, orient)
            snapshot.neg = list(state.neg)
            snapshot.value = [v | (m << plane) for v, m in zip(state.value, state.mag)]
            recon.append(snapshot.samples())
        if kind == 'CU':
            state.close_plane(plane)
    result = dict(P=first_plane, segments=segments, symbols=symbols)
    if keep_recon:
        result['recon'] = recon
    return result


def _decode(width, height, orient, first_plane, segments, trace):
    _check_size(width, height, orient)
    passes = len(segments)
    if not 0 <= first_plane <= MAX_PLANE:
        raise ValueError('first plane %d' % first_plane)
    if passes > 3 * first_plane + 1:
        raise ValueError('%d passes for first plane %d' % (passes, first_plane))
    state = _Plane(width, height, orient)
    last_plane = planes_covered(first_plane, passes)
    records = []
    words = []
    for plane in range(first_plane, last_plane - 1, -1):
        for kind in ('SP', 'MR', 'CU'):
            if plane == first_plane:
                index = 0 if kind == 'CU' else None
            else:
                index = 3 * (first_plane - plane) - 2 + ('SP', 'MR', 'CU').index(kind)
            if index is not None and index >= passes:
                mode, index = 'forward', None
            elif index is None:
                mode = 'zero' if kind == 'SP' else 'forward'
            else:
                mode = 'decode'
            # SP(P) has no upstream job. MR(P) forwards the zero words of
            # SP(P), so that no word is left behind in the link.
            inputs = [] if mode == 'zero' else words

            coder = _Counter()
            counts = used = None
            if mode == 'decode':
                coder = mq.Decoder(segments[index], initial_contexts())
                if kind == 'SP':
                    counts, used = state.significance(coder, plane, None)
                elif kind == 'MR':
                    counts, used = state.refinement(coder, plane, None)
                else:
                    counts, used = state.cleanup(coder, plane, None)
            columns = stripe_columns(width, height)
            if counts is None:
                counts, used = [0] * columns, [0] * columns

            writes = None
            if kind == 'CU':
                writes = state.writes(plane, plane == first_plane)
                state.close_plane(plane)
            if trace:
                words = state.words()
                records.append(dict(
                    pass_=kind, plane=plane, set=plane & 1, mode=mode,
                    first=plane == first_plane, last=plane == last_plane,
                    drop=kind == 'CU' and plane == last_plane,
                    segment=index, inputs=list(inputs), outputs=words,
                    writes=writes, symbols=coder.symbols,
                    column_symbols=counts, column_bytes=used))
    return state.samples(), records


def decode_block(width, height, orient, first_plane, segments):
    """Decoded samples as rows of signed ints, planes below the last zero."""
    return _decode(width, height, orient, first_plane, segments, False)[0]


def pass_trace(width, height, orient, first_plane, segments):
    records = _decode(width, height, orient, first_plane, segments, True)[1]
    for record in records:
        record['pass'] = record.pop('pass_')
    return records


def apply_writes(width, height, records):
    """Replay the bit-plane writes of a trace into sign-magnitude rows."""
    memory = {}
    for record in records:
        for addr, plane, first, mag, sign in record['writes'] or ():
            word = 0 if first else memory.get(addr, 0)
            for r in range(4):
                if first:
                    word &= ~(0xFFFF << (16 * r))
                    word |= (sign >> r & 1) << (16 * r + 15)
                    word |= (mag >> r & 1) << (16 * r + plane)
                elif mag >> r & 1:
                    word |= 1 << (16 * r + plane)
                    word = word & ~(1 << (16 * r + 15)) | (sign >> r & 1) << (16 * r + 15)
            memory[addr] = word
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            word = memory.get((y // 4) * 32 + x, 0)
            half = word >> (16 * (y % 4)) & 0xFFFF
            magnitude = half & 0x7FFF
            row.append(-magnitude if half & 0x8000 else magnitude)
        rows.append(row)
    return rows


def truncate(block, passes):
    """A copy of an encode_block() result keeping the first `passes` passes."""
    return dict(P=block['P'], segments=block['segments'][:passes],
                symbols=block['symbols'][:passes])
