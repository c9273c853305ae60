#!/usr/bin/env python3
# ============================================================================
# gain_delay_vectors.py
# Gain and delay-and-sum stimulus and checks
# ============================================================================

import argparse
import json
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "fft"))

from flsmodel import bitexact as bx  # noqa: E402
from flsmodel import fixed  # noqa: E402
from fft_vectors import Tally, write_events  # noqa: E402

CYCLES_PER_SAMPLE = 40
ELEMENT_OFFSET = 2
STREAM_START = 400
OP_SPACING = 8
CLEAR_AT_START = 40
GAIN_BASE = 0x1000
DELAY_BASE = 0x2000

EV_ALIGN = 1
EV_CFG = 2
EV_LOCK = 3
EV_CLEAR = 4
EV_R_START = 5
EV_RESET = 7
EV_END = 9

UNIT_GAIN = 0
UNIT_DELAY = 1

OP_DONE = 0
OP_BUSY = 1
OP_BAD = 3


def sample_cycle(n):
    return STREAM_START + CYCLES_PER_SAMPLE * n


# ----------------------------------------------------------------------------
# Tables and data
# ----------------------------------------------------------------------------

def ramp_data(rng, count):
    """12-bit ramps x[128, count], each element with its own step and start."""
    n = np.arange(count)
    step = 1 + rng.integers(0, 40, size=128)
    start = rng.integers(0, 4096, size=128)
    return ((start[:, None] + step[:, None] * n[None, :]) % 4096) - 2048


def table_a(rng, case):
    gains = rng.integers(-(1 << 17), 1 << 17, size=128)
    gains[:4] = [-(1 << 17), (1 << 17) - 1, 0, 1]
    for e in case["edge_elements"]:
        gains[e] = 1 << 14
    delays = rng.integers(0, 255, size=(128, 6))
    for number, e in enumerate(case["edge_elements"]):
        for s in case["edge_sectors"]:
            delays[e, s] = 254 if (number + s) % 2 else 0
    return gains, delays


def table_b(rng, case, gains, delays):
    """Partial update of table A: some gains and delays, edge delays swapped."""
    original = delays
    gains = gains.copy()
    delays = delays.copy()
    changes = []
    for e in rng.choice(128, size=case["changed_gains"], replace=False):
        gains[e] = rng.integers(-(1 << 17), 1 << 17)
        changes.append(("gain", int(e), 0))
    for flat in rng.choice(768, size=case["changed_delays"], replace=False):
        e, s = divmod(int(flat), 6)
        delays[e, s] = rng.integers(0, 255)
        changes.append(("delay", e, s))
    for e in case["edge_elements"]:
        gains[e] = -(1 << 14) + 3
        changes.append(("gain", e, 0))
        for s in case["edge_sectors"]:
            delays[e, s] = 254 - original[e, s]
            changes.append(("delay", e, s))
    return gains, delays, changes


# ----------------------------------------------------------------------------
# Bus schedule
# ----------------------------------------------------------------------------

