# ============================================================================
# bitexact.py
# Bit-exact stage functions of the processing chain
# ============================================================================
#
# Complex integer data are (re, im) pairs of int64 arrays. Table arrays use
# the index order of their symbols: gain g[e], delays D[e, s], shading S[k, s],
# sigma[beta] and the delay sums rsum[k, s].

import dataclasses

import numpy as np

from . import datagram as dg
from . import regproto as rp
from . import roms
from .datagram import Line, selection_bytes
from .fixed import as_int, neg18, rnd1, round_shift, sat, wrap

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

NUM_ELEMS      = 128
NUM_BOARDS     = 4
NUM_SUBARRAYS  = 15
NUM_SECTORS    = 6
NUM_BEAMS      = 96
BEAMS_PER_SECT = 16
FFT_LEN        = 128
HOP_LEN        = 64
DELAY_MAX      = 254
PHASE_BITS     = 23
PHASE_MASK     = (1 << PHASE_BITS) - 1
POWER_MAX      = (1 << 32) - 1
PRODUCT_LSB    = 14

WINDOW  = roms.window()
QWAVE   = roms.qwave()
TWIDDLE = {block: roms.twiddle_step(block) for block in (128, 32, 8)}
BITREV7 = np.array([int(format(i, "07b")[::-1], 2) for i in range(FFT_LEN)], dtype=np.int64)


# ----------------------------------------------------------------------------
# Gain and delay-and-sum
# ----------------------------------------------------------------------------

def gain(x12, g):
    """Element gain and taper: sat_16((x g + 2^9) >>> 10)."""
    return sat(round_shift(as_int(x12) * as_int(g), 10), 16)


