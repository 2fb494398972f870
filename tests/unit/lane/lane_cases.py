#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model import cases, stream  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('--workload', type=int, default=40)
    parser.add_argument('--seed', type=int, default=3)
    args = parser.parse_args()

    blocks = cases.sizes_blocks() + cases.passes_blocks()
    workload = cases.workload_blocks()
    blocks += random.Random(args.seed).sample(workload, min(len(workload), args.workload))
    blocks = [block for block in blocks if not stream.is_bad(block)]

    lines = ['%d' % len(blocks)]
    for block in blocks:
        beats = stream.expected_beats(block)
        lines.append('B %d %d %d %d %d %d %d' % (block['width'], block['height'], block['orient'],
                                                 block['first_plane'], block['passes'], len(beats),
                                                 block['symbols']))
        lines += ['%d' % length for length in block['lengths']]
        for segment in block['segments']:
            lines += ['%08x' % word for word in segment]
        lines += ['%d %016x' % (last, data) for last, data in beats]
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
