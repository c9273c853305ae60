#!/usr/bin/env python3
# ============================================================================
# unit_faults.py
# Planted faults for the front-end unit testbenches
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

RESULT = re.compile(r"^(test-unit-[a-z-]+): (\d+) passed, (\d+) failed$", re.M)
STOPPED = re.compile(r"^test-unit-[a-z-]+: FAIL (.*)\n(?=test-unit-[a-z-]+: 0 passed, 1 failed$)", re.M)


def run_fault(fault, rtl, build):
    directory = os.path.join(build, fault["name"])
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    fault_rtl = os.path.join(directory, "rtl")
    shutil.copytree(rtl, fault_rtl)

    if "file" in fault:
        path = os.path.join(fault_rtl, fault["file"])
        with open(path) as handle:
            text = handle.read()
        if fault["find"] not in text:
            return fault, "ERROR", "pattern not found in %s" % fault["file"]
        with open(path, "w") as handle:
            handle.write(text.replace(fault["find"], fault["replace"]))

    environment = dict(os.environ)
    environment.update(fault.get("env", {}))
    command = ["make", "--no-print-directory", fault["target"],
               "UNIT_FRONT_RTL=" + fault_rtl, "UNIT_FRONT_BUILD=" + directory]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(directory, "make.log"), "w") as handle:
        handle.write(result.stdout)

    # A fault counts as caught only when the checker ran to its end and reported
    # failures. The checkers turn their own exceptions into a tally of 0 passed
    # and 1 failed, so that tally is read as a checker that stopped.
    tallies = RESULT.findall(result.stdout)
    if not tallies:
        return fault, "ERROR", "no result line, the copy did not build or did not finish (see make.log)"
    name, passed, failed = tallies[-1]
    if (passed, failed) == ("0", "1"):
        reasons = STOPPED.findall(result.stdout)
        return fault, "ERROR", "checker stopped: " + (reasons[-1] if reasons else "no reason printed")
    if result.returncode == 0:
        return fault, "MISSED", passed + " passed"
    return fault, "caught", "%s passed, %s failed" % (passed, failed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default="tests/cases/unit_front_faults.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="run faults whose name contains this text")
    args = parser.parse_args()

    with open(args.faults) as handle:
        faults = json.load(handle)
    if args.only:
        faults = [fault for fault in faults if args.only in fault["name"]]
    os.makedirs(args.build, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda fault: run_fault(fault, args.rtl, args.build), faults))

    # A copy that did not build, crashed or timed out is an error of this
    # script, never a caught fault
    width = max(len(fault["name"]) for fault in faults)
    missed = errors = 0
    for fault, verdict, detail in results:
        print("%-22s %-*s %-11s %s" % (fault["target"], width, fault["name"], verdict, detail))
        missed += verdict == "MISSED"
        errors += verdict == "ERROR"
    caught = len(results) - missed - errors
    print("unit_faults: %d caught, %d missed, %d not judged" % (caught, missed, errors))
    if errors:
        print("unit_faults: ERROR, %d copies gave no verdict" % errors)
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
