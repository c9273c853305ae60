#!/usr/bin/env python3
# ============================================================================
# copy_read_vectors.py
# Delay table reads around the copy-back of one entry
# ============================================================================

import argparse
import json
import os
import sys

import numpy as np

from gain_delay_vectors import (CLEAR_AT_START, DELAY_BASE, ELEMENT_OFFSET, EV_CLEAR, EV_END, EV_R_START,
                                OP_DONE, UNIT_DELAY, UNIT_GAIN, Bus, check_bus, element_events, ramp_data,
                                read_log, sample_cycle)
from fft_vectors import Tally, write_events

NAME = "test-unit-delay-copy-read"
COPY_WORDS = 24
COPY_LATENCY = 2
READ_LATENCY = 6
TABLE_START = 300
SETTLE_SAMPLES = 4
WRITE_SAMPLES = 5
UNLOCK_SAMPLES = 3
TAIL_SAMPLES = 10


def entry_of(element, sector):
    """Slot q of sector s across the 32 banks is one table entry."""
    return 4 * sector + element % 4


def token_cycle(token):
    return sample_cycle(token) + ELEMENT_OFFSET


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def schedule(case, sweep=None):
    """Bus events, tokens and sweep reads.

    Every run has two commits. The first leaves the previous value in both
    banks, the second swaps in the copied value, and with sweep given the run
    reads the entry once near the copy write of that commit."""
    rng = np.random.default_rng(case["seed"])
    element, sector = case["element"], case["sector"]
    previous, copied = case["previous"], case["copied"]
    address = DELAY_BASE + 128 * sector + element
    first, last = case["offsets"]
    runs = last - first + 1
    spacing = case["commit_samples"]

    bus = Bus()
    bus.at(CLEAR_AT_START)
    bus.pulse(EV_CLEAR)

    # Background table
    # No other word holds either value, so a read of a wrong word or bank
    # cannot pass.
    choices = np.array([value for value in range(255) if value not in (previous, copied)])
    background = rng.choice(choices, size=(128, 6))
    background[element, sector] = previous
    bus.at(TABLE_START)
    for s in range(6):
        for e in range(128):
            bus.write_delay(e, s, background[e, s])

    tokens = []
    measured = []
    reads = []
    for run in range(runs):
        for value in (previous, copied):
            if tokens:
                bus.at(sample_cycle(tokens[-1] + WRITE_SAMPLES))
                bus.write_delay(element, sector, value)
            token = case["first_token"] + spacing * len(tokens)

            # Commit
            bus.at(sample_cycle(token - case["lock_samples"]))
            bus.set_lock(1)
            bus.pulse(EV_R_START)
            if value == copied and sweep is not None:
                calibrated, start = sweep[run]
                request = calibrated + first + run
                bus.at(request)
                bus.request(False, address, answer=[[previous, OP_DONE], [copied, OP_DONE]])
                reads.append({"run": run, "commit": len(tokens), "offset": first + run,
                              "calibrated": calibrated, "start": start, "cycle": request})
            bus.at(sample_cycle(token + UNLOCK_SAMPLES))
            bus.set_lock(0)

            # Settled entry
            bus.at(sample_cycle(token + SETTLE_SAMPLES))
            bus.read_delay(element, sector)

            if value == copied:
                measured.append(len(tokens))
            tokens.append(token)

    count = tokens[-1] + WRITE_SAMPLES + TAIL_SAMPLES
    x = ramp_data(rng, count)
    events = element_events(x, tokens, sample_cycle) + bus.events
    events.append((sample_cycle(count) + 400, EV_END, 0, 0, 0, 0))
    plan = {"case": case, "entry": entry_of(element, sector), "tokens": tokens,
            "token_cycles": [token_cycle(token) for token in tokens], "measured": measured,
            "reads": reads, "requests": bus.requests}
    return events, plan


# ----------------------------------------------------------------------------
# Copy writes
# ----------------------------------------------------------------------------

def copy_backs(records, token_cycles):
    """Copy writes of each commit, from its token to the next one."""
    bounds = token_cycles[1:] + [1 << 62]
    groups = [[] for _ in token_cycles]
    stray = []
    for cycle, index in records["C"]:
        slots = [number for number, start in enumerate(token_cycles) if start <= cycle < bounds[number]]
        if slots:
            groups[slots[0]].append((cycle, index))
        else:
            stray.append((cycle, index))
    return groups, stray


