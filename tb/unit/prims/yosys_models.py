#!/usr/bin/env python3
# ============================================================================
# yosys_models.py
# Yosys simulation models of DP16KD and MULT18X18D
# ============================================================================

import argparse
import os
import re
import sys

CELLS = ["DP16KD", "MULT18X18D"]

# Yosys has kept the ECP5 cell library in two layouts
LIBRARIES = ["ecp5/cells_sim.v", "ecp5/cells_bb.v",
             "lattice/cells_sim_ecp5.v", "lattice/cells_bb_ecp5.v"]

MODULE = re.compile(r"((?:\(\*[^*]*\*\)\s*)*)module\s+(\w+)\b(.*?)\bendmodule", re.S)
BEHAVIOUR = re.compile(r"\b(always|always_ff|always_comb|assign|initial)\b")


def definitions(text):
    for match in MODULE.finditer(text):
        yield match.group(2), match.group(1), match.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--datdir", required=True, help="yosys-config --datdir")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.datdir or not os.path.isdir(args.datdir):
        sys.exit(f"yosys_models: FAIL Yosys share folder not found ({args.datdir!r})")
    libraries = [os.path.join(args.datdir, name) for name in LIBRARIES]
    present = [path for path in libraries if os.path.isfile(path)]
    if not present:
        sys.exit(f"yosys_models: FAIL no ECP5 cell library under {args.datdir}")

    found = {cell: [] for cell in CELLS}
    for path in present:
        with open(path) as handle:
            text = handle.read()
        for name, attributes, body in definitions(text):
            if name in found:
                blackbox = "blackbox" in attributes or not BEHAVIOUR.search(body)
                found[name].append((path, blackbox, body))

    failures = []
    models = {}
    for cell in CELLS:
        for path, blackbox, body in found[cell]:
            kind = "black box" if blackbox else "behavioural"
            print(f"yosys_models: {cell} in {path}: {kind}")
            if not blackbox and cell not in models:
                models[cell] = body
        if not found[cell]:
            failures.append(f"{cell} is not defined in {', '.join(present)}")
        elif cell not in models:
            failures.append(f"{cell} is only a black box, with no behaviour to simulate")
    if failures:
        for failure in failures:
            print(f"yosys_models: FAIL {failure}")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    for cell, body in models.items():
        with open(os.path.join(args.out, cell + ".v"), "w") as handle:
            handle.write(f"// Extracted from the Yosys share folder by yosys_models.py\n"
                         f"`timescale 1ps / 1ps\n\n{body}\n")
    print(f"yosys_models: {', '.join(CELLS)} written to {args.out}")


if __name__ == "__main__":
    main()
