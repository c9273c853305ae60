# ============================================================================
# test_bitexact_stages.py
# Stage functions against known answers and references
# ============================================================================

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from flsmodel import bitexact as bx
from flsmodel import fixed

# Bound on |v - DFT(z) / 128| for |z| < 2^17: 7 butterfly levels at 0.5 LSB
# per component (0.71 complex), 3 twiddle products at 0.75 and 1.0 LSB per
# component after product truncation (1.25 complex) plus a coefficient error
# of 0.71 / 2^16 times |x| < 2^17 (1.42), and one LSB from each of the 3
# neg_18 exceptions. Larger inputs can saturate in TW.
FFT_BOUND = 7 * 0.71 + 3 * (1.25 + 1.42) + 3

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------


def test_rounding_helpers():
    assert list(fixed.rnd1([3, 2, -3, -2, -1])) == [2, 1, -1, -1, 0]
    assert list(fixed.round_shift([0x8000, 0x7FFF, -0x8000, -0x8001], 16)) == [1, 0, 0, -1]
    assert list(fixed.sat([1 << 17, -(1 << 17) - 1, 5], 18)) == [(1 << 17) - 1, -(1 << 17), 5]
    assert list(fixed.neg18([-(1 << 17), 5, -7])) == [(1 << 17) - 1, -5, 7]
    assert list(fixed.wrap([0x3FFFF, 0x1FFFF, 0x20000], 18)) == [-1, 0x1FFFF, -0x20000]


# ----------------------------------------------------------------------------
# Gain and delay-and-sum
# ----------------------------------------------------------------------------


def test_gain_known_answers():
    x = np.array([2047, -2048, 1, 1, -1, 100])
    g = np.array([16384, 131071, 512, 511, 512, -16384])
    assert list(bx.gain(x, g)) == [32752, -32768, 1, 0, 0, -1600]


def test_delay_sum_against_loop():
    rng = np.random.default_rng(3)
    xg = rng.integers(-32768, 32768, (128, 400))
    delays = rng.integers(0, 255, (128, 6))
    block = bx.delay_sum_block(xg, delays, 300, 20)
    for n in (300, 307, 319):
        for s in (0, 3, 5):
            for k in (0, 7, 14):
                total = sum(int(xg[e, n - delays[e, s]]) for e in range(8 * k, 8 * k + 16))
                assert block[s, k, n - 300] == (total + 2) >> 2
    assert np.array_equal(bx.delay_sum(xg, delays, 310), block[:, :, 10])


def test_delay_sum_reads_zero_before_history():
    xg = np.ones((128, 10), np.int64) * 4
    delays = np.full((128, 6), 5)
    y = bx.delay_sum_block(xg, delays, 0, 10)
    assert np.all(y[:, :, :5] == 0)
    assert np.all(y[:, :, 5:] == 16)


def test_rsum_against_loop():
    rng = np.random.default_rng(4)
    delays = rng.integers(0, 255, (128, 6))
    table = bx.rsum(delays)
    for k in range(15):
        for s in range(6):
            assert table[k, s] == delays[8 * k:8 * k + 16, s].sum()


# ----------------------------------------------------------------------------
# Window, FFT and separation
# ----------------------------------------------------------------------------


def test_window_pair_rounding():
    y = np.zeros(128, np.int64)
    y[64] = 1
    y[96] = 3
    a, c = bx.window_pair(y, -y)
    assert bx.WINDOW[64] == 131071 and bx.WINDOW[96] == 65536
    assert (a[64], c[64]) == (1, -1)
    assert (a[96], c[96]) == (2, -1)
    assert not a[0] and not c[0]


def test_fft_impulse_known_answer():
    z = np.zeros(128, np.int64)
    z[0] = 1000
    v_re, v_im = bx.fft128(z, np.zeros(128, np.int64))
    # seven rnd1 halvings: 500, 250, 125, 63, 32, 16, 8
    assert np.all(v_re == 8) and np.all(v_im == 0)


def test_fft_order_known_answer():
    i = np.arange(128)
    tone_re = np.round(60000 * np.cos(2 * math.pi * 5 * i / 128)).astype(np.int64)
    tone_im = np.round(60000 * np.sin(2 * math.pi * 5 * i / 128)).astype(np.int64)
    v_re, v_im = bx.fft128(tone_re, tone_im)
    assert int(np.argmax(np.hypot(v_re, v_im))) == bx.BITREV7[5]
    z_re, z_im = bx.natural_order(v_re, v_im)
    assert abs(z_re[5] - 60000) <= 8 and abs(z_im[5]) <= 8


