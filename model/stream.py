"""Code-block stream words and coefficient beats of the decoder ports.

A stream block is a dict with the header fields (width, height, orient,
first_plane, passes, style, reserved), the segment words of each pass as
lists of 32-bit ints, and optional faults. block_words() turns it into the
input words as (cb_last, data) pairs, expected_beats() gives the beats the
output must carry as (cf_last, data) pairs.

Bad blocks are built by changing fields after the fact, so the declared
lengths and the words supplied can disagree with the coded content exactly
as a faulty parser would send them. Symbols are counted for good blocks only.
"""

from . import t1

STYLE_BYPASS = 1 << 0
STYLE_RESET = 1 << 1
STYLE_TERMALL = 1 << 2
STYLE_VCAUSAL = 1 << 3
STYLE_PTERM = 1 << 4
STYLE_SEGSYM = 1 << 5
STYLE_GOOD = STYLE_RESET | STYLE_TERMALL | STYLE_VCAUSAL
MAX_SEGMENT_WORDS = 80


def pad_segment(data):
    """Codeword bytes as 32-bit words, first byte in bits 31:24, 0xFF padding."""
    data = bytes(data) + b'\xff' * (-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], 'big') for i in range(0, len(data), 4)]


def header_word(width, height, orient, first_plane, passes, style=STYLE_GOOD, reserved=0):
    return ((width & 0x3F) | (height & 0x3F) << 6 | (orient & 3) << 12
            | (first_plane & 0xF) << 14 | (passes & 0x3F) << 18
            | (style & 0x3F) << 24 | (reserved & 3) << 30)


def length_words(lengths):
    words = []
    for k in range(0, len(lengths), 4):
        word = 0
        for j, length in enumerate(lengths[k:k + 4]):
            word |= (length & 0xFF) << (8 * j)
        words.append(word)
    return words


def make_block(coeffs, orient, passes=None, style=STYLE_GOOD, reserved=0, name=''):
    """Encode a code-block and keep the first `passes` passes (all if None)."""
    height = len(coeffs)
    width = len(coeffs[0])
    coded = t1.encode_block(coeffs, orient)
    if passes is None:
        passes = len(coded['segments'])
    if passes > len(coded['segments']):
        raise ValueError('%d passes asked, %d coded' % (passes, len(coded['segments'])))
    segments = [pad_segment(s) for s in coded['segments'][:passes]]
    for words in segments:
        if len(words) > MAX_SEGMENT_WORDS:
            raise ValueError('segment of %d words' % len(words))
    expected = t1.decode_block(width, height, orient, coded['P'], coded['segments'][:passes])
    return dict(name=name, width=width, height=height, orient=orient,
                first_plane=coded['P'], passes=passes, style=style, reserved=reserved,
                segments=segments, lengths=[len(s) for s in segments],
                symbols=sum(coded['symbols'][:passes]), coeffs=expected,
                pass_symbols=coded['symbols'][:passes], raw=coded['segments'][:passes],
                last_shift=0)


def block_words(block):
    """Input words of one block as (cb_last, data) pairs.

    last_shift moves cb_last: -2 ends the block two declared words early (the
    last two words are not sent), +2 sends two extra words after the declared
    last one.
    """
    words = [header_word(block['width'], block['height'], block['orient'],
                         block['first_plane'], block['passes'], block['style'],
                         block['reserved'])]
    words += length_words(block['lengths'])
    for segment in block['segments']:
        words += segment
    shift = block['last_shift']
    if shift < 0:
        words = words[:shift]
    elif shift > 0:
        words += [0xA5A5A5A5 ^ (k * 0x01010101) for k in range(shift)]
    return [(int(i == len(words) - 1), w) for i, w in enumerate(words)]


