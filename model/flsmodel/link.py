# ============================================================================
# link.py
# Front-end link: 8b/10b, frames, boards and receiver
# ============================================================================
#
# Code groups are 10-bit integers with bit 0 = a, the first bit on the wire,
# and bit 9 = j. Times are in nanoseconds from the processing reset, at which
# reference edge 0 leaves the FPGA. Reference edge r belongs to sample
# period r // 4 at cycle 10 (r % 4).

import dataclasses
import math

import numpy as np

from . import bitexact as bx

# ----------------------------------------------------------------------------
# Link sizes and timing
# ----------------------------------------------------------------------------

LANES            = 4
ELEMS_PER_LANE   = 8
ELEMS_PER_BOARD  = 32
FRAME_CHARS      = 16
CHAR_BITS        = 10
FRAME_BITS       = FRAME_CHARS * CHAR_BITS
SAMPLE_NS        = 400.0
REF_NS           = 100.0
BIT_NS           = SAMPLE_NS / FRAME_BITS
CLOCK_NS         = 10.0
SYNC_PERIOD      = 256
ALIGN_LATENCY    = 16
BUFFER_DEPTH     = 32

WATCHDOG_NS      = 32 * CLOCK_NS
BAD_FRAME_LIMIT  = 4
BAD_TAG_LIMIT    = 4
TAPS             = 128
TAP_FRAMES       = 32
TAP_SCAN_NS      = TAPS * TAP_FRAMES * SAMPLE_NS
FRAME_LOCK_NS    = 10.0e3
CHECK_SAMPLES    = 16
RELOCK_LIMIT_NS  = 10.0e6
REFERENCE_CYCLES = 2
POINTER_CYCLES   = 23
READ_LEAD        = 7
READ_REACH_NS    = (REFERENCE_CYCLES + POINTER_CYCLES + READ_LEAD) * CLOCK_NS + BIT_NS
LOSS_SEEN_NS     = 3 * CLOCK_NS

# ----------------------------------------------------------------------------
# 8b/10b code tables
# ----------------------------------------------------------------------------

# 5b/6b sub-blocks as abcdei strings for RD-, with the RD+ form where it differs
_SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", None),
    ("110101", "001010"), ("101001", None),     ("011001", None),     ("111000", "000111"),
    ("111001", "000110"), ("100101", None),     ("010101", None),     ("110100", None),
    ("001101", None),     ("101100", None),     ("011100", None),     ("010111", "101000"),
    ("011011", "100100"), ("100011", None),     ("010011", None),     ("110010", None),
    ("001011", None),     ("101010", None),     ("011010", None),     ("111010", "000101"),
    ("110011", "001100"), ("100110", None),     ("010110", None),     ("110110", "001001"),
    ("001110", None),     ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
_SIX_K28 = ("001111", "110000")

# 3b/4b sub-blocks as fghj strings for RD-, with the RD+ form
_FOUR = [
    ("1011", "0100"), ("1001", None), ("0101", None), ("1100", "0011"),
    ("1101", "0010"), ("1010", None), ("0110", None), ("1110", "0001"),
]
_FOUR_A7 = ("0111", "1000")
_FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

K_CODES = [(28, y) for y in range(8)] + [(23, 7), (27, 7), (29, 7), (30, 7)]


def k_value(x, y):
    return y << 5 | x


K28_5 = k_value(28, 5)


def _pick(pair, rd):
    minus, plus = pair
    return minus if rd < 0 or plus is None else plus


def _sub_block_rd(bits, rd):
    ones = bits.count("1")
    zeros = len(bits) - ones
    if ones > zeros or bits in ("000111", "0011"):
        return 1
    if zeros > ones or bits in ("111000", "1100"):
        return -1
    return rd


def _to_int(abcd_string):
    return sum(1 << i for i, bit in enumerate(abcd_string) if bit == "1")


