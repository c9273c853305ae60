# ============================================================================
# tables.py
# Nominal array geometry and table contents
# ============================================================================
#
# Bearing u is the sine of the angle from broadside, positive toward element
# 127. A plane wave from u > 0 reaches element 127 first, so the coarse delay
# D(e, s) grows with element position and sigma is negative for u > 0. With
# these signs the lane weight exp(+j 2 pi psi) steers beam beta to u(beta).

import math

import numpy as np

from . import bitexact as bx
from .bitexact import TableSet
from .roms import round_half_up

# ----------------------------------------------------------------------------
# Nominal array
# ----------------------------------------------------------------------------

# The delay offset keeps every delay at 0 or above down to about 1240 m/s.
# Shift 0 is enough because a full-scale tone on a beam reaches about 2^27.

PITCH          = 1.0e-3
SOUND_SPEED    = 1500.0
SAMPLE_RATE    = 2.5e6
FIRST_BIN      = 20
KEPT_BINS      = 22
SECTOR_WIDTH   = 0.125
BEAM_SPACING   = 0.0078125
DELAY_OFFSET   = 40
TAYLOR_SLL_DB  = 30.0
TAYLOR_NBAR    = 5
DETECT_SHIFT   = 0

GAIN_ONE    = 1 << 14
SHADING_ONE = 1 << 16
SIGMA_ONE   = 1 << 16


def element_position(e):
    """Position of element e from the array centre, in metres."""
    return (np.asarray(e, dtype=float) - 63.5) * PITCH


def subarray_position(k):
    """Position of the centre of subarray k, in metres."""
    return (8.0 * np.asarray(k, dtype=float) - 56.0) * PITCH


def sector_centre(s):
    """Bearing of the centre of sector s in sine space."""
    return (np.asarray(s, dtype=float) - 2.5) * SECTOR_WIDTH


def beam_direction(beta):
    """Bearing of beam beta in sine space."""
    beta = np.asarray(beta)
    return sector_centre(beta // 16) + (beta % 16 - 7.5) * BEAM_SPACING


def bin_frequency(b):
    return np.asarray(b, dtype=float) * SAMPLE_RATE / bx.FFT_LEN


# ----------------------------------------------------------------------------
# Taper
# ----------------------------------------------------------------------------

def taylor(count=bx.NUM_ELEMS, sll_db=TAYLOR_SLL_DB, nbar=TAYLOR_NBAR):
    """Taylor aperture weights, peak normalised to 1."""
    ratio = 10.0 ** (sll_db / 20.0)
    a = math.acosh(ratio) / math.pi
    stretch = nbar / math.sqrt(a * a + (nbar - 0.5) ** 2)
    x = (np.arange(count) - (count - 1) / 2.0) / count
    weight = np.ones(count)
    for m in range(1, nbar):
        numerator = 1.0
        denominator = 1.0
        for n in range(1, nbar):
            numerator *= 1.0 - m * m / (stretch * stretch * (a * a + (n - 0.5) ** 2))
            if n != m:
                denominator *= 1.0 - m * m / float(n * n)
        coefficient = (-1) ** (m + 1) * numerator / (2.0 * denominator)
        weight += 2.0 * coefficient * np.cos(2.0 * math.pi * m * x)
    return weight / weight.max()


def overlap_count():
    """Number of subarrays that contain each element (1 at the array ends, else 2)."""
    count = np.full(bx.NUM_ELEMS, 2.0)
    count[:8] = 1.0
    count[-8:] = 1.0
    return count


def taper():
    """Element gain g(e) as a real number, peak 1.

    The Taylor weight is divided by the overlap count, so that the sum over
    both subarrays of an element restores the Taylor aperture.
    """
    weight = taylor() / overlap_count()
    return weight / weight.max()


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def delay_design(sound_speed=SOUND_SPEED):
    """Ideal delays in samples toward each sector centre, [128, 6]."""
    return (DELAY_OFFSET + SAMPLE_RATE * element_position(np.arange(bx.NUM_ELEMS))[:, None]
            * sector_centre(np.arange(bx.NUM_SECTORS))[None, :] / sound_speed)


def sigma_design(sound_speed=SOUND_SPEED):
    """Ideal beam delay step between subarray centres, in samples."""
    spacing = subarray_position(1) - subarray_position(0)
    return -spacing * SAMPLE_RATE * beam_direction(np.arange(bx.NUM_BEAMS)) / sound_speed


def nominal(sound_speed=SOUND_SPEED, first_bin=FIRST_BIN, shift=DETECT_SHIFT):
    """Integer tables of the nominal array."""
    rounded = np.vectorize(round_half_up)
    delays = rounded(delay_design(sound_speed)).astype(np.int64)
    if delays.min() < 0 or delays.max() > bx.DELAY_MAX:
        raise ValueError("sound speed puts a delay outside 0 to 254")
    return TableSet(
        gain=rounded(GAIN_ONE * taper()).astype(np.int64),
        delays=delays,
        shading=np.full((bx.NUM_SUBARRAYS, bx.NUM_SECTORS), SHADING_ONE, np.int64),
        sigma=rounded(SIGMA_ONE * sigma_design(sound_speed)).astype(np.int64),
        first_bin=first_bin,
        shift=shift)


def nominal_design(sound_speed=SOUND_SPEED, first_bin=FIRST_BIN, shift=DETECT_SHIFT):
    """Real-valued tables of the nominal array for the floating-point model.

    The delays stay integer, as in the hardware, so that both models apply
    the same coarse delays. Gain and shading have unity at 1.0 and sigma is
    in samples.
    """
    tables = nominal(sound_speed, first_bin, shift)
    return TableSet(gain=taper(), delays=tables.delays,
                    shading=np.ones((bx.NUM_SUBARRAYS, bx.NUM_SECTORS)),
                    sigma=sigma_design(sound_speed), first_bin=first_bin, shift=shift)
