#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model import cases, stream  # noqa: E402

META = os.path.join(os.path.dirname(__file__), '..', '..', 'cases', 'workload.meta.hex')


def check_workload(workload, blocks):
    with open(META) as handle:
        figures = [int(line, 16) for line in handle.read().split()]
    if len(figures) != 8:
        sys.exit('%s: expected 8 lines' % META)
    found = [sum(len(stream.expected_beats(block)) for block in blocks), len(workload),
             sum(block['symbols'] for block in blocks), len(workload) - len(blocks)]
    if found != figures[1:5]:
        sys.exit('workload differs from %s in beats, code-blocks, symbols or bad code-blocks: %s, file %s'
                 % (META, found, figures[1:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('--workload', type=int, default=40)
    parser.add_argument('--seed', type=int, default=3)
    parser.add_argument('--all-workload', action='store_true',
                        help='every workload code-block in parser order and nothing else')
    args = parser.parse_args()

    workload = cases.workload_blocks()
    if args.all_workload:
        blocks = workload
    else:
        blocks = cases.sizes_blocks() + cases.passes_blocks()
        blocks += random.Random(args.seed).sample(workload, min(len(workload), args.workload))
    blocks = [block for block in blocks if not stream.is_bad(block)]
    if not blocks:
        sys.exit('no code-blocks to write')
    if args.all_workload:
        check_workload(workload, blocks)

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