def encode(byte, rd, k=False):
    """Code group and new running disparity (-1 or +1) of one character."""
    x = byte & 0x1F
    y = byte >> 5
    if k:
        if (x, y) not in K_CODES:
            raise ValueError("K%d.%d is not a control code" % (x, y))
        six = _pick(_SIX_K28 if x == 28 else _SIX[x], rd)
    else:
        six = _pick(_SIX[x], rd)
    rd = _sub_block_rd(six, rd)

    if k:
        four = _pick(_FOUR_K[y], rd)
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = _pick(_FOUR_A7, rd)
    else:
        four = _pick(_FOUR[y], rd)
    rd = _sub_block_rd(four, rd)
    return _to_int(six + four), rd


def _build_decode():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, next_rd = encode(byte, rd)
            table[(code, rd)] = (byte, False, next_rd)
        for x, y in K_CODES:
            code, next_rd = encode(k_value(x, y), rd, k=True)
            table[(code, rd)] = (k_value(x, y), True, next_rd)
    return table


_DECODE = _build_decode()
COMMA_CODES = (encode(K28_5, -1, True)[0], encode(K28_5, 1, True)[0])


@dataclasses.dataclass
class Decoded:
    value: int
    k: bool
    code_error: bool
    disparity_error: bool


def decode(code, rd):
    """Decode one code group against running disparity rd; returns (Decoded, new rd).

    A group that is valid only in the other disparity is a disparity error
    and is decoded, and a group valid in neither is a code violation.
    """
    entry = _DECODE.get((code, rd))
    if entry is not None:
        return Decoded(entry[0], entry[1], False, False), entry[2]
    entry = _DECODE.get((code, -rd))
    if entry is not None:
        return Decoded(entry[0], entry[1], False, True), entry[2]
    six = format(code & 0x3F, "06b")[::-1]
    four = format(code >> 6, "04b")[::-1]
    return Decoded(0, False, True, False), _sub_block_rd(four, _sub_block_rd(six, rd))


def code_string(code):
    """Code group as the abcdei fghj string, first bit on the wire first."""
    return "".join(str(code >> i & 1) for i in range(CHAR_BITS))


# ----------------------------------------------------------------------------
# CRC and frames
# ----------------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc16(data):
    """CRC-16/CCITT-FALSE of a byte sequence."""
    crc = 0xFFFF
    for byte in data:
        crc = (crc << 8 & 0xFFFF) ^ _CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def frame_chars(counter, samples):
    """The 16 characters (value, k) of a lane frame."""
    samples = [int(value) & 0xFFF for value in samples]
    if len(samples) != ELEMS_PER_LANE:
        raise ValueError("a lane carries 8 samples")
    field = sum(value << (12 * i) for i, value in enumerate(samples))
    payload = [counter & 0xFF] + [field >> (8 * j) & 0xFF for j in range(12)]
    crc = crc16(payload)
    return [(K28_5, True)] + [(byte, False) for byte in payload] + [(crc >> 8, False), (crc & 0xFF, False)]


@dataclasses.dataclass
class Frame:
    counter: int
    samples: list
    crc_good: bool
    code_error: bool


def parse_frame(chars):
    """Frame from 16 Decoded characters, or None when character 0 is not K28.5."""
    head = chars[0]
    if not head.k or head.value != K28_5 or head.code_error:
        return None
    body = chars[1:]
    code_error = any(c.code_error or c.disparity_error or c.k for c in body)
    payload = [c.value for c in body[:13]]
    crc = body[13].value << 8 | body[14].value
    field = sum(byte << (8 * j) for j, byte in enumerate(payload[1:]))
    samples = [field >> (12 * i) & 0xFFF for i in range(ELEMS_PER_LANE)]
    samples = [value - 4096 if value & 0x800 else value for value in samples]
    good = crc16(payload) == crc and not code_error
    return Frame(payload[0], samples, good, code_error)


_ENCODE_BITS = {}


class Encoder:
    """Character stream encoder with running disparity."""

    def __init__(self, rd=-1):
        self.rd = rd

    def bits(self, chars):
        out = []
        for value, k in chars:
            key = (value, k, self.rd)
            entry = _ENCODE_BITS.get(key)
            if entry is None:
                code, next_rd = encode(value, self.rd, k)
                entry = (np.array([code >> i & 1 for i in range(CHAR_BITS)], np.uint8), next_rd)
                _ENCODE_BITS[key] = entry
            out.append(entry[0])
            self.rd = entry[1]
        return np.concatenate(out)


