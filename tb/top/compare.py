#!/usr/bin/env python3
# ============================================================================
# compare.py
# Checks captured line datagrams against the bit-exact model
# ============================================================================

import json
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flsmodel import bitexact, datagram, evaluate, tables  # noqa: E402
import hostnet  # noqa: E402
import scenario  # noqa: E402

LATENCY_LIMIT_US = 500.0
SAMPLE_PERIOD_PS = 400000
FLAG_BLANK_CRC = 0x00FF
FLAG_PING = 1 << 12
SIGNAL_POWER = 1000
RELOCK_LIMIT_MS = 10.0
ALIGN_LATENCY = 16
BLANK_MARGIN = 6
LOSS_DETECT_PS = 1000000
MIN_GAP_CYCLES = 12
BAD_TAG_MARGIN = 16


def read_capture(path):
    frames = []
    bad = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError("unparsed capture line: %r" % line)
            if fields[1] == "BAD":
                bad.append(int(fields[0]))
                continue
            frames.append((int(fields[0]), bytes.fromhex(fields[1])))
    return frames, bad


# Records with a name or hex field, and the type of each field
TEXT_RECORDS = {"DRESET": (str, int, int), "ACCESS": (str, int, int, str), "VIOLATION": (int, str)}


def text_record(fields):
    types = TEXT_RECORDS[fields[0]]
    if len(fields) != len(types) + 1:
        raise ValueError("wrong field count")
    return [kind(field) for kind, field in zip(types, fields[1:])]


def read_timeline(path):
    records = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] in TEXT_RECORDS:
                    records.setdefault(fields[0], []).append(text_record(fields))
                else:
                    records.setdefault(fields[0], []).append([int(field) for field in fields[1:]])
            except ValueError:
                raise ValueError("unparsed timeline line: %r" % line)
    if "SYNC" not in records:
        raise ValueError("timeline has no sync record")
    return records


class Epoch:
    """Lines and timeline between two processing resets."""

    def __init__(self, start_ps, end_ps, syncs):
        self.start_ps = start_ps
        self.end_ps = end_ps
        self.syncs = [sync for sync in syncs if start_ps <= sync[0] < end_ps]
        self.lines = {}
        self.times = {}

    def sample_time(self, n_rt):
        """Time of the reference edge that converts real-time sample n_rt."""
        sync_time, sync_index = self.syncs[-1]
        return sync_time + (n_rt - sync_index) * SAMPLE_PERIOD_PS

    def sample_at(self, time_ps):
        sync_time, sync_index = self.syncs[-1]
        return sync_index + (time_ps - sync_time) / SAMPLE_PERIOD_PS


def split_epochs(timeline, end_ps):
    resets = [record[0] for record in timeline.get("RESET", []) if record[1] == 1]
    bounds = [0] + resets + [end_ps + 1]
    return [Epoch(bounds[i], bounds[i + 1], timeline["SYNC"]) for i in range(len(bounds) - 1)]


def identity_steps(epoch):
    hops = sorted(epoch.lines)
    steps = []
    previous = 0
    for hop in hops:
        identity = epoch.lines[hop].table_id
        if identity != previous:
            steps.append((hop, previous, identity))
            previous = identity
    return steps