class Bus:
    """Table-bus requests with their expected answers from the shadow banks."""

    def __init__(self):
        self.events = []
        self.requests = []
        self.shadow_gain = np.zeros(128, np.int64)
        self.shadow_delay = np.zeros((128, 6), np.int64)
        self.lock = 0
        self.cycle = 0

    def at(self, cycle):
        if cycle < self.cycle:
            raise RuntimeError("bus schedule overlaps itself at cycle %d" % cycle)
        self.cycle = cycle

    def request(self, write, address, value=0, refused=False, silent=False, answer=None):
        if GAIN_BASE <= address < GAIN_BASE + 128:
            unit, e = UNIT_GAIN, address - GAIN_BASE
            if answer is not None or silent:
                pass
            elif not write:
                answer = (int(self.shadow_gain[e]) & 0xFFFFFFFF, OP_DONE)
            elif self.lock or refused:
                answer = (0, OP_BUSY)
            else:
                self.shadow_gain[e] = int(fixed.wrap(value, 18))
                answer = (0, OP_DONE)
        else:
            unit = UNIT_DELAY
            s, e = divmod(address - DELAY_BASE, 128)
            if answer is not None or silent:
                pass
            elif not write:
                answer = (int(self.shadow_delay[e, s]), OP_DONE)
            elif self.lock or refused:
                answer = (0, OP_BUSY)
            elif value > bx.DELAY_MAX:
                answer = (0, OP_BAD)
            else:
                self.shadow_delay[e, s] = value
                answer = (0, OP_DONE)
        self.events.append((self.cycle, EV_CFG, int(write), address, value & 0xFFFFFFFF, 0))
        self.requests.append({"cycle": self.cycle, "unit": unit, "write": int(write),
                              "address": address, "value": value & 0xFFFFFFFF, "answer": answer})
        self.cycle += OP_SPACING

    def write_gain(self, e, value):
        self.request(True, GAIN_BASE + e, int(value) & 0xFFFFFFFF)

    def write_delay(self, e, s, value):
        self.request(True, DELAY_BASE + 128 * s + e, int(value))

    def read_gain(self, e):
        self.request(False, GAIN_BASE + e)

    def read_delay(self, e, s):
        self.request(False, DELAY_BASE + 128 * s + e)

    def set_lock(self, level):
        self.lock = level
        self.events.append((self.cycle, EV_LOCK, level, 0, 0, 0))
        self.cycle += OP_SPACING

    def pulse(self, kind):
        self.events.append((self.cycle, kind, 0, 0, 0, 0))
        self.cycle += OP_SPACING

    def clear(self):
        self.pulse(EV_CLEAR)
        self.shadow_gain[:] = 0
        self.shadow_delay[:] = 0
        self.cycle += 200


