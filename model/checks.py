"""Self-checks of the model. Each check is also run once on spoilt input and
must then fail, so a check that cannot fail is reported as broken."""

import random

import numpy as np

from . import cases, dwt, images, mq, stream, t1


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# MQ CODER

# Annex C test sequence and the start of its codeword, up to the point where
# the standard's example appends its own marker.
MQ_EXAMPLE_IN = bytes.fromhex(
    '00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF')
MQ_EXAMPLE_OUT = bytes.fromhex(
    '84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF')


def check_mq_example(expected=MQ_EXAMPLE_OUT):
    bits = [byte >> (7 - k) & 1 for byte in MQ_EXAMPLE_IN for k in range(8)]
    encoder = mq.Encoder([[0, 0]])
    for bit in bits:
        encoder.encode(0, bit)
    data = encoder.flush()
    expect(data == expected, 'codeword %s' % data.hex())
    decoder = mq.Decoder(data, [[0, 0]])
    expect([decoder.decode(0) for _ in bits] == bits, 'decoded sequence differs')


def check_mq_random(spoil=False):
    for trial in range(40):
        rng = random.Random(trial)
        probability = rng.random()
        symbols = [(rng.randrange(t1.LABELS), int(rng.random() < probability))
                   for _ in range(rng.randint(1, 2000))]
        encoder = mq.Encoder(t1.initial_contexts())
        for label, bit in symbols:
            encoder.encode(label, bit)
        data = bytearray(encoder.flush())
        for k in range(len(data) - 1):
            expect(data[k] != 0xFF or data[k + 1] < 0x90, 'marker in codeword')
        if spoil:
            data[0] ^= 0x10
        decoder = mq.Decoder(bytes(data), t1.initial_contexts())
        decoded = [decoder.decode(label) for label, _ in symbols]
        expect(decoded == [bit for _, bit in symbols], 'trial %d decodes wrong' % trial)


# TIER-1

def _random_blocks(count, seed):
    rng = random.Random(seed)
    for trial in range(count):
        width = rng.choice([1, 2, 3, 4, 5, 8, 13, 31, 32, rng.randint(1, 32)])
        height = rng.choice([1, 2, 3, 4, 5, 8, 15, 32, rng.randint(1, 32)])
        scale = rng.choice([1, 2, 6, 40, 700, 12000])
        density = rng.choice([0.05, 0.3, 0.8, 1.0])
        coeffs = [[max(-32767, min(32767, int(rng.gauss(0, scale))))
                   if rng.random() < density else 0 for _ in range(width)]
                  for _ in range(height)]
        yield trial, rng.randrange(4), coeffs, rng


def _synthetic_blocks():
    image = images.ct_phantom(96, 96, seed=11)
    bands = dwt.forward(images.level_shift(image), 3)
    for entry in dwt.code_blocks(bands):
        yield entry['orient'], entry['coeffs']


def _round_trip(orient, coeffs, passes, spoil):
    height, width = len(coeffs), len(coeffs[0])
    block = t1.encode_block(coeffs, orient, keep_recon=True)
    segments = list(block['segments'])
    if spoil:
        longest = max(range(len(segments)), key=lambda k: len(segments[k]))
        flipped = bytearray(segments[longest])
        flipped[0] ^= 0x01
        segments[longest] = bytes(flipped)
    expect(len(segments) == (3 * block['P'] + 1 if any(map(any, coeffs)) else 0),
           'pass count')
    decoded = t1.decode_block(width, height, orient, block['P'], segments)
    expect(decoded == coeffs, 'lossless decode differs')
    passes = min(passes, len(segments))
    truncated = t1.decode_block(width, height, orient, block['P'], segments[:passes])
    expect(truncated == block['recon'][passes], 'decode after %d passes differs' % passes)


def check_round_trip(spoil=False):
    for trial, orient, coeffs, rng in _random_blocks(60, 1):
        _round_trip(orient, coeffs, rng.randint(0, 45), spoil)
    for orient, coeffs in _synthetic_blocks():
        _round_trip(orient, coeffs, 5, spoil)


