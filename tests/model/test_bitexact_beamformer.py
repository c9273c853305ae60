# ============================================================================
# test_bitexact_beamformer.py
# Streaming model, table protocol, flags and pings
# ============================================================================

import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from flsmodel import bitexact as bx
from flsmodel import regproto as rp
from flsmodel import tables

ARM = 32
LINE = 164


def noise(count, seed=0):
    return np.random.default_rng(seed).integers(-600, 600, (128, count))


def started(table_set=None, seed=0, nb=22):
    """Model after one sample, tables loaded and committed, swap at hop 1."""
    model = bx.Beamformer(nb=nb, arm_latency=ARM, line_latency=LINE)
    model.process(noise(1, seed))
    assert model.load(table_set or tables.nominal()) == 0
    assert model.commit() == 0
    return model


def run_to(model, n, seed=1):
    """Feed noise up to sample n (exclusive) and return the lines by hop."""
    data = noise(n, seed)[:, model.n:n]
    return {line.hop: line for line in model.process(data)}


def other_tables():
    table_set = tables.nominal(sound_speed=1450.0)
    table_set.gain = table_set.gain * 3 // 4
    table_set.shading[3, :] = 40000
    table_set.first_bin = 22
    table_set.shift = 2
    return table_set


# ----------------------------------------------------------------------------
# Streaming against the stage functions
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("nb", [20, 22])
@pytest.mark.parametrize("extra_delay", [0, 180])
def test_line_matches_stage_functions(extra_delay, nb):
    table_set = tables.nominal()
    table_set.delays += extra_delay
    model = started(table_set, seed=9, nb=nb)
    data = np.concatenate((noise(1, 9), noise(40 * 64, 10)[:, 1:]), axis=1)
    lines = {}
    for start in range(1, data.shape[1], 100):
        lines.update({line.hop: line for line in model.process(data[:, start:start + 100])})
    assert sorted(lines) == list(range(1, 40))

    xg = bx.gain(data, table_set.gain[:, None])
    for hop in range(6, 40):
        y = bx.delay_sum_block(xg, table_set.delays, 64 * (hop - 1), 128)
        _, _, words, _ = bx.hop_chain(y, table_set.first_bin, nb, table_set.shading,
                                      table_set.sigma, bx.rsum(table_set.delays), table_set.shift)
        assert np.array_equal(lines[hop].powers, words), hop
        assert lines[hop].flags == 0
        assert lines[hop].nb == nb


def test_twenty_hops_run_fast():
    model = started()
    data = noise(64 * 21 - 1, 3)
    start = time.perf_counter()
    lines = model.process(data)
    assert time.perf_counter() - start < 10.0
    assert [line.hop for line in lines] == list(range(1, 21))


# ----------------------------------------------------------------------------
# Table writes and commit
# ----------------------------------------------------------------------------


def test_product_width_is_22_bins():
    assert bx.Beamformer().nb == 22


@pytest.mark.parametrize("nb,top_first_bin", [(20, 44), (22, 42)])
def test_delay_range_and_sign_extension(nb, top_first_bin):
    model = bx.Beamformer(nb=nb)
    model.process(noise(1))
    assert model.write_register(rp.delay_address(5, 2), 255) == 3
    assert model.write_register(rp.delay_address(5, 2), 254) == 0
    assert model.read_register(rp.delay_address(5, 2)) == (0, 254)
    assert model.write_register(rp.gain_address(3), 0x3FFFF) == 0
    assert model.read_register(rp.gain_address(3)) == (0, 0xFFFFFFFF)
    assert model.write_register(rp.FIRST_BIN_ADDR, 0) == 3
    assert model.write_register(rp.FIRST_BIN_ADDR, 1) == 0
    assert model.write_register(rp.FIRST_BIN_ADDR, top_first_bin + 1) == 3
    assert model.write_register(rp.FIRST_BIN_ADDR, top_first_bin) == 0
    assert model.read_register(rp.FIRST_BIN_ADDR) == (0, top_first_bin)
    assert model.write_register(rp.SHIFT_ADDR, 16) == 3
    assert model.write_register(rp.REG_BEAM_SELECT, 0x60FFFFFF) == 3
    assert model.write_register(0x0100, 1) == 2
    assert model.write_register(rp.REG_IDENTITY, 1) == 2


