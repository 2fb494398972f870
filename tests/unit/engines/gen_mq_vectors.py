#!/usr/bin/env python3
"""MQ decoder vectors: label sequences, codewords and the decisions of the model.

Each case is a header of three numbers (symbols, segment words, kind) followed
by the labels, the segment words (0xFF padded) and the expected decisions. The
file ends with a header of zeros. The cases mix real codewords, truncated
codewords and random bytes rich in 0xFF, stuffed carries and markers.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import mq, stream, t1  # noqa: E402

KINDS = ('codeword', 'truncated', 'random', 'spliced', 'directed')


def labels_and_bits(rng, count, skewed=False):
    # A few labels at a time with skewed bits, so that states move far from 0.
    labels, bits = [], []
    skew = {label: rng.random() for label in range(t1.LABELS)}
    active = rng.sample(range(t1.LABELS), rng.randint(1, t1.LABELS))
    if skewed:
        skew = {label: rng.choice((0.002, 0.01, 0.99, 0.998)) for label in range(t1.LABELS)}
        active = active[:3]
    for _ in range(count):
        label = rng.choice(active)
        labels.append(label)
        bits.append(int(rng.random() < skew[label]))
    return labels, bits


def random_bytes(rng, count):
    # Mostly 0xFF followed by a stuffed byte, some with the carry bit, and rare markers.
    data = bytearray()
    for _ in range(count):
        if data and data[-1] == 0xFF:
            roll = rng.random()
            if roll < 0.05:
                data.append(rng.randrange(0x90, 0x100))
            elif roll < 0.6:
                data.append(rng.randrange(0x80, 0x90))
            else:
                data.append(rng.randrange(0x00, 0x80))
        elif rng.random() < 0.4:
            data.append(0xFF)
        else:
            data.append(rng.choice((0x00, 0x01, 0x7F, 0xFE, rng.randrange(256))))
    return bytes(data)


class WatchedDecoder(mq.Decoder):
    """Counts renormalisations that take 0xFF and then a stuffed carry byte."""

    def __init__(self, data, contexts):
        self.inputs = []
        self.double_carries = 0
        super().__init__(data, contexts)

    def _byte_in(self):
        before = self._byte(self.position)
        carry = before == 0xFF and self._byte(self.position + 1) <= 0x8F and self._byte(self.position + 1) >= 0x80
        self.inputs.append((before, carry))
        super()._byte_in()

    def _renorm(self):
        self.inputs = []
        super()._renorm()
        if len(self.inputs) == 2 and self.inputs[1][1]:
            self.double_carries += 1


def shift_of(qe):
    return 16 - qe.bit_length()


def direct_carries(rng, labels, data, limit=12):
    """Rewrite unread bytes so that LPS shifts of 9 or more take 0xFF and a carry byte at once."""
    data = bytearray(data) + bytearray(b'\x00' * 4)
    start = 0
    for _ in range(limit):
        decoder = mq.Decoder(bytes(data), t1.initial_contexts())
        changed = False
        for index, label in enumerate(labels):
            qe = mq.QE_TABLE[decoder.contexts[label][0]][0]
            n = shift_of(qe)
            position = decoder.position
            if (index >= start and (decoder.c >> 16) < qe and n >= 9 and decoder.ct < n - 8
                    and position + 2 < len(data) and data[position] != 0xFF):
                data[position + 1] = 0xFF
                data[position + 2] = rng.randrange(0x80, 0x90)
                start = index + 1
                changed = True
                break
            decoder.decode(label)
        if not changed:
            break
    return bytes(data)


def count_events(data, used):
    carries = sum(1 for k in range(1, min(used, len(data)))
                  if data[k - 1] == 0xFF and 0x80 <= data[k] <= 0x8F)
    markers = int(used < len(data) + 1)
    return carries, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cases', type=int, default=600)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    totals = dict(symbols=0, carries=0)
    with open(os.path.join(args.out, 'mq.hex'), 'w') as handle:
        for case in range(args.cases):
            kind = case % len(KINDS)
            count = rng.choice((1, 2, 3, rng.randint(1, 100), rng.randint(100, 4000)))
            if KINDS[kind] == 'directed':
                count = rng.randint(3000, 6000)
            labels, bits = labels_and_bits(rng, count, KINDS[kind] in ('spliced', 'directed'))
            if KINDS[kind] == 'random':
                data = random_bytes(rng, rng.randint(0, count // 4 + 8))
            else:
                encoder = mq.Encoder(t1.initial_contexts())
                for label, bit in zip(labels, bits):
                    encoder.encode(label, bit)
                data = encoder.flush()
                if KINDS[kind] == 'truncated':
                    data = data[:rng.randint(0, len(data))]
                if KINDS[kind] == 'spliced':
                    # 0xFF and a stuffed byte with the carry bit, placed where the states are deep
                    data = bytearray(data)
                    for _ in range(rng.randint(1, len(data) // 4 + 1)):
                        if len(data) > 2:
                            at = rng.randrange(len(data) // 3, len(data) - 1)
                            data[at] = 0xFF
                            data[at + 1] = rng.randrange(0x80, 0x90)
                    data = bytes(data)
                if KINDS[kind] == 'directed':
                    data = direct_carries(rng, labels, data)
            decoder = WatchedDecoder(data, t1.initial_contexts())
            decisions = [decoder.decode(label) for label in labels]
            if KINDS[kind] == 'codeword' and decisions != bits:
                raise SystemExit('model decoder disagrees with its encoder in case %d' % case)
            carries, _ = count_events(data, decoder.bytes_used())
            totals['symbols'] += count
            totals['carries'] += carries
            totals['double'] = totals.get('double', 0) + decoder.double_carries
            words = stream.pad_segment(data)
            lines = [count, len(words), kind] + labels + words + decisions
            handle.write(''.join('%x\n' % value for value in lines))
        handle.write('0\n0\n0\n')
    print('cases %d symbols %d stuffed carries %d, after 0xFF in one shift %d'
          % (args.cases, totals['symbols'], totals['carries'], totals['double']))


if __name__ == '__main__':
    main()
