#!/usr/bin/env python3
# ============================================================================
# beam_vectors.py
# Beam unit stimulus, expected lines and checks
# ============================================================================

import argparse
import json
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from flsmodel import bitexact as bx  # noqa: E402
from flsmodel import datagram as dg  # noqa: E402

SIGMA_BASE  = 0x3000
B0_ADDR     = 0x3200
SHIFT_ADDR  = 0x3201
SHADING_ONE = 1 << 16
FLAG_MASK   = 0x13FF
ACK_LIMIT   = 16
START_LIMIT = 200
TOKEN_LIMIT = 16
BIN_LIMIT   = (1 << 17) - 1
BUS_WIDTHS  = (20, 22)

# The tail shows beam 0 of a hop 38 cycles after ct_hop_ready on an idle
# chain. A pending hop starts 6 x 16 x NB + 46 cycles after the one before it
# (the 45-cycle gap and the registered start), as specified.
READY_START = 38
PENDING_GAP = 46
SPEC_GAP    = 46

# From tbl_clear to the sigma read that meets the clear of shadow word 145
CLEAR_MEET  = 144

OP_DONE = 0
OP_BUSY = 1
OP_BAD  = 3


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Table banks
# ----------------------------------------------------------------------------

class Tables:
    def __init__(self):
        self.sigma = np.zeros(bx.NUM_BEAMS, np.int64)
        self.rsum = np.zeros((bx.NUM_SUBARRAYS, bx.NUM_SECTORS), np.int64)
        self.b0 = 0
        self.shift = 0

    def copy(self):
        other = Tables()
        other.sigma = self.sigma.copy()
        other.rsum = self.rsum.copy()
        other.b0 = self.b0
        other.shift = self.shift
        return other


# ----------------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------------

