#!/usr/bin/env python3
"""Engine job vectors from the pass trace of the reference model.

Writes one file per pass type (sp.hex, mr.hex, cu.hex) with every job of that
type, one hex number per line. A job is a header of 16 numbers (width,
height, orient, plane, mode, first, last, drop, half, input count, segment
word count, output count, write count, symbols, block index, ideal cycles)
followed by its
input words, segment words, output words and packed write requests. The file
ends with a header whose width is 0. The ideal cycle count gives every
column its symbols, and one cycle if it has none.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import cases, stream, t1  # noqa: E402

MODES = {'decode': 0, 'zero': 1, 'forward': 2}
PASSES = ('SP', 'MR', 'CU')


def random_coefficients(rng, width, height):
    shape = rng.random()
    if shape < 0.05:
        return [[0] * width for _ in range(height)]
    if shape < 0.25:
        # sparse, a few large values
        rows = [[0] * width for _ in range(height)]
        for _ in range(rng.randint(1, 4)):
            value = rng.randint(1, (1 << rng.randint(1, 15)) - 1)
            rows[rng.randrange(height)][rng.randrange(width)] = value * rng.choice((1, -1))
        return rows
    if shape < 0.35:
        # uniform over a random number of planes
        top = 1 << rng.randint(1, 15)
        return [[rng.randrange(-top + 1, top) for _ in range(width)] for _ in range(height)]
    scale = rng.choice((0.3, 1.0, 3.0, 20.0, 200.0, 3000.0))
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            value = min(int(rng.expovariate(1.0 / scale)), (1 << 15) - 1)
            row.append(value * rng.choice((1, -1)))
        rows.append(row)
    return rows


def random_size(rng):
    edges = (1, 2, 3, 4, 5, 7, 8, 9, 16, 31, 32)
    width = rng.choice(edges) if rng.random() < 0.4 else rng.randint(1, 32)
    height = rng.choice(edges) if rng.random() < 0.4 else rng.randint(1, 32)
    return width, height


def pack_write(half, write):
    addr, plane, first, mag, sign = write
    return half << 21 | addr << 13 | plane << 9 | first << 8 | mag << 4 | sign


def block_jobs(width, height, orient, coded, passes, half):
    trace = t1.pass_trace(width, height, orient, coded['P'], coded['segments'][:passes])
    jobs = []
    for record in trace:
        segment = []
        if record['mode'] == 'decode':
            segment = stream.pad_segment(coded['segments'][record['segment']])
        outputs = [] if record['drop'] else record['outputs']
        writes = [pack_write(half, w) for w in record['writes'] or ()]
        jobs.append((record['pass'], record['column_symbols'], [
            width, height, orient, record['plane'], MODES[record['mode']],
            int(record['first']), int(record['last']), int(record['drop']), half,
            len(record['inputs']), len(segment), len(outputs), len(writes), record['symbols'],
        ], record['inputs'], segment, outputs, writes))
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--blocks', type=int, default=300)
    parser.add_argument('--workload', action='store_true',
                        help='use the code-blocks of the workload image instead of random ones')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    files = {kind: open(os.path.join(args.out, kind.lower() + '.hex'), 'w') for kind in PASSES}
    counts = {kind: 0 for kind in PASSES}

    if args.workload:
        sources = []
        for block in cases.workload_blocks():
            coded = t1.encode_block(block['coeffs'], block['orient'])
            sources.append((block['width'], block['height'], block['orient'], coded,
                            len(coded['segments'])))
    else:
        sources = []
        for _ in range(args.blocks):
            width, height = random_size(rng)
            orient = rng.randrange(4)
            coded = t1.encode_block(random_coefficients(rng, width, height), orient)
            passes = len(coded['segments'])
            if passes and rng.random() < 0.4:
                passes = rng.randint(0, passes)
            sources.append((width, height, orient, coded, passes))

    for index, (width, height, orient, coded, passes) in enumerate(sources):
        half = rng.randrange(2)
        for kind, column_symbols, header, inputs, segment, outputs, writes in block_jobs(
                width, height, orient, coded, passes, half):
            ideal = sum(max(count, 1) for count in column_symbols)
            lines = header + [index, ideal] + inputs + segment + outputs + writes
            files[kind].write(''.join('%x\n' % value for value in lines))
            counts[kind] += 1

    for kind in PASSES:
        files[kind].write(''.join('0\n' for _ in range(16)))
        files[kind].close()
    print('jobs ' + ' '.join('%s %d' % (kind, counts[kind]) for kind in PASSES))


if __name__ == '__main__':
    main()
