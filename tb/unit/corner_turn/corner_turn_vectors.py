#!/usr/bin/env python3
# ============================================================================
# corner_turn_vectors.py
# Corner turn stimulus and checks from the model
# ============================================================================

import argparse
import json
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "fft"))

from flsmodel import bitexact as bx  # noqa: E402
import fft_vectors as fv  # noqa: E402

SHADING_BASE = 0x3100
FIRST_BIN_ADDR = 0x3200
OP_SPACING = 8
EV_BIN = 6
EV_RESET = 7

# Instances: the two chains and the directly driven corner turn
CHAIN_BINS = (20, 22)
DIRECT = 2
DIRECT_BINS = 20
FIFO_CAPACITY = 511

# Answer sources: corner turns 0 to 2, then FFT units of chain 0 and chain 1
CT_SOURCES = (0, 1, 2)
FFT_SOURCES = {0: (3, 4, 5), 1: (6, 7, 8)}


# ----------------------------------------------------------------------------
# Bus schedule
# ----------------------------------------------------------------------------

class Bus:
    def __init__(self):
        self.events = []
        self.requests = []
        self.shading = np.zeros((15, 6), np.int64)
        self.first_bin = {nb: 0 for nb in CHAIN_BINS}
        self.cycle = 0

    def at(self, cycle):
        if cycle < self.cycle:
            raise RuntimeError("bus schedule overlaps itself at cycle %d" % cycle)
        self.cycle = cycle

    def request(self, write, address, value=0, refused=False, silent=False, answer=None):
        answers = {}
        if silent or answer is not None:
            for source in CT_SOURCES:
                answers[source] = answer
        elif refused:
            for source in CT_SOURCES:
                answers[source] = (0, fv.OP_BUSY)
        elif address == FIRST_BIN_ADDR:
            for chain, nb in enumerate(CHAIN_BINS):
                if not write:
                    answers[FFT_SOURCES[chain][0]] = (self.first_bin[nb], fv.OP_DONE)
                elif 1 <= value <= 64 - nb:
                    self.first_bin[nb] = value
                    answers[FFT_SOURCES[chain][0]] = (0, fv.OP_DONE)
                else:
                    answers[FFT_SOURCES[chain][0]] = (0, fv.OP_BAD)
        else:
            s, k = divmod(address - SHADING_BASE, 15)
            if write:
                self.shading[k, s] = fv.signed18(value)
                answer = (0, fv.OP_DONE)
            else:
                answer = (int(self.shading[k, s]) & 0xFFFFFFFF, fv.OP_DONE)
            for source in CT_SOURCES:
                answers[source] = answer
        self.events.append((self.cycle, fv.EV_CFG, int(write), address, value & 0xFFFFFFFF, 0))
        self.requests.append({"cycle": self.cycle, "write": int(write), "address": address,
                              "value": value & 0xFFFFFFFF, "answers": {str(s): a for s, a in answers.items()}})
        self.cycle += OP_SPACING

    def write_shading(self, k, s, value):
        self.request(True, SHADING_BASE + 15 * s + k, int(value) & 0xFFFFFFFF)

    def read_shading(self, k, s):
        self.request(False, SHADING_BASE + 15 * s + k)


def random_shading(rng):
    shading = rng.integers(-(1 << 17), 1 << 17, size=(15, 6))
    shading[0, 0] = -(1 << 17)
    shading[1, 0] = (1 << 17) - 1
    shading[2, 1] = 1 << 16
    shading[3, 2] = 0
    return shading


# ----------------------------------------------------------------------------
# Direct streams
# ----------------------------------------------------------------------------

def pack_bin(unit, k, sector, j, last, token):
    return unit | k << 2 | sector << 6 | j << 9 | last << 14 | token << 15


