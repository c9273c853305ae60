# ============================================================================
# floatmodel.py
# Floating-point reference of the same beamformer
# ============================================================================
#
# Scaling follows the integer chain (x' = 16 g x, y = sum / 4, transform
# over 128, weight amplitude 2, B' = B / 64), so that powers of both models
# can be compared directly.

import math

import numpy as np

from . import bitexact as bx

WEIGHT_AMPLITUDE = 2.0


def hann():
    i = np.arange(bx.FFT_LEN)
    return 0.5 * (1.0 - np.cos(2.0 * math.pi * i / bx.FFT_LEN))


def subarray_frame(samples, design, hop):
    """Subarray streams y[6, 15, 128] of the frame of the hop; samples before 0 are zero."""
    samples = np.asarray(samples, dtype=float)
    gained = 16.0 * samples * np.asarray(design.gain, dtype=float)[:, None]
    start = bx.HOP_LEN * (hop - 1)
    n = start + np.arange(bx.FFT_LEN)
    index = n[None, None, :] - np.asarray(design.delays).T[:, :, None]
    valid = (index >= 0) & (index < samples.shape[1])
    elems = np.arange(bx.NUM_ELEMS)[None, :, None]
    taps = np.where(valid, gained[elems, np.where(valid, index, 0)], 0.0)
    blocks = taps.reshape(bx.NUM_SECTORS, 16, 8, bx.FFT_LEN).sum(axis=2)
    return (blocks[:, :-1, :] + blocks[:, 1:, :]) / 4.0


def spectra(frame, first_bin, nb):
    """Separated bins [6, 15, nb] through the paired transform of sectors 2u and 2u + 1."""
    # The window ROM holds (2^17 - 1) w, one part in 2^17 below the ideal window.
    z = (frame[0::2] + 1j * frame[1::2]) * hann() * (1.0 - 2.0 ** -17)
    spectrum = np.fft.fft(z, axis=-1) / bx.FFT_LEN
    bins = first_bin + np.arange(nb)
    upper = spectrum[..., bins]
    mirror = np.conj(spectrum[..., (bx.FFT_LEN - bins) % bx.FFT_LEN])
    a = (upper + mirror) / 2.0
    c = (upper - mirror) / 2.0j
    return np.stack((a, c), axis=1).reshape(bx.NUM_SECTORS, bx.NUM_SUBARRAYS, nb)


def beams(x, sigma, delay_sums, first_bin, nb):
    """Beams B[96, nb] from shaded bins X[15, 6, nb] with exact steering phases."""
    k = np.arange(bx.NUM_SUBARRAYS)[:, None, None]
    beta = np.arange(bx.NUM_BEAMS)[None, :, None]
    bins = first_bin + np.arange(nb)[None, None, :]
    sector = np.arange(bx.NUM_BEAMS) // bx.BEAMS_PER_SECT
    t = (k - 7) * np.asarray(sigma, dtype=float)[beta] + np.asarray(delay_sums)[:, sector][:, :, None] / 16.0
    weight = WEIGHT_AMPLITUDE * np.exp(2j * math.pi * bins * t / bx.FFT_LEN)
    return (x[:, sector, :] * weight).sum(axis=0)


def hop(samples, design, hop_index, nb=22):
    """Shaded bins, beams and powers of one hop, with fixed tables throughout."""
    frame = subarray_frame(samples, design, hop_index)
    separated = spectra(frame, design.first_bin, nb)
    x = separated.transpose(1, 0, 2) * np.asarray(design.shading, dtype=float)[:, :, None]
    b = beams(x, design.sigma, bx.rsum(design.delays), design.first_bin, nb)
    powers = (np.abs(b / 64.0) ** 2).sum(axis=-1) / 2.0 ** design.shift
    return x, b, powers
