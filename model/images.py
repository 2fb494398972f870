"""Synthetic 12-bit test images made from a seed, with no outside data.

The CT-like phantom is a body outline of soft tissue around a few organs and
bone ellipses, on a slow gradient, with Gaussian noise. Values are clipped to
0 to 4095 and level-shifted by 2048 before the transform, as a 12-bit
unsigned component is in JPEG 2000.
"""

import numpy as np

BITS = 12

# centre y, centre x, half-height, half-width (fractions of the size),
# angle in degrees, added value
_ELLIPSES = (
    (0.50, 0.50, 0.44, 0.38, 0.0, 1000),   # body
    (0.50, 0.50, 0.41, 0.35, 0.0, 40),     # soft tissue
    (0.42, 0.36, 0.16, 0.09, 12.0, -650),  # lungs
    (0.42, 0.64, 0.16, 0.09, -12.0, -650),
    (0.62, 0.50, 0.05, 0.05, 0.0, 900),    # vertebra
    (0.50, 0.50, 0.03, 0.04, 0.0, 90),     # vessel
    (0.36, 0.44, 0.02, 0.03, 30.0, 120),   # lesions
    (0.70, 0.38, 0.06, 0.10, -20.0, 70),   # organs
    (0.70, 0.62, 0.05, 0.08, 25.0, 60),
    (0.12, 0.50, 0.02, 0.30, 0.0, 1500),   # table edge
)


def ct_phantom(height, width, seed, noise=6.0):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    y /= max(height - 1, 1)
    x /= max(width - 1, 1)
    image = 200.0 + 60.0 * x + 40.0 * y
    for centre_y, centre_x, radius_y, radius_x, angle, value in _ELLIPSES:
        shift_y = centre_y + rng.uniform(-0.01, 0.01)
        shift_x = centre_x + rng.uniform(-0.01, 0.01)
        theta = np.radians(angle)
        dy = y - shift_y
        dx = x - shift_x
        across = dx * np.cos(theta) + dy * np.sin(theta)
        down = -dx * np.sin(theta) + dy * np.cos(theta)
        image += value * ((across / radius_x) ** 2 + (down / radius_y) ** 2 <= 1.0)

    # texture inside the body and detector noise
    texture = rng.normal(0.0, 1.0, (height // 4 + 2, width // 4 + 2))
    texture = np.kron(texture, np.ones((4, 4)))[:height, :width]
    image += 8.0 * texture * (image > 900)
    image += rng.normal(0.0, noise, (height, width))
    return np.clip(np.rint(image), 0, (1 << BITS) - 1).astype(np.int64)


def level_shift(image):
    return np.asarray(image, dtype=np.int64) - (1 << (BITS - 1))
