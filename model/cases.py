"""Test vector sets for the testbench, built from the synthetic images."""

import os
import random

from . import dwt, images, stream, t1
from .t1 import LL, HL, LH, HH

CASE_NAMES = ('workload', 'sizes', 'passes', 'bad', 'mixed', 'loader', 'noisy', 'queue')

# The noisy slice: detector noise in HU, and the phantom's seed
NOISY_HU = 44.0
NOISY_SEED = 4

# The queue stream: many-pass code-blocks of two sizes in turn
QUEUE_BLOCKS = 60
QUEUE_SIZES = (32, 20)
QUEUE_DENSITY = 0.2
QUEUE_SEED = 1000


def slice_blocks(seed, noise):
    """Every code-block of a 192 x 192 phantom with four levels, parser order."""
    image = images.ct_phantom(192, 192, seed=seed, noise=noise)
    bands = dwt.forward(images.level_shift(image), 4)
    blocks = []
    for entry in dwt.code_blocks(bands):
        name = 'L%d_%s_%d_%d' % (entry['level'], entry['band'], entry['y'], entry['x'])
        blocks.append(stream.make_block(entry['coeffs'], entry['orient'], name=name))
    return blocks


def workload_blocks():
    return slice_blocks(1, 6.0)


def noisy_blocks():
    return slice_blocks(NOISY_SEED, NOISY_HU)


def _crop(image, y, x, height, width):
    return [[int(v) for v in row] for row in image[y:y + height, x:x + width]]


def _source_bands(seed, size, levels):
    image = images.ct_phantom(size, size, seed=seed)
    return dwt.forward(images.level_shift(image), levels)


def sizes_blocks():
    bands = _source_bands(2, 128, 2)
    high_low, low_high, high_high = bands[2]
    shifted = images.level_shift(images.ct_phantom(128, 128, seed=3))
    rng = random.Random(14)
    peak = [[rng.randrange(-32767, 32768) for _ in range(16)] for _ in range(16)]
    peak[5][7] = 32767
    blocks = [
        stream.make_block(_crop(high_low, 20, 33, 1, 1), HL, name='1x1'),
        stream.make_block(_crop(low_high, 8, 40, 4, 2), LH, name='2x4'),
        stream.make_block(_crop(high_high, 30, 10, 4, 3), HH, name='3x4'),
        stream.make_block(_crop(high_low, 31, 0, 1, 32), HL, name='32x1'),
        stream.make_block(_crop(low_high, 0, 50, 32, 1), LH, name='1x32'),
        stream.make_block(_crop(shifted, 48, 40, 32, 32), LL, name='32x32_LL'),
        stream.make_block(peak, HH, name='P14'),
        stream.make_block(_crop(high_low, 0, 0, 32, 32), HL, name='32x32_HL'),
        stream.make_block(_crop(high_high, 0, 32, 5, 7), HH, name='7x5'),
        stream.make_block(_crop(low_high, 32, 32, 4, 4), LH, name='4x4_same_lane'),
        stream.make_block(_crop(bands[0], 0, 0, 9, 11), LL, reserved=3, name='11x9_LL'),
        stream.make_block(_crop(shifted, 60, 70, 16, 1), LL, name='1x16_LL'),
        stream.make_block(_crop(shifted, 40, 90, 32, 1), LL, name='1x32_LL'),
        stream.make_block(_crop(shifted, 70, 20, 13, 1), LL, name='1x13_LL'),
    ]
    assert blocks[6]['first_plane'] == 14
    return blocks


def _truncation_case():
    """SP(3) makes a sample significant at 8, MR(3) refines 16 to 24."""
    coeffs = [[27, 9, 0, 1],
              [0, 2, 0, 0],
              [1, 0, 0, 0],
              [0, 0, 0, 3]]
    block = stream.make_block(coeffs, LL, passes=3, name='sp3_mr3')
    assert block['first_plane'] == 4
    assert block['coeffs'][0][0] == 24 and block['coeffs'][0][1] == 8, block['coeffs']
    return block


def passes_blocks():
    bands = _source_bands(4, 64, 1)
    high_low, low_high, high_high = bands[1]
    medium = _crop(high_low, 0, 0, 16, 12)
    block = t1.encode_block(medium, HL)
    assert block['P'] >= 3
    blocks = [
        stream.make_block(medium, HL, passes=0, name='zero_passes'),
        stream.make_block([[0] * 6 for _ in range(5)], HH, name='all_zero'),
        stream.make_block(medium, HL, passes=1, name='one_pass'),
        stream.make_block(_crop(low_high, 8, 8, 9, 13), LH, passes=2, name='after_sp'),
        stream.make_block(_crop(high_high, 4, 4, 12, 12), HH, passes=6, name='after_mr'),
        stream.make_block(medium, HL, passes=7, name='after_cu'),
        _truncation_case(),
        stream.make_block(_crop(bands[0], 0, 0, 8, 8), LL, passes=5, name='after_sp_ll'),
        stream.make_block(_crop(low_high, 16, 0, 32, 32), LH, name='full'),
    ]
    return blocks


