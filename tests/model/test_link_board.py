# ============================================================================
# test_link_board.py
# Board timing, receiver, errors, loss and relock of the link model
# ============================================================================

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from flsmodel import bitexact as bx
from flsmodel import link

SKEW = (0.0, 0.7, 3.1, 7.4)


def world(e, edge):
    """12-bit value of element e converted on reference edge edge."""
    value = (e * 2654435761 + edge * 40503 + (edge >> 3) * 977) & 0xFFF
    return value - 4096 if value & 0x800 else value


def expected(board, n_first, count):
    rows = range(32 * board, 32 * board + 32)
    return np.array([[world(e, 4 * n) for n in range(n_first, n_first + count)] for e in rows])


def run(board, n_first, count, **receiver):
    lanes = board.lane_streams(world, 0, n_first + count)
    return link.Receiver(board, **receiver).receive(lanes, n_first, count)


# ----------------------------------------------------------------------------
# Sampling reference and sync
# ----------------------------------------------------------------------------

def test_sync_restarts_divider_on_the_same_edge():
    for phase in range(4):
        for cable_ref, cable_sync in ((2.0, 40.0), (45.0, 3.0), (12.0, 12.0)):
            board = link.Board(0, divider_phase=phase, cable_ref=cable_ref, cable_sync=cable_sync)
            conversions = board.conversions(0, 600)
            assert all(edge % 4 == 0 for edge, _ in conversions)
            assert all(counter == (edge // 4) & 0xFF for edge, counter in conversions)
            offsets = board.sample_time_offsets(0, 600)
            assert all(abs(value - cable_ref * 1e-9) < 1e-15 for value in offsets.values())


def test_first_plan_samples_late_by_divider_phase():
    for phase in range(4):
        board = link.Board(0, divider_phase=phase, cable_ref=5.0, cable_sync=2.0, sync_semantics=False)
        offsets = board.sample_time_offsets(300, 600)
        lag = {round(value * 1e9 - 5.0, 6) for value in offsets.values()}
        assert lag == {100.0 * phase}


def test_first_plan_late_capture_costs_a_whole_sample():
    board = link.Board(0, divider_phase=0, cable_ref=2.0, cable_sync=8.0, sync_semantics=False)
    offsets = board.sample_time_offsets(300, 600)
    assert {round(value * 1e9 - 2.0, 6) for value in offsets.values()} == {400.0}


def test_sync_skew_beyond_margin_is_refused():
    with pytest.raises(ValueError):
        link.captured_sync_edge(1024, 0.0, 50.0)


# ----------------------------------------------------------------------------
# Clean reception
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("index", range(4))
def test_clean_link_with_skew_jitter_and_wander(index):
    board = link.Board(index, divider_phase=3 - index, cable_ref=3.0 + 9 * index,
                       cable_sync=20.0 - 4 * index, lane_skew=SKEW, jitter_rms=0.08,
                       wander_amplitude=0.3, wander_period=40.0e3, seed=index)
    result = run(board, 20, 400)
    assert not result.blank.any() and not result.crc.any()
    assert np.array_equal(result.samples, expected(index, 20, 400))


def test_receive_all_matches_beamformer_inputs():
    boards = [link.Board(b, divider_phase=b, cable_ref=4.0 * b, lane_skew=SKEW, seed=b) for b in range(4)]
    values, blank, crc, _ = link.receive_all(boards, world, 10, 100)
    assert values.shape == (128, 100) and blank.shape == (4, 100) and crc.shape == (4, 100)
    truth = np.concatenate([expected(b, 10, 100) for b in range(4)])
    assert np.array_equal(values, truth) and not blank.any() and not crc.any()
    assert bx.Beamformer().process(values, blank, crc) == []


# ----------------------------------------------------------------------------
# Bit error
# ----------------------------------------------------------------------------

def test_bit_error_flags_one_sample():
    # bit 40 of the frame of sample 50 on lane 2
    board = link.Board(1, lane_skew=SKEW, seed=5)
    start = 50 * link.SAMPLE_NS + board.cable_ref + board.latency + SKEW[2]
    board.bit_errors = ((2, start + 40.2 * link.BIT_NS),)
    result = run(board, 0, 200)
    assert list(np.flatnonzero(result.blank)) == [50]
    assert list(np.flatnonzero(result.crc)) == [50]
    truth = expected(1, 0, 200)
    assert np.array_equal(result.samples[16:24, 50], np.zeros(8))
    keep = np.ones(200, bool)
    keep[50] = False
    assert np.array_equal(result.samples[:, keep], truth[:, keep])
    assert np.array_equal(result.samples[:16, 50], truth[:16, 50])


def test_jitter_beyond_the_eye_gives_errors():
    board = link.Board(2, jitter_rms=0.6, seed=9)
    result = run(board, 0, 100)
    assert result.blank.any()


# ----------------------------------------------------------------------------
# Loss and relock
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("kind", ["link", "clock", "reference"])
def test_loss_blanks_and_relocks_within_limit(kind):
    outage = link.Outage(100.0e3, 160.0e3, kind)
    board = link.Board(3, divider_phase=1, lane_skew=SKEW, outages=(outage,), seed=11)
    count = 5200
    result = run(board, 0, count)

    blanked = np.flatnonzero(result.blank)
    assert blanked.size, "outage not seen"
    first, last = blanked[0], blanked[-1]
    assert np.all(result.blank[first:last + 1])
    assert not result.crc.any() or kind == "link"

    # blanking starts within four samples of the outage reaching the read
    outage_read = outage.start / link.SAMPLE_NS - link.ALIGN_LATENCY
    assert outage_read - 4 <= first <= outage_read + 8

    # relock after the signal returns, then clean to the end
    assert len(result.lost_intervals) == 1
    lost_from, relocked = result.lost_intervals[0]
    assert relocked is not None
    assert relocked - outage.end < link.RELOCK_LIMIT_NS
    assert relocked - outage.end > link.TAP_SCAN_NS
    assert last < count - 1
    truth = expected(3, 0, count)
    good = ~result.blank
    assert np.array_equal(result.samples[:, good], truth[:, good])
    assert not result.samples[:, result.blank].any()


def test_outage_that_outlasts_the_run_stays_lost():
    board = link.Board(0, outages=(link.Outage(40.0e3, 1.0e9, "clock"),), seed=2)
    result = run(board, 0, 600)
    assert result.blank[100:].all()
    assert result.lost_intervals[-1][1] is None


# ----------------------------------------------------------------------------
# Alignment buffer reach
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("periods", [1, 8, 14])
def test_late_delivery_within_latency_is_absorbed(periods):
    board = link.Board(0, lane_skew=(0.0, 20.0, 45.0, 7.4), latency=periods * link.SAMPLE_NS, seed=4)
    result = run(board, 20, 300)
    assert not result.blank.any()
    assert np.array_equal(result.samples, expected(0, 20, 300))


@pytest.mark.parametrize("periods, read", [(14.925, True), (15.0, True), (15.175, True), (15.2, False), (15.6, False)])
def test_frames_ending_near_the_read_reach(periods, read):
    # Frame end after the reference edge at the ball: cable, latency, frame
    board = link.Board(0, latency=periods * link.SAMPLE_NS - 5.0 - link.SAMPLE_NS, seed=4)
    result = run(board, 20, 300)
    assert not result.blank.any() if read else result.blank.all()


def test_delivery_after_the_read_is_blanked():
    board = link.Board(0, latency=16 * link.SAMPLE_NS, seed=4)
    result = run(board, 20, 300)
    assert result.blank.all()


def test_sampling_phase_at_the_bit_edge_fails():
    board = link.Board(1, jitter_rms=0.05, seed=6)
    assert not run(board, 0, 100).blank.any()
    assert run(board, 0, 100, phase=0.01).blank.any()


def test_first_plan_late_samples_pass_every_link_check():
    board = link.Board(2, divider_phase=2, sync_semantics=False, seed=8)
    result = run(board, 20, 200)
    assert not result.blank.any() and not result.crc.any()
    late = np.array([[world(e, 4 * n + 2) for n in range(20, 220)] for e in range(64, 96)])
    assert np.array_equal(result.samples, late)