def test_commit_busy_rejects_until_line_left():
    model = started()
    assert model.commit_busy
    assert model.write_register(rp.gain_address(0), 5) == 1
    assert model.commit() == 1

    # swap at hop 1, busy until the line of hop 1 has left
    run_to(model, 64 + 63 + LINE)
    assert model.commit_busy
    run_to(model, 64 + 63 + LINE + 1)
    assert not model.commit_busy
    assert model.write_register(rp.gain_address(0), 5) == 0


def test_invalid_until_first_commit_and_transition_flags():
    model = bx.Beamformer(arm_latency=ARM, line_latency=LINE)
    model.write_register(rp.REG_CONTROL, 1)
    lines = run_to(model, 200)
    assert model.load(tables.nominal()) == 0
    assert model.commit() == 0
    lines.update(run_to(model, 64 * 16))

    # armed at 232, taken without a trigger at hop 4
    for hop in (1, 2, 3):
        assert lines[hop].flags & bx_flags("invalid")
        assert lines[hop].table_id == 0
        assert np.all(lines[hop].powers == 0)
    for hop in range(4, 9):
        assert lines[hop].flags & bx_flags("transition")
        assert not lines[hop].flags & bx_flags("invalid")
        assert lines[hop].table_id == 1
    assert not lines[9].flags & bx_flags("transition")

    # pings start only once the tables are valid
    first_ping = [hop for hop, line in lines.items() if line.flags & bx_flags("ping")]
    assert first_ping[0] * 64 > 4 * 64 + 63 + LINE
    assert all(lines[hop].ping == 0 for hop in range(1, first_ping[0]))


def bx_flags(name):
    return {"transition": 1 << 8, "invalid": 1 << 9, "saturation": 1 << 10,
            "ping": 1 << 12}[name]


def ping_model():
    """Valid tables, internal pings every 8 hops from hop 5."""
    model = started()
    model.write_register(rp.REG_CONTROL, 1)
    model.write_register(rp.REG_PING_PERIOD, 8)
    return model


def test_ping_numbers_and_ranges():
    model = ping_model()
    lines = run_to(model, 64 * 22)
    assert [hop for hop, line in lines.items() if line.flags & bx_flags("ping")] == [5, 13, 21]
    assert (lines[5].ping, lines[5].range) == (1, 0)
    assert (lines[12].ping, lines[12].range) == (1, 7)
    assert (lines[13].ping, lines[13].range) == (2, 0)
    assert (lines[4].ping, lines[4].range) == (0, 4)


@pytest.mark.parametrize("commit_at,taken", [(64 * 13 - ARM, 13), (64 * 13 - ARM + 1, 21)])
def test_commit_taken_strictly_after_arming(commit_at, taken):
    model = ping_model()
    run_to(model, commit_at)
    assert model.write_register(rp.gain_address(7), 1000) == 0
    assert model.commit() == 0
    lines = run_to(model, 64 * 30)
    assert lines[taken - 1].table_id == 1
    assert lines[taken].table_id == 2
    assert all(lines[hop].flags & bx_flags("transition") for hop in range(taken, taken + 5))
    assert not lines[taken + 5].flags & bx_flags("transition")


def test_external_ping_at_next_hop_boundary():
    model = started()
    model.write_register(rp.REG_CONTROL, 2)
    run_to(model, 64 * 9 + 10)
    model.request_ping()
    lines = run_to(model, 64 * 14)
    assert [hop for hop, line in lines.items() if line.flags & bx_flags("ping")] == [10]


def test_partial_update_edits_current_table():
    table_a = tables.nominal()
    table_b = other_tables()
    model = ping_model()
    run_to(model, 64 * 6)
    assert model.load(table_b) == 0
    assert model.commit() == 0
    run_to(model, 64 * 20)
    assert model.write_register(rp.delay_address(9, 1), 17) == 0
    assert model.commit() == 0
    run_to(model, 64 * 36)
    active = model.epochs[-1]
    expected = table_b.copy()
    expected.delays[9, 1] = 17
    assert active.identity == 3
    assert np.array_equal(active.tables.delays, expected.delays)
    assert np.array_equal(active.tables.gain, expected.gain)
    assert not np.array_equal(active.tables.gain, table_a.gain)
    assert np.array_equal(active.rsum, bx.rsum(expected.delays))


