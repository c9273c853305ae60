#!/usr/bin/env python3
# ============================================================================
# beam_faults.py
# Planted faults for the beam unit testbench
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
VECTORS = os.path.join(HERE, "beam_vectors.py")
RESULT = re.compile(r"^test-unit-beam: (\d+) passed, (\d+) failed$", re.M)
LOGS = ("sim_nb20.log", "sim_nb22.log")


def failures(text):
    """Failure messages that the checker printed."""
    return {line for line in text.splitlines() if line.startswith("FAIL ")}


def run_make(directory, rtl):
    command = ["make", "--no-print-directory", "test-unit-beam",
               "UNIT_BACK_RTL_DIR=" + rtl, "UNIT_BACK_BUILD=" + directory]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(directory, "make.log"), "w") as handle:
        handle.write(result.stdout)
    return result


def run_check(directory, extra):
    command = [sys.executable, VECTORS, "check", "--out", directory] + extra
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(directory, "check.log"), "w") as handle:
        handle.write(result.stdout)
    return result


# ----------------------------------------------------------------------------
# Log edits, applied to a copy of the clean run
# ----------------------------------------------------------------------------

def edit_log(path, how):
    with open(path) as handle:
        lines = handle.read().splitlines()
    records = [index for index, text in enumerate(lines) if text.startswith("LINE ")]
    if how == "garbage":
        lines.insert(len(lines) // 2, "LINE 12 x")
    elif how == "drop_line":
        del lines[records[len(records) // 2]]
    elif how == "repeat_line":
        lines.insert(records[-1] + 1, lines[records[-1]])
    elif how == "drop_token":
        del lines[next(index for index, text in enumerate(lines) if text.startswith("TOKEN "))]
    elif how == "drop_end":
        lines = [text for text in lines if not text.startswith("END ")]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_fault(fault, rtl, build, clean):
    directory = os.path.join(build, fault["name"])
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)

    if "log" in fault or "check" in fault:
        for name in os.listdir(clean):
            if name.startswith(("expected_", "sim_")):
                shutil.copy(os.path.join(clean, name), directory)
        if "log" in fault:
            edit_log(os.path.join(directory, LOGS[0]), fault["log"])
        result = run_check(directory, fault.get("check", "").split())
    else:
        fault_rtl = os.path.join(directory, "rtl")
        shutil.copytree(rtl, fault_rtl)
        path = os.path.join(fault_rtl, fault["file"])
        with open(path) as handle:
            text = handle.read()
        for find, replace in fault.get("edits", [(fault.get("find"), fault.get("replace"))]):
            if text.count(find) != 1:
                return fault, "NOT APPLIED", "pattern not found once in %s" % fault["file"], set()
            text = text.replace(find, replace)
        with open(path, "w") as handle:
            handle.write(text)
        result = run_make(directory, fault_rtl)

    tallies = RESULT.findall(result.stdout)
    if not tallies:
        return fault, "NO RESULT", "no closing line (see the logs in %s)" % directory, set()
    return fault, "ran", "%s passed, %s failed" % tallies[-1], failures(result.stdout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default="tests/cases/unit_back_faults.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="run faults whose name contains this text")
    args = parser.parse_args()

    with open(args.faults) as handle:
        faults = json.load(handle)
    if args.only:
        faults = [fault for fault in faults if args.only in fault["name"]]

    # Clean run first, since a fault counts only by failures the clean run does not have
    clean = os.path.join(args.build, "clean")
    shutil.rmtree(clean, ignore_errors=True)
    os.makedirs(clean)
    baseline = run_make(clean, args.rtl)
    if not RESULT.search(baseline.stdout):
        print("beam_faults: ERROR, the clean run gave no result, see %s/make.log" % clean)
        return 2
    known = failures(baseline.stdout)
    print("clean run: %s passed, %s failed" % RESULT.findall(baseline.stdout)[-1])

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda fault: run_fault(fault, args.rtl, args.build, clean), faults))

    # A copy that did not build, crashed or timed out gives no closing line,
    # and that is an error of this script, never a caught fault
    width = max(len(fault["name"]) for fault in faults)
    missed = errors = 0
    for fault, verdict, detail, messages in results:
        new = sorted(messages - known)
        if verdict == "ran":
            verdict = "caught" if new else "MISSED"
        else:
            verdict, detail = "ERROR", verdict.lower() + ", " + detail
        print("%-*s %-11s %-24s %s" % (width, fault["name"], verdict, detail, new[0].strip() if new else ""))
        missed += verdict == "MISSED"
        errors += verdict == "ERROR"
    caught = len(results) - missed - errors
    print("beam_faults: %d caught, %d missed, %d not judged" % (caught, missed, errors))
    if errors:
        print("beam_faults: ERROR, %d copies gave no verdict" % errors)
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