class Bench:
    def __init__(self, nb, case, rng):
        self.nb = nb
        self.case = case
        self.rng = rng
        self.text = []
        self.cycles = 0
        self.since_hop = 0
        self.waits = 0
        self.shadow = Tables()
        self.active = Tables()
        self.retired = Tables()
        self.locked = False
        self.selection = 0xFFFFFFFF
        self.bins = {}
        self.descs = {}
        self.acks = {}
        self.lines = []
        self.tokens = []
        self.phases = []
        self.products = []
        self.saturated = []
        self.epoch = 0
        self.clears = 0

    # ---- raw commands ----

    def emit(self, text, cycles=1):
        self.text.append(text)
        self.cycles += cycles
        self.since_hop += cycles

    def idle(self, count):
        if count > 0:
            self.emit("I %d" % count, count)

    def pad(self):
        self.idle(self.case["hop_cycles"] - self.since_hop)

    def wait_busy(self, level, limit=4000):
        self.emit("B %d %d" % (level, limit), 0)
        self.waits += limit

    def wait_token(self, limit=8000):
        self.emit("T %d" % limit, 0)
        self.waits += limit

    def lock(self, level):
        self.locked = bool(level)
        self.emit("K %d" % level)

    def ready(self, mode):
        self.emit("Y %d" % mode)

    def select(self, value):
        self.selection = value
        self.emit("S %08x" % value)

    def clear(self):
        self.shadow = Tables()
        self.active = Tables()
        self.clears += 1
        self.emit("Q")

    def reset(self, level):
        if level:
            self.epoch += 1
            self.descs = {}
            self.locked = False
        self.emit("X %d" % level)

    # ---- table bus ----

    def cfg(self, write, address, data=0, ack=True, status=OP_DONE, rdata=None):
        ident = len(self.acks)
        self.acks[ident] = {"ack": ack, "status": status, "rdata": rdata,
                            "write": write, "address": address}
        self.emit("C %d %d %04x %08x" % (ident, int(write), address, data & 0xFFFFFFFF))
        self.idle(self.case["cfg_spacing"])

    def sigma_write(self, beta, data, busy=False):
        if self.locked or busy:
            self.cfg(True, SIGMA_BASE + beta, data, status=OP_BUSY, rdata=0)
            return
        self.cfg(True, SIGMA_BASE + beta, data, status=OP_DONE, rdata=0)
        self.shadow.sigma[beta] = sign_extend(data, 24)

    def sigma_read(self, beta):
        self.cfg(False, SIGMA_BASE + beta, status=OP_DONE,
                 rdata=int(self.shadow.sigma[beta]) & 0xFFFFFFFF)

    def shift_write(self, data):
        if self.locked:
            self.cfg(True, SHIFT_ADDR, data, status=OP_BUSY, rdata=0)
        elif data > 15:
            self.cfg(True, SHIFT_ADDR, data, status=OP_BAD, rdata=0)
        else:
            self.cfg(True, SHIFT_ADDR, data, status=OP_DONE, rdata=0)
            self.shadow.shift = data

    # Write timed to the cycle of the detection swap, which the swap itself overrides
    def shift_write_at_swap(self, data, limit=400):
        ident = len(self.acks)
        self.acks[ident] = {"ack": True, "status": OP_BUSY, "rdata": 0,
                            "write": True, "address": SHIFT_ADDR}
        self.emit("G %d %04x %08x %d" % (ident, SHIFT_ADDR, data, limit), 0)
        self.waits += limit
        self.idle(self.case["cfg_spacing"])

    def shift_read(self):
        self.cfg(False, SHIFT_ADDR, status=OP_DONE, rdata=self.shadow.shift)

    # The first-bin owner is outside this unit, so the lanes only snoop the write
    def b0_write(self, data):
        self.cfg(True, B0_ADDR, data, ack=False)
        if not self.locked and 1 <= data <= 64 - self.nb:
            self.shadow.b0 = data

    def rsum_write_all(self, rsum):
        order = [(k, s) for k in range(bx.NUM_SUBARRAYS) for s in range(bx.NUM_SECTORS)]
        self.rng.shuffle(order)
        self.rsum_write_some(rsum, order)

    # The table controller holds tbl_lock high for the whole R computation.
    # The delay stage always writes all 90 sums, so only this bench writes
    # some of them, to see the lanes' copy-back carry the others.
    def rsum_write_some(self, rsum, entries):
        locked = self.locked
        self.lock(1)
        for k, s in entries:
            self.emit("R %d %d %03x" % (k, s, rsum[k, s]))
            self.shadow.rsum[k, s] = rsum[k, s]
        self.lock(int(locked))

    # ---- hop data ----

    def write_bins(self, hop, x):
        x_re, x_im = x
        parity = hop & 1
        for s in range(bx.NUM_SECTORS):
            for j in range(self.nb):
                for k in range(bx.NUM_SUBARRAYS):
                    word = ((int(x_re[k, s, j]) & 0x3FFFF) << 18) | (int(x_im[k, s, j]) & 0x3FFFF)
                    self.emit("W %d %03x %09x" % (k, (parity << 8) | (s * self.nb + j), word))
        self.bins[hop] = x

    def desc(self, hop, stale=False, ignored=False):
        fields = (hop & 0xFFFFFFFF, int(self.rng.integers(0, 1 << 32)),
                  int(self.rng.integers(0, 1 << 16)), int(self.rng.integers(0, 1 << 16)),
                  int(self.rng.integers(0, 1 << 16)) & FLAG_MASK)
        if not (stale or ignored):
            self.descs[hop] = fields
        self.emit("D %08x %08x %04x %04x %04x" % fields)

    def hop(self, hop, token=False, overflow=False, kind="must"):
        if token:
            self.retired = self.active
            self.active = self.shadow.copy()
            self.tokens.append(hop & 0xFFFFFFFF)
        self.emit("H %08x %d %d" % (hop & 0xFFFFFFFF, int(token), int(overflow)))
        self.since_hop = 1
        self.lines.append(self.expect(hop, overflow, kind))

    def expect(self, hop, overflow, kind):
        tables = self.active
        x = self.bins[hop]
        beta = np.arange(bx.NUM_BEAMS)[None, :, None]
        k = np.arange(bx.NUM_SUBARRAYS)[:, None, None]
        j = np.arange(self.nb)[None, None, :]
        phi = bx.lane_phase(k, beta, tables.sigma, tables.rsum, tables.b0, j)
        self.phases.append(phi.ravel())
        w_re, w_im = bx.lane_weight(phi)
        sector = np.arange(bx.NUM_BEAMS) // bx.BEAMS_PER_SECT
        p_re, p_im = bx.lane_product(x[0][:, sector, :], x[1][:, sector, :], w_re, w_im)
        self.products.append(max(np.abs(p_re).max(), np.abs(p_im).max()))

        b = bx.beams(x, tables.sigma, tables.rsum, tables.b0, self.nb)
        words, saturated = bx.detect(b, tables.shift)
        self.saturated.append(saturated)

        entry = {"hop": hop & 0xFFFFFFFF, "kind": kind, "epoch": self.epoch}
        if hop not in self.descs:
            entry["kind"] = "drop"
            return entry
        ping, range_cell, table_id, flags = self.descs[hop][1:]
        flags |= (dg.FLAG_POWER_SAT if saturated else 0) | (dg.FLAG_FIFO_OVERFLOW if overflow else 0)
        selection = dg.selection_bytes(self.selection)
        chosen = [beam for beam in selection if beam != dg.UNUSED_BEAM]
        line = dg.Line(hop & 0xFFFFFFFF, ping, range_cell, table_id, flags, tables.b0, self.nb,
                       selection, words, [(b[0][beam], b[1][beam]) for beam in chosen])
        entry["bytes"] = dg.encode(line).hex()
        return entry

    # ---- data sets ----

    def random_bins(self):
        shape = (bx.NUM_SUBARRAYS, bx.NUM_SECTORS, self.nb)
        return (self.rng.integers(-(1 << 17), 1 << 17, shape),
                self.rng.integers(-(1 << 17), 1 << 17, shape))

    def full_scale_bins(self):
        shape = (bx.NUM_SUBARRAYS, bx.NUM_SECTORS, self.nb)
        extremes = np.array([-(1 << 17), BIN_LIMIT])
        return (extremes[self.rng.integers(0, 2, shape)], extremes[self.rng.integers(0, 2, shape)])

    # Plane wave across the subarrays, through the model's FFT, separation and shading
    def target_bins(self):
        amplitude = self.case["target_amplitude"]
        b0 = self.active.b0 if self.active.b0 else 20
        index = np.arange(bx.FFT_LEN)
        frame = np.zeros((bx.NUM_SECTORS, bx.NUM_SUBARRAYS, bx.FFT_LEN), np.int64)
        for s in range(bx.NUM_SECTORS):
            tone = b0 + int(self.rng.integers(0, self.nb))
            slope = self.rng.uniform(-0.5, 0.5)
            for k in range(bx.NUM_SUBARRAYS):
                wave = amplitude * np.cos(2 * np.pi * (tone * index / bx.FFT_LEN + slope * k))
                frame[s, k] = np.floor(wave + 0.5)
        shading = np.full((bx.NUM_SUBARRAYS, bx.NUM_SECTORS), SHADING_ONE, np.int64)
        x, _, _, _ = bx.hop_chain(frame, b0, self.nb, shading, self.active.sigma,
                                  self.active.rsum, self.active.shift)
        return x

    def bins_of(self, kind):
        return {"random": self.random_bins, "full": self.full_scale_bins,
                "target": self.target_bins}[kind]()

    def random_tables(self, base=None, edits=None):
        tables = Tables() if base is None else base.copy()
        if edits is None:
            tables.sigma = self.rng.integers(-(1 << 23), 1 << 23, bx.NUM_BEAMS)
        else:
            for beta in self.rng.choice(bx.NUM_BEAMS, edits, replace=False):
                tables.sigma[beta] = self.rng.integers(-(1 << 23), 1 << 23)
        tables.rsum = self.rng.integers(0, 4065, (bx.NUM_SUBARRAYS, bx.NUM_SECTORS))
        tables.b0 = int(self.rng.integers(1, 65 - self.nb))
        tables.shift = int(self.rng.integers(4, 16))
        return tables

    def corner_tables(self):
        tables = Tables()
        extremes = [-(1 << 23), (1 << 23) - 1, 0, 1, -1, 1 << 21, -(1 << 21), (1 << 22) + 1]
        tables.sigma = self.rng.integers(-(1 << 23), 1 << 23, bx.NUM_BEAMS)
        tables.sigma[:len(extremes) * 2] = extremes * 2
        choices = np.array([0, 4064, 512, 2047, 2048, 1, 4063])
        tables.rsum = choices[self.rng.integers(0, len(choices), (bx.NUM_SUBARRAYS, bx.NUM_SECTORS))]
        tables.b0 = 64 - self.nb
        tables.shift = 0
        return tables

    def load(self, tables, sigma_entries=None):
        entries = range(bx.NUM_BEAMS) if sigma_entries is None else sigma_entries
        for beta in entries:
            self.sigma_write(beta, int(tables.sigma[beta]))
        self.rsum_write_all(tables.rsum)
        self.b0_write(tables.b0)
        self.shift_write(tables.shift)

    def changed_entries(self, tables):
        return [beta for beta in range(bx.NUM_BEAMS) if tables.sigma[beta] != self.shadow.sigma[beta]]


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