def direct_events(rng, case, start):
    """A hop that overfills the FIFOs, then a hop with FFT-like bursts behind it."""
    events = []
    hop = case["overflow_hop"]
    values = case["overflow_values"]
    short = case.get("short_unit", {"unit": -1})
    for unit in range(3):
        length = short["values"] if unit == short["unit"] else values
        for i in range(length):
            k, sector, j = i % 15, 2 * unit + (i // 15) % 2, (i // 30) % DIRECT_BINS
            data = int(rng.integers(0, 1 << 36))
            events.append((start + i, EV_BIN, pack_bin(unit, k, sector, j, int(i == length - 1), 0),
                           hop, 0, data))

    follow = start + values + case["follow_gap"]
    bins = {}
    for unit in range(3):
        order = [(k, 2 * unit + side, j) for k in range(15) for j in range(DIRECT_BINS) for side in (0, 1)]
        for index, (k, sector, j) in enumerate(order):
            transform, position = divmod(index, 2 * DIRECT_BINS)
            re_value = int(rng.integers(-(1 << 17), 1 << 17))
            im_value = int(rng.integers(-(1 << 17), 1 << 17))
            if index < 4:
                re_value, im_value = -(1 << 17), (1 << 17) - 1
            elif index < 16:
                # 2^15 times an odd shading lands exactly on the rounding point
                re_value, im_value = 1 << 15, -(1 << 15)
            last = int(index == len(order) - 1)
            events.append((follow + 128 * transform + position, EV_BIN,
                           pack_bin(unit, k, sector, j, last, 1), hop + 1, 0,
                           (re_value & 0x3FFFF) << 18 | (im_value & 0x3FFFF)))
            bins[(k, sector, j)] = (re_value, im_value)
    end = follow + 128 * 15 + 2000
    return events, bins, end


def queue_events(rng, case, start):
    """Three short hops of one unit while the others still deliver the first,
    so that unit's descriptor queue holds three hop ends."""
    queue = case["queue_hops"]
    first = case["overflow_hop"] + 2
    fast = queue["unit"]
    count = queue["values"]
    events = []
    bins = {hop: {} for hop in range(first, first + 3)}

    def add(unit, hop, index, cycle, last):
        order = [(k, 2 * unit + side, j) for j in range(DIRECT_BINS) for side in (0, 1) for k in range(15)]
        k, sector, j = order[index]
        re_value = int(rng.integers(-(1 << 17), 1 << 17))
        im_value = int(rng.integers(-(1 << 17), 1 << 17))
        events.append((cycle, EV_BIN, pack_bin(unit, k, sector, j, last, 0), hop, 0,
                       (re_value & 0x3FFFF) << 18 | (im_value & 0x3FFFF)))
        bins[hop][(k, sector, j)] = (re_value, im_value)

    # fast unit, all three hops back to back
    cycle = start
    for hop in range(first, first + 3):
        for index in range(count):
            add(fast, hop, index, cycle, int(index == count - 1))
            cycle += 2
    fast_end = cycle

    # the other units, a slow first hop and then two short ones
    slow = queue["slow_values"]
    spacing = queue["slow_spacing"]
    for unit in range(3):
        if unit == fast:
            continue
        cycle = start
        for index in range(slow):
            add(unit, first, index, cycle, int(index == slow - 1))
            cycle += spacing
        for hop in (first + 1, first + 2):
            for index in range(count):
                add(unit, hop, index, cycle, int(index == count - 1))
                cycle += 2
    end = max(cycle, fast_end) + 2000
    return events, bins, end


def burst_hop(rng, start, hop, token):
    """One hop of every direct unit, 2 NB values in each 128 cycles."""
    events = []
    bins = {}
    for unit in range(3):
        order = [(k, 2 * unit + side, j) for k in range(15) for j in range(DIRECT_BINS) for side in (0, 1)]
        for index, (k, sector, j) in enumerate(order):
            transform, position = divmod(index, 2 * DIRECT_BINS)
            re_value = int(rng.integers(-(1 << 17), 1 << 17))
            im_value = int(rng.integers(-(1 << 17), 1 << 17))
            last = int(index == len(order) - 1)
            events.append((start + 128 * transform + position, EV_BIN, pack_bin(unit, k, sector, j, last, token),
                           hop, 0, (re_value & 0x3FFFF) << 18 | (im_value & 0x3FFFF)))
            bins[(k, sector, j)] = (re_value, im_value)
    return events, bins


# ----------------------------------------------------------------------------
# Processing reset
# ----------------------------------------------------------------------------

def reset_schedule(rng, case, bus, start_burst, shading):
    """A reset while the direct FIFOs fill, two hops after it with new shading,
    and a short reset with no traffic at the end."""
    reset = case["reset"]
    events = []

    # Every unit sends a value each cycle and one leaves, so the FIFOs fill until the reset.
    cut_hop = reset["cut_hop"]
    start = start_burst + reset["burst_before"]
    release = start + reset["cycles"]
    cut_bins = {}
    for i in range(release - start_burst):
        for unit in range(3):
            k, sector, j = i % 15, 2 * unit + (i // 15) % 2, (i // 30) % DIRECT_BINS
            value = int(rng.integers(0, 1 << 36))
            events.append((start_burst + i, EV_BIN, pack_bin(unit, k, sector, j, 0, 0), cut_hop, 0, value))
            if start_burst + i < start:
                cut_bins[(k, sector, j)] = value
    events.append((start, EV_RESET, 1, 0, 0, 0))
    bus.at(release - 1)
    bus.request(True, SHADING_BASE, 1000, silent=True)

    # first cycle after reset
    events.append((release, EV_RESET, 0, 0, 0, 0))
    events.append((release, fv.EV_CLEAR, 0, 0, 0, 0))
    bus.cycle = release
    bus.request(True, SHADING_BASE + 1, 2000, refused=True)
    bus.shading[:] = 0
    bus.first_bin = {nb: 0 for nb in CHAIN_BINS}
    bus.at(release + 300)
    bus.read_shading(1, 0)
    shading_reset = random_shading(rng)
    for s in range(6):
        for k in range(15):
            bus.write_shading(k, s, shading_reset[k, s])
    bus.read_shading(1, 0)

    # two hops, the first with the token
    first_hop = bus.cycle + 200
    hop_events, bins_one = burst_hop(rng, first_hop, 1, 1)
    events += hop_events
    second_hop = first_hop + 128 * 15 + 640
    hop_events, bins_two = burst_hop(rng, second_hop, 2, 0)
    events += hop_events

    # short reset without input
    short = second_hop + 128 * 15 + 1000
    short_release = short + reset["short_cycles"]
    events.append((short, EV_RESET, 1, 0, 0, 0))
    events.append((short_release, EV_RESET, 0, 0, 0, 0))
    events.append((short_release, fv.EV_CLEAR, 0, 0, 0, 0))
    bus.at(short_release)
    # The clear runs over the entries while this read is served, so either
    # value is allowed.
    bus.request(False, SHADING_BASE + 15 * 2 + 4,
                answer=[[0, fv.OP_DONE], [int(shading_reset[4, 2]) & 0xFFFFFFFF, fv.OP_DONE]])
    bus.shading[:] = 0
    bus.at(short_release + 300)
    bus.read_shading(4, 2)
    end = bus.cycle + 400

    plan = {"start": start, "release": release, "first_input": first_hop, "short": short,
            "short_release": short_release, "end": end, "cut_hop": cut_hop,
            "cut_bins": [[k, sector, j, value] for (k, sector, j), value in cut_bins.items()],
            "cut_shading": shading.tolist(), "shading": shading_reset.tolist(),
            "hops": {"1": [[k, s, j, v[0], v[1]] for (k, s, j), v in bins_one.items()],
                     "2": [[k, s, j, v[0], v[1]] for (k, s, j), v in bins_two.items()]}}
    return events, plan


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def generate(case_path, out_dir):
    with open(case_path) as handle:
        case = json.load(handle)
    os.makedirs(out_dir, exist_ok=True)
    rng = np.random.default_rng(case["seed"])
    first = case["first_sample"]
    count = fv.HOP_LEN * (case["last_hop"] + 1) - first
    y = fv.subarray_data(rng, count, first)
    offsets = fv.strobe_offsets(rng, count)
    shading_a = random_shading(rng)

    bus = Bus()
    bus.events.append((20, fv.EV_CLEAR, 0, 0, 0, 0))

    # first bin and shading A
    bus.at(400)
    bus.request(True, FIRST_BIN_ADDR, case["first_bin"][0])
    for s in range(6):
        for k in range(15):
            bus.write_shading(k, s, shading_a[k, s])
    picks = [(int(flat) % 15, int(flat) // 15) for flat in rng.choice(90, size=case["readback_count"], replace=False)]
    for k, s in picks:
        bus.read_shading(k, s)

    # epochs by hop: first bins per chain and shading
    token_a, token_b = case["tokens"]
    epochs = {"first_bin": {}, "shading": {}}

    def record_epoch(hops):
        for hop in hops:
            epochs["first_bin"][hop] = dict(bus.first_bin)
            epochs["shading"][hop] = bus.shading.copy()

    first_hop = first // fv.HOP_LEN
    for hop in range(first_hop, token_a):
        epochs["first_bin"][hop] = {nb: 0 for nb in CHAIN_BINS}
        epochs["shading"][hop] = np.zeros((15, 6), np.int64)
    record_epoch(range(token_a, token_b))

    # partial update B between the tokens
    bus.at(fv.sample_cycle(case, fv.HOP_LEN * (token_a + 1) + 20))
    for k, s in picks[:4]:
        bus.read_shading(k, s)
    changed = []
    for flat in rng.choice(90, size=case["changed_shading"], replace=False):
        k, s = int(flat) % 15, int(flat) // 15
        bus.write_shading(k, s, int(rng.integers(-(1 << 17), 1 << 17)))
        changed.append((k, s))
    bus.request(True, FIRST_BIN_ADDR, case["first_bin"][1])
    for k, s in changed[:case["readback_count"]]:
        bus.read_shading(k, s)
    bus.request(False, FIRST_BIN_ADDR)
    if bus.cycle >= fv.sample_cycle(case, fv.HOP_LEN * token_b):
        raise RuntimeError("partial update runs into the second token")
    record_epoch(range(token_b, case["last_hop"] + 1))

    # copy-back: the shadow reads back the active tables
    bus.at(fv.sample_cycle(case, fv.HOP_LEN * (token_b + 1) + 20))
    for k, s in changed[:case["readback_count"]] + picks[:4]:
        bus.read_shading(k, s)

    # direct streams once the chains have drained
    direct_start = fv.sample_cycle(case, fv.HOP_LEN * (case["last_hop"] + 1)) + 3000
    bins_direct, direct_bins, end_cycle = direct_events(rng, case, direct_start)
    direct_shading = bus.shading.copy()
    queue_bins = {}
    if "queue_hops" in case:
        events_queue, queue_bins, end_cycle = queue_events(rng, case, end_cycle)
        bins_direct += events_queue

    plan = None
    if "reset" in case:
        reset_events, plan = reset_schedule(rng, case, bus, end_cycle, direct_shading)
        bins_direct += reset_events
        end_cycle = plan["end"]

    stream = fv.dsum_events(case, y, offsets)
    events = stream + bus.events + bins_direct + [(end_cycle, fv.EV_END, 0, 0, 0, 0)]
    fv.write_events(os.path.join(out_dir, "stimulus.txt"), events)

    np.save(os.path.join(out_dir, "y.npy"), y)
    expected = {
        "case": case,
        "requests": bus.requests,
        "first_bin": {str(h): {str(nb): b for nb, b in v.items()} for h, v in epochs["first_bin"].items()},
        "shading": {str(h): v.tolist() for h, v in epochs["shading"].items()},
        "direct_shading": direct_shading.tolist(),
        "direct_bins": [[k, s, j, v[0], v[1]] for (k, s, j), v in direct_bins.items()],
        "queue_bins": [[hop, k, s, j, v[0], v[1]] for hop, values in queue_bins.items()
                       for (k, s, j), v in values.items()],
        "reset": plan,
    }
    with open(os.path.join(out_dir, "expected.json"), "w") as handle:
        json.dump(expected, handle)
    print("corner_turn_vectors: %d stimulus lines in %s" % (len(events), out_dir))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_log(path):
    records = {key: [] for key in ("C", "H", "A", "Z", "P", "Q", "X", "END", "TIMEOUT")}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in records:
                raise ValueError("unparsed log line: %r" % line)
            records[fields[0]].append([int(field, 0) for field in fields[1:]])
    return records


def shaded_word(re_value, im_value, scale):
    x_re = int(bx.shade(re_value, scale))
    x_im = int(bx.shade(im_value, scale))
    return (x_re & 0x3FFFF) << 18 | (x_im & 0x3FFFF)


def chain_expected(y, case, expected, nb):
    """{hop: {(k, addr): word}} of one chain."""
    first = case["first_sample"]
    hops = list(range(first // fv.HOP_LEN, case["last_hop"] + 1))
    tables = {}
    for unit in range(3):
        active = {h: expected["first_bin"][str(h)][str(nb)] for h in hops}
        bins = fv.expected_bins(y, first, hops, unit, nb, active, set(case["tokens"]))
        for (hop, k, sector, j), (re_value, im_value, _) in bins.items():
            scale = expected["shading"][str(hop)][k][sector]
            address = (hop & 1) << 8 | (sector * nb + j)
            tables.setdefault(hop, {})[(k, address)] = shaded_word(re_value, im_value, scale)
    return tables


def split_hops(records, instance):
    """Writes of one instance grouped by the hop-ready pulse that follows them.

    The pulse comes in the cycle after the last write of its hop, and a write
    in that same cycle already belongs to the next hop.
    """
    events = [("C", f) for f in records["C"] if f[0] == instance] + \
             [("H", f) for f in records["H"] if f[0] == instance]
    events.sort(key=lambda item: (item[1][1], item[0] == "C"))
    hops = []
    pending = []
    for kind, fields in events:
        if kind == "C":
            pending.append(fields)
        else:
            hops.append((fields, pending))
            pending = []
    return hops, pending


def check_hops(tally, label, hops, leftover, wanted, tokens, corrupt=None, cut=None):
    """cut holds the words of a hop that a reset ended, whose writes are left over."""
    seen = set()
    for (instance, cycle, hop, token, overflow), writes in hops:
        seen.add(hop)
        if not tally.check(hop in wanted, "%s: hop ready for unexpected hop %d" % (label, hop)):
            continue
        want = dict(wanted[hop]["writes"]) if wanted[hop]["writes"] is not None else None
        tally.check(token == int(hop in tokens), "%s hop %d: token %d" % (label, hop, token))
        tally.check(overflow == wanted[hop]["overflow"], "%s hop %d: overflow %d" % (label, hop, overflow))
        tally.check(bool(writes) and writes[-1][1] < cycle, "%s hop %d: hop ready before its last write" % (label, hop))
        if want is None:
            zero_data = all(fields[4] == 0 for fields in writes)
            parity = all(fields[3] >> 8 == hop & 1 for fields in writes)
            tally.check(zero_data and parity, "%s hop %d: old-bank writes not zero or wrong parity" % (label, hop))
            tally.check(0 < len(writes) < wanted[hop]["limit"],
                        "%s hop %d: %d writes from an overfilled FIFO" % (label, hop, len(writes)))
            continue
        if corrupt is not None and hop == min(wanted):
            key = sorted(want)[corrupt]
            want[key] ^= 1
        got = {}
        for _, _, k, address, data in writes:
            if not tally.check((k, address) not in got, "%s hop %d: lane %d address 0x%x written twice"
                               % (label, hop, k, address)):
                continue
            got[(k, address)] = data
        for key, word in want.items():
            tally.check(got.get(key) == word, "%s hop %d lane %d address 0x%03x: expected 0x%09x, got %s"
                        % (label, hop, key[0], key[1], word,
                           "none" if got.get(key) is None else "0x%09x" % got[key]))
        extra = [key for key in got if key not in want]
        tally.check(not extra, "%s hop %d: %d writes to unexpected addresses, first %r" % (label, hop, len(extra), extra[:1]))
    for hop in wanted:
        tally.check(hop in seen, "%s: no hop ready for hop %d" % (label, hop))
    if cut is None:
        tally.check(not leftover, "%s: %d writes after the last hop ready" % (label, len(leftover)))
        return
    tally.check(leftover, "%s: no writes of the hop cut by the reset" % label)
    for _, _, k, address, data in leftover:
        want = cut.get((k, address))
        tally.check(want == data, "%s cut hop lane %d address 0x%03x: expected %s, got 0x%09x"
                    % (label, k, address, "none" if want is None else "0x%09x" % want, data))


def check_bus(tally, records, requests):
    acks = {}
    for source, cycle, rdata, status in records["A"]:
        acks.setdefault(source, []).append((cycle, rdata, status))
    for source, cycle, rdata, status in records["Z"]:
        tally.check(False, "source %d drives rdata %x status %d without ack at %d" % (source, rdata, status, cycle))
    used = {}
    for number, request in enumerate(requests):
        label = "%s 0x%04x value 0x%x at %d" % ("write" if request["write"] else "read",
                                               request["address"], request["value"], request["cycle"])
        for source, want in request["answers"].items():
            source = int(source)
            queue = acks.get(source, [])
            index = used.get(source, 0)
            if want is None:
                limit = request["cycle"] + 16
                if number + 1 < len(requests):
                    limit = min(limit, requests[number + 1]["cycle"])
                early = [a for a in queue[index:] if request["cycle"] < a[0] <= limit]
                tally.check(not early, "%s source %d: answered %r, but it was sent in reset" % (label, source, early[:1]))
                continue
            if not tally.check(index < len(queue) and request["cycle"] < queue[index][0] <= request["cycle"] + 16,
                               "%s: no answer from source %d within 16 cycles" % (label, source)):
                continue
            used[source] = index + 1
            _, rdata, status = queue[index]
            if isinstance(want[0], list):
                tally.check([rdata, status] in want, "%s source %d: expected one of %r, got %r"
                            % (label, source, want, (rdata, status)))
                continue
            tally.check((rdata, status) == tuple(want), "%s source %d: expected %r, got %r"
                        % (label, source, tuple(want), (rdata, status)))
    for source, queue in acks.items():
        tally.check(used.get(source, 0) == len(queue), "source %d: %d answers without a request"
                    % (source, len(queue) - used.get(source, 0)))


def check_assertions(tally, run_log):
    with open(run_log) as handle:
        text = handle.read()
    full = re.findall(r"corner_turn_fifo: full, bin of hop (\d+) dropped", text)
    tally.check(full, "overflow assertion never fired")
    tally.check(all(int(hop) == 100 for hop in full), "overflow assertion fired for hops %r" % sorted(set(full)))
    chains = [line for line in text.splitlines() if "corner_turn_fifo: full" in line
              and ("g_turn[0]" in line or "g_turn[1]" in line)]
    tally.check(not chains, "overflow assertion fired in a chain: %r" % chains[:1])
    for message in ("units ended different hops", "descriptor queue overrun", "hop count", "full flag"):
        tally.check(message not in text, "assertion fired: %s" % message)
    return len(full)


def check(out_dir, log_path, run_log):
    tally = fv.Tally("test-unit-corner-turn")
    with open(os.path.join(out_dir, "expected.json")) as handle:
        expected = json.load(handle)
    case = expected["case"]
    y = np.load(os.path.join(out_dir, "y.npy"))
    records = read_log(log_path)
    tally.check(not records["TIMEOUT"], "simulation timed out")
    tally.check(len(records["END"]) == 1, "simulation did not reach the end of its stimulus")
    corrupt = os.environ.get("CORNER_TURN_CORRUPT")
    plan = expected["reset"]
    full_records = records
    cut = None
    if plan:
        check_reset(tally, records, plan, os.environ.get("CORNER_TURN_RESET_CORRUPT"))
        records = before_reset(records, plan["start"])
        cut = {}
        for k, s, j, value in plan["cut_bins"]:
            re_value, im_value = fv.signed18(value >> 18), fv.signed18(value)
            address = (plan["cut_hop"] & 1) << 8 | (s * DIRECT_BINS + j)
            cut[(k, address)] = shaded_word(re_value, im_value, plan["cut_shading"][k][s])

    # chains
    for chain, nb in enumerate(CHAIN_BINS):
        tables = chain_expected(y, case, expected, nb)
        wanted = {hop: {"writes": writes, "overflow": 0} for hop, writes in tables.items()}
        hops, leftover = split_hops(records, chain)
        check_hops(tally, "chain %d bins" % nb, hops, leftover, wanted, set(case["tokens"]),
                   int(corrupt) if corrupt and chain == 0 else None)

    # direct streams
    hop = case["overflow_hop"]
    scale = expected["direct_shading"]
    follow = {}
    for k, s, j, re_value, im_value in expected["direct_bins"]:
        follow[(k, ((hop + 1) & 1) << 8 | (s * DIRECT_BINS + j))] = shaded_word(re_value, im_value, scale[k][s])
    wanted = {hop: {"writes": None, "overflow": 1, "limit": 3 * case["overflow_values"]},
              hop + 1: {"writes": follow, "overflow": 0}}
    for number, k, s, j, re_value, im_value in expected.get("queue_bins", []):
        writes = wanted.setdefault(number, {"writes": {}, "overflow": 0})["writes"]
        writes[(k, (number & 1) << 8 | (s * DIRECT_BINS + j))] = shaded_word(re_value, im_value, scale[k][s])
    hops, leftover = split_hops(records, DIRECT)
    check_hops(tally, "direct", hops, leftover, wanted, {hop + 1}, cut=cut)

    # peak occupancy
    peaks = {(instance, unit): value for instance, unit, value in records["P"]}
    for chain, nb in enumerate(CHAIN_BINS):
        for unit in range(3):
            value = peaks.get((chain, unit))
            tally.check(value is not None and 0 < value < FIFO_CAPACITY,
                        "chain %d unit %d peak occupancy %r" % (nb, unit, value))
    short_unit = case.get("short_unit", {"unit": -1})["unit"]
    for unit in range(3):
        value = peaks.get((DIRECT, unit))
        full = value is not None and value < FIFO_CAPACITY if unit == short_unit else value == FIFO_CAPACITY
        tally.check(full, "direct unit %d peak occupancy %r" % (unit, value))
    fired = check_assertions(tally, run_log)

    check_bus(tally, full_records, expected["requests"])
    for chain, nb in enumerate(CHAIN_BINS):
        print("test-unit-corner-turn: peak FIFO occupancy at %d bins: %s" % (
            nb, ", ".join("unit %d %s" % (u, peaks.get((chain, u))) for u in range(3))))
    print("test-unit-corner-turn: overflow hop %d, %d drops reported" % (hop, fired))
    return tally.close()


def before_reset(records, start):
    """Records up to the reset, with the peaks that it cleared."""
    kept = {key: [f for f in value if key not in ("C", "H") or f[1] <= start] for key, value in records.items()}
    kept["P"] = [f[:3] for f in records["Q"] if start < f[3] <= start + 2]
    return kept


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


def check_reset(tally, records, plan, corrupt=None):
    """Quiet outputs in reset, empty FIFOs after it, and two hops of new shading."""
    end = records["END"][0][0] if records["END"] else 1 << 40
    spans = reset_spans(records, end)
    # rst is driven between edges, so the registers see it from the next cycle
    wanted = [(plan["start"] + 1, plan["release"] + 1), (plan["short"] + 1, plan["short_release"] + 1)]
    tally.check(len(spans) == 3 and spans[1:] == wanted,
                "reset spans %r, expected the initial one and %r" % (spans, wanted))
    outputs = [(kind, f[0], f[1]) for kind in ("C", "H", "A", "Z") for f in records[kind]]
    for kind, source, cycle in outputs:
        inside = [span for span in spans if span[0] <= cycle < span[1]]
        tally.check(not inside, "source %d output %s at %d in reset %r" % (source, kind, cycle, inside[:1]))

    # no stale lane writes
    for first, last in [(plan["release"], plan["first_input"]), (plan["short_release"], end)]:
        stale = [(kind, source, cycle) for kind, source, cycle in outputs
                 if kind in ("C", "H") and first <= cycle < last]
        tally.check(not stale, "%d lane writes between %d and %d, after the reset and before new input, first %r"
                    % (len(stale), first, last, stale[:1]))

    # FIFOs held values at the reset
    sent = len(plan["cut_bins"])
    written = sum(1 for f in records["C"] if f[0] == DIRECT and f[1] <= plan["start"]
                  and f[3] >> 8 == plan["cut_hop"] & 1 and f[1] > plan["start"] - 200)
    tally.check(0 < written < sent, "%d of %d values of the cut hop written before the reset" % (written, sent))

    # two hops with the new shading
    scale = plan["shading"]
    wanted = {}
    for hop in (1, 2):
        writes = {}
        for k, s, j, re_value, im_value in plan["hops"][str(hop)]:
            writes[(k, (hop & 1) << 8 | (s * DIRECT_BINS + j))] = shaded_word(re_value, im_value, scale[k][s])
        wanted[hop] = {"writes": writes, "overflow": 0}
    after = {"C": [f for f in records["C"] if plan["release"] < f[1] < plan["short"]],
             "H": [f for f in records["H"] if plan["release"] < f[1] < plan["short"]]}
    hops, leftover = split_hops(after, DIRECT)
    check_hops(tally, "direct after reset", hops, leftover, wanted, {1},
               int(corrupt) if corrupt else None)
    for chain in (0, 1):
        hops, leftover = split_hops(after, chain)
        tally.check(not hops and not leftover, "chain %d: lane writes after the reset without input" % chain)

    # peaks since the reset, taken at the next one
    peaks = {(f[0], f[1]): f[2] for f in records["Q"] if plan["short"] < f[3] <= plan["short"] + 2}
    for turn in range(3):
        for unit in range(3):
            value = peaks.get((turn, unit))
            good = value is not None and (0 < value < FIFO_CAPACITY if turn == DIRECT else value == 0)
            tally.check(good, "turn %d unit %d peak occupancy %r after the reset" % (turn, unit, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("gen", "check"))
    parser.add_argument("--case", default="tests/cases/corner_turn.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--run-log")
    args = parser.parse_args()
    if args.command == "gen":
        generate(args.case, args.out)
        return 0
    try:
        return check(args.out, args.log, args.run_log)
    except Exception as error:  # noqa: BLE001
        print("test-unit-corner-turn: FAIL %s" % error)
        print("test-unit-corner-turn: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