def trace_consistency(width, height, orient, block, records, passes):
    first_plane = block['P']
    columns = t1.stripe_columns(width, height)
    row_mask = 0
    for s in range((height + 3) // 4):
        for r in range(min(4, height - 4 * s)):
            row_mask |= 1 << r
    expected_jobs = 3 * (first_plane - t1.planes_covered(first_plane, passes) + 1)
    expect(len(records) == expected_jobs, 'job count %d' % len(records))
    previous = None
    for k, record in enumerate(records):
        expect(record['pass'] == ('SP', 'MR', 'CU')[k % 3], 'job order')
        expect(len(record['outputs']) == columns, 'output length')
        if record['mode'] == 'zero' and record['pass'] == 'SP':
            expect(record['inputs'] == [] and not any(record['outputs']), 'zero SP job')
        else:
            expect(record['inputs'] == previous, 'job %d input is not the last output' % k)
        if record['mode'] == 'zero':
            expect(not any(record['outputs']), 'zero job output')
        if record['mode'] == 'forward' and record['pass'] != 'CU':
            expect(record['outputs'] == record['inputs'], 'forward job changed words')
        if record['mode'] != 'decode':
            expect(record['symbols'] == 0, 'symbols outside decode')
        else:
            expect(record['symbols'] == block['symbols'][record['segment']], 'symbol count')
        expect(sum(record['column_symbols']) == record['symbols'], 'column symbols')
        for index, word in enumerate(record['outputs']):
            stripe = index // width
            rows = min(4, height - 4 * stripe)
            mask = sum(0xF << (4 * r) | 1 << (16 + r) for r in range(rows))
            expect(word & ~mask == 0, 'bits beyond the block height')
            if record['pass'] == 'CU':
                expect(word & 0xF8888 == 0, 'CU output keeps visited or magnitude')
        if record['pass'] == 'CU':
            addresses = [w[0] for w in record['writes']]
            if record['first']:
                expect(len(addresses) == columns, 'first plane writes every column')
            expect(all(w[3] for w in record['writes']) or record['first'], 'empty write')
        previous = record['outputs']
    expect(records[-1]['drop'] and sum(r['drop'] for r in records) == 1, 'drop flag')


def _trace_case(orient, coeffs, passes, spoil):
    height, width = len(coeffs), len(coeffs[0])
    block = t1.encode_block(coeffs, orient)
    passes = min(passes, len(block['segments']))
    records = t1.pass_trace(width, height, orient, block['P'], block['segments'][:passes])
    if spoil:
        victim = records[len(records) // 2]
        victim['outputs'][0] ^= 1 << 16
    trace_consistency(width, height, orient, block, records, passes)
    decoded = t1.decode_block(width, height, orient, block['P'], block['segments'][:passes])
    expect(t1.apply_writes(width, height, records) == decoded, 'bit-plane writes differ')


def check_traces(spoil=False):
    for trial, orient, coeffs, rng in _random_blocks(30, 2):
        _trace_case(orient, coeffs, rng.randint(0, 45), spoil)
    for orient, coeffs in _synthetic_blocks():
        _trace_case(orient, coeffs, 45, spoil)


def check_truncation_example(expected=(24, 8)):
    coeffs = [[27, 9, 0, 1], [0, 2, 0, 0], [1, 0, 0, 0], [0, 0, 0, 3]]
    block = t1.encode_block(coeffs, t1.LL)
    expect(block['P'] == 4, 'first plane')
    decoded = t1.decode_block(4, 4, t1.LL, 4, block['segments'][:3])
    expect((decoded[0][0], decoded[0][1]) == expected, 'after MR(3) %r' % decoded[0][:2])


# TRANSFORM AND STREAM

def check_dwt(spoil=False):
    rng = np.random.default_rng(3)
    for shape in ((1, 1), (1, 9), (7, 1), (5, 6), (33, 17), (64, 64)):
        image = rng.integers(0, 4096, shape)
        for levels in range(5):
            bands = dwt.forward(image, levels)
            if spoil:
                bands[0] = bands[0] + 1
            expect((dwt.inverse(bands) == image).all(), 'inverse of %r' % (shape,))


def check_stream(header=0x0E21D820):
    word = stream.header_word(32, 32, 1, 7, 8)
    expect(word == header, 'header %08x' % word)
    expect(stream.length_words([1, 2, 3, 4, 5]) == [0x04030201, 5], 'length words')
    expect(stream.pad_segment(b'\x12\x34\x56\x78\x9a') == [0x12345678, 0x9AFFFFFF], 'padding')
    expect(stream.beat_count(0, 5) == 1 and stream.beat_count(33, 63) == 33 * 16, 'beat count')


def check_vectors(spoil=False):
    for build in (cases.passes_blocks, cases.bad_blocks):
        blocks = build()
        words = [word for block in blocks for word in stream.block_words(block)]
        if spoil:
            # flip a bit in the first segment word of the first good block
            length_count = (blocks[0]['passes'] + 3) // 4
            last, data = words[1 + length_count]
            words[1 + length_count] = (last, data ^ 0x00100000)
        check_case_words(words, blocks)


def check_case_words(words, blocks):
    beats, symbols, bad = stream.parse_words(words)
    expected = [beat for block in blocks for beat in stream.expected_beats(block)]
    expect(len(beats) == len(expected), 'beat count %d, expected %d' % (len(beats), len(expected)))
    expect(beats == expected, 'beats differ from the block list')
    expect(bad == sum(stream.is_bad(block) for block in blocks), 'bad block count')
    expect(symbols == sum(b['symbols'] for b in blocks if not stream.is_bad(b)), 'symbols')


CHECKS = (
    ('mq_example', check_mq_example, lambda: check_mq_example(MQ_EXAMPLE_OUT[:-1] + b'\x00')),
    ('mq_random', check_mq_random, lambda: check_mq_random(spoil=True)),
    ('t1_round_trip', check_round_trip, lambda: check_round_trip(spoil=True)),
    ('t1_traces', check_traces, lambda: check_traces(spoil=True)),
    ('t1_truncation', check_truncation_example, lambda: check_truncation_example((24, 9))),
    ('dwt', check_dwt, lambda: check_dwt(spoil=True)),
    ('stream', check_stream, lambda: check_stream(0x0E21D821)),
    ('vectors', check_vectors, lambda: check_vectors(spoil=True)),
)


def run_checks(report=print):
    passed = failed = 0
    for name, check, spoilt in CHECKS:
        try:
            check()
            good = True
            detail = ''
        except Exception as error:
            good = False
            detail = '%s: %s' % (type(error).__name__, error)
        try:
            spoilt()
            caught = False
        except CheckFailed:
            caught = True
        except Exception as error:
            caught = False
            detail += ' spoilt input crashed: %s: %s' % (type(error).__name__, error)
        if good and caught:
            passed += 1
            report('PASS %s' % name)
        else:
            failed += 1
            if good:
                detail += ' check did not fail on spoilt input'
            report('FAIL %s %s' % (name, detail.strip()))
    report('%d passed, %d failed' % (passed, failed))
    return failed == 0