def selection_value(beams):
    value = 0
    for beam in beams:
        value = (value << 8) | beam
    return value


def scenario(bench):
    nb = bench.nb
    rng = bench.rng
    b0_max = 64 - nb
    h0 = bench.case["first_hop"]

    # clear after reset, with a write that must be refused
    bench.clear()
    bench.idle(3)
    bench.sigma_write(0, 0x123, busy=True)
    bench.wait_busy(0)
    bench.idle(4)

    first_tables = bench.random_tables()
    second_tables = bench.random_tables(base=first_tables, edits=8)
    corner = bench.corner_tables()

    # hop plan: data, token, overflow, descriptor, line kind, selection, ops
    plan = []

    def period(data="random", token=False, overflow=False, desc=True, kind="must",
               select=None, ops=None, early=None, wait=False):
        plan.append({"data": data, "token": token, "overflow": overflow, "desc": desc,
                     "kind": kind, "select": select, "ops": ops, "early": early, "wait": wait})

    def ops_first_half():
        bench.load(first_tables, range(0, 48))

    def ops_first_rest():
        for beta in range(48, bx.NUM_BEAMS):
            bench.sigma_write(beta, int(first_tables.sigma[beta]))
        bench.rsum_write_all(first_tables.rsum)
        bench.b0_write(first_tables.b0)
        bench.b0_write(0)
        bench.b0_write(b0_max + 1)
        bench.shift_write(first_tables.shift)
        bench.shift_write(16)
        for beta in (0, 47, 95):
            bench.sigma_read(beta)
        bench.shift_read()
        bench.lock(1)
        bench.sigma_write(3, 0x5A5A5A)
        bench.shift_write(first_tables.shift ^ 1)
        bench.b0_write(1 if first_tables.b0 != 1 else 2)

    def ops_release():
        bench.wait_token()
        bench.wait_busy(0)
        bench.lock(0)

    def ops_after_first():
        ops_release()
        for beta in range(bx.NUM_BEAMS):
            bench.sigma_read(beta)
        bench.shift_read()

    def ops_second_load():
        for beta in bench.changed_entries(second_tables):
            bench.sigma_write(beta, int(second_tables.sigma[beta]))
        bench.rsum_write_all(second_tables.rsum)
        bench.b0_write(second_tables.b0)
        bench.shift_write(second_tables.shift)

        # low 24 bits kept without a sign check
        bench.sigma_write(90, 0x12800000)
        bench.sigma_read(90)
        bench.sigma_write(90, int(second_tables.sigma[90]))
        bench.lock(1)

    def ops_after_second():
        ops_release()
        for beta in range(bx.NUM_BEAMS):
            bench.sigma_read(beta)
        bench.shift_read()

    def ops_after_second_stale():
        ops_after_second()
        bench.desc(h0 + 5, stale=True)

    def ops_third_load():
        third = bench.random_tables(base=bench.shadow, edits=6)
        r_edits = ((0, 0), (7, 3), (14, 5))
        third.rsum = bench.shadow.rsum.copy()
        for k, s in r_edits:
            third.rsum[k, s] = int(rng.integers(0, 4065))
        for beta in bench.changed_entries(third):
            bench.sigma_write(beta, int(third.sigma[beta]))
        bench.rsum_write_some(third.rsum, r_edits)
        bench.b0_write(third.b0)
        bench.shift_write(third.shift)

    # lock stays low, so the lanes' own swap-busy must refuse the write
    def ops_own_busy():
        beta = int(rng.integers(0, bx.NUM_BEAMS))
        bench.shift_write_at_swap(bench.active.shift ^ 5)
        bench.wait_busy(1, 200)
        bench.sigma_write(beta, 0x0F0F0F, busy=True)
        bench.wait_busy(0)
        bench.sigma_read(beta)
        bench.shift_read()

    def ops_own_busy_end():
        bench.wait_token()

    def ops_window_start():
        fourth = bench.random_tables(base=bench.shadow, edits=4)
        for beta in bench.changed_entries(fourth):
            bench.sigma_write(beta, int(fourth.sigma[beta]))
        bench.rsum_write_all(fourth.rsum)
        bench.b0_write(fourth.b0)
        bench.shift_write(fourth.shift)
        bench.lock(1)
        bench.ready(0)

    def ops_window_end():
        bench.ready(1)
        ops_release()
        bench.sigma_read(int(rng.integers(0, bx.NUM_BEAMS)))

    # Reset while the previous line is on the port and this hop is in the lanes
    def ops_reset():
        bench.idle(300)
        bench.reset(1)
        bench.desc(1, ignored=True)
        bench.emit("H %08x 0 0" % 1)
        bench.cfg(True, SHIFT_ADDR, 7, ack=False)
        bench.idle(16)
        bench.reset(0)
        bench.sigma_write(17, 0x00012345)
        bench.clear()

        # read meeting the clear of its word
        bench.idle(CLEAR_MEET)
        bench.cfg(False, SIGMA_BASE + 17, status=OP_DONE, rdata=[0, 0x00012345])
        bench.wait_busy(0)
        bench.idle(4)
        bench.sigma_read(17)

        for hop in (1, 2, 3):
            bench.write_bins(hop, bench.random_bins() if hop != 2 else bench.target_bins())
            bench.desc(hop)
            bench.pad()
            bench.hop(hop, kind="must")
        bench.pad()

    # A waiting hop is ready as soon as its bins are written, while the hop
    # before it still runs, so it starts from the pending registers. The bins
    # of the hop after it go to the half that the running hop reads, so they
    # wait until that hop is done.
    def ops_pending_load():
        fifth = bench.random_tables(base=bench.shadow, edits=5)
        for beta in bench.changed_entries(fifth):
            bench.sigma_write(beta, int(fifth.sigma[beta]))
        bench.rsum_write_all(fifth.rsum)
        bench.b0_write(fifth.b0)
        bench.shift_write(fifth.shift)
        bench.lock(1)

    def ops_pending_gap():
        bench.idle(250)

    # The chain starts the token hop in the cycle after ct_hop_ready and copies
    # sigma entry 0 into the shadow bank four cycles later. A read of entry 0
    # requested two cycles after ct_hop_ready would be read in that cycle, so
    # it is held a cycle and returns the copied entry.
    def ops_copy_read():
        bench.idle(2)
        bench.cfg(False, SIGMA_BASE, status=OP_DONE,
                  rdata=int(bench.active.sigma[0]) & 0xFFFFFFFF)

    def ops_corner_load():
        bench.load(corner)
        bench.lock(1)

    # ---- the plan ----
    period(select=selection_value([0, 17, 95, 40]), ops=ops_first_half)
    period(ops=ops_first_rest)
    period(data="target")
    period(token=True, ops=ops_after_first, select=selection_value([5, 0xFF, 64, 0xFF]),
           early=ops_copy_read if bench.case.get("copy_read") else None)
    period(data="target", select=selection_value([0xFF, 0xFF, 0xFF, 33]))
    period(ops=ops_second_load, select=selection_value([80, 81, 82, 83]))
    period(token=True, ops=ops_after_second_stale)
    period(data="target")
    period(overflow=True)
    period(desc=False)
    period(data="target", ops=ops_third_load)
    period(token=True, early=ops_own_busy, ops=ops_own_busy_end)
    window = bench.case["ready_low_hops"]
    period(ops=ops_window_start, kind="may")
    for index in range(window):
        token = index == window // 2
        period(data="target" if index % 2 else "random", token=token, kind="may",
               ops=ops_window_end if index == window - 1 else None)
    period(kind="may", ops=ops_corner_load, select=selection_value([0, 95, 0xFF, 48]))
    period(data="full", token=True, overflow=True, ops=ops_release)
    period(data="full", select=selection_value([12, 12, 0xFF, 7]))
    period(data="target")
    period(data="full", select=0xFFFFFFFF, ops=lambda: bench.ready(2))
    period(select=selection_value([1, 2, 3, 4]))
    period(ops=ops_pending_load)
    period(data="target")
    period(token=True, wait=True, early=ops_pending_gap)
    period(data="target", wait=True, early=ops_pending_gap, ops=ops_release)
    period()
    period(data="target", kind="lost")
    period(data="full", kind="lost", early=ops_reset)

    # ---- emit ----
    bench.write_bins(h0, bench.bins_of(plan[0]["data"]))
    bench.desc(h0)
    if plan[0]["select"] is not None:
        bench.select(plan[0]["select"])
    bench.idle(8)
    for index, spec in enumerate(plan):
        hop = h0 + index
        bench.hop(hop, spec["token"], spec["overflow"], spec["kind"])
        bench.lines[-1]["wait"] = spec["wait"]
        if spec["early"] is not None:
            spec["early"]()
        if index + 1 < len(plan):
            following = plan[index + 1]
            bench.write_bins(hop + 1, bench.bins_of(following["data"]))
            if following["desc"]:
                bench.desc(hop + 1)
        if spec["ops"] is not None:
            spec["ops"]()
        if index + 1 < len(plan) and plan[index + 1]["select"] is not None:
            bench.select(plan[index + 1]["select"])
        waiting = index + 1 < len(plan) and plan[index + 1]["wait"]
        if bench.epoch == 0 and not waiting:
            bench.pad()
    bench.emit("E %d" % bench.case["drain_cycles"], bench.case["drain_cycles"])


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def coverage(bench):
    phases = np.concatenate(bench.phases)
    point = phases >> 11
    quadrant = point >> 10
    offset = point & 1023
    report = {}
    for q in range(4):
        report["quadrant %d" % q] = int(np.sum(quadrant == q))
        report["quadrant %d first entry" % q] = int(np.sum((quadrant == q) & (offset == 0)))
        report["quadrant %d last entry" % q] = int(np.sum((quadrant == q) & (offset == 1023)))
    report["largest product"] = int(max(bench.products))
    report["saturated lines"] = int(sum(bench.saturated))
    report["unsaturated lines"] = int(len(bench.saturated) - sum(bench.saturated))
    return report