def random_bounded(rng, shape, radius):
    magnitude = radius * np.sqrt(rng.random(shape))
    angle = 2 * math.pi * rng.random(shape)
    return (np.floor(magnitude * np.cos(angle)).astype(np.int64),
            np.floor(magnitude * np.sin(angle)).astype(np.int64))


def test_fft_against_numpy():
    rng = np.random.default_rng(5)
    re, im = random_bounded(rng, (64, 128), (1 << 17) - 2)
    z_re, z_im = bx.fft128_natural(re, im)
    reference = np.fft.fft(re + 1j * im, axis=-1) / 128
    error = np.abs(z_re + 1j * z_im - reference)
    assert error.max() <= FFT_BOUND
    assert fixed.fits(z_re, 18) and fixed.fits(z_im, 18)


def test_fft_twiddle_saturates():
    x_re, x_im = bx.twiddle_multiply(np.int64((1 << 17) - 1), np.int64((1 << 17) - 1),
                                     np.int64(46341), np.int64(-46341))
    assert (int(x_re), int(x_im)) == ((1 << 17) - 1, 0)


def test_separation_against_dft():
    rng = np.random.default_rng(6)
    y_a, y_c = random_bounded(rng, (15, 128), (1 << 17) - 2)
    (a_re, a_im), (c_re, c_im) = bx.fft_unit(y_a, y_c, 20, 22)
    window = bx.WINDOW / 2.0 ** 17
    bins = np.arange(20, 42)
    ref_a = (np.fft.fft(y_a * window, axis=-1) / 128)[:, bins]
    ref_c = (np.fft.fft(y_c * window, axis=-1) / 128)[:, bins]
    # FFT bound, the window rounding (0.5 LSB) and one rnd1 of the separation
    bound = FFT_BOUND + 0.71 + 0.71
    assert np.abs(a_re + 1j * a_im - ref_a).max() <= bound
    assert np.abs(c_re + 1j * c_im - ref_c).max() <= bound


# ----------------------------------------------------------------------------
# Shading and lanes
# ----------------------------------------------------------------------------


def test_shade_known_answers():
    assert list(bx.shade([100, -100, 131071, 3], [65536, 32768, 131071, 32768])) == \
        [100, -50, 131071, 2]


def test_lane_weight_matches_rom_points():
    phi = np.arange(0, 1 << 23, 1 << 11)
    w_cos, w_sin = bx.lane_weight(phi)
    angle = 2 * math.pi * ((phi >> 11) + 0.5) / 4096
    assert np.abs(w_cos - 131071 * np.cos(angle)).max() <= 0.5
    assert np.abs(w_sin - 131071 * np.sin(angle)).max() <= 0.5