def bad_blocks():
    bands = _source_bands(5, 96, 2)
    high_low, low_high, high_high = bands[2]
    rng = random.Random(5)

    def good(name, y, x, height, width, band=None, orient=HL, passes=None):
        source = high_low if band is None else band
        return stream.make_block(_crop(source, y, x, height, width), orient, passes=passes, name=name)

    def noise(count):
        return [rng.getrandbits(32) for _ in range(count)]

    blocks = [good('good_a', 0, 0, 8, 8)]

    early = good('last_early', 8, 8, 12, 10, low_high, LH)
    early['last_shift'] = -2
    blocks += [early, good('good_b', 16, 0, 4, 16, high_high, HH)]

    odd_early = good('last_early_odd', 12, 4, 8, 6, high_high, HH)
    odd_early['last_shift'] = -1
    blocks += [odd_early, good('good_h', 20, 20, 4, 4, low_high, LH)]

    late = good('last_late', 0, 16, 8, 12)
    late['last_shift'] = 2
    blocks += [late, good('good_c', 24, 24, 6, 5, low_high, LH)]

    zero_width = good('width_0', 0, 0, 8, 4)
    zero_width['width'] = 0
    wide = good('width_33', 0, 0, 6, 8, high_high, HH)
    wide['width'] = 33
    tall = good('height_63', 0, 0, 4, 3)
    tall['height'] = 63
    termall = good('termall_clear', 4, 4, 8, 8, low_high, LH)
    termall['style'] = stream.STYLE_RESET | stream.STYLE_VCAUSAL
    bypass = good('bypass_set', 4, 4, 8, 8, high_high, HH)
    bypass['style'] = stream.STYLE_GOOD | stream.STYLE_BYPASS
    plane = good('p_15', 2, 2, 5, 5)
    plane['first_plane'] = 15
    blocks += [zero_width, wide, tall, termall, bypass, plane]

    many = good('n_3p_plus_2', 10, 10, 6, 6, high_high, HH)
    many['passes'] = 3 * many['first_plane'] + 2
    many['lengths'] = many['lengths'] + [1]
    many['segments'] = many['segments'] + [noise(1)]
    long_segment = good('length_81', 0, 0, 8, 8, low_high, LH)
    long_segment['lengths'][1] = 81
    long_segment['segments'][1] = noise(81)
    huge = good('length_255', 0, 8, 8, 8)
    huge['lengths'][0] = 255
    huge['segments'][0] = noise(255)
    blocks += [many, long_segment, huge]

    blocks += [good('on_time', 8, 0, 8, 8, high_high, HH),
               good('good_d', 32, 32, 16, 16),
               good('good_e', 0, 40, 7, 9, low_high, LH, passes=4),
               good('good_f', 40, 0, 8, 8, high_high, HH),
               good('good_g', 0, 0, 12, 12, bands[0], LL)]
    for block in blocks:
        intended = block['name'] != 'on_time' and not block['name'].startswith('good')
        assert stream.is_bad(block) == intended, block['name']
    return blocks


def mixed_blocks():
    bands = _source_bands(6, 128, 3)
    rng = random.Random(6)
    entries = []
    for level_bands in bands[1:]:
        for band, orient in zip(level_bands, (HL, LH, HH)):
            entries.append((band, orient))
    blocks = []
    for k in range(20):
        band, orient = entries[k % len(entries)]
        rows, columns = band.shape
        height = rng.randint(4, min(24, rows))
        width = rng.randint(4, min(24, columns))
        y = rng.randrange(0, rows - height + 1)
        x = rng.randrange(0, columns - width + 1)
        coeffs = _crop(band, y, x, height, width)
        full = 3 * t1.encode_block(coeffs, orient)['P'] + 1
        passes = full if k % 3 else rng.randint(0, full)
        style = stream.STYLE_GOOD | (stream.STYLE_PTERM if k % 4 == 1 else 0)
        blocks.append(stream.make_block(coeffs, orient, passes=passes, style=style,
                                        reserved=k % 4 if k % 5 == 2 else 0,
                                        name='mixed_%d' % k))
    return blocks


def _two_word_block(seed):
    """A 32x32 LL block with P = 14 and N = 43 whose codewords are cut to two words each."""
    rng = random.Random(seed)
    coeffs = [[rng.randrange(-32767, 32768) for _ in range(32)] for _ in range(32)]
    coeffs[0][0] = 32767
    block = stream.make_block(coeffs, LL, name='two_words_%d' % seed)
    assert block['first_plane'] == 14 and block['passes'] == 43

    # A cut codeword decodes to other coefficients, which the model gives from the cut bytes. The
    # decoder reads 0xFF past the end of a segment, so short codewords are padded with it.
    raw = [(data + b'\xff' * 8)[:8] for data in block['raw']]
    records = t1.pass_trace(32, 32, LL, 14, raw)
    block.update(raw=raw, segments=[stream.pad_segment(data) for data in raw], lengths=[2] * 43,
                 coeffs=t1.decode_block(32, 32, LL, 14, raw),
                 symbols=sum(record['symbols'] for record in records))
    del block['pass_symbols']
    return block


def loader_blocks():
    return [_two_word_block(1), _two_word_block(2)]


def _queue_block(index):
    """Sparse coefficients up to 255 and one of 32767, so that all 43 passes are coded."""
    rng = random.Random(QUEUE_SEED + index)
    size = QUEUE_SIZES[index % len(QUEUE_SIZES)]
    coeffs = [[(rng.randrange(1, 256) * rng.choice((-1, 1)) if rng.random() < QUEUE_DENSITY else 0)
               for _ in range(size)] for _ in range(size)]
    coeffs[0][0] = 32767
    block = stream.make_block(coeffs, LL, name='queue_%d' % index)
    assert block['first_plane'] == 14 and block['passes'] == 43
    return block


def queue_blocks():
    return [_queue_block(index) for index in range(QUEUE_BLOCKS)]


def build_all():
    return dict(workload=workload_blocks(), sizes=sizes_blocks(), passes=passes_blocks(),
                bad=bad_blocks(), mixed=mixed_blocks(), loader=loader_blocks(),
                noisy=noisy_blocks(), queue=queue_blocks())


def write_all(directory, sets):
    os.makedirs(directory, exist_ok=True)
    metas = {}
    for name in CASE_NAMES:
        metas[name] = stream.write_case(os.path.join(directory, name), sets[name])
    return metas
