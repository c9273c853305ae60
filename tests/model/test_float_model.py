# ============================================================================
# test_float_model.py
# Bit-exact and floating-point models on point targets
# ============================================================================

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from flsmodel import bitexact as bx
from flsmodel import evaluate, floatmodel, scene, tables

HOP = 8

# Error budget of a shaded bin X against the float model, in LSB:
# transform 14.4 (7 butterflies at 0.71, 3 twiddles at 2.13, 3 neg_18),
# gain and subarray rounding 2.5 through the window, window rounding 0.71,
# separation 0.71 and shading 0.71. Coefficient quantisation (gain 1.1e-4,
# window 7.6e-6) is covered by a relative term of 2e-3.
X_ABSOLUTE = 14.4 + 2.5 + 0.71 + 0.71 + 0.71
X_RELATIVE = 2.0e-3

# A beam adds 15 lane products of weight amplitude 2 with 0.71 of rounding
# each. The weight phase is off by at most 0.5 / 4096 cycle from the ROM
# plus 7 x 2^-17 samples of sigma over 128 samples at bin 41, 7.9e-4 rad.
B_ABSOLUTE = 15 * (2 * X_ABSOLUTE + 0.71)
B_RELATIVE = 2 * (7.9e-4 + X_RELATIVE)


def both_models(bearing, amplitude=1000.0, seed=1, nb=22):
    table_set = tables.nominal()
    design = tables.nominal_design()
    target = scene.Target(bearing, scene.arrival_for_hop(HOP), amplitude)
    samples = scene.element_samples([target], 64 * (HOP + 2), seed=seed)
    xg = bx.gain(samples, table_set.gain[:, None])
    y = bx.delay_sum_block(xg, table_set.delays, 64 * (HOP - 1), 128)
    exact = bx.hop_chain(y, table_set.first_bin, nb, table_set.shading, table_set.sigma,
                         bx.rsum(table_set.delays), table_set.shift)
    return exact, floatmodel.hop(samples, design, HOP, nb)


@pytest.mark.parametrize("nb", [20, 22])
@pytest.mark.parametrize("bearing,amplitude", [(-0.3, 1000.0), (0.0625, 2000.0), (0.37, 1500.0)])
def test_bins_and_beams_within_budget(bearing, amplitude, nb):
    (x, b, words, _), (x_float, b_float, powers_float) = both_models(bearing, amplitude, nb=nb)
    x_error = np.abs(x[0] + 1j * x[1] - x_float)
    assert np.all(x_error <= X_ABSOLUTE + X_RELATIVE * np.abs(x_float))

    sector = np.arange(96) // 16
    lane_sum = np.abs(x_float).sum(axis=0)[sector, :]
    b_error = np.abs(b[0] + 1j * b[1] - b_float)
    assert np.all(b_error <= B_ABSOLUTE + B_RELATIVE * lane_sum)


def test_powers_close_near_peak():
    (_, _, words, _), (_, _, powers) = both_models(0.1)
    strong = powers > powers.max() / 100.0
    assert np.abs(words[strong] / powers[strong] - 1.0).max() < 0.02


def test_paired_transform_separates_exactly():
    rng = np.random.default_rng(8)
    frame = rng.standard_normal((6, 15, 128))
    separated = floatmodel.spectra(frame, 20, 22)
    direct = np.fft.fft(frame * floatmodel.hann() * (1 - 2.0 ** -17), axis=-1)[..., 20:42] / 128
    assert np.abs(separated - direct).max() < 1e-9


@pytest.mark.parametrize("bearing", [-0.3711, -0.2, -0.0039, 0.0, 0.13, 0.3125])
def test_float_bearing_within_quarter_beam(bearing):
    _, (_, _, powers) = both_models(bearing)
    estimate, peak = evaluate.bearing(powers)
    assert abs(estimate - bearing) <= 0.25 * tables.BEAM_SPACING
    assert evaluate.peak_sidelobe(powers, peak) < -10.0


def test_steering_sign_follows_target():
    # a target on the positive side must peak in the upper half of the fan
    (_, _, words, _), (_, _, powers) = both_models(0.2)
    assert int(np.argmax(powers)) == 73
    assert int(np.argmax(words)) == 73
    assert math.isclose(float(tables.beam_direction(73)), 0.1992188, abs_tol=1e-6)


def test_sample_time_offsets_shift_the_scene():
    target = scene.Target(0.1, 40e-6, 1500.0)
    late = scene.element_samples([target], 200, sample_time_offsets=np.full(128, 0.4e-6),
                                 noise_rms=0.0)
    shifted = scene.element_samples([target], 200, noise_rms=0.0, first_sample=1)
    assert np.array_equal(late, shifted)
    assert np.abs(late).max() > 1000