def is_bad(block):
    width, height = block['width'], block['height']
    first_plane, passes = block['first_plane'], block['passes']
    return (block['style'] & 0x2F) != STYLE_GOOD \
        or not (1 <= width <= 32 and 1 <= height <= 32) \
        or first_plane > 14 or passes > 3 * first_plane + 1 \
        or any(length > MAX_SEGMENT_WORDS for length in block['lengths']) \
        or block['last_shift'] != 0


def beat_count(width, height):
    if width == 0 or height == 0:
        return 1
    return width * ((height + 3) // 4)


def sign_magnitude(value):
    return (0x8000 | -value) if value < 0 else value


def expected_beats(block):
    width, height = block['width'], block['height']
    count = beat_count(width, height)
    if is_bad(block):
        return [(int(i == count - 1), 0) for i in range(count)]
    beats = []
    for s in range((height + 3) // 4):
        for x in range(width):
            data = 0
            for r in range(4):
                y = 4 * s + r
                if y < height:
                    data |= sign_magnitude(block['coeffs'][y][x]) << (16 * r)
            beats.append(data)
    return [(int(i == count - 1), d) for i, d in enumerate(beats)]


def write_case(path_stem, blocks):
    """Write NAME.in.hex, NAME.out.hex and NAME.meta.hex; return the meta list."""
    words, beats = [], []
    symbols = bad = 0
    for block in blocks:
        words += block_words(block)
        beats += expected_beats(block)
        if is_bad(block):
            bad += 1
        else:
            symbols += block['symbols']
    with open(path_stem + '.in.hex', 'w') as handle:
        for last, data in words:
            handle.write('%09x\n' % (last << 32 | data))
    with open(path_stem + '.out.hex', 'w') as handle:
        for last, data in beats:
            handle.write('%017x\n' % (last << 64 | data))
    meta = [len(words), len(beats), len(blocks), symbols, bad, 0, 0, 0]
    with open(path_stem + '.meta.hex', 'w') as handle:
        for value in meta:
            handle.write('%08x\n' % value)
    return meta


def parse_words(words):
    """Read an input word stream as the decoder must, from the words alone.

    Returns (beats, symbols, bad count). Symbols are counted for good blocks.
    """
    beats, symbols, bad = [], 0, 0
    position = 0
    while position < len(words):
        start = position
        while not words[position][0]:
            position += 1
        block = [data for _, data in words[start:position + 1]]
        position += 1

        header = block[0]
        width, height = header & 0x3F, header >> 6 & 0x3F
        orient, first_plane = header >> 12 & 3, header >> 14 & 0xF
        passes, style = header >> 18 & 0x3F, header >> 24 & 0x3F
        count = (passes + 3) // 4
        faulty = (style & 0x2F) != STYLE_GOOD or not (1 <= width <= 32) \
            or not (1 <= height <= 32) or first_plane > 14 or passes > 3 * first_plane + 1
        lengths = []
        if not faulty:
            for k in range(passes):
                word = block[1 + k // 4] if 1 + k // 4 < len(block) else 0
                lengths.append(word >> (8 * (k % 4)) & 0xFF)
            faulty = any(length > MAX_SEGMENT_WORDS for length in lengths) \
                or len(block) != 1 + count + sum(lengths)
        total = beat_count(width, height)
        if faulty:
            bad += 1
            beats += [(int(i == total - 1), 0) for i in range(total)]
            continue

        segments = []
        offset = 1 + count
        for length in lengths:
            data = b''.join(w.to_bytes(4, 'big') for w in block[offset:offset + length])
            segments.append(data)
            offset += length
        coeffs = t1.decode_block(width, height, orient, first_plane, segments)
        records = t1.pass_trace(width, height, orient, first_plane, segments)
        symbols += sum(record['symbols'] for record in records)
        decoded = dict(width=width, height=height, coeffs=coeffs, style=STYLE_GOOD,
                       first_plane=first_plane, passes=passes, lengths=lengths, last_shift=0)
        beats += expected_beats(decoded)
    return beats, symbols, bad