def hops_touching(window_first, window_last):
    """Hops whose frame reaches into processing samples window_first to window_last."""
    return set(range(window_first // 64, window_last // 64 + 6))


def check_replies(out_dir, replies, failures):
    with open(os.path.join(out_dir, "expected_replies.json")) as handle:
        expected = json.load(handle)
    by_sequence = {}
    for reply in replies:
        by_sequence.setdefault(reply["sequence"], []).append(reply)
    for item in expected:
        got = by_sequence.get(item["sequence"], [])
        # A request sent into a reset may be answered never, or at most once
        allowed = item.get("replies", 1)
        allowed = allowed if isinstance(allowed, list) else [allowed]
        if len(got) not in allowed:
            failures.append("request %d answered %d times" % (item["sequence"], len(got)))
            continue
        if not got:
            continue
        reply = got[0]
        if reply["status"] != item["status"]:
            failures.append("request %d answered with status %d, expected %d: %s" %
                            (item["sequence"], reply["status"], item["status"],
                             [op for op in reply["operations"] if op[1] != 0][:4]))
            continue
        if item["open"] or item["status"] == 2:
            continue
        if len(reply["operations"]) != len(item["operations"]):
            failures.append("request %d answered %d operations of %d" %
                            (item["sequence"], len(reply["operations"]), len(item["operations"])))
            continue
        for index, (operation, (status, data, mask)) in enumerate(
                zip(reply["operations"], item["operations"])):
            if operation[1] != status:
                failures.append("request %d operation %d status %d, expected %d" %
                                (item["sequence"], index, operation[1], status))
            elif data is not None and (operation[3] & mask) != (data & mask):
                failures.append("request %d operation %d read 0x%08x, expected 0x%08x under 0x%08x" %
                                (item["sequence"], index, operation[3], data, mask))
    known = {item["sequence"] for item in expected}
    for reply in replies:
        if reply["sequence"] not in known:
            failures.append("reply to unknown request %d" % reply["sequence"])


# ============================================================================
# Link events and predicted blanking
# ============================================================================

BOARDS = 4
ELEMENTS = 32
CYCLE_PS = 10000
CYCLES_PER_SAMPLE = 40
COUNTER_MODULUS = 256
CHECK_SAMPLES = 16
TAG_BAD_LIMIT = 4
FORCE_CYCLES = 3

# The reader checks element e against the lost flag of cycle e - 1 and
# against the complete pointer of cycle e - 8 of its delivery period, which
# are its register stages between the address issue and the output.
LOST_LEAD = 1
POINTER_LEAD = 8

# A stopped link clock is seen when the beat, which toggles every 8 link
# cycles, has not changed for 32 cycles. With the synchronizer and the flag
# registers that puts the loss 24 to 40 cycles after the clock stops, and
# the window below adds a few cycles either side.
POWER_LOSS_CYCLES = (20, 48)

# Without its reference a board sends no frame, and a lane is lost 180 cycles
# after its last good frame, which may follow the last edge by the board's
# latency. The board log notes the missing reference 30 cycles after that edge.
REFERENCE_LOSS_CYCLES = (-30, 180 + 2 * CYCLES_PER_SAMPLE)

# The reference passes two registers after the timebase, so its rising edge
# at the pins, which the SYNC record times, starts cycle 2 of the period
SYNC_CYCLE = 2

# Pointer records closer than this belong to one burst of fast steps
POINTER_BURST_PS = 200000

# Resets in the timeline: the first epoch leaves reset at 2 us
STARTUP_PS = 3000000
RESET_SLACK_PS = 1000000


def read_board_events(out_dir):
    """Records of each board's event log, by kind, as integer lists."""
    boards = []
    for board in range(BOARDS):
        path = os.path.join(out_dir, "board%d_events.txt" % board)
        records = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                try:
                    records.setdefault(fields[0], []).append([int(field) for field in fields[1:]])
                except ValueError:
                    raise ValueError("unparsed board event line in %s: %r" % (path, line))
        if "SETUP" not in records:
            raise ValueError("%s has no setup record" % path)
        boards.append(records)
    return boards


def in_epoch(records, epoch):
    return [record for record in records if epoch.start_ps <= record[0] < epoch.end_ps]


class Clock:
    """clk_proc cycles of one epoch, counted from cycle 0 of n_rt = 0."""

    def __init__(self, epoch):
        self.sync_time, self.sync_index = epoch.syncs[-1]

    def cycle(self, time_ps):
        return int(round((time_ps - self.sync_time) / CYCLE_PS)) + CYCLES_PER_SAMPLE * self.sync_index + SYNC_CYCLE

    def time(self, cycle):
        return self.sync_time + (cycle - CYCLES_PER_SAMPLE * self.sync_index - SYNC_CYCLE) * CYCLE_PS


def entry_cycle(n, element, lead):
    """Cycle in which the reader takes a decision on element of sample n."""
    return (n + ALIGN_LATENCY) * CYCLES_PER_SAMPLE + element - lead


def sample_read(cycle, lead):
    """Sample and element whose decision falls in cycle."""
    offset = cycle + lead - ALIGN_LATENCY * CYCLES_PER_SAMPLE
    return offset // CYCLES_PER_SAMPLE, offset % CYCLES_PER_SAMPLE


def lost_windows(timeline, epoch, clock, board):
    """[rise, fall) cycles in which the link manager showed the board lost."""
    records = sorted((time, mask >> board & 1) for time, mask in timeline.get("LOST", []))
    state = 0
    for time, bit in records:
        if time < epoch.start_ps:
            state = bit
    windows = []
    start = clock.cycle(epoch.start_ps) if state else None
    for time, bit in records:
        if not epoch.start_ps <= time < epoch.end_ps:
            continue
        if bit and start is None:
            start = clock.cycle(time)
        elif not bit and start is not None:
            windows.append([start, clock.cycle(time)])
            start = None
    if start is not None:
        windows.append([start, None])
    return windows


def reset_end(timeline, epoch):
    """Time up to which a rise of the lost flag belongs to the epoch's reset."""
    if epoch.start_ps == 0:
        return STARTUP_PS
    releases = [time for time, asserted in timeline.get("RESET", [])
                if not asserted and time >= epoch.start_ps]
    return (min(releases) if releases else epoch.start_ps) + RESET_SLACK_PS


def tag_runs(tags):
    """Last sample of every run of TAG_BAD_LIMIT consecutive bad-tag samples."""
    samples = sorted(record[1] for record in tags)
    ends = []
    run = 0
    for index, sample in enumerate(samples):
        run = run + 1 if index and sample == samples[index - 1] + 1 else 1
        if run == TAG_BAD_LIMIT:
            ends.append(sample)
    return ends


def explain_losses(timeline, epoch, clock, board, events, windows, intervals, failures, label):
    """Each rise and fall of the lost flag against the cause the board logged.

    The specification fixes some of these to the cycle and leaves others a
    window. Where it leaves a window the DUT's own lost flag decides, and the
    flag must lie inside the window.
    """
    power_off = [record[0] for record in in_epoch(events.get("POWER", []), epoch) if record[1] == 0]
    reference_off = [record[0] for record in in_epoch(events.get("REFERENCE", []), epoch) if record[1] == 0]
    forced = [clock.cycle(time) for time in rises(timeline.get("FORCE", []), board, epoch.start_ps - 1)
              if time < epoch.end_ps]
    tag_ends = tag_runs(in_epoch(events.get("TAG", []), epoch))
    causes = []
    for rise, fall in windows:
        rise_ps = clock.time(rise)
        if rise_ps <= reset_end(timeline, epoch):
            cause = "reset"
        elif any(POWER_LOSS_CYCLES[0] <= (rise_ps - time) / CYCLE_PS <= POWER_LOSS_CYCLES[1]
                 for time in power_off):
            cause = "power"
        elif rise - FORCE_CYCLES in forced:
            # Specified to the cycle
            cause = "forced"
        elif any(entry_cycle(last, ELEMENTS - 1, LOST_LEAD) < rise <= entry_cycle(last + 1, 0, LOST_LEAD)
                 for last in tag_ends):
            # Lost after the fourth bad tag is read, before the next sample
            cause = "tags"
        elif any(REFERENCE_LOSS_CYCLES[0] <= (rise_ps - time) / CYCLE_PS <= REFERENCE_LOSS_CYCLES[1]
                 for time in reference_off):
            cause = "reference"
        else:
            failures.append(label + "board %d declared lost at %d ns without a link event to explain it" %
                            (board, rise_ps // 1000))
            cause = None
        entry = {"board": board, "cause": cause, "lost_ns": rise_ps // 1000}

        # The relock passes on 16 samples from a sync with the board's own
        # counters. Which sync that is depends on how long the tap scan takes,
        # so the fall of the lost flag decides it, and the samples before it
        # must all have been checked.
        if fall is not None:
            n, element = sample_read(fall, LOST_LEAD)
            first = n if element == 0 else n + 1
            checked = first - CHECK_SAMPLES
            entry["relock_ns"] = clock.time(fall) // 1000
            entry["first_valid_sample"] = int(first)
            if 0 < element < ELEMENTS:
                failures.append(label + "board %d relocked at element %d of sample %d, inside its delivery" %
                                (board, element, n))
            elif checked % COUNTER_MODULUS:
                failures.append(label + "board %d relocked before sample %d, which does not follow 16 samples "
                                "from a sync" % (board, first))
            elif not any(start <= checked and first - 1 <= end for start, end in intervals):
                failures.append(label + "board %d relocked on samples %d to %d, which it did not send with "
                                "its own counters" % (board, checked, first - 1))
        causes.append(entry)
    return causes


def counter_intervals(events, epoch):
    """Sample ranges [start, end] that the board sent with its own counter.

    Every epoch starts with the counters unknown, because the reference stops
    in a processing reset. A range opens at a counter restart and closes at
    the last sample sent before a power or reference loss.
    """
    changes = []
    for kind in ("RESTART", "POWER", "REFERENCE"):
        for record in in_epoch(events.get(kind, []), epoch):
            changes.append((record[0], kind, record))
    intervals = []
    start = None
    for _, kind, record in sorted(changes):
        if kind == "RESTART":
            if start is not None:
                intervals.append([start, record[1] - 1])
            start = record[1]
        elif record[1] == 0 and start is not None:
            intervals.append([start, record[2]])
            start = None
    if start is not None:
        intervals.append([start, 1 << 40])
    return intervals


def pointer_bursts(events, epoch, clock):
    """Cycles and values of the receiver pointer, burst by burst."""
    records = sorted(in_epoch(events.get("POINTER", []), epoch))
    bursts = []
    for time, value in records:
        if not bursts or time - bursts[-1][-1][0] >= POINTER_BURST_PS:
            bursts.append([])
        bursts[-1].append((time, value))
    return [(np.array([clock.cycle(time) for time, _ in burst]), np.array([value for _, value in burst]))
            for burst in bursts]


class Prediction:
    """Invalid entries, board flags and the lost windows behind them."""

    def __init__(self, count):
        self.invalid = np.zeros((BOARDS * ELEMENTS, count), bool)
        self.crc_entries = np.zeros((BOARDS * ELEMENTS, count), bool)
        self.causes = []
        self.unwritten = {}

    @property
    def blank(self):
        return self.invalid.reshape(BOARDS, ELEMENTS, -1).any(axis=1)

    @property
    def crc(self):
        return self.crc_entries.reshape(BOARDS, ELEMENTS, -1).any(axis=1)

    def flags(self):
        return self.blank, self.crc, self.invalid


def predict(timeline, epoch, board_events, count, failures, label=""):
    """Entries of samples 0 to count - 1 that the reader must deliver as invalid.

    Returns None when the timeline has no lost records, as in the netlist
    view, which has none of the internal nets.
    """
    if "LOST" not in timeline:
        return None
    clock = Clock(epoch)
    prediction = Prediction(count)
    n = np.arange(count)[:, None]
    element = np.arange(ELEMENTS)[None, :]
    lost_cycle = entry_cycle(n, element, LOST_LEAD)
    pointer_cycle = entry_cycle(n, element, POINTER_LEAD)

    for board in range(BOARDS):
        events = board_events[board]
        rows = slice(ELEMENTS * board, ELEMENTS * board + ELEMENTS)

        # Lost windows, each explained by a board event
        windows = lost_windows(timeline, epoch, clock, board)
        intervals = counter_intervals(events, epoch)
        prediction.causes += explain_losses(timeline, epoch, clock, board, events, windows, intervals,
                                            failures, label)
        lost = np.zeros((count, ELEMENTS), bool)
        for rise, fall in windows:
            lost |= (lost_cycle >= rise) & ((lost_cycle < fall) if fall is not None else True)

        # Samples sent with the board's own counter
        sent = np.zeros(count, bool)
        for start, end in intervals:
            sent[max(start, 0):max(min(end + 1, count), 0)] = True

        # Bad tags: a good CRC over a counter moved by whole buffer turns
        tag_bad = np.zeros((count, ELEMENTS), bool)
        for _, sample, counter in in_epoch(events.get("TAG", []), epoch):
            if (counter - sample) % ELEMENTS:
                failures.append(label + "board %d sent counter %d for sample %d, which lands in another slot" %
                                (board, counter, sample))
            elif 0 <= sample < count:
                tag_bad[sample, :] = (counter >> 5 & 7) != (sample >> 5 & 7)

        # Bad CRC: the lane's eight entries at the slot after its last frame.
        # A hit comma drops the frame, so the slot keeps an older tag.
        crc_bad = np.zeros((count, ELEMENTS), bool)
        for _, sample, lane, character in in_epoch(events.get("CRC", []), epoch):
            if 0 <= sample < count:
                if character >= 1:
                    crc_bad[sample, 8 * lane:8 * lane + 8] = True
                else:
                    tag_bad[sample, 8 * lane:8 * lane + 8] = True

        # Not written while the pointer stands 128 or more ahead, or on the
        # sample itself. The stepping after a counter jump is the receiver's
        # own, so its timing comes from the pointer records.
        written = np.ones((count, ELEMENTS), bool)
        for cycles, values in pointer_bursts(events, epoch, clock):
            inside = (pointer_cycle >= cycles[0]) & (pointer_cycle <= cycles[-1])
            if not inside.any():
                continue
            value = values[np.clip(np.searchsorted(cycles, pointer_cycle, "right") - 1, 0, None)]
            ahead = (value - n) % COUNTER_MODULUS
            shown = (ahead >= 1) & (ahead <= 127)
            hidden = inside & ~shown
            written &= ~hidden
            check_burst(board, epoch, clock, cycles, values, hidden & ~lost, events, failures, label,
                        prediction)

        valid = sent[:, None] & written & ~tag_bad & ~crc_bad & ~lost
        prediction.invalid[rows] = ~valid.T
        prediction.crc_entries[rows] = (sent[:, None] & written & ~tag_bad & crc_bad & ~lost).T
    return prediction


def check_burst(board, epoch, clock, cycles, values, hidden, events, failures, label, prediction):
    """A burst that hides written entries must follow a counter jump, stepping up by one."""
    if not hidden.any():
        return
    samples = np.nonzero(hidden.any(axis=1))[0]
    prediction.unwritten.setdefault(board, []).append([int(samples[0]), int(samples[-1])])
    # The Gray crossing may show two steps in one clk_proc cycle
    steps = np.diff(values) % COUNTER_MODULUS
    if steps.size and not np.isin(steps, (1, 2)).all():
        failures.append(label + "board %d complete pointer stepped by %s after %d ns, not upward by one" %
                        (board, sorted(set(int(step) for step in steps if step not in (1, 2))),
                         clock.time(int(cycles[0])) // 1000))
    # A sample may arrive up to L periods after its conversion, so the jump
    # that started the burst lies within that time before it
    start_ps = clock.time(int(cycles[0]))
    window_ps = ALIGN_LATENCY * CYCLES_PER_SAMPLE * CYCLE_PS
    jumps = [record[0] for record in in_epoch(events.get("TAG", []), epoch)
             if 0 <= start_ps - record[0] <= window_ps]
    if not jumps:
        failures.append(label + "board %d complete pointer stepped fast at %d ns without a counter jump "
                        "before it, hiding samples %d to %d" %
                        (board, start_ps // 1000, samples[0], samples[-1]))


def probe_masks(timeline, epoch, count):
    """Invalid and CRC element masks per board and sample, from the reader probe."""
    if "PROBE" not in timeline:
        return None
    invalid = np.zeros((BOARDS * ELEMENTS, count), bool)
    crc = np.zeros((BOARDS * ELEMENTS, count), bool)
    bits = np.arange(ELEMENTS)
    for time_ps, n, board, invalid_mask, crc_mask in timeline.get("ALIGN", []):
        if not epoch.start_ps <= time_ps < epoch.end_ps or not 0 <= n < count:
            continue
        rows = slice(ELEMENTS * board, ELEMENTS * board + ELEMENTS)
        invalid[rows, n] = (invalid_mask >> bits) & 1
        crc[rows, n] = (crc_mask >> bits) & 1
    return invalid, crc


def cross_check(prediction, timeline, epoch, count, failures, label=""):
    """Samples where the reader's own outputs differ from the prediction."""
    masks = probe_masks(timeline, epoch, count)
    if masks is None or prediction is None:
        return None
    differ = 0
    for name, probe, predicted in (("invalid", masks[0], prediction.invalid),
                                   ("CRC", masks[1], prediction.crc_entries)):
        for board in range(BOARDS):
            rows = slice(ELEMENTS * board, ELEMENTS * board + ELEMENTS)
            wrong = np.nonzero((probe[rows] != predicted[rows]).any(axis=0))[0]
            differ += len(wrong)
            for n in wrong[:3]:
                weights = 1 << np.arange(ELEMENTS, dtype=np.uint64)
                failures.append(label + "alignment probe: board %d sample %d %s entries 0x%08x, predicted 0x%08x" %
                                (board, n, name, int((probe[rows, n] * weights).sum()),
                                 int((predicted[rows, n] * weights).sum())))
    return differ


def run_model(case, samples, table_sets, epoch, steps, taken, failures, flags=None):
    """Bit-exact lines of one epoch, with each commit replayed one hop before its hop P.

    flags, the board flags and invalid entries predicted from the link
    events, blanks the model's entries, so flagged lines are compared too.
    """
    model = bitexact.Beamformer(nb=case.get("nb", 22))
    model.write_register(0x0003, case["ping_period"])
    model.write_register(0x0002, 0x2)
    commit_hops = {hop: taken[i] for i, (hop, _, _) in enumerate(steps) if i < len(taken)}
    # A lost line may have carried the ping flag, so ping hops are also
    # recovered from the range cells of the lines after them
    ping_hops = {h for h, line in epoch.lines.items() if line.flags & FLAG_PING}
    ping_hops |= {h - line.range for h, line in epoch.lines.items() if line.ping > 0}
    last_hop = max(epoch.lines)

    # The selection register is written with line output enabled, so the
    # first line or two may still carry the reset selection. Later changes
    # are applied at the first line that carries them.
    selection_writes = {}
    after = 0
    for value in [case["selection"]] + case.get("selection_changes", []):
        selection = tuple(bitexact.selection_bytes(value))
        selected = [h for h, line in epoch.lines.items()
                    if h >= after and tuple(line.selection) == selection]
        after = min(selected) if selected else after
        selection_writes[after] = value
    model_lines = {}
    n = 0
    while n < min(samples.shape[1], 64 * (last_hop + 1)):
        hop = n // 64
        if hop + 1 in commit_hops and n % 64 == 1:
            if model.load(table_sets[commit_hops[hop + 1]]) != 0:
                failures.append("model rejected the table load before hop %d" % (hop + 1))
            if model.commit() != 0:
                failures.append("model rejected the commit before hop %d" % (hop + 1))
        if n % 64 == 0 and hop in ping_hops:
            model.request_ping()
        if n % 64 == 0 and hop in selection_writes:
            model.write_register(0x0005, selection_writes[hop])
        step = 1 if hop + 1 in commit_hops and n % 64 == 0 else 64 - n % 64
        if flags is None:
            produced = model.process(samples[:, n:n + step])
        else:
            part = slice(n, n + step)
            produced = model.process(samples[:, part], flags[0][:, part], flags[1][:, part],
                                     element_invalid=flags[2][:, part])
        for line in produced:
            model_lines[line.hop] = line
        n += step
    return model_lines


def main(out_dir):
    with open(os.path.join(out_dir, "case.json")) as handle:
        case = json.load(handle)
    frames, bad_times = read_capture(os.path.join(out_dir, "capture.txt"))
    reply_times = [time for time, frame in frames if hostnet.parse_frame(frame)[0] == "reply"]
    timeline = read_timeline(os.path.join(out_dir, "timeline.txt"))
    try:
        board_events = read_board_events(out_dir)
    except (OSError, ValueError) as error:
        return report(out_dir, ["board event logs: %s" % error], {})
    samples = np.load(os.path.join(out_dir, "samples.npy"))
    table_sets = scenario.case_table_sets(case)
    taken = case.get("taken", [[0]])
    failures = []
    figures = {}

    # PHY delay loss window, where frames may be lost or corrupt
    phy_window = None
    if case.get("phy_clear"):
        changes = timeline.get("PHYDELAY", [])
        lost = [time for time, on in changes if on == 0 and time > 2000000]
        if not lost:
            failures.append("PHY delay settings were never lost")
        else:
            back = [time for time, on in changes if on == 1 and time > lost[0]]
            enabled = [time for time, on in timeline.get("ENABLE", []) if on == 1 and time > lost[0]]
            if not back or not enabled:
                failures.append("PHY delay settings or traffic never restored")
            else:
                phy_window = (lost[0], enabled[0])
                if not any(time > enabled[0] for time in reply_times):
                    failures.append("no register reply after the PHY delays were restored")
                figures["phy_restore_us"] = round((back[0] - lost[0]) / 1.0e6, 1)
                figures["phy_traffic_back_us"] = round((enabled[0] - lost[0]) / 1.0e6, 1)

    # A frame cut when traffic stops or restarts may end up to 20 us after
    # the enable changes, so that much slack is allowed after the window
    transmit_windows = reset_windows(timeline, "eth_tx")

    def in_phy_window(time_ps):
        if any(start <= time_ps <= end + 20000000 for start, end in transmit_windows):
            return True
        return phy_window is not None and phy_window[0] <= time_ps <= phy_window[1] + 20000000

    # Frames from the head
    end_ps = max([time for time, _ in frames] + [0])
    epochs = split_epochs(timeline, end_ps)
    replies = []
    for time_ps, frame in frames:
        kind, fields = hostnet.parse_frame(frame)
        if kind == "reply":
            replies.append(hostnet.parse_reply(fields["payload"]))
        elif kind == "line":
            if fields["dst_port"] != hostnet.LINE_PORT or fields["dst_mac"] != hostnet.HOST_MAC:
                failures.append("line sent to the wrong destination")
            line = datagram.decode(fields["payload"])
            epoch = [e for e in epochs if e.start_ps <= time_ps < e.end_ps][0]
            if line.hop in epoch.lines:
                failures.append("hop %d sent twice" % line.hop)
            epoch.lines[line.hop] = line
            epoch.times[line.hop] = time_ps
        elif kind in ("bad_ip_checksum", "bad_length", "short"):
            failures.append("malformed frame from the head: %s" % kind)
    bad_outside = [time for time in bad_times if not in_phy_window(time)]
    if bad_outside:
        failures.append("%d frames from the head failed their FCS" % len(bad_outside))
    figures["bad_frames_excused"] = len(bad_times) - len(bad_outside)
    check_replies(out_dir, replies, failures)
    epochs = [epoch for epoch in epochs if epoch.lines or epoch.start_ps > 0]
    if not any(epoch.lines for epoch in epochs):
        failures.append("no line datagrams captured")
        return report(out_dir, failures, figures)
    if len(taken) != len(epochs):
        failures.append("%d epochs between resets, case names commits for %d" %
                        (len(epochs), len(taken)))
        return report(out_dir, failures, figures)

    compared = mismatched = compared_flagged = with_signal = 0
    flagged_model = probe_differences = 0
    link_causes = []
    unwritten = []
    unpredictable = []
    excused_hops = set()
    model_pairs = []
    worst = 0.0
    figures["epochs"] = []
    for index, epoch in enumerate(epochs):
        label = "epoch %d: " % index if len(epochs) > 1 else ""
        if not epoch.lines:
            failures.append(label + "no lines")
            continue
        hops = sorted(epoch.lines)
        lines = epoch.lines

        # Missing lines, excused only while the PHY had lost its delays
        missing = sorted(set(range(hops[0], hops[-1] + 1)) - set(hops))
        excused = []
        if phy_window is not None:
            before = [h for h in hops if epoch.times[h] < phy_window[0]]
            after = [h for h in hops if epoch.times[h] > phy_window[1]]
            if before and after:
                excused = [h for h in missing if max(before) < h < min(after)]
            if not after:
                failures.append(label + "no line after the PHY delays were restored")
        for start, end in transmit_windows:
            before = [h for h in hops if epoch.times[h] < start]
            after = [h for h in hops if epoch.times[h] > end]
            if before and after:
                excused += [h for h in missing if max(before) < h < min(after)]
        missing = [h for h in missing if h not in excused]
        excused_hops.update(excused)
        if missing:
            failures.append(label + "missing lines for hops %s" % missing[:10])

        # Table identity rises by one at each taken commit
        steps = identity_steps(epoch)
        for hop, previous, identity in steps:
            if identity != previous + 1:
                failures.append(label + "table identity steps from %d to %d at hop %d" %
                                (previous, identity, hop))
        if len(steps) != len(taken[index]):
            failures.append(label + "%d table identity steps at hops %s, %d commits taken" %
                            (len(steps), [step[0] for step in steps], len(taken[index])))
        if not steps:
            continue
        first_commit_hop = steps[0][0]

        # Transition, tables-invalid and ping flags around each commit
        for hop in hops:
            flags = lines[hop].flags
            transition = any(p <= hop <= p + 4 for p, _, _ in steps)
            if bool(flags & datagram.FLAG_TRANSITION) != transition:
                failures.append(label + "hop %d transition flag %d, expected %d" %
                                (hop, bool(flags & datagram.FLAG_TRANSITION), transition))
            invalid = hop < first_commit_hop
            if bool(flags & datagram.FLAG_TABLES_INVALID) != invalid:
                failures.append(label + "hop %d tables-invalid flag %d, expected %d" %
                                (hop, bool(flags & datagram.FLAG_TABLES_INVALID), invalid))
            if invalid and flags & FLAG_PING:
                failures.append(label + "hop %d starts a ping before the tables are valid" % hop)
        blocked_until = epoch.sample_time(64 * (first_commit_hop + 1) + 16)
        early = [record[0] for record in timeline.get("TRIGGER", [])
                 if epoch.start_ps <= record[0] < min(blocked_until, epoch.end_ps)]
        if early:
            failures.append(label + "%d triggers before the tables were valid, first at %d ns" %
                            (len(early), early[0] // 1000))

        # Blank flags need a board loss or a bad CRC to explain them
        if "relock_board" not in case and "link_loss" not in case:
            for hop in hops:
                flags = lines[hop].flags
                if flags & 0xF & ~(flags >> 4):
                    failures.append(label + "hop %d blanks a board that was never lost, flags 0x%04x" %
                                    (hop, flags))
                    break

        # Blanking predicted from the link events, never from the reader's
        # outputs, which are only checked against it
        count = min(samples.shape[1], 64 * (hops[-1] + 1))
        prediction = predict(timeline, epoch, board_events, count, failures, label)
        difference = cross_check(prediction, timeline, epoch, count, failures, label)
        probe_differences += difference or 0
        if prediction is not None:
            link_causes += prediction.causes
            unwritten += [[index, board, first, last] for board, spans in sorted(prediction.unwritten.items())
                          for first, last in spans]
        model_lines = run_model(case, samples, table_sets, epoch, steps, taken[index], failures,
                                prediction.flags() if prediction is not None else None)
        model_pairs.append((epoch, model_lines))
        for hop in hops:
            dut = lines[hop]
            flagged = bool(dut.flags & FLAG_BLANK_CRC)
            if flagged and prediction is None:
                unpredictable.append([index, hop, "no lost records in this run"])
                continue
            if hop not in model_lines:
                failures.append(label + "hop %d has no model line" % hop)
                continue
            compared += 1
            compared_flagged += flagged
            flagged_model += bool(model_lines[hop].flags & FLAG_BLANK_CRC)
            if datagram.encode(model_lines[hop]) != datagram.encode(dut):
                mismatched += 1
                if mismatched <= 5:
                    failures.append(label + "hop %d differs from the model: %s" %
                                    (hop, describe(model_lines[hop], dut)))
        with_signal += sum(1 for hop in hops if lines[hop].table_id >= 1
                           and max(lines[hop].powers) >= SIGNAL_POWER)

        # Latency from the last sample of the hop to the end of its datagram
        for hop, time_ps in epoch.times.items():
            conversion = epoch.sample_time(64 * hop + 63)
            worst = max(worst, (time_ps - conversion) / 1.0e6)
        figures["epochs"].append({"first_hop": hops[0], "last_hop": hops[-1],
                                  "lines": len(hops), "commit_hops": [s[0] for s in steps],
                                  "ping_hops": [h for h in hops if lines[h].flags & FLAG_PING],
                                  "excused_missing": len(excused)})

    if compared == 0:
        failures.append("no line compared")
    # A target whose line was lost while the PHY had lost its delays is not
    # expected in any line
    expected = [t for t in case["targets"] if t.get("hop") not in excused_hops]
    if expected and with_signal < len(expected):
        failures.append("only %d committed lines carry a target, %d targets placed outside excused hops" %
                        (with_signal, len(expected)))
    if worst > LATENCY_LIMIT_US:
        failures.append("line latency %.1f us exceeds %.0f us" % (worst, LATENCY_LIMIT_US))

    last = epochs[-1]
    check_relock(case, timeline, last, failures, figures)
    check_link_loss(case, timeline, last, failures, figures)
    check_bit_error(timeline, last, failures, figures)
    check_bearings(case, last, failures, figures)
    check_host_interfaces(case, out_dir, frames, replies, timeline, model_pairs, failures, figures)
    check_domain_resets(case, timeline, failures, figures)
    first_frames_after_resets(figures, frames, bad_times)
    check_receive_counts(out_dir, frames, replies, timeline, failures, figures)
    check_flash(case, out_dir, timeline, frames, replies, failures, figures)
    if any(step["do"] == "flood" for step in case.get("steps", [])) and \
            figures.get("rx_gap_min_cycles") != MIN_GAP_CYCLES:
        failures.append("shortest gap between received frames %s cycles, a flood needs %d" %
                        (figures.get("rx_gap_min_cycles"), MIN_GAP_CYCLES))

    for epoch_index, hop, reason in unpredictable:
        print("unpredictable: epoch %d hop %d, %s" % (epoch_index, hop, reason))
    figures.update({"lines": sum(len(e.lines) for e in epochs), "compared": compared,
                    "mismatched": mismatched, "compared_flagged": compared_flagged,
                    "model_flagged": flagged_model, "probe_differences": probe_differences,
                    "link_losses": link_causes, "unwritten_samples": unwritten,
                    "unpredictable": len(unpredictable), "unpredictable_lines": unpredictable,
                    "worst_latency_us": round(worst, 1), "replies": len(replies),
                    "lines_with_signal": with_signal})
    return report(out_dir, failures, figures)


def check_relock(case, timeline, epoch, failures, figures):
    """Blank flags against the loss window, and relock time after power returns."""
    powers = timeline.get("POWER", [])
    losses = [(board, time) for board, time, on in powers if on == 0 and time > 0]
    if "relock_board" not in case:
        if losses:
            failures.append("board %d lost power without a relock check" % losses[0][0])
        return
    board = case["relock_board"]
    down = [time for b, time, on in powers if b == board and on == 0 and time > 0]
    up = [time for b, time, on in powers if b == board and on == 1 and down and time > down[0]]
    if not down or not up:
        failures.append("board %d never lost and regained power" % board)
        return
    relocked = [time for time, mask in timeline.get("LOCKED", [])
                if time > up[0] and mask >> board & 1]
    if not relocked:
        failures.append("board %d never relocked" % board)
        return
    relock_ms = (relocked[0] - up[0]) / 1.0e9
    figures["relock_ms"] = round(relock_ms, 3)
    if relock_ms > RELOCK_LIMIT_MS:
        failures.append("board %d relocked %.3f ms after power returned, limit %.0f ms" %
                        (board, relock_ms, RELOCK_LIMIT_MS))

    # Samples blanked from the loss detection to the relock. The detection
    # comes up to 32 cycles after the clock stops, and a sample whose reads
    # had all been issued by then is still delivered, so the first blanked
    # sample is the first one read after the detection.
    lost = [time for time, mask in timeline.get("LOCKED", [])
            if time >= down[0] and not mask >> board & 1]
    detected = down[0]
    if lost and lost[0] - down[0] <= LOSS_DETECT_PS:
        detected = lost[0]
    else:
        failures.append("board %d not declared lost within %d ns of its power loss" %
                        (board, LOSS_DETECT_PS // 1000))
    first = math.ceil(epoch.sample_at(detected)) - ALIGN_LATENCY
    last = int(epoch.sample_at(relocked[0])) - ALIGN_LATENCY
    must = hops_touching(first, last - 2 * BLANK_MARGIN)
    may = hops_touching(first - 2 * BLANK_MARGIN, last + BLANK_MARGIN)
    figures["blank_window"] = [first, last]
    flagged = []
    for hop, line in epoch.lines.items():
        blank = line.flags >> board & 1
        if blank:
            flagged.append(hop)
        if hop in must and not blank:
            failures.append("hop %d lacks the blank flag of board %d" % (hop, board))
        if hop not in may and blank:
            failures.append("hop %d carries the blank flag of board %d outside the loss" % (hop, board))
        # An entry with a bad CRC reads as invalid, so it blanks its board as well
        others = line.flags & 0xF & ~(1 << board)
        if others & ~(line.flags >> 4):
            failures.append("hop %d blanks another board, flags 0x%04x" % (hop, line.flags))
    figures["blank_hops"] = [min(flagged), max(flagged)] if flagged else []


def rises(records, board, after_ps):
    """Times after after_ps at which bit board of a mask record goes high."""
    times = []
    previous = None
    for time_ps, mask in records:
        bit = mask >> board & 1
        if bit and previous == 0 and time_ps > after_ps:
            times.append(time_ps)
        previous = bit
    return times


def check_link_loss(case, timeline, epoch, failures, figures):
    """Tag loss and forced relock with the link clock running."""
    if "link_loss" not in case:
        return
    spec = case["link_loss"]
    settled = [time for time, mask in timeline.get("LOCKED", []) if mask == 0xF]
    if not settled:
        failures.append("the four boards never locked")
        return
    start_ps = settled[0]
    invalid = {}
    for time_ps, n, board, invalid_mask, _ in timeline.get("ALIGN", []):
        if epoch.start_ps <= time_ps < epoch.end_ps and time_ps > start_ps:
            invalid.setdefault(board, {})[n] = invalid_mask
    if "PROBE" not in timeline:
        failures.append("no alignment probe for the link loss checks")
        return

    # Where each loss is specified
    causes = {}
    badtag = [r for r in timeline.get("BADTAG", []) if r[0] == spec["bad_tag_board"]]
    if len(badtag) != 1 or badtag[0][2] != spec["bad_tag_sample"] or badtag[0][3] != 4:
        failures.append("board %d did not send four bad tags from sample %d: %s" %
                        (spec["bad_tag_board"], spec["bad_tag_sample"], badtag))
        return
    causes[spec["bad_tag_board"]] = ("bad tags", badtag[0][1], spec["bad_tag_sample"])
    forced = rises(timeline.get("FORCE", []), spec["forced_board"], start_ps)
    if len(forced) != 1:
        failures.append("board %d forced %d times through link control" % (spec["forced_board"], len(forced)))
        return
    causes[spec["forced_board"]] = ("forced", forced[0], None)

    entries = []
    first_hops = {}
    for board, (kind, cause_ps, sample) in sorted(causes.items()):
        entry = {"board": board, "cause": kind, "cause_ns": cause_ps / 1000.0}
        entries.append(entry)
        lost = rises(timeline.get("LOST", []), board, start_ps)
        if len(lost) != 1:
            failures.append("board %d declared lost %d times after start-up" % (board, len(lost)))
            continue
        entry["lost_ns"] = lost[0] / 1000.0
        locked = [time for time in rises(timeline.get("LOCKED", []), board, lost[0])]
        if not locked:
            failures.append("board %d never relocked" % board)
            continue
        relock_ms = (locked[0] - lost[0]) / 1.0e9
        entry["relock_ms"] = round(relock_ms, 3)
        if relock_ms > RELOCK_LIMIT_MS:
            failures.append("board %d relocked %.3f ms after its loss, limit %.0f ms" %
                            (board, relock_ms, RELOCK_LIMIT_MS))
        scans = [r for r in timeline.get("SCAN", []) if r[0] == board and lost[0] < r[1] < locked[0]]
        entry["scan"] = [[r[2], r[3]] for r in scans]
        if len(scans) != 1 or scans[0][2] != 128 or scans[0][3] != 1280:
            failures.append("board %d relock without one full tap scan of 128 taps at 1280 cycles: %s" %
                            (board, entry["scan"]))

        # The reader blanks the whole board from the loss to the relock
        samples = invalid.get(board, {})
        after = sorted(n for n in samples if epoch.sample_time(n + ALIGN_LATENCY) > cause_ps - LOSS_DETECT_PS)
        if not after:
            failures.append("board %d never blanked after its loss" % board)
            continue
        first = after[0]
        lost_at = int(math.floor(epoch.sample_at(lost[0]))) - ALIGN_LATENCY
        relocked_at = int(math.floor(epoch.sample_at(locked[0]))) - ALIGN_LATENCY
        entry["first_invalid_sample"] = first
        entry["last_invalid_sample"] = after[-1]
        whole = [n for n in range(lost_at + 2, relocked_at - 1) if samples.get(n) != 0xFFFFFFFF]
        if whole:
            failures.append("board %d not blanked whole on samples %s while lost" % (board, whole[:5]))
        if after[-1] > relocked_at + 2:
            failures.append("board %d still blanked at sample %d after its relock at %d" %
                            (board, after[-1], relocked_at))
        if kind == "bad tags":
            # Lost once the fourth bad tag has been read, and the bad-tag
            # samples themselves fail their tag check. The complete pointer
            # steps through a whole turn after the bad counters, so a few
            # samples just before them read as unwritten.
            if first < sample - BAD_TAG_MARGIN:
                failures.append("board %d blanked from sample %d, bad tags from %d" % (board, first, sample))
            if not sample + 3 <= lost_at <= sample + 4:
                failures.append("board %d lost while sample %d was read, fourth bad tag is sample %d" %
                                (board, lost_at, sample + 3))
            if any(samples.get(n) != 0xFFFFFFFF for n in range(sample, sample + 4)):
                failures.append("board %d bad-tag samples %d to %d not blanked" % (board, sample, sample + 3))
            specified = sample // 64
        else:
            if lost[0] - cause_ps > LOSS_DETECT_PS:
                failures.append("board %d lost %d ns after its forced relock" %
                                (board, (lost[0] - cause_ps) // 1000))
            if not lost_at - 1 <= first <= lost_at + 1:
                failures.append("board %d first blanked sample %d, lost while sample %d was read" %
                                (board, first, lost_at))
            specified = lost_at // 64
        entry["specified_hop"] = specified

        flagged = sorted(h for h, line in epoch.lines.items() if line.flags >> board & 1)
        entry["flagged_hops"] = [flagged[0], flagged[-1]] if flagged else []
        first_hops[board] = flagged[0] if flagged else None
        if not flagged or flagged[0] != specified:
            failures.append("board %d flagged from hop %s, loss specified in hop %d" %
                            (board, flagged[0] if flagged else None, specified))
        last_blank_hop = after[-1] // 64 + 5
        late = [h for h in flagged if h > last_blank_hop]
        if late:
            failures.append("board %d flagged on hops %s after its relock" % (board, late[:5]))
        if not any(h > last_blank_hop for h in epoch.lines):
            failures.append("no line of board %d after its relock" % board)

    # No blanking outside the losses
    for board in range(4):
        if board in causes and "first_invalid_sample" not in [e for e in entries if e["board"] == board][0]:
            continue
        window = []
        for entry in entries:
            if entry["board"] == board:
                first = entry["first_invalid_sample"]
                if entry["cause"] == "bad tags":
                    first = max(first, spec["bad_tag_sample"] - BAD_TAG_MARGIN)
                window = [first, entry["last_invalid_sample"]]
        stray = [n for n in invalid.get(board, {}) if not window or not window[0] <= n <= window[1]]
        if stray:
            failures.append("board %d blanked on samples %s outside its loss" % (board, sorted(stray)[:5]))

    hop_bad = first_hops.get(spec["bad_tag_board"])
    hop_forced = first_hops.get(spec["forced_board"])
    if hop_bad is not None and hop_forced is not None and \
            hop_forced - hop_bad != spec.get("forced_hops_after", 1):
        failures.append("forced relock flags from hop %d, %d hops after the tag loss, case names %d" %
                        (hop_forced, hop_forced - hop_bad, spec.get("forced_hops_after", 1)))

    # Nothing else resets: relock counts of the other boards and the
    # Ethernet frame counts run on through both losses
    counts = [r for r in timeline.get("COUNTS", []) if r[0] >= start_ps]
    if len(counts) < 2:
        failures.append("no relock and frame counts logged around the losses")
    else:
        for board in range(4):
            values = [r[1 + board] for r in counts]
            step = 1 if board in causes else 0
            if values[-1] - values[0] != step or values != sorted(values):
                failures.append("board %d relock count went %s, expected a rise of %d" %
                                (board, sorted(set(values)), step))
        received = [r[5] for r in counts]
        if any((b - a) & 0xFFFF >= 0x8000 for a, b in zip(received, received[1:])):
            failures.append("receive frame count fell during the link losses: %s" % received)
        figures["frames_received_at_counts"] = received
    for domain in ("proc", "eth_rx", "eth_tx", "phy"):
        windows = [w for w in domain_records(timeline).get(domain, []) if w[0] > start_ps]
        if windows:
            failures.append("%s reset at %d ns during the link loss case" % (domain, windows[0][0] // 1000))

    # Frame in the first cycle after each link reset
    for board in spec.get("access", []):
        records = [r for r in timeline.get("LINKACCESS", []) if r[0] == board]
        if len(records) != 1:
            failures.append("board %d: %d first-cycle link accesses, expected 1" % (board, len(records)))
            continue
        _, release_ps, first_write, lane0, lane1, lane2, lane3, wrong, expected_write = records[0]
        entry = [e for e in entries if e["board"] == board]
        if entry:
            entry[0]["access"] = {"release_ns": release_ps / 1000.0, "first_write_cycle": first_write,
                                  "writes": [lane0, lane1, lane2, lane3], "wrong": wrong}
        releases = [w[1] for w in domain_records(timeline).get("link%d" % board, [])
                    if w[0] > start_ps and w[1] is not None]
        if release_ps not in releases:
            failures.append("board %d first-cycle access at %d ps, link reset released at %s" %
                            (board, release_ps, releases))
        if (first_write, lane0, lane1, lane2, lane3, wrong) != (expected_write, 8, 8, 0, 0, 0):
            failures.append("board %d first-cycle access: first write in cycle %d (expected %d), "
                            "writes %s, %d wrong" % (board, first_write, expected_write,
                                                     [lane0, lane1, lane2, lane3], wrong))
    figures["link_loss"] = entries


def check_bit_error(timeline, epoch, failures, figures):
    """CRC flag on exactly the lines whose frames hold the corrupted sample."""
    for board, time_ps, sample, character in timeline.get("BITERR", []):
        figures.setdefault("bit_errors", []).append([board, sample, character])
        if sample < 0 or character < 1:
            failures.append("bit error of board %d hit sample %d character %d, no CRC case" %
                            (board, sample, character))
            continue
        expected = hops_touching(sample, sample)
        for hop, line in epoch.lines.items():
            flag = line.flags >> (4 + board) & 1
            if flag != (hop in expected):
                failures.append("hop %d CRC flag of board %d is %d, sample %d" %
                                (hop, board, flag, sample))
    if "BITERR" not in timeline:
        for hop, line in epoch.lines.items():
            if line.flags & 0xF0:
                failures.append("hop %d has a CRC flag without a bit error" % hop)
                break


def check_bearings(case, epoch, failures, figures):
    for target in case["targets"]:
        if not target.get("locate"):
            continue
        line = epoch.lines.get(target["hop"])
        if line is None:
            failures.append("no line for the target at hop %d" % target["hop"])
            continue
        estimate, _ = evaluate.bearing(line.powers)
        error = (estimate - target["bearing"]) / tables.BEAM_SPACING
        figures.setdefault("bearing_errors", []).append([target["hop"], round(error, 3)])
        if abs(error) > 0.25:
            failures.append("target at hop %d located %.3f beam spacings off" % (target["hop"], error))


# ============================================================================
# ARP, ICMP, flash, MDIO, external ping, power and complex bins
# ============================================================================

MDIO_BIT_NS = 400
SEQUENCER_REGISTER = 20
PING_SEEN_CYCLES_NS = 40
STRONG_POWER = 1 << 30
HOST_STEPS = ("arp", "icmp", "mdio", "flash_read_id", "flash_read", "flash_status", "flash_program")


def check_host_interfaces(case, out_dir, frames, replies, timeline, pairs, failures, figures):
    path = os.path.join(out_dir, "expected_host.json")
    host_steps = [step for step in case.get("steps", []) if step["do"] in HOST_STEPS]
    if not os.path.exists(path):
        if host_steps:
            failures.append("expected_host.json missing")
        expected = {"network": [], "mdio": []}
    else:
        with open(path) as handle:
            expected = json.load(handle)
    check_network(expected["network"], frames, failures, figures)
    check_mdio(expected["mdio"], out_dir, timeline, failures, figures)
    check_labelled_replies(out_dir, replies, figures)
    if "ping_edges_ns" in case:
        check_ping_edges(case, timeline, pairs[-1][0], failures, figures)
    if case.get("check_power"):
        check_power(pairs, failures, figures)
    if "selection_changes" in case:
        check_complex_bins(case, pairs, failures, figures)


def check_network(expected, frames, failures, figures):
    """ARP and ICMP echo replies against the requests that the host sent."""
    arp = [hostnet.parse_arp(frame) for _, frame in frames if hostnet.parse_frame(frame)[0] == "arp"]
    icmp = [hostnet.parse_icmp(frame) for _, frame in frames if hostnet.parse_frame(frame)[0] == "icmp"]
    asked_arp = [item for item in expected if item["kind"] == "arp"]
    answered_arp = [item for item in asked_arp if item["answered"]]
    if len(arp) != len(answered_arp):
        failures.append("%d ARP replies, %d requests for the head's address" %
                        (len(arp), len(answered_arp)))
    for reply in arp:
        wrong = []
        if (reply["htype"], reply["ptype"], reply["hlen"], reply["plen"]) != (1, 0x0800, 6, 4):
            wrong.append("hardware or protocol type")
        if reply["operation"] != 2:
            wrong.append("operation %d" % reply["operation"])
        if reply["sha"] != hostnet.HEAD_MAC or reply["src_mac"] != hostnet.HEAD_MAC:
            wrong.append("sender MAC")
        if reply["spa"] != hostnet.HEAD_IP:
            wrong.append("sender IP %s" % list(reply["spa"]))
        if reply["tha"] != hostnet.HOST_MAC or reply["dst_mac"] != hostnet.HOST_MAC:
            wrong.append("target MAC")
        if reply["tpa"] != hostnet.HOST_IP:
            wrong.append("target IP")
        if wrong:
            failures.append("ARP reply wrong: %s" % ", ".join(wrong))

    asked_icmp = [item for item in expected if item["kind"] == "icmp"]
    by_sequence = {}
    for reply in icmp:
        by_sequence.setdefault(reply["sequence"], []).append(reply)
    payload_bytes = 0
    for item in asked_icmp:
        got = by_sequence.pop(item["sequence"], [])
        if len(got) != (1 if item["answered"] else 0):
            failures.append("ICMP echo %d answered %d times, expected %d" %
                            (item["sequence"], len(got), 1 if item["answered"] else 0))
            continue
        for reply in got:
            wrong = []
            if (reply["type"], reply["code"]) != (0, 0):
                wrong.append("type %d code %d" % (reply["type"], reply["code"]))
            if reply["identifier"] != item["identifier"]:
                wrong.append("identifier")
            if reply["payload"] != bytes.fromhex(item["payload"]):
                wrong.append("payload of %d bytes differs, sent %d" %
                             (len(reply["payload"]), len(item["payload"]) // 2))
            if not reply["ip_checksum_ok"]:
                wrong.append("IP checksum")
            if not reply["icmp_checksum_ok"]:
                wrong.append("ICMP checksum")
            if reply["src_ip"] != hostnet.HEAD_IP or reply["dst_ip"] != hostnet.HOST_IP:
                wrong.append("addresses")
            if reply["dst_mac"] != hostnet.HOST_MAC or reply["src_mac"] != hostnet.HEAD_MAC:
                wrong.append("MAC addresses")
            if reply["ttl"] != 64 or reply["flags"] != 2:
                wrong.append("TTL %d flags %d" % (reply["ttl"], reply["flags"]))
            if wrong:
                failures.append("ICMP echo reply %d wrong: %s" % (item["sequence"], ", ".join(wrong)))
            payload_bytes += len(reply["payload"])
    if by_sequence:
        failures.append("ICMP replies to unknown requests %s" % sorted(by_sequence))
    if expected:
        figures["arp_replies"] = len(arp)
        figures["arp_requests"] = len(asked_arp)
        figures["icmp_replies"] = len(icmp)
        figures["icmp_requests"] = len(asked_icmp)
        figures["icmp_payload_bytes"] = payload_bytes


def read_mdio_log(path):
    transactions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise ValueError("unparsed MDIO log line: %r" % line)
            start, end, phy, register, write, data = (int(field) for field in fields)
            transactions.append({"start": start, "end": end, "phy": phy, "register": register,
                                 "write": bool(write), "data": data})
    return transactions


def check_mdio(expected, out_dir, timeline, failures, figures):
    """Host MDIO frames on the wire, and their order against the sequencer."""
    if not expected:
        return
    transactions = read_mdio_log(os.path.join(out_dir, "mdio.txt"))
    host = [item for item in transactions if item["register"] != SEQUENCER_REGISTER]
    sequencer = [item for item in transactions if item["register"] == SEQUENCER_REGISTER]
    issued = [record[0] for record in timeline.get("MDIOGO", [])]
    if len(host) != len(expected) or len(issued) != len(expected):
        failures.append("%d host MDIO frames and %d commands for %d requested" %
                        (len(host), len(issued), len(expected)))
        return
    waited = 0
    for index, (frame, item, go) in enumerate(zip(host, expected, issued)):
        if (frame["phy"], frame["register"], frame["write"], frame["data"]) != \
                (item["phy"], item["register"], item["write"], item["data"]):
            failures.append("MDIO command %d: PHY %d register %d write %d data 0x%04x, "
                            "expected PHY %d register %d write %d data 0x%04x" %
                            (index, frame["phy"], frame["register"], frame["write"], frame["data"],
                             item["phy"], item["register"], item["write"], item["data"]))
        if frame["start"] < go:
            failures.append("MDIO command %d on the wire before it was issued" % index)
        running = [seq for seq in sequencer if seq["start"] - 32 * MDIO_BIT_NS * 1000 <= go <= seq["end"]]
        if running:
            waited += 1
            # The host frame's preamble must start after the sequencer frame ends
            if frame["start"] - 32 * MDIO_BIT_NS * 1000 < running[0]["end"] - MDIO_BIT_NS * 1000:
                failures.append("MDIO command %d overlapped a sequencer frame" % index)
        elif item["during_sequencer"]:
            failures.append("MDIO command %d was meant to meet a sequencer frame and did not" % index)
    disabled = [time for time, on in timeline.get("ENABLE", []) if on == 0 and time > 2000000]
    if disabled:
        failures.append("traffic disabled at %d ns during host MDIO access" % (disabled[0] // 1000))
    figures["mdio_host_frames"] = len(host)
    figures["mdio_sequencer_frames"] = len(sequencer)
    figures["mdio_waited_for_sequencer"] = waited


def check_labelled_replies(out_dir, replies, figures):
    """Counts of flash and MDIO read-backs, which check_replies has compared."""
    with open(os.path.join(out_dir, "expected_replies.json")) as handle:
        expected = json.load(handle)
    answered = {reply["sequence"] for reply in replies}
    for item in expected:
        if "check" in item and item["sequence"] in answered:
            key = "%s_replies" % item["check"]
            figures[key] = figures.get(key, 0) + 1


def check_ping_edges(case, timeline, epoch, failures, figures):
    """Each edge after the tables are valid starts one ping at the next hop boundary."""
    edges = [record[0] for record in timeline.get("PINGSYNC", [])]
    # The ODDRX1F model passes zero-width glitches at the falling clock edges
    # at both ends of the pulse, so rising edges within 1 us are one trigger
    triggers = []
    for record in timeline.get("TRIGGER", []):
        if not triggers or record[0] - triggers[-1] > 1000000:
            triggers.append(record[0])
    if len(edges) != len(case["ping_edges_ns"]):
        failures.append("%d ping sync edges driven, case names %d" %
                        (len(edges), len(case["ping_edges_ns"])))
        return
    ping_hops = sorted(hop for hop, line in epoch.lines.items() if line.flags & FLAG_PING)
    valid_hop = min([hop for hop, line in epoch.lines.items() if line.table_id >= 1], default=None)
    if valid_hop is None:
        failures.append("no committed line for the ping check")
        return
    # Pings are permitted once the line of the first commit has left, two to
    # three hops later, so edges are placed well clear of that window
    permitted_ps = epoch.sample_time(64 * (valid_hop + 4) + ALIGN_LATENCY)
    expected_hops = []
    margins = []
    offsets = []
    dropped = 0
    for edge in edges:
        if edge < epoch.sample_time(64 * valid_hop):
            dropped += 1
            continue
        if edge < permitted_ps:
            failures.append("ping edge at %d ns too close to the first commit to judge" % (edge // 1000))
            continue
        seen = epoch.sample_at(edge + PING_SEEN_CYCLES_NS * 1000) - ALIGN_LATENCY
        expected_hops.append(int(seen // 64) + 1)
        margins.append(min(seen % 64, 64 - seen % 64) * SAMPLE_PERIOD_PS / 1.0e6)
    trigger_hops = []
    for trigger in triggers:
        position = epoch.sample_at(trigger) - ALIGN_LATENCY
        hop = int(round(position / 64))
        trigger_hops.append(hop)
        offsets.append(position - 64 * hop)
        if abs(position - 64 * hop) > 2:
            failures.append("trigger at %d ns is %.1f samples from a hop boundary" %
                            (trigger // 1000, position - 64 * hop))
    if trigger_hops != expected_hops:
        failures.append("triggers at hops %s, edges call for %s" % (trigger_hops, expected_hops))
    flagged = [hop for hop in ping_hops if min(epoch.lines) <= hop <= max(epoch.lines)]
    if flagged != [hop for hop in expected_hops if hop in epoch.lines]:
        failures.append("ping flags on hops %s, edges call for %s" % (flagged, expected_hops))
    figures["ping_edges"] = len(edges)
    figures["ping_edges_dropped"] = dropped
    figures["ping_hops"] = expected_hops
    figures["ping_edge_boundary_margin_us"] = round(min(margins, default=0.0), 2)
    figures["trigger_offset_samples"] = [round(offset, 3) for offset in offsets]


def check_power(pairs, failures, figures):
    """Largest power words and saturation flags against the model."""
    dut_words = [max(line.powers) for epoch, _ in pairs for line in epoch.lines.values()]
    model_words = [max(line.powers) for _, lines in pairs for line in lines.values()]
    dut_saturated = sum(1 for epoch, _ in pairs for line in epoch.lines.values()
                        if line.flags & datagram.FLAG_POWER_SAT)
    model_saturated = sum(1 for epoch, lines in pairs for hop, line in lines.items()
                          if hop in epoch.lines and line.flags & datagram.FLAG_POWER_SAT)
    figures["largest_power_word"] = int(max(dut_words, default=0))
    figures["largest_model_word"] = int(max(model_words, default=0))
    figures["saturated_lines"] = dut_saturated
    figures["model_saturated_lines"] = model_saturated
    if dut_saturated != model_saturated:
        failures.append("%d lines carry the saturation flag, model %d" % (dut_saturated, model_saturated))
    if max(dut_words, default=0) < STRONG_POWER:
        failures.append("largest power word %d is below 2^30, the drive is not strong" %
                        max(dut_words, default=0))


def check_complex_bins(case, pairs, failures, figures):
    """Complex bins value by value, and the selections in the order written."""
    values = mismatched = 0
    order = []
    for epoch, model_lines in pairs:
        for hop in sorted(epoch.lines):
            line = epoch.lines[hop]
            if not order or order[-1] != tuple(line.selection):
                order.append(tuple(line.selection))
            if line.flags & FLAG_BLANK_CRC or hop not in model_lines:
                continue
            model = model_lines[hop]
            if len(line.complex_bins) != len(model.complex_bins):
                failures.append("hop %d carries %d complex beams, model %d" %
                                (hop, len(line.complex_bins), len(model.complex_bins)))
                continue
            for beam, (got, want) in enumerate(zip(line.complex_bins, model.complex_bins)):
                for part in range(2):
                    difference = np.asarray(got[part]) != np.asarray(want[part])
                    values += difference.size
                    mismatched += int(difference.sum())
    wanted = [tuple(bitexact.selection_bytes(value))
              for value in [case["selection"]] + case["selection_changes"]]
    if [item for item in order if item in wanted] != wanted:
        failures.append("selections seen in the order %s, written %s" % (order, wanted))
    if values == 0:
        failures.append("no complex bin compared")
    if mismatched:
        failures.append("%d of %d complex values differ from the model" % (mismatched, values))
    figures["complex_values_compared"] = values
    figures["complex_values_mismatched"] = mismatched
    figures["selections_seen"] = [[int(byte) for byte in item] for item in order]
def reset_windows(timeline, domain):
    """Assert and release times of every reset of one domain after start-up."""
    return [tuple(w) for w in domain_records(timeline).get(domain, []) if w[1] is not None]


def check_domain_resets(case, timeline, failures, figures):
    """Each reset alone: its own release, the access after it, no leak, no transfer in reset."""
    hits = {}
    for time_ps, port in timeline.get("VIOLATION", []):
        hits.setdefault(port, []).append(time_ps)
    for port, times in sorted(hits.items()):
        failures.append("%s accepted a transfer in reset at %d ns (%d in all)" %
                        (port, times[0] // 1000, len(times)))
    resets = domain_records(timeline)
    expected = case.get("domain_resets", [])
    settled = [time for time, mask in timeline.get("LOCKED", []) if mask == 0xF]
    start_ps = settled[0] if settled else 0
    figures_resets = []
    relocking = set(case.get("link_loss", {}).get("boards", [])) | {case.get("relock_board")}
    for domain in expected:
        windows = [w for w in resets.get(domain, []) if w[0] > start_ps]
        if not windows:
            failures.append("reset of %s never asserted after start-up" % domain)
            continue
        for assert_ps, release_ps in windows:
            if release_ps is None:
                failures.append("reset of %s asserted at %d ns never released" %
                                (domain, assert_ps // 1000))
                continue
            entry = {"domain": domain, "assert_ns": assert_ps / 1000.0, "release_ns": release_ps / 1000.0}
            # Other domains reset inside the window, beyond what the
            # specification lets this one cause
            allowed = LEAK_ALLOWED.get(domain, ())
            for other, other_windows in resets.items():
                if other == domain or other in allowed or other.startswith("link") and \
                        other[4:].isdigit() and int(other[4:]) in relocking:
                    continue
                for other_assert, _ in other_windows:
                    if assert_ps <= other_assert <= release_ps + LEAK_SLACK_PS:
                        failures.append("reset of %s at %d ns also reset %s at %d ns" %
                                        (domain, assert_ps // 1000, other, other_assert // 1000))
            if domain in ACCESS_DOMAINS:
                accesses = [a for a in timeline.get("ACCESS", []) if a[0] == domain
                            and a[1] >= release_ps]
                if not accesses:
                    failures.append("no access after the %s reset" % domain)
                else:
                    presented = accesses[0][1]
                    entry["access_ns"] = presented / 1000.0
                    if domain == "proc":
                        entry["accepted_ns"] = accesses[0][2] / 1000.0
                    elif domain == "eth_tx":
                        entry["started_cycles"] = accesses[0][2]
                    elif domain == "phy":
                        entry["frame_while_closed_ns"] = accesses[0][2] / 1000.0
                        if not release_ps < accesses[0][2] < presented:
                            failures.append("PHY closed-window frame at %d ns not between the release and "
                                            "the access" % (accesses[0][2] // 1000))
                    elif accesses[0][2] >= 0:
                        entry["frame_in_reset_ns"] = accesses[0][2] / 1000.0
                        if not assert_ps < accesses[0][2] < release_ps:
                            failures.append("receive frame at %d ns not inside the reset" %
                                            (accesses[0][2] // 1000))
                    if presented != release_ps and domain != "phy":
                        failures.append("%s access presented %d ps after the first cycle out of reset" %
                                        (domain, presented - release_ps))
                    if domain == "proc":
                        check_access_reply(case, accesses[0][3], failures, entry)
            figures_resets.append(entry)
    if figures_resets:
        figures["domain_resets"] = figures_resets


def first_frames_after_resets(figures, frames, bad_times):
    """End of the first frame at the PHY after each reset, and cut frames, for the record."""
    for entry in figures.get("domain_resets", []):
        release_ps = entry["release_ns"] * 1000
        after = [time for time, _ in frames if time > release_ps]
        if after:
            entry["first_frame_end_ns"] = after[0] / 1000.0
        entry["cut_frames"] = len([time for time in bad_times
                                   if entry["assert_ns"] * 1000 <= time <= release_ps + 20000000])


LEAK_ALLOWED = {"proc": ("phy", "link0", "link1", "link2", "link3"), "phy": ()}
LEAK_SLACK_PS = 50000000
ACCESS_DOMAINS = ("proc", "eth_rx", "eth_tx", "phy")


def check_receive_counts(out_dir, frames, replies, timeline, failures, figures):
    """Frame count steps read by the host, and the frame offered after a transmit reset."""
    # A missing file is already a failure of check_host_interfaces
    path = os.path.join(out_dir, "expected_host.json")
    if not os.path.isfile(path):
        return
    with open(path) as handle:
        expected = json.load(handle)
    by_sequence = {reply["sequence"]: reply for reply in replies}
    for step in expected.get("frame_counts", []):
        got = [by_sequence.get(step[key]) for key in ("before", "after")]
        if None in got or not all(reply["operations"] for reply in got):
            failures.append("frame counts not read back around request %d" % step["after"])
            continue
        before, after = (reply["operations"][0][3] for reply in got)
        received = ((after >> 16) - (before >> 16)) & 0xFFFF
        dropped = ((after & 0xFFFF) - (before & 0xFFFF)) & 0xFFFF
        figures.setdefault("frame_counts", []).append(
            {"received": received, "dropped": dropped,
             "sent_received": step["received"], "sent_dropped": step["dropped"]})
        if (received, dropped) != (step["received"], step["dropped"]):
            failures.append("frame counts rose by %d received and %d dropped, %d and %d sent" %
                            (received, dropped, step["received"], step["dropped"]))
    if expected.get("tx_access"):
        copies = sum(1 for _, frame in frames if frame.hex() == expected["tx_access"])
        figures["tx_access_frames"] = copies
        if copies != 1:
            failures.append("frame offered after the transmit reset captured %d times" % copies)
    peaks = [record[1] for record in timeline.get("RXPEAK", [])]
    if peaks:
        figures["rx_fifo_peak_bytes"] = max(peaks)
    gaps = [record[1] for record in timeline.get("RXGAP", [])]
    if gaps:
        figures["rx_gap_min_cycles"] = min(gaps)
    for record in timeline.get("MDIOFIRST", []):
        figures["mdio_first_after_settle_cycles"] = record[1]


def domain_records(timeline):
    resets = {}
    for fields in timeline.get("DRESET", []):
        domain, time_ps, asserted = fields
        windows = resets.setdefault(domain, [])
        if asserted:
            if not windows or windows[-1][1] is not None:
                windows.append([time_ps, None])
        elif windows and windows[-1][1] is None:
            windows[-1][1] = time_ps
    return resets


def check_access_reply(case, reply_hex, failures, entry):
    reply = hostnet.parse_reply(bytes.fromhex(reply_hex)) if reply_hex != "-" else None
    wanted = case.get("proc_access_status", 2)
    if reply is None:
        failures.append("no reply to the request after the processing reset")
        return
    entry["access_status"] = reply["status"]
    if reply["status"] != wanted:
        failures.append("request after the processing reset answered with status %d, expected %d" %
                        (reply["status"], wanted))


def describe(expected, got):
    parts = []
    for name in ("hop", "ping", "range", "table_id", "flags", "b0", "nb", "selection"):
        if getattr(expected, name) != getattr(got, name):
            parts.append("%s %r != %r" % (name, getattr(got, name), getattr(expected, name)))
    powers = np.asarray(expected.powers) != np.asarray(got.powers)
    if powers.any():
        beam = int(np.argmax(powers))
        parts.append("%d powers differ, first beam %d: %d != %d" %
                     (int(powers.sum()), beam, int(got.powers[beam]), int(expected.powers[beam])))
    if not parts:
        parts.append("complex bins differ")
    return "; ".join(parts)


# ============================================================================
# Flash engine and settings load
# ============================================================================

FLASH_STEPS = ("flash_command", "flash_page", "flash_poll", "flash_loading", "settings_write",
               "flash_repeat", "flash_reorder", "oversize", "power_cycle", "reset_in_load", "table_check",
               "identity_reads")
FLASH_WRITES = (0x02, 0x20, 0xD8)
FLASH_READ = 0x03
FLASH_POLL = 0x05
FLASH_RESET_CYCLES = 3
CLOCK_PS = 10000
LOAD_FIELDS = 0x1F0000
# Typical page program time of the flash model with TIME_DIVIDE 1000
FLASH_PAGE_PS = 700000000 // 1000


def check_flash(case, out_dir, timeline, frames, replies, failures, figures):
    """Flash pins, engine commands and settings loads against what the requests call for."""
    path = os.path.join(out_dir, "expected_flash.json")
    if not os.path.isfile(path):
        if any(step["do"] in FLASH_STEPS for step in case.get("steps", [])) or "flash" in case:
            failures.append("expected_flash.json missing")
        return
    # The netlist view has no flash model and none of the probes
    if "PROBE" not in timeline:
        return
    with open(path) as handle:
        expected = json.load(handle)
    operations = timeline.get("FLASHOP", [])
    commands = timeline.get("FLASHCMD", [])
    loads = timeline.get("LOAD", [])
    if not loads:
        failures.append("no settings load seen")
        return

    # Erases and programs at the pins, in order, against the accepted commands
    written = [[command, address] for _, _, command, address, _, ignored, _ in operations
               if command in FLASH_WRITES and not ignored]
    written = [[command, address - address % (4096 if command == 0x20 else 65536 if command == 0xD8 else 256)]
               for command, address in written]
    if written != expected["operations"]:
        failures.append("erases and programs at the flash pins %s, the requests call for %s" %
                        (flash_list(written), flash_list(expected["operations"])))
    figures["flash_erases"] = sum(1 for command, _ in written if command != 0x02)
    figures["flash_programs"] = sum(1 for command, _ in written if command == 0x02)

    # Every transaction lies inside an accepted command or a load
    windows = [(accepted, done) for accepted, done, _, _, _ in commands]
    windows += [(start, end) for start, end, _ in loads]
    resets = [record[0] for record in timeline.get("RESET", []) if record[1] == 1]
    stray = [start for start, *_ in operations
             if not any(first <= start <= last + CLOCK_PS for first, last in windows)]
    if stray:
        failures.append("%d flash transactions outside every command and load, first at %d ns" %
                        (len(stray), stray[0] // 1000))

    # Loads: outcome, the flash idle before the first read, and a poll first
    outcomes = [status & LOAD_FIELDS for _, _, status in loads]
    if outcomes != expected["loads"]:
        failures.append("settings loads ended with status bits 20:16 of %s, the flash images call for %s" %
                        (["0x%02x" % (word >> 16) for word in outcomes],
                         ["0x%02x" % (word >> 16) for word in expected["loads"]]))
    entries = []
    for start, end, status in loads:
        inside = [op for op in operations if start <= op[0] <= end]
        restarts = [time for time in resets if start < time < end]
        begin = max([start] + restarts)
        after = [op for op in inside if op[0] >= begin]
        entry = {"start_ns": start / 1000.0, "end_ns": end / 1000.0, "load_us": round((end - begin) / 1.0e6, 1),
                 "status": "0x%08x" % status, "restarts": len(restarts)}
        if not after or after[0][2] != FLASH_POLL:
            failures.append("settings load at %d ns does not start with a status poll" % (begin // 1000))
        releases = [record[0] for record in timeline.get("FLASHRELEASE", [])]
        busy_end = max([flash_idle(op, releases) for op in operations if op[0] < begin and op[6] != -1] + [0])
        reads = [op for op in after if op[2] == FLASH_READ]
        if reads and busy_end > 0:
            entry["first_read_after_idle_ns"] = (reads[0][0] - busy_end) / 1000.0
        if reads:
            if reads[0][0] < busy_end:
                failures.append("settings load read the flash at %d ns, %d ns before write-in-progress cleared" %
                                (reads[0][0] // 1000, (busy_end - reads[0][0]) // 1000))
        if status & 0x1 or status & (1 << 16):
            failures.append("settings load ended at %d ns with the busy or load bit still set" % (end // 1000))
        # No ping may start before the load has ended
        early = [record[0] for record in timeline.get("TRIGGER", []) if begin <= record[0] < end]
        if early:
            failures.append("ping trigger at %d ns during the settings load" % (early[0] // 1000))
        later = [record[0] for record in timeline.get("TRIGGER", []) if record[0] >= end
                 and not any(end < time <= record[0] for time in resets)]
        if later:
            entry["first_ping_ns"] = later[0] / 1000.0
            entry["first_ping_after_load_us"] = round((later[0] - end) / 1.0e6, 1)
        entries.append(entry)
    figures["settings_loads"] = entries

    # With no valid copy the head sends no line until the host enables them.
    # The enabling request is sent once the reply before it has arrived, and
    # its own reply may follow the first line.
    line_times = [time for time, frame in frames if hostnet.parse_frame(frame)[0] == "line"]
    reply_times = {}
    for time, frame in frames:
        kind, fields = hostnet.parse_frame(frame)
        if kind == "reply":
            reply_times.setdefault(hostnet.parse_reply(fields["payload"])["sequence"], time)
    for start, end, status in loads:
        if not status & (1 << 17):
            continue
        following = [time for time in resets if time > end]
        until = following[0] if following else 1 << 62
        enabled = sorted(reply_times[(sequence - 1) & 0xFFFF] for sequence in expected["enables"]
                         if (sequence - 1) & 0xFFFF in reply_times
                         and end < reply_times[(sequence - 1) & 0xFFFF] < until)
        early = [time for time in line_times if end <= time < until and (not enabled or time < enabled[0])]
        if early:
            failures.append("line at %d ns after a load without a valid copy, before the host enabled lines" %
                            (early[0] // 1000))

    # Chip select released within three cycles of every processing reset
    cycles = [record[1] for record in timeline.get("FLASHRESET", [])]
    figures["flash_cs_cycles_after_reset"] = cycles
    if any(count > FLASH_RESET_CYCLES for count in cycles):
        failures.append("flash_cs_n high %d cycles after a processing reset, at most %d" %
                        (max(cycles), FLASH_RESET_CYCLES))

    # Delayed and repeated copies of requests
    by_sequence = {}
    for reply in replies:
        by_sequence.setdefault(reply["sequence"], []).append(reply)
    for sequence in expected["stale"]:
        got = by_sequence.get(sequence, [])
        if len(got) != 2 or got[1]["status"] != 1 or got[1]["operations"]:
            failures.append("delayed copy of request %d not answered as stale: %s" %
                            (sequence, [(reply["status"], len(reply["operations"])) for reply in got]))
    for sequence in expected["repeats"]:
        got = by_sequence.get(sequence, [])
        if len(got) != 2 or got[0] != got[1]:
            failures.append("repeat of request %d not answered with the stored reply" % sequence)

    # Engine cycles per page, from acceptance to busy clear
    pages = [(done - accepted) // CLOCK_PS for accepted, done, code, _, result in commands
             if code == 3 and result == 1]
    shifts = [(end - start) // CLOCK_PS for start, end, command, _, _, ignored, _ in operations
              if command == 0x02 and not ignored]
    if pages:
        figures["page_cycles"] = [min(pages), max(pages)]
        figures["page_engine_cycles"] = [min(pages) - FLASH_PAGE_PS // CLOCK_PS,
                                         max(pages) - FLASH_PAGE_PS // CLOCK_PS]
    if shifts:
        figures["page_shift_cycles"] = [min(shifts), max(shifts)]
    figures["flash_results"] = sorted({result for *_, result in commands})


def flash_idle(operation, releases):
    """Time write-in-progress cleared after an erase or program, at its release when held."""
    if operation[6] >= 0:
        return operation[6]
    later = [time for time in releases if time >= operation[1]]
    return later[0] if later else 1 << 62


def flash_list(items):
    return ", ".join("%02Xh 0x%06x" % (command, address) for command, address in items[:8]) + \
        (" and %d more" % (len(items) - 8) if len(items) > 8 else "")


def report(out_dir, failures, figures):
    with open(os.path.join(out_dir, "result.json"), "w") as handle:
        json.dump({"failures": failures, "figures": figures}, handle, indent=1)
    for failure in failures:
        print("FAIL: " + failure)
    print("figures: %s" % json.dumps(figures))
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
