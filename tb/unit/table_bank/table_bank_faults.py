#!/usr/bin/env python3
# ============================================================================
# table_bank_faults.py
# Planted faults for the table bank testbench
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCE = os.path.join(ROOT, "rtl", "table_bank.sv")


def plant(fault, directory):
    """Writes the faulty copy, or returns why it cannot be planted."""
    with open(SOURCE) as handle:
        text = handle.read()
    count = text.count(fault["find"])
    if count != 1:
        return "find text occurs %d times" % count
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "table_bank.sv"), "w") as handle:
        handle.write(text.replace(fault["find"], fault["replace"]))
    return ""


def verdict(directory, result):
    """caught, MISSED or ERROR, with the line that shows it."""
    log = os.path.join(directory, "run.log")
    lines = []
    if os.path.exists(log):
        with open(log) as handle:
            lines = [line for line in handle.read().splitlines() if not line.startswith("- ")]

    # The summary is the last line the testbench prints before $finish, and
    # only Verilator's own report (lines from "- ") follows it. A run without
    # it did not build, crashed or was stopped by the time-out.
    summary = re.match(r"^(\d+) failed$", lines[-1]) if lines else None
    if summary is None:
        return "ERROR", "no summary line, the copy did not build or did not finish (see make.log)"
    if summary.group(1) == "0" or result.returncode == 0:
        return "MISSED", lines[-1]
    return "caught", next((line for line in lines if "FAIL" in line), lines[-1]).strip()


def run(directory):
    command = ["make", "--no-print-directory", "-C", ROOT, "test-unit-table-bank",
               "TABLE_BANK_RTL_DIR=" + directory, "TABLE_BANK_BUILD=" + directory]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(directory, "make.log"), "w") as handle:
        handle.write(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    with open(args.faults) as handle:
        faults = json.load(handle)
    build = os.path.abspath(args.build)
    shutil.rmtree(build, ignore_errors=True)

    # A copy that cannot be planted, does not build, crashes or times out is
    # an error of this script, never a caught fault
    missed = errors = 0
    for fault in faults:
        directory = os.path.join(build, fault["name"])
        problem = plant(fault, directory)
        if problem:
            word, detail = "ERROR", problem
        else:
            word, detail = verdict(directory, run(directory))
        print("%-36s %-7s %s" % (fault["name"], word, detail))
        missed += word == "MISSED"
        errors += word == "ERROR"

    print("table_bank_faults: %d of %d caught, %d missed, %d not judged"
          % (len(faults) - missed - errors, len(faults), missed, errors))
    if errors:
        print("table_bank_faults: ERROR, %d copies gave no verdict" % errors)
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