def generate(case, out):
    os.makedirs(out, exist_ok=True)
    for nb in BUS_WIDTHS:
        bench = Bench(nb, case, np.random.default_rng(case["seed"] + nb))
        scenario(bench)
        limit = bench.cycles + bench.waits + 20000
        with open(os.path.join(out, "stim_nb%d.txt" % nb), "w") as handle:
            handle.write("L %d\n" % limit)
            handle.write("P %d\n" % case["random_ready_percent"])
            handle.write("\n".join(bench.text))
            handle.write("\n")
        report = coverage(bench)
        for name, count in report.items():
            if count == 0:
                raise SystemExit("beam_vectors: NB %d stimulus misses %s" % (nb, name))
        expected = {"nb": nb, "lines": bench.lines, "tokens": bench.tokens,
                    "acks": bench.acks, "clears": bench.clears, "coverage": report}
        with open(os.path.join(out, "expected_nb%d.json" % nb), "w") as handle:
            json.dump(expected, handle)
        print("beam_vectors: NB %d, %d hops, %d commands, about %d cycles"
              % (nb, len(bench.lines), len(bench.text), bench.cycles))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.messages = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if len(self.messages) < 60:
                self.messages.append(message)
        return condition


LOG_PATTERNS = {
    "LINE":  re.compile(r"^LINE (\d+) (\d+) (\d+) (\d+) ([0-9a-f]*)$"),
    "REQ":   re.compile(r"^REQ (\d+) (\d+)$"),
    "ACK":   re.compile(r"^ACK (\d+) (\d+) (\d+) ([0-9a-f]{8})$"),
    "TOKEN": re.compile(r"^TOKEN (\d+)$"),
    "BUSY":  re.compile(r"^BUSY (\d) (\d+)$"),
    "HOP":   re.compile(r"^HOP ([0-9a-f]{8}) (\d+)$"),
    "START": re.compile(r"^START ([0-9a-f]{8}) (\d+)$"),
    "DROPPED": re.compile(r"^DROPPED (\d+)$"),
    "TIMEOUT": re.compile(r"^TIMEOUT (.*)$"),
    "RESET": re.compile(r"^RESET (\d+)$"),
    "CUT":   re.compile(r"^CUT (\d+) ([0-9a-f]*)$"),
    "END":   re.compile(r"^END (\d+)$"),
}


