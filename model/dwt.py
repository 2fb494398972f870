"""Reversible 5/3 wavelet transform and code-block partition.

The transform is the integer lifting of ISO/IEC 15444-1 Annex F with
whole-sample symmetric extension, on an image whose origin is at 0 (even).
Each level filters the columns and then the rows, so that the inverse
filters the rows first, as Annex F does. Subbands are named as in the
standard: HL is high-pass across the rows (horizontal), low-pass down the
columns, LH the reverse. Code-blocks are 32 x 32 from the subband origin, so
blocks on the right and bottom edges and whole subbands of deep levels come
out smaller.
"""

import numpy as np

from .t1 import LL, HL, LH, HH


def _forward_1d(signal):
    length = signal.shape[-1]
    if length == 1:
        return signal.copy(), signal[..., :0].copy()
    x = signal.astype(np.int64)
    even = x[..., 0::2]
    odd = x[..., 1::2]
    if length % 2 == 0:
        # x[n] mirrors to x[n-2], the last even sample
        right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    else:
        right = even[..., 1:odd.shape[-1] + 1]
    high = odd - ((even[..., :odd.shape[-1]] + right) >> 1)
    left_high = np.concatenate([high[..., :1], high], axis=-1)[..., :even.shape[-1]]
    right_high = high
    if even.shape[-1] > high.shape[-1]:
        right_high = np.concatenate([high, high[..., -1:]], axis=-1)
    low = even + ((left_high + right_high + 2) >> 2)
    return low, high


def _inverse_1d(low, high):
    count = low.shape[-1] + high.shape[-1]
    if high.shape[-1] == 0:
        return low.copy()
    left_high = np.concatenate([high[..., :1], high], axis=-1)[..., :low.shape[-1]]
    right_high = high
    if low.shape[-1] > high.shape[-1]:
        right_high = np.concatenate([high, high[..., -1:]], axis=-1)
    even = low - ((left_high + right_high + 2) >> 2)
    if count % 2 == 0:
        right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    else:
        right = even[..., 1:high.shape[-1] + 1]
    odd = high + ((even[..., :high.shape[-1]] + right) >> 1)
    out = np.empty(low.shape[:-1] + (count,), dtype=np.int64)
    out[..., 0::2] = even
    out[..., 1::2] = odd
    return out


def forward(image, levels):
    """Subbands as a list: [LL_n, (HL, LH, HH) of level n, ..., of level 1]."""
    current = np.asarray(image, dtype=np.int64)
    details = []
    for _ in range(levels):
        # columns first, so that the inverse runs rows first as Annex F does
        low, high = _forward_1d(current.T)
        low_low, high_low = _forward_1d(low.T)
        low_high, high_high = _forward_1d(high.T)
        details.append((high_low, low_high, high_high))
        current = low_low
    return [current] + details[::-1]


def inverse(bands):
    current = bands[0]
    for high_low, low_high, high_high in bands[1:]:
        low = _inverse_1d(current, high_low)
        high = _inverse_1d(low_high, high_high)
        current = _inverse_1d(low.T, high.T).T
    return current


def code_blocks(bands, size=32):
    """Code-blocks in the order of a resolution-major tier-2 parse.

    Each entry is dict(level, band, orient, y, x, coeffs) with coeffs as rows
    of ints. Level 0 is the LL band of the deepest level.
    """
    levels = len(bands) - 1
    ordered = [(levels, 'LL', LL, bands[0])]
    for depth, (high_low, low_high, high_high) in enumerate(bands[1:]):
        level = levels - depth
        ordered += [(level, 'HL', HL, high_low), (level, 'LH', LH, low_high),
                    (level, 'HH', HH, high_high)]
    blocks = []
    for level, name, orient, band in ordered:
        rows, columns = band.shape
        for y in range(0, rows, size):
            for x in range(0, columns, size):
                tile = band[y:y + size, x:x + size]
                blocks.append(dict(level=level, band=name, orient=orient, y=y, x=x,
                                   coeffs=[[int(v) for v in row] for row in tile]))
    return blocks