def readback(bus, rng, count, changes=None):
    if changes is None:
        picks = [("gain", int(e), 0) for e in rng.choice(128, size=count // 2, replace=False)]
        picks += [("delay", int(flat) // 6, int(flat) % 6)
                  for flat in rng.choice(768, size=count - count // 2, replace=False)]
    else:
        picks = [changes[int(i)] for i in rng.choice(len(changes), size=count, replace=False)]
    for table, e, s in picks:
        if table == "gain":
            bus.read_gain(e)
        else:
            bus.read_delay(e, s)


def commit(bus, token):
    bus.at(sample_cycle(token - 60))
    bus.set_lock(1)
    bus.write_gain(5, 1234)
    bus.write_delay(6, 2, 17)
    bus.pulse(EV_R_START)
    commit_cycle = bus.cycle - OP_SPACING
    bus.at(sample_cycle(token + 10))
    bus.set_lock(0)
    return commit_cycle


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def generate(case_path, out_dir):
    with open(case_path) as handle:
        case = json.load(handle)
    os.makedirs(out_dir, exist_ok=True)
    rng = np.random.default_rng(case["seed"])
    count = case["samples"]
    token_a, token_b = case["token_samples"]
    x = ramp_data(rng, count)
    gains_a, delays_a = table_a(rng, case)
    gains_b, delays_b, changes = table_b(rng, case, gains_a, delays_a)

    bus = Bus()
    bus.at(CLEAR_AT_START)
    bus.pulse(EV_CLEAR)
    r_starts = []

    # table A, with rejected delay values on the edge entries
    bus.at(300)
    for e in range(128):
        bus.write_gain(e, gains_a[e])
    for s in range(6):
        for e in range(128):
            bus.write_delay(e, s, delays_a[e, s])
    for value in case["bad_delay_writes"]:
        for e in case["edge_elements"][:2]:
            bus.write_delay(e, 5, value)
            bus.read_delay(e, 5)
    readback(bus, rng, case["readback_count"])
    r_starts.append({"cycle": commit(bus, token_a), "rsum": bx.rsum(bus.shadow_delay).tolist()})

    # copy-back, then table B as a partial update
    bus.at(sample_cycle(token_a + 14))
    readback(bus, rng, case["readback_count"])
    for table, e, s in changes:
        if table == "gain":
            bus.write_gain(e, gains_b[e])
        else:
            bus.write_delay(e, s, delays_b[e, s])
    readback(bus, rng, case["readback_count"], changes)
    r_starts.append({"cycle": commit(bus, token_b), "rsum": bx.rsum(bus.shadow_delay).tolist()})
    bus.at(sample_cycle(token_b + 14))
    readback(bus, rng, case["readback_count"], changes)
    readback(bus, rng, case["readback_count"])

    # clear both banks
    clear_sample = case["clear_sample"]
    bus.at(sample_cycle(clear_sample) + ELEMENT_OFFSET + 34)
    clear_cycle = bus.cycle
    bus.clear()
    readback(bus, rng, case["readback_count"], changes)
    end_cycle = max(bus.cycle, sample_cycle(count)) + 400
    if bus.cycle > sample_cycle(count):
        raise RuntimeError("bus schedule runs past the stream")

    # element stream, cut by the reset in the middle of the last sample
    reset = case.get("reset")
    cut = None
    if reset:
        cut = sample_cycle(count - 1) + ELEMENT_OFFSET + reset["element"] + reset["cycles"]
    events = element_events(x, (token_a, token_b), sample_cycle, cut)

    plan = None
    arrays = {}
    if reset:
        plan, arrays = reset_schedule(rng, case, bus, r_starts, events)
    else:
        events.append((end_cycle, EV_END, 0, 0, 0, 0))
    events += bus.events
    write_events(os.path.join(out_dir, "stimulus.txt"), events)

    np.savez(os.path.join(out_dir, "tables.npz"), x=x, gains_a=gains_a, delays_a=delays_a,
             gains_b=gains_b, delays_b=delays_b, **arrays)
    expected = {"case": case, "requests": bus.requests, "r_starts": r_starts,
                "clear_cycle": clear_cycle, "reset": plan}
    with open(os.path.join(out_dir, "expected.json"), "w") as handle:
        json.dump(expected, handle)
    print("gain_delay_vectors: %d stimulus lines, %d bus requests in %s"
          % (len(events), len(bus.requests), out_dir))


def element_events(x, tokens, cycle_of, cut=None):
    """Elements of every sample, none from the cycle cut on."""
    events = []
    for n in range(x.shape[1]):
        for elem in range(32):
            cycle = cycle_of(n) + ELEMENT_OFFSET + elem
            if cut is not None and cycle >= cut:
                continue
            flags = elem | int(elem == 0) << 5 | int(elem == 0 and n in tokens) << 6
            data = 0
            for board in range(4):
                data |= (int(x[32 * board + elem, n]) & 0xFFF) << (12 * board)
            events.append((cycle, EV_ALIGN, flags, n, 0, data))
    return events


# ----------------------------------------------------------------------------
# Processing reset
# ----------------------------------------------------------------------------

def reset_schedule(rng, case, bus, r_starts, events):
    """Reset in the middle of a sample, restart from sample 0 with a table
    committed early, and a short reset with no traffic at the end."""
    reset = case["reset"]
    count = case["samples"]
    start = sample_cycle(count - 1) + ELEMENT_OFFSET + reset["element"]
    release = start + reset["cycles"]

    # writes in reset and just after it
    bus.at(release - 1)
    events.append((start, EV_RESET, 1, 0, 0, 0))
    bus.request(True, DELAY_BASE + 3, 99, silent=True)
    bus.cycle = release
    events.append((release, EV_RESET, 0, 0, 0, 0))
    events.append((release, EV_CLEAR, 0, 0, 0, 0))
    bus.shadow_gain[:] = 0
    bus.shadow_delay[:] = 0
    bus.request(True, GAIN_BASE + 3, 777, refused=True)
    bus.at(release + 100)
    bus.read_gain(3)
    bus.read_delay(3, 0)

    # restart from sample 0
    restart = release + reset["gap"]
    samples = reset["samples"]
    token = reset["token"]

    def cycle_of(n):
        return restart + CYCLES_PER_SAMPLE * n

    x = ramp_data(rng, samples)
    gains = np.zeros(128, np.int64)
    delays = np.zeros((128, 6), np.int64)
    first, last = reset["elements"]
    # With the tables written before the restart, a delay equals the age of
    # the bank while the first sample still carries a gain.
    tables_first = reset.get("tables_first", False)
    bus.at(bus.cycle if tables_first else cycle_of(1))
    for e in range(first, last):
        gains[e] = rng.integers(-(1 << 17), 1 << 17)
        bus.write_gain(e, gains[e])
        for s in reset["sectors"]:
            delays[e, s] = rng.integers(reset["min_delay"], bx.DELAY_MAX + 1)
            bus.write_delay(e, s, delays[e, s])
    gains[3] = 4321
    bus.write_gain(3, gains[3])
    bus.at(cycle_of(token - 60))
    bus.set_lock(1)
    bus.pulse(EV_R_START)
    r_start = bus.cycle - OP_SPACING
    r_starts.append({"cycle": r_start, "rsum": bx.rsum(bus.shadow_delay).tolist()})
    bus.at(cycle_of(token + 10))
    bus.set_lock(0)
    events += element_events(x, (token,), cycle_of)

    # short reset without input
    bus.at(cycle_of(samples) + 400)
    bus.read_gain(3)
    short = bus.cycle + 40
    short_release = short + reset["short_cycles"]
    events.append((short, EV_RESET, 1, 0, 0, 0))
    events.append((short_release, EV_RESET, 0, 0, 0, 0))
    events.append((short_release, EV_CLEAR, 0, 0, 0, 0))
    bus.at(short_release)
    # The clear runs over the entries while this read is served, so either
    # value is allowed.
    bus.request(False, GAIN_BASE + 3, answer=[[0, OP_DONE], [4321, OP_DONE]])
    bus.shadow_gain[:] = 0
    bus.shadow_delay[:] = 0
    bus.at(short_release + 100)
    bus.read_gain(3)
    end = bus.cycle + 200
    events.append((end, EV_END, 0, 0, 0, 0))

    plan = {"start": start, "release": release, "restart": restart, "token": token,
            "quiet_end": r_start if tables_first else restart,
            "samples": samples, "short": short, "short_release": short_release, "end": end,
            "clears": [release, short_release],
            "token_cycle": cycle_of(token) + ELEMENT_OFFSET}
    return plan, {"x_reset": x, "gains_reset": gains, "delays_reset": delays}


# ----------------------------------------------------------------------------
# Model of the stream
# ----------------------------------------------------------------------------

def model_stream(case, tables):
    """Gained samples x'[128, count] and sums y[6, 15, count] with per-sample epochs."""
    x = tables["x"]
    count = x.shape[1]
    token_a, token_b = case["token_samples"]
    clear_sample = case["clear_sample"]
    zero_gain = np.zeros(128, np.int64)
    zero_delay = np.zeros((128, 6), np.int64)

    def epoch(n):
        if n < token_a or n > clear_sample:
            return zero_gain, zero_delay
        if n < token_b:
            return tables["gains_a"], tables["delays_a"]
        return tables["gains_b"], tables["delays_b"]

    xg = np.zeros_like(x)
    for n in range(count):
        xg[:, n] = bx.gain(x[:, n], epoch(n)[0])
    y = np.zeros((6, 15, count), np.int64)
    for n in range(count):
        y[:, :, n] = bx.delay_sum(xg, epoch(n)[1], n)
    return xg, y


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_log(path):
    records = {key: [] for key in ("G", "D", "A", "Z", "R", "RD", "W", "X", "C", "END", "TIMEOUT")}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in records:
                raise ValueError("unparsed log line: %r" % line)
            records[fields[0]].append([int(field, 0) for field in fields[1:]])
    return records


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - ((value >> (bits - 1)) << bits)


def check_gain_stream(tally, records, case, xg, cut=None):
    """Samples from cut on may be incomplete, because a reset ended them."""
    count = xg.shape[1]
    tokens = set(case["token_samples"])
    clear = case["clear_sample"]
    seen = {}
    previous = None
    for cycle, first, elem, n, token, *data in records["G"]:
        key = (n, elem)
        if not tally.check(key not in seen and n < count, "gain element %r repeated or unknown" % (key,)):
            continue
        seen[key] = cycle
        if previous is not None and elem != 0:
            tally.check(cycle == previous + 1, "gain sample %d element %d not consecutive" % key)
        previous = cycle
        tally.check(first == int(elem == 0), "gain first flag on sample %d element %d" % key)
        tally.check(token == int(elem == 0 and n in tokens), "gain token on sample %d element %d" % key)
        if clear - 1 <= n <= clear + 3:
            continue
        got = [signed(value, 16) for value in data]
        want = [int(xg[32 * board + elem, n]) for board in range(4)]
        tally.check(got == want, "gain sample %d element %d: expected %r, got %r" % (key + (want, got)))
    missing = [(n, elem) for n in range(count) for elem in range(32)
               if (n, elem) not in seen and (cut is None or n < cut)]
    tally.check(not missing, "%d gain elements missing, first %r" % (len(missing), missing[:3]))


def check_sum_stream(tally, records, case, y, corrupt, cut=None):
    count = y.shape[2]
    tokens = set(case["token_samples"])
    clear = case["clear_sample"]
    seen = {}
    previous = None
    if corrupt is not None:
        y = y.copy()
        y[5, 0, int(corrupt)] += 1
    for cycle, sector, n, token, data in records["D"]:
        key = (n, sector)
        if not tally.check(key not in seen and n < count and sector < 6,
                           "subarray sum %r repeated or unknown" % (key,)):
            continue
        seen[key] = cycle
        if previous is not None:
            previous_cycle, previous_n, previous_sector = previous
            tally.check(cycle - previous_cycle >= 4, "sums of sample %d sector %d only %d cycles apart"
                        % (n, sector, cycle - previous_cycle))
            in_order = (n == previous_n and sector == previous_sector + 1) or \
                (n == previous_n + 1 and sector == 0 and previous_sector == 5)
            tally.check(in_order, "sum sample %d sector %d follows sample %d sector %d"
                        % (n, sector, previous_n, previous_sector))
        previous = (cycle, n, sector)
        tally.check(token == int(sector == 0 and n in tokens), "sum token on sample %d sector %d" % key)
        if clear - 1 <= n <= clear + 3:
            continue
        got = [signed(data >> (18 * k), 18) for k in range(15)]
        want = [int(value) for value in y[sector, :, n]]
        if not tally.check(got == want, "sum sample %d sector %d: expected %r, got %r" % (key + (want, got))):
            continue
    missing = [(n, s) for n in range(count) for s in range(6)
               if (n, s) not in seen and (cut is None or n < cut)]
    tally.check(not missing, "%d subarray sums missing, first %r" % (len(missing), missing[:3]))


def check_bus(tally, records, requests):
    """Answers are taken in order per unit, each within 16 cycles of its request."""
    acks = {UNIT_GAIN: [], UNIT_DELAY: []}
    for unit, cycle, rdata, status in records["A"]:
        acks[unit].append((cycle, rdata, status))
    for unit, cycle, rdata, status in records["Z"]:
        tally.check(False, "unit %d drives rdata %x status %d without ack at %d" % (unit, rdata, status, cycle))
    used = {UNIT_GAIN: 0, UNIT_DELAY: 0}
    for request in requests:
        unit = request["unit"]
        label = "%s 0x%04x value 0x%x at %d" % ("write" if request["write"] else "read", request["address"],
                                               request["value"], request["cycle"])
        queue = acks[unit]
        if request["answer"] is None:
            early = [a for a in queue if request["cycle"] < a[0] <= request["cycle"] + 16]
            tally.check(not early, "%s: answered %r, but it was sent in reset" % (label, early[:1]))
            continue
        if not tally.check(used[unit] < len(queue), "%s: no answer" % label):
            continue
        cycle, rdata, status = queue[used[unit]]
        if not tally.check(request["cycle"] < cycle <= request["cycle"] + 16,
                           "%s: answer at %d" % (label, cycle)):
            continue
        used[unit] += 1
        if isinstance(request["answer"][0], list):
            tally.check([rdata, status] in request["answer"], "%s: expected one of %r, got data 0x%x status %d"
                        % (label, request["answer"], rdata, status))
            continue
        want = tuple(request["answer"])
        tally.check((rdata, status) == want, "%s: expected data 0x%x status %d, got data 0x%x status %d"
                    % ((label,) + want + (rdata, status)))
    for unit in (UNIT_GAIN, UNIT_DELAY):
        tally.check(used[unit] == len(acks[unit]), "unit %d: %d answers without a request"
                    % (unit, len(acks[unit]) - used[unit]))


def check_r_engine(tally, records, r_starts):
    writes = records["R"]
    dones = [fields[0] for fields in records["RD"]]
    tally.check(len(dones) == len(r_starts), "%d r_done pulses for %d r_start" % (len(dones), len(r_starts)))
    for index, start in enumerate(r_starts):
        if index >= len(dones):
            break
        done = dones[index]
        window = [w for w in writes if start["cycle"] < w[0] <= done]
        got = {}
        for cycle, k, s, data in window:
            tally.check((k, s) not in got and k < 15 and s < 6, "R write k %d s %d repeated or unknown" % (k, s))
            got[(k, s)] = data
        tally.check(len(window) == 90, "commit %d: %d R writes before r_done" % (index, len(window)))
        for k in range(15):
            for s in range(6):
                want = start["rsum"][k][s]
                tally.check(got.get((k, s)) == want, "commit %d R k %d s %d: expected %d, got %r"
                            % (index, k, s, want, got.get((k, s))))
        tally.check(done > max([w[0] for w in window], default=done - 1), "commit %d: r_done before the last R write" % index)
        tally.check(done - start["cycle"] < 1000, "commit %d: R engine took %d cycles" % (index, done - start["cycle"]))
    late = [w for w in writes if not any(s["cycle"] < w[0] <= d for s, d in zip(r_starts, dones))]
    tally.check(not late, "%d R writes outside a commit" % len(late))


def check_swap_busy(tally, records, case, clear_cycles, token_cycles=()):
    """swap_busy rises at each token and at each clear, and falls within 200 cycles."""
    token_cycles = [sample_cycle(n) + ELEMENT_OFFSET for n in case["token_samples"]] + list(token_cycles)
    for unit in (UNIT_GAIN, UNIT_DELAY):
        changes = [(cycle, level) for u, cycle, level in records["W"] if u == unit]
        for label, start in [("token", c) for c in token_cycles] + [("clear", c) for c in clear_cycles]:
            rises = [c for c, level in changes if level == 1 and start <= c <= start + 60]
            falls = [c for c, level in changes if level == 0 and start <= c <= start + 200]
            tally.check(rises and falls and falls[-1] > rises[0],
                        "unit %d: swap_busy around the %s at %d: rises %r falls %r" % (unit, label, start, rises, falls))
        expected_pulses = len(token_cycles) + len(clear_cycles)
        tally.check(sum(1 for _, level in changes if level == 1) == expected_pulses,
                    "unit %d: swap_busy rose %d times, expected %d"
                    % (unit, sum(1 for _, level in changes if level == 1), expected_pulses))


def check(out_dir, log_path):
    tally = Tally("test-unit-gain-delay")
    with open(os.path.join(out_dir, "expected.json")) as handle:
        expected = json.load(handle)
    case = expected["case"]
    tables = dict(np.load(os.path.join(out_dir, "tables.npz")))
    records = read_log(log_path)

    tally.check(not records["TIMEOUT"], "simulation timed out")
    tally.check(len(records["END"]) == 1, "simulation did not reach the end of its stimulus")

    xg, y = model_stream(case, tables)
    plan = expected["reset"]
    clears = [CLEAR_AT_START, expected["clear_cycle"]]
    if plan:
        count = case["samples"]
        check_reset(tally, records, plan, tables, os.environ.get("GAIN_DELAY_RESET_CORRUPT"))
        before = dict(records, G=[f for f in records["G"] if f[0] <= plan["start"]],
                      D=[f for f in records["D"] if f[0] <= plan["start"]])
        check_gain_stream(tally, before, case, xg, count - 1)
        check_sum_stream(tally, before, case, y, os.environ.get("GAIN_DELAY_CORRUPT"), count - 2)
        clears += plan["clears"]
    else:
        check_gain_stream(tally, records, case, xg)
        check_sum_stream(tally, records, case, y, os.environ.get("GAIN_DELAY_CORRUPT"))
    check_bus(tally, records, expected["requests"])
    check_r_engine(tally, records, expected["r_starts"])
    check_swap_busy(tally, records, case, clears, [plan["token_cycle"]] if plan else [])
    return tally.close()


def reset_spans(records, end):
    """Cycles [first, last) in which the registers saw rst high."""
    spans = []
    begin = 0
    for cycle, level in records["X"]:
        if level and begin is None:
            begin = cycle
        elif not level and begin is not None:
            spans.append((begin, cycle))
            begin = None
    if begin is not None:
        spans.append((begin, end))
    return spans


def check_reset(tally, records, plan, tables, corrupt=None):
    """Quiet outputs in reset, no stale output after it, and the restarted stream."""
    end = records["END"][0][0] if records["END"] else 1 << 40
    spans = reset_spans(records, end)
    # rst is driven between edges, so the registers see it from the next cycle
    wanted = [(plan["start"] + 1, plan["release"] + 1), (plan["short"] + 1, plan["short_release"] + 1)]
    tally.check(len(spans) == 3 and spans[1:] == wanted,
                "reset spans %r, expected the initial one and %r" % (spans, wanted))
    outputs = [("G", f[0]) for f in records["G"]] + [("D", f[0]) for f in records["D"]] + \
              [("A", f[1]) for f in records["A"]] + [("Z", f[1]) for f in records["Z"]] + \
              [("R", f[0]) for f in records["R"]] + [("RD", f[0]) for f in records["RD"]]
    for kind, cycle in outputs:
        inside = [span for span in spans if span[0] <= cycle < span[1]]
        tally.check(not inside, "output %s at %d in reset %r" % (kind, cycle, inside[:1]))
    busy = [f for f in records["W"] if any(a <= f[1] < b for a, b in spans) and f[2]]
    tally.check(not busy, "swap_busy raised in reset: %r" % busy[:1])

    # quiet after each reset
    quiet = [(plan["release"], plan["quiet_end"]), (plan["short_release"], end)]
    for first, last in quiet:
        stale = [(kind, cycle) for kind, cycle in outputs if kind in ("G", "D", "R", "RD") and first <= cycle < last]
        tally.check(not stale, "%d outputs between %d and %d, after the reset and before new input, first %r"
                    % (len(stale), first, last, stale[:1]))

    # restarted stream against the model
    x = tables["x_reset"]
    token = plan["token"]
    zero_gain = np.zeros(128, np.int64)
    zero_delay = np.zeros((128, 6), np.int64)
    xg = np.zeros_like(x)
    y = np.zeros((6, 15, x.shape[1]), np.int64)
    for n in range(x.shape[1]):
        gains = tables["gains_reset"] if n >= token else zero_gain
        xg[:, n] = bx.gain(x[:, n], gains)
    for n in range(x.shape[1]):
        delays = tables["delays_reset"] if n >= token else zero_delay
        y[:, :, n] = bx.delay_sum(xg, delays, n)
    after = dict(records, G=[f for f in records["G"] if plan["release"] <= f[0] < plan["short"]],
                 D=[f for f in records["D"] if plan["release"] <= f[0] < plan["short"]])
    restarted = {"token_samples": [token], "clear_sample": -10}
    check_gain_stream(tally, after, restarted, xg)
    check_sum_stream(tally, after, restarted, y, corrupt)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("gen", "check"))
    parser.add_argument("--case", default="tests/cases/gain_delay.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()
    if args.command == "gen":
        generate(args.case, args.out)
        return 0
    try:
        return check(args.out, args.log)
    except Exception as error:  # noqa: BLE001
        print("test-unit-gain-delay: FAIL %s" % error)
        print("test-unit-gain-delay: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