def test_lane_phase_formula():
    rng = np.random.default_rng(7)
    sigma = rng.integers(-(1 << 23), 1 << 23, 96)
    table = rng.integers(0, 4065, (15, 6))
    for k, beta, j in ((0, 0, 0), (14, 95, 19), (7, 40, 21), (3, 17, 5)):
        step = ((k - 7) * int(sigma[beta]) + 4096 * int(table[k, beta // 16])) % (1 << 23)
        expected = ((22 + j) * step) % (1 << 23)
        assert bx.lane_phase(k, beta, sigma, table, 22, j) == expected


def test_lane_product_rounding():
    p_re, p_im = bx.lane_product(3, -2, 1 << 15, 1 << 15)
    assert (int(p_re), int(p_im)) == (3, 1)


# ----------------------------------------------------------------------------
# Truncated products of the lanes and TW
# ----------------------------------------------------------------------------

ROM_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "rom")


def read_rom(name, bits):
    with open(os.path.join(ROM_DIR, name)) as rom:
        words = [int(line, 16) for line in rom if line.strip() and not line.startswith("//")]
    return fixed.wrap(words, bits) if bits else np.array(words, dtype=object)


def rom_halves(name):
    words = read_rom(name, 0)
    return (fixed.wrap([int(w) >> 18 for w in words], 18),
            fixed.wrap([int(w) & 0x3FFFF for w in words], 18))


def product_bits(product, high, low):
    """Signed value of bits [high:low] of a 36-bit two's complement product."""
    return fixed.wrap(fixed.as_int(product) >> low, high - low + 1)


def test_product_bit_35_copies_bit_34():
    # The lane negates the unsigned ROM word in 18 bits, so |W| <= max Q
    qwave = read_rom("qwave.hex", 18)
    assert qwave.min() >= 0 and qwave.max() == (1 << 17) - 1
    twiddles = np.concatenate([np.concatenate(rom_halves("twiddle%d.hex" % block))
                               for block in (128, 32, 8)])
    assert np.abs(twiddles).max() == 1 << 16

    x = np.array([-(1 << 17), (1 << 17) - 1], dtype=np.int64)[:, None]
    for w in (qwave, -qwave, twiddles):
        products = x * w[None, :]
        assert np.abs(products).max() < 1 << 34
        wrapped = fixed.wrap(products, 36)
        assert np.all((wrapped >> 35) & 1 == (wrapped >> 34) & 1)


def test_complex_product_against_bit_slices():
    rng = np.random.default_rng(35)
    x_re, x_im = rng.integers(-(1 << 17), 1 << 17, (2, 20000))
    qwave = read_rom("qwave.hex", 18)
    w_re = qwave[rng.integers(0, 1024, 20000)] * rng.choice([-1, 1], 20000)
    w_im = qwave[rng.integers(0, 1024, 20000)] * rng.choice([-1, 1], 20000)
    low = bx.PRODUCT_LSB
    rr, ii, ri, ir = (product_bits(fixed.wrap(a * b, 36), 34, low)
                      for a, b in ((x_re, w_re), (x_im, w_im), (x_re, w_im), (x_im, w_re)))
    half = 1 << (15 - low)
    expected_re = (rr - ii + half) >> (16 - low)
    expected_im = (ri + ir + half) >> (16 - low)
    p_re, p_im = bx.complex_product(x_re, x_im, w_re, w_im)
    assert np.array_equal(p_re, expected_re) and np.array_equal(p_im, expected_im)


def test_complex_product_error_bound():
    # Truncation adds less than 2^(L - 16) per product to the rounding error
    rng = np.random.default_rng(36)
    x_re, x_im, w_re, w_im = rng.integers(-(1 << 17), 1 << 17, (4, 50000))
    p_re, p_im = bx.complex_product(x_re, x_im, w_re, w_im)
    exact_re = (x_re * w_re - x_im * w_im) / 65536.0
    exact_im = (x_re * w_im + x_im * w_re) / 65536.0
    step = 2.0 ** (bx.PRODUCT_LSB - 16)
    assert np.abs(p_re - exact_re).max() <= 0.5 + step
    assert np.abs(p_im - exact_im).max() <= 0.5 + 2 * step
    assert np.all((p_im - exact_im) <= 0.5)


def test_beams_steer_plane_wave():
    # bins of a wave whose phase advances by 2 pi b t0 / 128 per subarray
    nb, b0 = 22, 20
    t0 = 1.75
    k = np.arange(15)[:, None, None]
    b = b0 + np.arange(nb)[None, None, :]
    phase = -2 * math.pi * b * (k - 7) * t0 / 128 * np.ones((1, 6, 1))
    x = (np.round(1000 * np.cos(phase)).astype(np.int64), np.round(1000 * np.sin(phase)).astype(np.int64))
    sigma = np.round(65536 * (t0 + (np.arange(96) % 16 - 7) * 0.25)).astype(np.int64)
    b_re, b_im = bx.beams(x, sigma, np.zeros((15, 6), np.int64), b0, nb)
    power = (b_re.astype(float) ** 2 + b_im.astype(float) ** 2).sum(axis=1)
    assert int(np.argmax(power[:16])) == 7
    assert fixed.fits(b_re, 24) and fixed.fits(b_im, 24)


# ----------------------------------------------------------------------------
# Detection
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("nb", [20, 22])
def test_detect_rounding_and_shift(nb):
    b = (np.full((96, nb), 64 * 100 + 32), np.full((96, nb), -64 * 100 - 33))
    words, saturated = bx.detect(b, 3)
    assert np.all(words == (nb * (101 * 101 + 101 * 101)) >> 3)
    assert not saturated


def test_largest_power_sum_fits_41_bits():
    # both components of every bin at -2^17 after the rescale, 22 bins
    b = (np.full((96, 22), -(1 << 23)), np.full((96, 22), -(1 << 23)))
    assert fixed.sat(fixed.round_shift(b[0], 6), 18).min() == -(1 << 17)
    energy = 22 * 2 * (1 << 34)
    assert energy == 22 * (1 << 35) < 1 << 40
    assert fixed.fits(energy, 41)
    words, saturated = bx.detect(b, 7)
    assert saturated and np.all(words == (1 << 32) - 1)
    words, saturated = bx.detect(b, 8)
    assert not saturated and np.all(words == energy >> 8)


@pytest.mark.parametrize("shift,expected", [(0, True), (8, False)])
def test_detect_saturation(shift, expected):
    b = (np.full((96, 22), 1 << 23 - 1), np.zeros((96, 22), np.int64))
    words, saturated = bx.detect(b, shift)
    assert saturated == expected
    assert words.max() <= (1 << 32) - 1
    if expected:
        assert np.all(words == (1 << 32) - 1)
