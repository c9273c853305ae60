# ============================================================================
# test_bitexact_datagram.py
# Line datagram layout and round trip
# ============================================================================

import os
import struct
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from flsmodel import bitexact as bx
from flsmodel import datagram as dg
from flsmodel import tables


def sample_line(nb=22, selection=(7, 0, 95, 40)):
    rng = np.random.default_rng(11)
    used = [beam for beam in selection if beam != 0xFF]
    bins = [(rng.integers(-(1 << 23), 1 << 23, nb), rng.integers(-(1 << 23), 1 << 23, nb))
            for _ in used]
    return dg.Line(hop=0x01020304, ping=0xA0B0C0D0, range=65535, table_id=0xBEEF,
                   flags=0x1F0F, b0=20, nb=nb, selection=tuple(selection),
                   powers=rng.integers(0, 1 << 32, 96), complex_bins=bins)


@pytest.mark.parametrize("nb,length", [(22, 1112), (20, 1048)])
def test_layout_at_fixed_offsets(nb, length):
    line = sample_line(nb)
    payload = dg.encode(line)
    assert len(payload) == length
    assert payload[0:4] == bytes([0x4C, 0x4E, 0x01, nb])
    assert payload[4:8] == bytes([1, 2, 3, 4])
    assert payload[8:12] == bytes([0xA0, 0xB0, 0xC0, 0xD0])
    assert payload[12:20] == bytes([0xFF, 0xFF, 0xBE, 0xEF, 0x1F, 0x0F, 20, 4])
    assert payload[20:24] == bytes([7, 0, 95, 40])
    assert struct.unpack_from(">I", payload, 24 + 4 * 95)[0] == line.powers[95]
    first_re, first_im = struct.unpack_from(">ii", payload, 408)
    assert (first_re, first_im) == (line.complex_bins[0][0][0], line.complex_bins[0][1][0])
    third_re = struct.unpack_from(">i", payload, 408 + 2 * 8 * nb)[0]
    assert third_re == line.complex_bins[2][0][0]
    last_im = struct.unpack_from(">i", payload, length - 4)[0]
    assert last_im == line.complex_bins[3][1][nb - 1]


@pytest.mark.parametrize("nb,selection,length", [(20, (0xFF,) * 4, 408),
                                                 (22, (3, 0xFF, 0xFF, 9), 408 + 16 * 22),
                                                 (22, (1, 2, 3, 4), 408 + 32 * 22)])
def test_round_trip(nb, selection, length):
    line = sample_line(nb, selection)
    payload = dg.encode(line)
    assert len(payload) == length
    back = dg.decode(payload)
    assert (back.hop, back.ping, back.range, back.table_id, back.flags, back.b0, back.nb) == \
        (line.hop, line.ping, line.range, line.table_id, line.flags, line.b0, line.nb)
    assert back.selection == line.selection
    assert np.array_equal(back.powers, line.powers)
    for (re_a, im_a), (re_b, im_b) in zip(back.complex_bins, line.complex_bins):
        assert np.array_equal(re_a, re_b) and np.array_equal(im_a, im_b)


def test_negative_bins_sign_extended():
    line = sample_line(selection=(5, 0xFF, 0xFF, 0xFF))
    line.complex_bins[0][0][0] = -1
    payload = dg.encode(line)
    assert payload[408:412] == b"\xff\xff\xff\xff"


def test_malformed_payloads_rejected():
    payload = dg.encode(sample_line())
    with pytest.raises(ValueError):
        dg.decode(payload[:-1])
    with pytest.raises(ValueError):
        dg.decode(b"\x4c\x4f" + payload[2:])
    with pytest.raises(ValueError):
        dg.decode(payload[:19] + b"\x03" + payload[20:])


def test_model_line_round_trip():
    model = bx.Beamformer()
    model.process(np.zeros((128, 1), np.int64))
    model.load(tables.nominal())
    model.commit()
    model.write_register(0x0005, 0x00102030)
    data = np.random.default_rng(2).integers(-500, 500, (128, 64 * 9))
    line = model.process(data)[-1]
    back = dg.decode(dg.encode(line))
    assert np.array_equal(back.powers, line.powers)
    assert back.selected == [0, 16, 32, 48]
    assert np.array_equal(back.complex_bins[2][0], line.complex_bins[2][0])