# ----------------------------------------------------------------------------
# Reference and sync
# ----------------------------------------------------------------------------

def sync_edges(first_edge, last_edge):
    """Reference edges r in [first_edge, last_edge) that start a sync sample period."""
    step = 4 * SYNC_PERIOD
    start = -(-first_edge // step) * step
    return list(range(start, last_edge, step))


def captured_sync_edge(sync_edge, cable_ref, cable_sync, falling_launch=True):
    """Reference edge on which a board sees sync high, for sync of sync_edge.

    With falling_launch sync is high from 50 ns before the edge to 50 ns after
    it, so any skew under 50 ns captures it on sync_edge itself. A sync that
    changes on the rising edge is captured one edge late when its pair is
    slower than the reference pair.
    """
    skew = cable_sync - cable_ref
    if falling_launch:
        if abs(skew) >= REF_NS / 2:
            raise ValueError("sync and reference skew exceeds the launch margin")
        return sync_edge
    return sync_edge + (1 if skew > 0 else 0)


# ----------------------------------------------------------------------------
# Board model
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Outage:
    """Link fault at the board from start to end (ns).

    kind is "link" (data lanes toggle without framing), "clock" (forwarded
    clock and lanes stop) or "reference" (the board loses the sampling
    reference, so its divider restarts at a random phase).
    """

    start: float
    end: float
    kind: str = "link"


@dataclasses.dataclass
class Board:
    """One front-end board and its cables."""

    index: int
    divider_phase: int = 0
    cable_ref: float = 5.0
    cable_sync: float = 5.0
    sync_semantics: bool = True
    clock_phase: float = 0.0
    lane_skew: tuple = (0.0, 0.0, 0.0, 0.0)
    jitter_rms: float = 0.0
    wander_amplitude: float = 0.0
    wander_period: float = 1.0e6
    bit_error_rate: float = 0.0
    bit_errors: tuple = ()
    outages: tuple = ()
    latency: float = 2 * SAMPLE_NS
    seed: int = 0

    # ---- conversions ----

    def conversions(self, n_first, n_last):
        """Conversions (edge, counter) on reference edges of samples n_first to n_last.

        Sync falls on every 1024th reference edge from edge 0, the model's
        time origin. The divider starts at divider_phase at power-up and at a
        random phase after a reference outage. With sync semantics each
        captured sync edge restarts the divider and gives counter 0 to its
        own conversion. Without them (the first plan) the divider runs on and
        the first conversion at or after the captured edge gets counter 0.
        """
        rng = np.random.default_rng(self.seed + 1000 * self.index)
        first_edge = 4 * n_first
        last_edge = 4 * n_last
        sync_at = {captured_sync_edge(edge, self.cable_ref, self.cable_sync, self.sync_semantics)
                   for edge in sync_edges(0, last_edge + 4)}
        restart_at = {}
        for outage in self.outages:
            if outage.kind == "reference":
                restart_at[int(math.ceil((outage.end - self.cable_ref) / REF_NS))] = int(rng.integers(4))

        result = []
        next_edge = self.divider_phase % 4
        counter = int(rng.integers(256))
        clear = False
        for edge in range(last_edge):
            if not self._reference_present(edge):
                continue
            if edge in restart_at:
                next_edge = edge + (restart_at[edge] - edge) % 4
                counter = int(rng.integers(256))
            if edge in sync_at:
                if self.sync_semantics:
                    next_edge = edge
                    counter = 0
                else:
                    clear = True
            if edge == next_edge:
                if clear:
                    counter = 0
                    clear = False
                if edge >= first_edge:
                    result.append((edge, counter))
                counter = (counter + 1) & 0xFF
                next_edge = edge + 4
        return result

    def _reference_present(self, edge):
        time = edge * REF_NS + self.cable_ref
        return not any(o.start <= time < o.end for o in self.outages if o.kind == "reference")

    def conversion_time(self, edge):
        return edge * REF_NS + self.cable_ref

    def sample_time_offsets(self, n_first, n_last):
        """Lag of each conversion behind n / fs in seconds, keyed by the sample index n.

        A conversion with counter c is labelled with the sample n, n mod 256
        = c, nearest to its instant, as the alignment read will use it.
        """
        offsets = {}
        for edge, counter in self.conversions(n_first, n_last):
            time = self.conversion_time(edge)
            turns = math.floor((time / SAMPLE_NS - counter) / SYNC_PERIOD + 0.5)
            n = counter + SYNC_PERIOD * turns
            offsets[n] = (time - n * SAMPLE_NS) * 1.0e-9
        return offsets

    # ---- bit streams ----

    def _wander(self, time):
        return self.wander_amplitude * np.sin(2.0 * math.pi * np.asarray(time) / self.wander_period)

    def lane_streams(self, samples, n_first, n_last):
        """Timed bit streams of the four lanes at the receiver pads.

        samples(e, edge) gives the 12-bit value that element e converts on
        reference edge edge. Each lane is a LaneStream. A frame starts
        latency after its conversion and is cut short when the next frame
        starts early, as after a divider restart.
        """
        rng = np.random.default_rng(self.seed + 7 + 1000 * self.index)
        conversions = self.conversions(n_first, n_last)
        starts = [self.conversion_time(edge) + self.latency + self.clock_phase for edge, _ in conversions]
        lanes = []
        for lane in range(LANES):
            encoder = Encoder()
            grid = []
            bits = []
            for index, (edge, counter) in enumerate(conversions):
                first = ELEMS_PER_BOARD * self.index + ELEMS_PER_LANE * lane
                frame_bits = encoder.bits(frame_chars(counter, [samples(first + i, edge) for i in range(ELEMS_PER_LANE)]))
                limit = FRAME_BITS
                if index + 1 < len(conversions):
                    limit = min(limit, int(round((starts[index + 1] - starts[index]) / BIT_NS)))
                grid.append(starts[index] + BIT_NS * np.arange(limit))
                bits.append(frame_bits[:limit])
            grid = np.concatenate(grid) if grid else np.zeros(0)
            bits = np.concatenate(bits) if bits else np.zeros(0, np.uint8)
            grid = grid + self.lane_skew[lane] + self._wander(grid)
            times = grid.copy()
            if self.jitter_rms:
                times += self.jitter_rms * rng.standard_normal(times.shape)
                times = np.maximum.accumulate(times)

            # errors and outages
            if self.bit_error_rate:
                bits ^= (rng.random(bits.shape) < self.bit_error_rate).astype(np.uint8)
            for error_lane, error_time in self.bit_errors:
                if error_lane == lane:
                    position = int(np.searchsorted(times, error_time))
                    if position < len(bits):
                        bits[position] ^= 1
            present = np.ones(len(grid), bool)
            for outage in self.outages:
                inside = (grid >= outage.start) & (grid < outage.end)
                if outage.kind == "link":
                    bits[inside] = rng.integers(0, 2, int(inside.sum()))
                else:
                    bits[inside] = 0
                    present &= ~inside
            lanes.append(LaneStream(times, bits, grid, present))
        return lanes


@dataclasses.dataclass
class LaneStream:
    """Bit i starts at times[i] on the wire. grid is the same without jitter and
    present is False where the forwarded clock is stopped."""

    times: np.ndarray
    bits: np.ndarray
    grid: np.ndarray
    present: np.ndarray


# ----------------------------------------------------------------------------
# Receiver model
# ----------------------------------------------------------------------------

def sample_lane(times, bits, clock_edges, phase):
    """Bits seen by the receiver at clock_edges + phase, from a timed stream."""
    at = np.asarray(clock_edges) + phase
    index = np.searchsorted(times, at, side="right") - 1
    valid = index >= 0
    return np.where(valid, bits[np.maximum(index, 0)], 0).astype(np.uint8)


def lane_frames(raw, receive_times):
    """Frames of one lane from received bits: comma alignment, decode and parse.

    Returns a list of (time of the last bit, Frame or None). None marks a
    frame slot whose character 0 is not a comma. After four of them in a row
    the lane searches for the next comma.
    """
    weights = 1 << np.arange(CHAR_BITS)
    if len(raw) < CHAR_BITS:
        return []
    windows = np.lib.stride_tricks.sliding_window_view(raw.astype(np.int64), CHAR_BITS) @ weights
    commas = np.flatnonzero(np.isin(windows, COMMA_CODES))

    def next_comma(start):
        index = np.searchsorted(commas, start)
        return int(commas[index]) if index < len(commas) else None

    frames = []
    rd = -1
    misses = 0
    position = next_comma(0)
    while position is not None and position + FRAME_BITS <= len(raw):
        chars = []
        for c in range(FRAME_CHARS):
            code = int(windows[position + c * CHAR_BITS])
            if c == 0 and code in COMMA_CODES:
                rd = -1 if code == COMMA_CODES[0] else 1
            decoded, rd = decode(code, rd)
            chars.append(decoded)
        frame = parse_frame(chars)
        frames.append((receive_times[position + FRAME_BITS - 1], frame))
        position += FRAME_BITS
        if frame is None:
            misses += 1
            if misses >= BAD_FRAME_LIMIT:
                misses = 0
                position = next_comma(position - FRAME_BITS + 1)
        else:
            misses = 0
    return frames


@dataclasses.dataclass
class BoardResult:
    samples: np.ndarray
    blank: np.ndarray
    crc: np.ndarray
    lost_intervals: list


def _modular_min(values):
    reference = values[0]
    return min(values, key=lambda v: ((v - reference + 128) & 0xFF) - 128)


class Receiver:
    """Receiver of one board up to the alignment read.

    The sampling phase is taken as found by the tap scan (half a bit after
    each bit boundary on the board's own clock), offset by phase.
    """

    def __init__(self, board, phase=None, latency=ALIGN_LATENCY, start_locked=True,
                 tap_scan_ns=TAP_SCAN_NS):
        self.board = board
        self.phase = BIT_NS / 2 if phase is None else phase
        self.latency = latency
        self.start_locked = start_locked
        self.tap_scan_ns = tap_scan_ns

    def receive(self, lanes, n_first, n_count):
        board = self.board
        n_last = n_first + n_count
        lane_frame_lists = []
        for stream in lanes:
            at = stream.grid[stream.present]
            raw = sample_lane(stream.times, stream.bits, at, self.phase)
            lane_frame_lists.append(lane_frames(raw, at))

        # A bad frame cannot be trusted for its counter, so it is written to
        # the slot after the lane's previous frame.
        events = []
        for lane, frames in enumerate(lane_frame_lists):
            previous = None
            bad_run = 0
            for time, frame in frames:
                if frame is None or not frame.crc_good:
                    bad_run += 1
                    if bad_run >= BAD_FRAME_LIMIT:
                        events.append((time, "lost", lane, None, None, False))
                    if frame is None or previous is None:
                        continue
                    counter = (previous + 1) & 0xFF
                    events.append((time, "write", lane, counter, frame.samples, False))
                    previous = counter
                    continue
                bad_run = 0
                events.append((time, "write", lane, frame.counter, frame.samples, True))
                previous = frame.counter

        # clock watchdog
        clock_losses = []
        for outage in board.outages:
            if outage.kind in ("clock", "reference"):
                clock_losses.append(outage.start + WATCHDOG_NS)
        events.extend((time, "lost", None, None, None, False) for time in clock_losses)
        events.sort(key=lambda event: event[0])

        # A frame counts for a read when the end of its last bit, less the
        # receiver's pointer path, comes before the read of element 0 is
        # issued. Frame events are timed at the start of the last bit, and the
        # reference leaves its ball two cycles into the period, which the
        # model's time origin leaves out. A loss counts a few cycles after it
        # is declared.
        for index, event in enumerate(events):
            reach = READ_REACH_NS if event[1] == "write" else LOSS_SEEN_NS
            events[index] = (event[0] + reach,) + event[1:]
        events.sort(key=lambda event: event[0])

        value = np.zeros((BUFFER_DEPTH, ELEMS_PER_BOARD), np.int64)
        tag = np.full((BUFFER_DEPTH, ELEMS_PER_BOARD), -1, np.int64)
        good = np.zeros((BUFFER_DEPTH, ELEMS_PER_BOARD), bool)
        lane_last = [None] * LANES
        pointer_history = []

        out = np.zeros((ELEMS_PER_BOARD, n_count), np.int64)
        blank = np.ones(n_count, bool)
        crc = np.zeros(n_count, bool)
        lost = not self.start_locked
        lost_since = 0.0
        lost_intervals = []
        relock_at = self._relock_time(0.0)
        check_run = 0
        bad_tag_run = 0
        event_index = 0

        for n in range(max(n_first - self.latency, 0), n_last):
            read_time = (n + self.latency) * SAMPLE_NS
            while event_index < len(events) and events[event_index][0] < read_time:
                time, kind, lane, counter, samples, crc_good = events[event_index]
                event_index += 1
                if kind == "lost":
                    if not lost:
                        lost = True
                        lost_since = time
                        relock_at = self._relock_time(time)
                        check_run = 0
                    continue
                slot = counter % BUFFER_DEPTH
                for i, sample in enumerate(samples):
                    element = ELEMS_PER_LANE * lane + i
                    value[slot, element] = sample
                    tag[slot, element] = counter >> 5
                    good[slot, element] = crc_good
                lane_last[lane] = counter
                if all(last is not None for last in lane_last):
                    pointer_history.append((_modular_min(lane_last) + 1) & 0xFF)

            pointer = pointer_history[-1] if pointer_history else None
            slot = n % BUFFER_DEPTH
            written = pointer is not None and 0 < ((pointer - n) & 0xFF) < 128
            tag_ok = written and bool(np.all(tag[slot] == ((n & 0xFF) >> 5)))
            tag_bad = written and not tag_ok

            # loss by tags, relock by a counter check from a sync
            if lost:
                if read_time >= relock_at and (check_run or n % SYNC_PERIOD == 0):
                    check_run = check_run + 1 if tag_ok else 0
                    if check_run >= CHECK_SAMPLES:
                        lost = False
                        lost_intervals.append((lost_since, read_time))
                        bad_tag_run = 0
            else:
                bad_tag_run = bad_tag_run + 1 if tag_bad else 0
                if bad_tag_run >= BAD_TAG_LIMIT:
                    lost = True
                    lost_since = read_time
                    relock_at = self._relock_time(read_time)
                    check_run = 0

            if n < n_first:
                continue
            column = n - n_first
            entry_valid = written & (tag[slot] == ((n & 0xFF) >> 5)) & good[slot] & (not lost)
            out[:, column] = np.where(entry_valid, value[slot], 0)
            blank[column] = not bool(np.all(entry_valid))
            crc[column] = bool(written and not lost and np.any((tag[slot] == ((n & 0xFF) >> 5)) & ~good[slot]))
        if lost:
            lost_intervals.append((lost_since, None))
        return BoardResult(out, blank, crc, lost_intervals)

    def _relock_time(self, loss_time):
        """Earliest time the counter check may start after a loss at loss_time."""
        start = loss_time
        for outage in sorted(self.board.outages, key=lambda o: o.start):
            if outage.end > start and outage.start <= start + self.tap_scan_ns + FRAME_LOCK_NS:
                start = max(start, outage.end)
        return start + self.tap_scan_ns + FRAME_LOCK_NS


# ----------------------------------------------------------------------------
# System of four boards
# ----------------------------------------------------------------------------

def receive_all(boards, samples, n_first, n_count, phase=None):
    """Element samples [128, n_count], blank [4, n_count] and CRC [4, n_count].

    samples(e, edge) is the analog world seen by the ADCs. The arrays are
    exactly what the bit-exact Beamformer.process takes.
    """
    values = np.zeros((bx.NUM_ELEMS, n_count), np.int64)
    blank = np.zeros((bx.NUM_BOARDS, n_count), bool)
    crc = np.zeros((bx.NUM_BOARDS, n_count), bool)
    results = []
    for board in boards:
        lanes = board.lane_streams(samples, max(0, n_first - 2 * SYNC_PERIOD), n_first + n_count)
        result = Receiver(board, phase).receive(lanes, n_first, n_count)
        rows = slice(ELEMS_PER_BOARD * board.index, ELEMS_PER_BOARD * (board.index + 1))
        values[rows] = result.samples
        blank[board.index] = result.blank
        crc[board.index] = result.crc
        results.append(result)
    return values, blank, crc, results
