#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model import t1  # noqa: E402

MODES = {'decode': 0, 'zero': 1, 'forward': 2}
PASSES = {'SP': 0, 'MR': 1, 'CU': 2}


def block_list(count, seed):
    rng = random.Random(seed)
    blocks = [(1, 1, 0, 0, 0), (32, 32, 3, 14, 43), (5, 7, 1, 14, 0), (3, 4, 2, 1, 4), (2, 9, 0, 6, 1)]
    while len(blocks) < count:
        first_plane = rng.randint(0, 14)
        most = 3 * first_plane + 1
        passes = min(rng.choice([0, 1, 2, 3, rng.randint(0, most), most]), most)
        blocks.append((rng.randint(1, 32), rng.randint(1, 32), rng.randint(0, 3), first_plane, passes))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('--count', type=int, default=300)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    lines = []
    for width, height, orient, first_plane, passes in block_list(args.count, args.seed):
        # Job fields do not depend on the codewords, so empty segments on a 1 x 1 block will do.
        records = t1.pass_trace(1, 1, orient, first_plane, [b''] * passes)
        lines.append('B %d %d %d %d %d %d' % (width, height, orient, first_plane, passes, len(records)))
        for record in records:
            engine = 3 * record['set'] + PASSES[record['pass']]
            lines.append('J %d %d %d %d %d %d' % (engine, record['plane'], MODES[record['mode']],
                                                 record['first'], record['last'], record['drop']))
    with open(args.output, 'w') as handle:
        handle.write('%d\n' % args.count)
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