def test_swap_points_per_stage():
    table_a = tables.nominal()
    table_b = other_tables()
    model = ping_model()
    data = noise(64 * 30, 21)
    model.process(data[:, 1:64 * 6])
    assert model.load(table_b) == 0
    assert model.commit() == 0
    lines = {line.hop: line for line in model.process(data[:, 64 * 6:])}
    swap = 13
    n_swap = 64 * swap

    # old gains and delays before element and subarray sample n_P, new from it
    xg = np.concatenate((bx.gain(data[:, :n_swap], table_a.gain[:, None]),
                         bx.gain(data[:, n_swap:], table_b.gain[:, None])), axis=1)
    for hop in (swap - 1, swap, swap + 2, swap + 5):
        start = 64 * (hop - 1)
        y = np.concatenate((bx.delay_sum_block(xg, table_a.delays, start, max(0, min(128, n_swap - start))),
                            bx.delay_sum_block(xg, table_b.delays, max(start, n_swap),
                                               128 - max(0, min(128, n_swap - start)))), axis=2)
        hop_tables = table_b if hop >= swap else table_a
        _, _, words, _ = bx.hop_chain(y, hop_tables.first_bin, model.nb, hop_tables.shading,
                                      hop_tables.sigma, bx.rsum(hop_tables.delays),
                                      hop_tables.shift)
        assert np.array_equal(lines[hop].powers, words), hop
        assert lines[hop].b0 == hop_tables.first_bin


# ----------------------------------------------------------------------------
# Flags
# ----------------------------------------------------------------------------


def test_blank_and_crc_flags_cover_six_blocks():
    model = started()
    data = noise(64 * 20, 4)[:, 1:]
    blank = np.zeros((4, data.shape[1]), bool)
    crc = np.zeros((4, data.shape[1]), bool)
    blank[2, 64 * 7 + 3 - 1] = True
    crc[1, 64 * 9 + 60 - 1] = True
    lines = {line.hop: line for line in model.process(data, blank, crc)}
    for hop in range(1, 20):
        board2 = 7 <= hop <= 12
        board1 = 9 <= hop <= 14
        assert bool(lines[hop].flags & 0x4) == board2, hop
        assert bool(lines[hop].flags & 0x2) == board1, hop
        assert bool(lines[hop].flags & 0x20) == board1, hop
        assert not lines[hop].flags & 0x1


def test_blanked_board_enters_as_zero():
    table_set = tables.nominal()
    blank_all = np.zeros((4, 64 * 12 - 1), bool)
    blank_all[3, :] = True
    data = noise(64 * 12, 5)
    cleared = data.copy()
    cleared[96:, :] = 0
    first = started(table_set, seed=5)
    second = started(table_set, seed=5)
    lines_blank = first.process(data[:, 1:], blank=blank_all)
    lines_zero = second.process(cleared[:, 1:])
    assert np.array_equal(lines_blank[-1].powers, lines_zero[-1].powers)


def test_power_saturation_flag(monkeypatch):
    # A full-scale tone reaches only about 2^27 at shift 0, so the clip is forced.
    detect = bx.detect

    def clipping(b, shift):
        words, _ = detect(b, shift)
        return words, True

    model = started()
    lines = run_to(model, 64 * 4)
    assert not any(line.flags & bx_flags("saturation") for line in lines.values())
    monkeypatch.setattr(bx, "detect", clipping)
    lines = run_to(model, 64 * 6)
    assert all(line.flags & bx_flags("saturation") for line in lines.values())


# ----------------------------------------------------------------------------
# Processing reset
# ----------------------------------------------------------------------------


def test_processing_reset_clears_tables():
    model = ping_model()
    run_to(model, 64 * 8)
    assert model.read_register(rp.gain_address(64))[1] != 0
    model.reset()
    assert model.read_register(rp.REG_STATUS)[1] & 0xB == 0x8
    assert model.write_register(rp.gain_address(64), 5) == 1
    assert model.commit() == 1
    run_to(model, 1)
    assert model.read_register(rp.gain_address(64)) == (0, 0)
    assert model.read_register(rp.REG_STATUS)[1] == 0xF0
    lines = run_to(model, 64 * 4)
    assert all(line.flags & bx_flags("invalid") and line.table_id == 0 for line in lines.values())


def test_complex_bins_follow_selection():
    model = started()
    model.write_register(rp.REG_BEAM_SELECT, 0x03FF5FFF)
    lines = run_to(model, 64 * 8)
    line = lines[7]
    assert line.selection == (3, 0xFF, 95, 0xFF)
    assert len(line.complex_bins) == 2
    b_re, b_im = model.last_hop["b"]
    assert np.array_equal(line.complex_bins[1][0], b_re[95])
    assert np.array_equal(line.complex_bins[0][1], b_im[3])
