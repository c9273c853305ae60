#!/usr/bin/env python3
# ============================================================================
# late_sweep.py
# Late board frames against the alignment read, swept
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SAMPLE_PS = 400000
SLOT_PS = 2500
FRAME_PS = 160 * SLOT_PS

# Failures that mean the late board was not read. Anything else is an error
# of the run, never a verdict.
NOT_READ = (re.compile(r"read 0x00000002, expected 0x00000001"),
            re.compile(r"blanks a board that was never lost"))


def plusarg(plusargs, name, default):
    for entry in plusargs:
        if entry.startswith("+%s=" % name):
            return int(entry.split("=", 1)[1])
    return default


def variant(case, board, end_periods, clock_start_ps):
    """Case whose board ends its frames end_periods after the reference edge at the balls."""
    plusargs = [entry for entry in case["plusargs"]
                if not entry.startswith(("+b%d_latency_slots=" % board, "+b%d_clock_start_ps=" % board))]
    cable_ps = plusarg(plusargs, "b%d_cable_ps" % board, 2000 + 1500 * board)

    # The board takes the reference after its cable and starts a frame on its
    # next bit edge, which lies on a 2.5 ns grid from clock_start_ps.
    wait_ps = (clock_start_ps - cable_ps) % SLOT_PS
    slots = round((end_periods * SAMPLE_PS - cable_ps - wait_ps - FRAME_PS) / SLOT_PS)
    end_ps = cable_ps + wait_ps + slots * SLOT_PS + FRAME_PS
    plusargs += ["+b%d_latency_slots=%d" % (board, slots), "+b%d_clock_start_ps=%d" % (board, clock_start_ps)]
    result = dict(case, plusargs=plusargs)
    result["name"] = "board %d frames end %.4f sample periods after the reference edge" % (board, end_ps / SAMPLE_PS)
    return result, end_ps


def run_one(args, tag, case):
    folder = os.path.join(args.out, tag)
    os.makedirs(folder, exist_ok=True)
    case_path = os.path.join(folder, "case.json")
    with open(case_path, "w") as handle:
        json.dump(case, handle, indent=1)
    run = os.path.join(folder, "run")
    subprocess.run([sys.executable, os.path.join(HERE, "scenario.py"), case_path, run],
                   check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(run, "plusargs.txt")) as handle:
        plusargs = handle.read().split()
    with open(os.path.join(run, "sim.log"), "w") as log:
        sim = subprocess.run([args.sim] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                             timeout=args.timeout)
    if sim.returncode != 0:
        return "error", "simulation exit status %d" % sim.returncode
    compare = subprocess.run([sys.executable, os.path.join(HERE, "compare.py"), run],
                             capture_output=True, text=True)
    with open(os.path.join(run, "compare.log"), "w") as handle:
        handle.write(compare.stdout + compare.stderr)
    if re.search(r"^1 passed, 0 failed", compare.stdout, re.M):
        return "read", ""
    failures = [line for line in compare.stdout.splitlines() if line.startswith("FAIL")]
    if failures and all(any(pattern.search(line) for pattern in NOT_READ) for line in failures):
        return "not read", failures[0]
    return "error", failures[0] if failures else "compare gave no verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--board", type=int, default=1)
    parser.add_argument("--ends", required=True, help="frame ends in sample periods, comma separated")
    parser.add_argument("--starts", required=True, help="bit-grid starts of the board in ps, comma separated")
    parser.add_argument("--limit", type=float, default=15.0, help="every end up to this must be read")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    with open(args.case) as handle:
        base = json.load(handle)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for end in (float(text) for text in args.ends.split(",")):
            for start in (int(text) for text in args.starts.split(",")):
                case, end_ps = variant(base, args.board, end, start)
                tag = "end%.3f_start%d" % (end, start)
                jobs[tag] = (end_ps, start, pool.submit(run_one, args, tag, case))

    print("%-24s %12s %10s  %-9s %s" % ("variant", "end periods", "start ps", "result", "first failure"))
    status = 0
    read = []
    missed = []
    for tag, (end_ps, start, job) in sorted(jobs.items()):
        try:
            result, note = job.result()
        except (subprocess.SubprocessError, OSError) as error:
            result, note = "error", str(error)
        print("%-24s %12.4f %10d  %-9s %s" % (tag, end_ps / SAMPLE_PS, start, result, note))
        if result == "error" or (result != "read" and end_ps <= args.limit * SAMPLE_PS):
            status = 1
        (read if result == "read" else missed if result == "not read" else []).append(end_ps)
    print("late_sweep: latest end read %.4f periods, earliest end not read %s" %
          (max(read) / SAMPLE_PS if read else float("nan"),
           "%.4f periods" % (min(missed) / SAMPLE_PS) if missed else "none"))
    print("late_sweep: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