def parse_log(path, tally):
    records = {key: [] for key in LOG_PATTERNS}
    if not tally.check(os.path.exists(path), "%s: simulation log missing" % path):
        return records
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            key = text.split(" ", 1)[0]
            pattern = LOG_PATTERNS.get(key)
            match = pattern.match(text) if pattern else None
            if tally.check(match is not None, "%s:%d: unparsed line %r" % (path, number, text[:60])):
                records[key].append(match.groups())
    return records


def hop_after(first, second):
    return 0 < ((second - first) & 0xFFFFFFFF) < (1 << 31)


def check_one(expected, records, tally, corrupt):
    nb = expected["nb"]
    tag = "NB %d" % nb

    tally.check(not records["TIMEOUT"], "%s: time-out %s" % (tag, records["TIMEOUT"]))
    tally.check(len(records["END"]) == 1, "%s: simulation did not reach its end" % tag)

    # Records after the processing reset belong to the second epoch
    resets = [int(cycle) for (cycle,) in records["RESET"]]
    epochs = 1 + max([entry["epoch"] for entry in expected["lines"]])
    tally.check(len(resets) == epochs - 1, "%s: %d resets for %d epochs" % (tag, len(resets), epochs))

    def epoch_of(cycle):
        return sum(1 for reset in resets if int(cycle) > reset)

    # ---- line payloads ----
    lines = {(entry["epoch"], entry["hop"]): entry for entry in expected["lines"]}
    if corrupt is not None:
        first = next(entry for entry in expected["lines"] if entry["kind"] == "must")
        payload = bytearray.fromhex(first["bytes"])
        payload[corrupt % len(payload)] ^= 0x01
        first["bytes"] = payload.hex()

    received = {}
    last_end = {}
    last_hop = {}
    for start, end, length, count, data in records["LINE"]:
        payload = bytes.fromhex(data)
        if not tally.check(len(payload) == int(count) and len(payload) >= 8,
                           "%s: line of %s bytes at cycle %s is malformed" % (tag, count, start)):
            continue
        tally.check(int(length) == len(payload), "%s: line_length %s for a line of %d bytes at cycle %s"
                    % (tag, length, len(payload), start))
        epoch = epoch_of(start)
        hop = int.from_bytes(payload[4:8], "big")
        key = (epoch, hop)
        entry = lines.get(key)
        if not tally.check(entry is not None and entry["kind"] in ("must", "may"),
                           "%s: unexpected line for hop %08x" % (tag, hop)):
            continue
        tally.check(key not in received, "%s: hop %08x sent twice" % (tag, hop))
        if epoch in last_hop:
            tally.check(hop_after(last_hop[epoch], hop),
                        "%s: hop %08x after %08x" % (tag, hop, last_hop[epoch]))
        last_hop[epoch] = hop
        received[key] = payload
        last_end[key] = int(end)
        want = bytes.fromhex(entry["bytes"])
        where = ""
        for offset in range(max(len(want), len(payload))):
            got_byte = payload[offset] if offset < len(payload) else None
            want_byte = want[offset] if offset < len(want) else None
            if got_byte != want_byte:
                where = ", first at byte %d: expected %s, got %s (lengths %d, %d)" % (
                    offset, want_byte, got_byte, len(want), len(payload))
                break
        tally.check(payload == want, "%s: hop %08x payload differs%s" % (tag, hop, where))

    for entry in expected["lines"]:
        key = (entry["epoch"], entry["hop"])
        if entry["kind"] == "must":
            tally.check(key in received, "%s: line of hop %08x missing" % (tag, entry["hop"]))
    optional = [entry for entry in expected["lines"] if entry["kind"] == "may"]
    lost = sum(1 for entry in optional if (entry["epoch"], entry["hop"]) not in received)
    tally.check(lost >= 2, "%s: held line_ready dropped only %d lines" % (tag, lost))

    # ---- line cut by the reset ----
    cut_hops = [entry for entry in expected["lines"] if entry["kind"] == "lost"]
    if resets:
        prefixes = [bytes.fromhex(data) for count, data in records["CUT"]]
        tally.check(len(prefixes) == 1, "%s: %d lines cut by the reset" % (tag, len(prefixes)))
        for prefix in prefixes:
            tally.check(any(bytes.fromhex(entry["bytes"]).startswith(prefix) for entry in cut_hops),
                        "%s: the line cut by the reset is no prefix of a line in flight" % tag)

    # ---- drop counter, per epoch ----
    dropped = [int(count) for (count,) in records["DROPPED"]]
    if tally.check(len(dropped) == epochs, "%s: %d drop counts for %d epochs" % (tag, len(dropped), epochs)):
        for epoch in range(epochs):
            total = sum(1 for entry in expected["lines"]
                        if entry["epoch"] == epoch and entry["kind"] != "lost")
            sent = sum(1 for key in received if key[0] == epoch)
            tally.check(dropped[epoch] + sent == total,
                        "%s: epoch %d has %d lines sent and %d counted as dropped, %d hops in"
                        % (tag, epoch, sent, dropped[epoch], total))

    # ---- no stall: every hop enters the chain on time ----
    hop_cycles = {(epoch_of(cycle), int(hop, 16)): int(cycle) for hop, cycle in records["HOP"]}
    starts = {(epoch_of(cycle), int(hop, 16)): int(cycle) for hop, cycle in records["START"]}
    for entry in expected["lines"]:
        key = (entry["epoch"], entry["hop"])
        if entry["kind"] == "lost":
            continue
        limit = 1 << 40 if entry.get("wait") else START_LIMIT
        ok = key in hop_cycles and key in starts and 0 < starts[key] - hop_cycles[key] <= limit
        tally.check(ok, "%s: beam stream of hop %08x did not start within %d cycles"
                    % (tag, entry["hop"], START_LIMIT))
    # ---- start cycle ----
    # A hop starts at once on an idle chain, otherwise exactly when the gap
    # after the hop before it ends. START is logged at the tail.
    spacing = 6 * 16 * nb + PENDING_GAP
    previous = None
    for hop, cycle in records["START"]:
        cycle = int(cycle)
        key = (epoch_of(cycle), int(hop, 16))
        if previous is not None and previous[0] != key[0]:
            previous = None
        if key in hop_cycles:
            want = hop_cycles[key] + READY_START
            if previous is not None:
                tally.check(cycle - previous[1] >= 6 * 16 * nb + SPEC_GAP,
                            "%s: hop %s started %d cycles after the one before it"
                            % (tag, hop, cycle - previous[1]))
                want = max(want, previous[1] + spacing)
            tally.check(cycle == want, "%s: hop %s started in cycle %d, expected %d"
                        % (tag, hop, cycle, want))
        previous = (key[0], cycle)

    tally.check(len(records["HOP"]) == len(expected["lines"]),
                "%s: %d hops offered for %d planned" % (tag, len(records["HOP"]), len(expected["lines"])))
    in_flight = sum(1 for entry in cut_hops if (entry["epoch"], entry["hop"]) not in starts)
    tally.check(len(records["START"]) + in_flight == len(expected["lines"]),
                "%s: %d beam streams for %d hops" % (tag, len(records["START"]), len(expected["lines"])))

    # ---- token completion ----
    pulses = [int(cycle) for (cycle,) in records["TOKEN"]]
    tally.check(len(pulses) == len(expected["tokens"]),
                "%s: %d line_token_done pulses for %d tokens" % (tag, len(pulses), len(expected["tokens"])))
    for hop in expected["tokens"]:
        key = (0, hop)
        if key in received:
            end = last_end[key]
            tally.check(any(0 < pulse - end <= TOKEN_LIMIT for pulse in pulses),
                        "%s: no line_token_done within %d cycles of token line %08x"
                        % (tag, TOKEN_LIMIT, hop))
        else:
            start = starts.get(key, 0)
            tally.check(any(pulse > start for pulse in pulses),
                        "%s: no line_token_done for the dropped token line %08x" % (tag, hop))

    # ---- swap-busy: high during every clear and after every token ----
    rises = [int(cycle) for level, cycle in records["BUSY"] if level == "1"]
    falls = [int(cycle) for level, cycle in records["BUSY"] if level == "0"]
    tally.check(len(rises) == len(expected["tokens"]) + expected["clears"] and len(falls) == len(rises),
                "%s: swap_busy rose %d and fell %d times for %d tokens and %d clears"
                % (tag, len(rises), len(falls), len(expected["tokens"]), expected["clears"]))
    for hop in expected["tokens"]:
        start = hop_cycles.get((0, hop), 0)
        tally.check(any(0 < rise - start <= START_LIMIT for rise in rises),
                    "%s: swap_busy did not rise with token hop %08x" % (tag, hop))

    # ---- table bus answers ----
    requests = {int(ident): int(cycle) for ident, cycle in records["REQ"]}
    answers = {}
    for ident, cycle, status, rdata in records["ACK"]:
        answers.setdefault(int(ident), []).append((int(cycle), int(status), int(rdata, 16)))
    for ident, want in expected["acks"].items():
        ident = int(ident)
        name = "%s: %s 0x%04x (request %d)" % (tag, "write" if want["write"] else "read",
                                                want["address"], ident)
        got = answers.get(ident, [])
        if not tally.check(ident in requests, name + " never issued"):
            continue
        if not want["ack"]:
            tally.check(not got, name + " answered by this unit")
            continue
        if not tally.check(len(got) == 1, name + " answered %d times" % len(got)):
            continue
        cycle, status, rdata = got[0]
        tally.check(0 < cycle - requests[ident] <= ACK_LIMIT, name + " answered late")
        tally.check(status == want["status"], name + " status %d, expected %d" % (status, want["status"]))
        if want["rdata"] is not None:
            allowed = want["rdata"] if isinstance(want["rdata"], list) else [want["rdata"]]
            tally.check(rdata in allowed, name + " rdata %08x, expected %s"
                        % (rdata, " or ".join("%08x" % value for value in allowed)))


def check(out, corrupt):
    tally = Tally()
    for nb in BUS_WIDTHS:
        path = os.path.join(out, "expected_nb%d.json" % nb)
        if not tally.check(os.path.exists(path), "%s missing" % path):
            continue
        with open(path) as handle:
            expected = json.load(handle)
        records = parse_log(os.path.join(out, "sim_nb%d.log" % nb), tally)
        check_one(expected, records, tally, corrupt)
    for message in tally.messages:
        print("FAIL " + message)
    print("test-unit-beam: %d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed or not tally.passed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("gen", "check"))
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip bit 0 of this byte of the first expected line")
    parser.add_argument("--copy-read", action="store_true",
                        help="read sigma entry 0 as the copy-back writes it")
    args = parser.parse_args()
    if args.mode == "gen":
        with open(args.case) as handle:
            case = json.load(handle)
        case["copy_read"] = args.copy_read
        generate(case, args.out)
        return 0
    return check(args.out, args.corrupt)


if __name__ == "__main__":
    sys.exit(main())