def entry_write(group, entry):
    cycles = [cycle for cycle, index in group if index == entry]
    return cycles[0] if len(cycles) == 1 else None


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def generate(case_path, out_dir, calibration):
    with open(case_path) as handle:
        case = json.load(handle)
    os.makedirs(out_dir, exist_ok=True)
    first, last = case["offsets"]
    if not (first <= -4 and last >= 4):
        raise RuntimeError("offsets %r leave less than four cycles on either side" % case["offsets"])
    if case["previous"] == case["copied"] or max(case["previous"], case["copied"]) > 254:
        raise RuntimeError("previous and copied values must differ and lie in 0 to 254")

    # The sweep places its reads from the copy writes of a run without them.
    sweep = None
    if calibration:
        _, plan = schedule(case)
        groups, _ = copy_backs(read_log(calibration), plan["token_cycles"])
        sweep = []
        for commit in plan["measured"]:
            cycle = entry_write(groups[commit], plan["entry"])
            start = entry_write(groups[commit], 0)
            if cycle is None or start is None:
                raise RuntimeError("calibration log %s has no single copy write of entry %d after commit %d"
                                   % (calibration, plan["entry"], commit))
            sweep.append((cycle, start))

    events, plan = schedule(case, sweep)
    write_events(os.path.join(out_dir, "stimulus.txt"), events)
    with open(os.path.join(out_dir, "expected.json"), "w") as handle:
        json.dump(plan, handle)
    print("copy_read_vectors: %d commits, %d sweep reads, %d stimulus lines in %s"
          % (len(plan["tokens"]), len(plan["reads"]), len(events), out_dir))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(out_dir, log_path):
    tally = Tally(NAME)
    with open(os.path.join(out_dir, "expected.json")) as handle:
        plan = json.load(handle)
    case = plan["case"]
    entry = plan["entry"]
    previous, copied = case["previous"], case["copied"]
    records = read_log(log_path)

    tally.check(not records["TIMEOUT"], "simulation timed out")
    tally.check(len(records["END"]) == 1, "simulation did not reach the end of its stimulus")
    check_bus(tally, records, plan["requests"])

    # Every copy-back writes the entries once, in order
    groups, stray = copy_backs(records, plan["token_cycles"])
    tally.check(not stray, "%d copy writes before the first token, first %r" % (len(stray), stray[:1]))
    for commit, group in enumerate(groups):
        order = [index for _, index in group]
        tally.check(order == list(range(COPY_WORDS)), "commit %d: copy writes of entries %r" % (commit, order))

    # Sweep reads
    first, last = case["offsets"]
    reads = plan["reads"]
    tally.check([read["offset"] for read in reads] == list(range(first, last + 1)),
                "sweep reads do not cover offsets %d to %d" % (first, last))
    answers = {unit: [(cycle, rdata, status) for u, cycle, rdata, status in records["A"] if u == unit]
               for unit in (UNIT_GAIN, UNIT_DELAY)}
    rows = []
    for read in reads:
        request = read["cycle"]
        write = entry_write(groups[read["commit"]], entry)
        if not tally.check(write is not None, "run %d: no single copy write of entry %d" % (read["run"], entry)):
            continue

        # A read issued during the copy-back, up to the issue of the entry,
        # holds the copy-back for a cycle and so moves the copy write. No read
        # can therefore fall three cycles before the copy write.
        issue = read["calibrated"] - COPY_LATENCY - 1
        moved = int(read["start"] - COPY_LATENCY - 1 <= request <= issue)
        tally.check(write == read["calibrated"] + moved, "run %d: copy write of entry %d at %d, expected %d"
                    % (read["run"], entry, write, read["calibrated"] + moved))

        # Answer, held a cycle when the entry is copied in the next cycle
        held = int(write == request + 1)
        due = request + READ_LATENCY + 1 + held
        found = [answer for answer in answers[UNIT_DELAY] if request < answer[0] <= request + 16]
        if not tally.check(len(found) == 1, "run %d: %d answers to the read at %d" % (read["run"], len(found), request)):
            continue
        cycle, rdata, status = found[0]
        label = "run %d read at %d, offset %d from the copy write" % (read["run"], request, request - write)
        tally.check(cycle == due, "%s: answered at %d, expected %d" % (label, cycle, due))
        tally.check(status == 0, "%s: status %d" % (label, status))
        tally.check(rdata in (previous, copied), "%s: value 0x%x, expected 0x%x or 0x%x"
                    % (label, rdata, previous, copied))
        rows.append((request, request - write, held, cycle, rdata))

    table = ["%-9s %-7s %-5s %-9s %s" % ("request", "offset", "held", "answered", "value")]
    for request, offset, held, cycle, rdata in rows:
        name = "previous" if rdata == previous else "copied" if rdata == copied else "neither"
        table.append("%-9d %-7d %-5d %-9d 0x%02x %s" % (request, offset, held, cycle, rdata, name))
    print("\n".join(table))
    with open(os.path.join(out_dir, "sweep.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    # One switch from the previous value to the copied one
    values = [row[4] for row in rows]
    changes = [number for number in range(1, len(values)) if values[number] != values[number - 1]]
    single = (len(rows) == len(reads) and len(changes) == 1 and values[0] == previous
              and values[-1] == copied)
    tally.check(single, "answers along the sweep are %s, expected one switch from 0x%x to 0x%x"
                % (" ".join("%x" % value for value in values), previous, copied))
    if single:
        switch = rows[changes[0]][1]
        print("%s: entry %d switches from 0x%02x to 0x%02x at offset %d from its copy write, %d reads from %d to %d"
              % (NAME, entry, previous, copied, switch, len(rows), rows[0][1], rows[-1][1]))
    else:
        print("%s: entry %d shows no single switch over %d reads" % (NAME, entry, len(rows)))
    return tally.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("gen", "check"))
    parser.add_argument("--case", default="tests/cases/gain_delay_copy_read.json")
    parser.add_argument("--calibration", help="log of the run without sweep reads")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()
    if args.command == "gen":
        generate(args.case, args.out, args.calibration)
        return 0
    try:
        return check(args.out, args.log)
    except Exception as error:  # noqa: BLE001
        print("%s: FAIL %s" % (NAME, error))
        print("%s: 0 passed, 1 failed" % NAME)
        return 1


if __name__ == "__main__":
    sys.exit(main())