def delay_sum_block(xg, delays, n_first, count, first=0):
    """Subarray sums y[6, 15, count] for samples n_first onward.

    xg[e, i] is the gained sample n = first + i of element e, and samples
    before first read as zero. delays is D[e, s].
    """
    xg = as_int(xg)
    delays = as_int(delays)
    samples = n_first + np.arange(count, dtype=np.int64)
    index = samples[None, None, :] - delays.T[:, :, None] - first
    valid = index >= 0
    index = np.where(valid, index, 0)
    elems = np.arange(NUM_ELEMS)[None, :, None]
    taps = np.where(valid, xg[elems, index], 0)

    # eight-element blocks, then the overlapping pairs
    blocks = taps.reshape(NUM_SECTORS, NUM_ELEMS // 8, 8, count).sum(axis=2)
    sums = blocks[:, :-1, :] + blocks[:, 1:, :]
    return np.right_shift(sums + 2, 2)


def delay_sum(xg, delays, n, first=0):
    """Subarray sums y[6, 15] of sample n: (sum of x'(e, n - D(e, s)) + 2) >>> 2."""
    return delay_sum_block(xg, delays, n, 1, first)[:, :, 0]


def rsum(delays):
    """Sum of D(e, s) over the 16 elements of each subarray, [15, 6] (R times 16)."""
    delays = as_int(delays)
    blocks = delays.reshape(NUM_ELEMS // 8, 8, NUM_SECTORS).sum(axis=1)
    return blocks[:-1, :] + blocks[1:, :]


# ----------------------------------------------------------------------------
# Complex product of the lanes and TW
# ----------------------------------------------------------------------------

def complex_product(x_re, x_im, w_re, w_im):
    """X W in units of 2^16, from the four products truncated at bit PRODUCT_LSB.

    Each component is (P1 >>> L) -/+ (P2 >>> L) rounded by 16 - L bits, with
    L = PRODUCT_LSB, and is not saturated.
    """
    x_re = as_int(x_re)
    x_im = as_int(x_im)
    w_re = as_int(w_re)
    w_im = as_int(w_im)
    rr = (x_re * w_re) >> PRODUCT_LSB
    ii = (x_im * w_im) >> PRODUCT_LSB
    ri = (x_re * w_im) >> PRODUCT_LSB
    ir = (x_im * w_re) >> PRODUCT_LSB
    return (round_shift(rr - ii, 16 - PRODUCT_LSB),
            round_shift(ri + ir, 16 - PRODUCT_LSB))


# ----------------------------------------------------------------------------
# Window, FFT and separation
# ----------------------------------------------------------------------------

def window_pair(y_re, y_im):
    """Windowed pair (a, c) = ((y w + 2^16) >>> 17) along the last axis."""
    return (round_shift(as_int(y_re) * WINDOW, 17),
            round_shift(as_int(y_im) * WINDOW, 17))


def _butterfly(top_re, top_im, bot_re, bot_im):
    return (rnd1(top_re + bot_re), rnd1(top_im + bot_im),
            rnd1(top_re - bot_re), rnd1(top_im - bot_im))


def _split_butterfly(re, im, size):
    shape = re.shape
    re = re.reshape(shape[:-1] + (FFT_LEN // size, 2, size // 2))
    im = im.reshape(shape[:-1] + (FFT_LEN // size, 2, size // 2))
    top_re, top_im, bot_re, bot_im = _butterfly(re[..., 0, :], im[..., 0, :],
                                                re[..., 1, :], im[..., 1, :])
    re = np.stack((top_re, bot_re), axis=-2).reshape(shape)
    im = np.stack((top_im, bot_im), axis=-2).reshape(shape)
    return re, im


def twiddle_multiply(x_re, x_im, w_re, w_im):
    """tw(x, W): sat_18 of the rounded complex product with a Q.16 twiddle."""
    p_re, p_im = complex_product(x_re, x_im, w_re, w_im)
    return sat(p_re, 18), sat(p_im, 18)


def fft128(re, im):
    """Radix-2^2 SDF transform of the last axis, v in pipeline (bit-reversed) order."""
    re = as_int(re).copy()
    im = as_int(im).copy()
    shape = re.shape

    for block in (128, 32, 8):
        half = block // 2

        # BF2I
        re, im = _split_butterfly(re, im, block)

        # multiply the last quarter by -j
        re = re.reshape(shape[:-1] + (FFT_LEN // block, block))
        im = im.reshape(shape[:-1] + (FFT_LEN // block, block))
        quarter_re = re[..., 3 * half // 2:].copy()
        re[..., 3 * half // 2:] = im[..., 3 * half // 2:]
        im[..., 3 * half // 2:] = neg18(quarter_re)
        re = re.reshape(shape)
        im = im.reshape(shape)

        # BF2II
        re, im = _split_butterfly(re, im, half)

        # TW
        table = TWIDDLE[block]
        w_re = np.tile(table[:, 0], FFT_LEN // block)
        w_im = np.tile(table[:, 1], FFT_LEN // block)
        re, im = twiddle_multiply(re, im, w_re, w_im)

    # BF2
    return _split_butterfly(re, im, 2)


def natural_order(v_re, v_im):
    """Bins Z(0..127) from the pipeline array v, since v[i] = Z(bitrev_7(i))."""
    order = np.argsort(BITREV7)
    return as_int(v_re)[..., order], as_int(v_im)[..., order]


def fft128_natural(re, im):
    """fft128 followed by natural_order."""
    return natural_order(*fft128(re, im))


def separate(z_re, z_im, b0, nb):
    """Split natural-order bins into sector streams A and C for b = b0 .. b0 + nb - 1."""
    bins = b0 + np.arange(nb)
    mirror = (FFT_LEN - bins) % FFT_LEN
    z_re = as_int(z_re)
    z_im = as_int(z_im)
    a = (rnd1(z_re[..., bins] + z_re[..., mirror]), rnd1(z_im[..., bins] - z_im[..., mirror]))
    c = (rnd1(z_im[..., bins] + z_im[..., mirror]), rnd1(z_re[..., mirror] - z_re[..., bins]))
    return a, c


def fft_unit(y_a, y_c, b0, nb):
    """One FFT unit: window, transform and separate, giving (A, C) bins [..., nb]."""
    z_re, z_im = window_pair(y_a, y_c)
    return separate(*fft128_natural(z_re, z_im), b0, nb)


# ----------------------------------------------------------------------------
# Shading and beam lanes
# ----------------------------------------------------------------------------

def shade(value, s):
    """Shading of one component: sat_18((value S + 2^15) >>> 16)."""
    return sat(round_shift(as_int(value) * as_int(s), 16), 18)


def lane_phase(k, beta, sigma, rsum_table, b0, j):
    """Phase accumulator phi = ((b0 + j) T(k, beta)) mod 2^23."""
    k = as_int(k)
    beta = as_int(beta)
    sector = beta // BEAMS_PER_SECT
    step = ((k - 7) * as_int(sigma)[beta] + (as_int(rsum_table)[k, sector] << 12)) & PHASE_MASK
    return ((b0 + as_int(j)) * step) & PHASE_MASK


def lane_weight(phi):
    """Quarter-wave ROM weight (cos, sin) for phase phi, 18 bits each."""
    point = as_int(phi) >> 11
    return _rom_sin((point + 1024) & 4095), _rom_sin(point)


def _rom_sin(point):
    quadrant = point >> 10
    offset = point & 1023
    value = np.where(quadrant & 1, QWAVE[1023 - offset], QWAVE[offset])
    return np.where(quadrant >= 2, -value, value)


def lane_product(x_re, x_im, w_re, w_im):
    """Lane product X W, each component rounded by 16 bits and not saturated."""
    return complex_product(x_re, x_im, w_re, w_im)


def beams(x, sigma, rsum_table, b0, nb):
    """Beam values B[96, nb] from shaded bins X[15, 6, nb], summed over the lanes."""
    x_re, x_im = (as_int(part) for part in x)
    k = np.arange(NUM_SUBARRAYS)[:, None, None]
    beta = np.arange(NUM_BEAMS)[None, :, None]
    j = np.arange(nb)[None, None, :]
    w_re, w_im = lane_weight(lane_phase(k, beta, sigma, rsum_table, b0, j))

    sector = np.arange(NUM_BEAMS) // BEAMS_PER_SECT
    p_re, p_im = lane_product(x_re[:, sector, :], x_im[:, sector, :], w_re, w_im)
    return p_re.sum(axis=0), p_im.sum(axis=0)


# ----------------------------------------------------------------------------
# Detection
# ----------------------------------------------------------------------------

def detect(b, shift):
    """Power words min(E >> shift, 2^32 - 1) of the 96 beams and the saturation flag."""
    b_re = sat(round_shift(as_int(b[0]), 6), 18)
    b_im = sat(round_shift(as_int(b[1]), 6), 18)
    energy = (b_re * b_re + b_im * b_im).sum(axis=-1) >> int(shift)
    return np.minimum(energy, POWER_MAX), bool(np.any(energy > POWER_MAX))


# ----------------------------------------------------------------------------
# One hop
# ----------------------------------------------------------------------------

def hop_chain(frame, b0, nb, shading, sigma, rsum_table, shift):
    """FFT, shading, lanes and detection of one frame y[6, 15, 128].

    Returns the shaded bins X[15, 6, nb] as (re, im), the beams B[96, nb]
    as (re, im), the 96 power words and the saturation flag. The five
    table arguments are those active for the hop.
    """
    frame = as_int(frame)
    (a_re, a_im), (c_re, c_im) = fft_unit(frame[0::2], frame[1::2], b0, nb)

    # interleave sectors 2u and 2u + 1 into [k, s, j]
    sep_re = np.stack((a_re, c_re), axis=1).reshape(NUM_SECTORS, NUM_SUBARRAYS, nb)
    sep_im = np.stack((a_im, c_im), axis=1).reshape(NUM_SECTORS, NUM_SUBARRAYS, nb)
    scale = as_int(shading)[:, :, None]
    x = (shade(sep_re.transpose(1, 0, 2), scale), shade(sep_im.transpose(1, 0, 2), scale))

    b = beams(x, sigma, rsum_table, b0, nb)
    words, saturated = detect(b, shift)
    return x, b, words, saturated


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class TableSet:
    """Host-written tables: gain[128], delays[128, 6], shading[15, 6], sigma[96], first_bin, shift."""

    gain: np.ndarray
    delays: np.ndarray
    shading: np.ndarray
    sigma: np.ndarray
    first_bin: int
    shift: int

    def copy(self):
        return TableSet(self.gain.copy(), self.delays.copy(), self.shading.copy(),
                        self.sigma.copy(), int(self.first_bin), int(self.shift))

    @classmethod
    def zeros(cls):
        return cls(np.zeros(NUM_ELEMS, np.int64),
                   np.zeros((NUM_ELEMS, NUM_SECTORS), np.int64),
                   np.zeros((NUM_SUBARRAYS, NUM_SECTORS), np.int64),
                   np.zeros(NUM_BEAMS, np.int64), 0, 0)


@dataclasses.dataclass
class _Epoch:
    hop: int
    tables: TableSet
    rsum: np.ndarray
    identity: int


# ----------------------------------------------------------------------------
# Streaming beamformer
# ----------------------------------------------------------------------------

class Beamformer:
    """Sample-stream model of the chain with shadow and active tables, commit and pings.

    Time is counted in processing samples n from the last processing reset.
    Register calls made between process() calls act before the next sample.
    Two latencies are model assumptions and only decide when an armed commit
    can be taken and when commit-busy clears: arm_latency (samples from the
    commit to armed) and line_latency (samples from the last sample of hop P
    until its line has left line assembly).
    """

    HISTORY = 512

    def __init__(self, nb=22, arm_latency=32, line_latency=164):
        if nb not in (20, 22):
            raise ValueError("NB must be 20 or 22")
        if arm_latency < 1:
            raise ValueError("a commit is armed at least one sample after its request")
        self.nb = nb
        self.arm_latency = arm_latency
        self.line_latency = line_latency
        self.reset()

    # ---- processing reset ----

    def reset(self):
        """Processing reset: timebase to 0, tables cleared and invalid, pings blocked."""
        self.n = 0
        self.shadow = TableSet.zeros()
        zero = TableSet.zeros()
        self.epochs = [_Epoch(0, zero, rsum(zero.delays), 0)]
        self.swaps = []
        self.valid_from = None
        self.clearing = True
        self.busy = False
        self.busy_until = None
        self.pending = None
        self.pending_rsum = None
        self.armed_at = None

        self.control = 0
        self.ping_period = 64
        self.selection = 0xFFFFFFFF
        self.ping_request = False
        self.last_ping = (0, 0)
        self.hops_since_ping = None
        self.boards_locked = 0xF

        self.xg = np.zeros((NUM_ELEMS, 0), np.int64)
        self.y = np.zeros((NUM_SECTORS, NUM_SUBARRAYS, 0), np.int64)
        self.history_first = 0
        self.block_masks = {}
        self.last_hop = None

    # ---- state seen by registers ----

    def _update(self):
        if self.busy and self.busy_until is not None and self.n > self.busy_until:
            self.busy = False
            self.busy_until = None

    @property
    def tables_valid(self):
        return self.valid_from is not None and self.n > self.valid_from

    @property
    def commit_busy(self):
        self._update()
        return self.busy

    @property
    def commit_armed(self):
        return self.pending is not None and self.n >= self.armed_at

    @property
    def table_identity(self):
        return self.epochs[-1].identity

    @property
    def ping_number(self):
        return self.last_ping[1]

    @property
    def hop_number(self):
        return self.n // HOP_LEN

    # ---- commands ----

    def commit(self):
        """Request a commit; returns the operation status (0 done, 1 busy)."""
        self._update()
        if self.clearing or self.busy:
            return rp.OP_BUSY
        self.busy = True
        self.pending = self.shadow.copy()
        self.pending_rsum = rsum(self.pending.delays)
        self.armed_at = self.n + self.arm_latency
        return rp.OP_DONE

    def request_ping(self):
        """Rising edge on the ping sync input, taken at the next hop boundary."""
        self.ping_request = True

    def load(self, tables):
        """Write a whole table set into the shadow banks; returns the worst status."""
        statuses = [self.write_register(rp.gain_address(e), int(tables.gain[e]))
                    for e in range(NUM_ELEMS)]
        for s in range(NUM_SECTORS):
            for e in range(NUM_ELEMS):
                statuses.append(self.write_register(rp.delay_address(e, s), int(tables.delays[e, s])))
            for k in range(NUM_SUBARRAYS):
                statuses.append(self.write_register(rp.shading_address(k, s), int(tables.shading[k, s])))
        for beta in range(NUM_BEAMS):
            statuses.append(self.write_register(rp.sigma_address(beta), int(tables.sigma[beta])))
        statuses.append(self.write_register(rp.FIRST_BIN_ADDR, int(tables.first_bin)))
        statuses.append(self.write_register(rp.SHIFT_ADDR, int(tables.shift)))
        return max(statuses)

    # ---- registers ----

    def _table_field(self, address):
        if 0 <= address - rp.GAIN_BASE < NUM_ELEMS:
            return "gain", address - rp.GAIN_BASE, 18
        if 0 <= address - rp.DELAY_BASE < NUM_ELEMS * NUM_SECTORS:
            offset = address - rp.DELAY_BASE
            return "delays", (offset % NUM_ELEMS, offset // NUM_ELEMS), None
        if 0 <= address - rp.SIGMA_BASE < NUM_BEAMS:
            return "sigma", address - rp.SIGMA_BASE, 24
        if 0 <= address - rp.SHADING_BASE < NUM_SUBARRAYS * NUM_SECTORS:
            offset = address - rp.SHADING_BASE
            return "shading", (offset % NUM_SUBARRAYS, offset // NUM_SUBARRAYS), 18
        if address == rp.FIRST_BIN_ADDR:
            return "first_bin", None, None
        if address == rp.SHIFT_ADDR:
            return "shift", None, None
        return None

    def write_register(self, address, data):
        """Register write; returns 0 done, 1 busy, 2 no such address, 3 bad value."""
        self._update()
        data &= 0xFFFFFFFF
        field = self._table_field(address)
        if field is not None:
            name, index, bits = field
            if self.clearing or self.busy:
                return rp.OP_BUSY
            if name == "delays":
                if data > DELAY_MAX:
                    return rp.OP_BAD_VALUE
                self.shadow.delays[index] = data
            elif name == "first_bin":
                if not 1 <= data <= FFT_LEN // 2 - self.nb:
                    return rp.OP_BAD_VALUE
                self.shadow.first_bin = data
            elif name == "shift":
                if data > 15:
                    return rp.OP_BAD_VALUE
                self.shadow.shift = data
            else:
                getattr(self.shadow, name)[index] = int(wrap(data, bits))
            return rp.OP_DONE

        if address == rp.REG_CONTROL:
            if data & rp.CONTROL_INTERNAL_PING and not self.control & rp.CONTROL_INTERNAL_PING:
                self.hops_since_ping = None
            self.control = data & 0x7
            return rp.OP_DONE
        if address == rp.REG_PING_PERIOD:
            if not 8 <= data <= 65535:
                return rp.OP_BAD_VALUE
            self.ping_period = data
            return rp.OP_DONE
        if address == rp.REG_COMMIT:
            if data != 1:
                return rp.OP_BAD_VALUE
            return self.commit()
        if address == rp.REG_BEAM_SELECT:
            if any(beam >= NUM_BEAMS and beam != 0xFF for beam in selection_bytes(data)):
                return rp.OP_BAD_VALUE
            self.selection = data
            return rp.OP_DONE
        return rp.OP_NO_ADDR

    def read_register(self, address):
        """Register read; returns (status, data)."""
        self._update()
        field = self._table_field(address)
        if field is not None:
            name, index, _ = field
            value = getattr(self.shadow, name)
            value = int(value[index]) if index is not None else int(value)
            return rp.OP_DONE, value & 0xFFFFFFFF
        if address == rp.REG_STATUS:
            word = (int(self.busy) << rp.STATUS_BUSY_BIT
                    | int(self.tables_valid) << rp.STATUS_VALID_BIT
                    | int(self.commit_armed) << rp.STATUS_ARMED_BIT
                    | int(self.clearing) << rp.STATUS_CLEAR_BIT
                    | (self.boards_locked & 0xF) << rp.STATUS_LOCKED_LSB
                    | (self.table_identity & 0xFFFF) << rp.STATUS_IDENTITY_LSB)
            return rp.OP_DONE, word
        values = {rp.REG_IDENTITY: rp.IDENTITY_VALUE, rp.REG_CONTROL: self.control,
                  rp.REG_PING_PERIOD: self.ping_period, rp.REG_BEAM_SELECT: self.selection,
                  rp.REG_PING_NUMBER: self.ping_number & 0xFFFFFFFF,
                  rp.REG_HOP_NUMBER: self.hop_number & 0xFFFFFFFF}
        if address in values:
            return rp.OP_DONE, values[address]
        return rp.OP_NO_ADDR, 0

    # ---- hop boundary ----

    def _hop_boundary(self, hop):
        self._update()
        if self.hops_since_ping is not None:
            self.hops_since_ping += 1
        ping = False
        if self.tables_valid:
            if self.control & rp.CONTROL_EXTERNAL_PING and self.ping_request:
                ping = True
            due = self.hops_since_ping is None or self.hops_since_ping >= self.ping_period
            if self.control & rp.CONTROL_INTERNAL_PING and due:
                ping = True
        self.ping_request = False

        if self.commit_armed and (ping or self.valid_from is None):
            identity = (self.epochs[-1].identity + 1) & 0xFFFF
            self.epochs.append(_Epoch(hop, self.pending, self.pending_rsum, identity))
            self.swaps.append(hop)
            self.busy_until = HOP_LEN * hop + HOP_LEN - 1 + self.line_latency
            if self.valid_from is None:
                self.valid_from = self.busy_until
            self.pending = None
            self.armed_at = None

        if ping:
            self.last_ping = (hop, self.last_ping[1] + 1)
            self.hops_since_ping = 0

    def _epoch(self, hop):
        for epoch in reversed(self.epochs):
            if epoch.hop <= hop:
                return epoch
        return self.epochs[0]

    # ---- samples ----

    def _append(self, xg):
        # Trim whole hops only, keeping at least HISTORY samples for the delays and frames.
        excess = self.xg.shape[1] - 2 * self.HISTORY
        if excess > 0:
            drop = excess + self.HISTORY
            drop -= drop % HOP_LEN
            self.xg = self.xg[:, drop:]
            self.y = self.y[:, :, drop:]
            self.history_first += drop
        self.xg = np.concatenate((self.xg, xg), axis=1)

    def process(self, samples, blank=None, crc=None, element_invalid=None):
        """Feed element samples [128, m] with board blank and CRC bits [4, m].

        element_invalid [128, m], when given, says which entries read as zero,
        as the alignment reader does, while blank and crc still set the flags.
        Returns the lines of every hop whose frame completed, in hop order.
        A sample whose board has its blank or CRC bit set enters as zero.
        """
        samples = as_int(samples)
        if samples.ndim != 2 or samples.shape[0] != NUM_ELEMS:
            raise ValueError("samples must be [128, m]")
        if samples.size and (samples.min() < -2048 or samples.max() > 2047):
            raise ValueError("samples must be 12-bit")
        count = samples.shape[1]
        blank = np.zeros((NUM_BOARDS, count), bool) if blank is None else np.asarray(blank, bool)
        crc = np.zeros((NUM_BOARDS, count), bool) if crc is None else np.asarray(crc, bool)
        lines = []
        position = 0
        if count:
            self.clearing = False

        while position < count:
            if self.n % HOP_LEN == 0:
                self._hop_boundary(self.n // HOP_LEN)
            step = min(HOP_LEN - self.n % HOP_LEN, count - position)
            chunk = slice(position, position + step)
            epoch = self.epochs[-1]

            # gain with board blanking
            invalid = blank[:, chunk] | crc[:, chunk]
            if element_invalid is None:
                zeroed = np.repeat(invalid, 32, axis=0)
            else:
                zeroed = np.asarray(element_invalid, bool)[:, chunk]
            x = np.where(zeroed, 0, samples[:, chunk])
            xg = gain(x, epoch.tables.gain[:, None])

            # delay-and-sum against the history
            self._append(xg)
            y = delay_sum_block(self.xg, epoch.tables.delays, self.n, step, first=self.history_first)
            self.y = np.concatenate((self.y, y), axis=2)

            # per-board flags of the element block
            block = self.n // HOP_LEN
            masks = self.block_masks.get(block, [0, 0])
            for board in range(NUM_BOARDS):
                if invalid[board].any():
                    masks[0] |= 1 << board
                if crc[board, chunk].any():
                    masks[1] |= 1 << board
            self.block_masks[block] = masks

            self.n += step
            position += step
            if self.n % HOP_LEN == 0:
                hop = self.n // HOP_LEN - 1
                if hop >= 1:
                    lines.append(self._line(hop))
                self.block_masks = {b: m for b, m in self.block_masks.items() if b > hop - 6}
        self._update()
        return lines

    # ---- one line ----

    def _line(self, hop):
        epoch = self._epoch(hop)
        tables = epoch.tables
        start = HOP_LEN * (hop - 1) - self.history_first
        frame = self.y[:, :, start:start + FFT_LEN]
        x, b, words, saturated = hop_chain(frame, tables.first_bin, self.nb, tables.shading,
                                           tables.sigma, epoch.rsum, tables.shift)

        flags = 0
        for block in range(hop - 5, hop + 1):
            blank_mask, crc_mask = self.block_masks.get(block, (0, 0))
            flags |= blank_mask << dg.FLAG_BLANK | crc_mask << dg.FLAG_CRC
        if any(swap <= hop <= swap + 4 for swap in self.swaps):
            flags |= dg.FLAG_TRANSITION
        if not self.swaps or hop < self.swaps[0]:
            flags |= dg.FLAG_TABLES_INVALID
        if saturated:
            flags |= dg.FLAG_POWER_SAT
        ping_hop, ping_number = self.last_ping
        if ping_number and ping_hop == hop:
            flags |= dg.FLAG_PING_START

        selection = selection_bytes(self.selection)
        bins = [(b[0][beam].copy(), b[1][beam].copy()) for beam in selection if beam != 0xFF]
        self.last_hop = {"hop": hop, "frame": frame.copy(), "x": x, "b": b, "tables": tables,
                         "rsum": epoch.rsum}
        return Line(hop=hop, ping=ping_number, range=min(hop - ping_hop, 65535),
                    table_id=epoch.identity, flags=flags, b0=tables.first_bin, nb=self.nb,
                    selection=selection, powers=words, complex_bins=bins)
