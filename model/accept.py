#!/usr/bin/env python3
# ============================================================================
# accept.py
# Bearing and sidelobe acceptance of the bit-exact model
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flsmodel import bitexact, evaluate, floatmodel, scene, tables

BEARING_LIMIT  = 0.25
SIDELOBE_LIMIT = 1.0
EVAL_HOP       = 8
AMPLITUDE      = 1000.0
NOISE_RMS      = 1.0


def run_bitexact(samples, table_set, nb):
    model = bitexact.Beamformer(nb=nb)
    model.process(samples[:, :1])
    if model.load(table_set) != 0 or model.commit() != 0:
        raise RuntimeError("table load or commit rejected")
    lines = {line.hop: line for line in model.process(samples[:, 1:])}
    line = lines[EVAL_HOP]
    if line.flags:
        raise RuntimeError("line of hop %d carries flags 0x%04x" % (EVAL_HOP, line.flags))
    if line.nb != nb or model.last_hop["b"][0].shape != (bitexact.NUM_BEAMS, nb):
        raise RuntimeError("bit-exact line has %d bins, not %d" % (line.nb, nb))
    return line.powers


def run_float(samples, design, nb):
    _, beams, powers = floatmodel.hop(samples, design, EVAL_HOP, nb)
    if beams.shape != (bitexact.NUM_BEAMS, nb):
        raise RuntimeError("floating-point beams have %d bins, not %d" % (beams.shape[1], nb))
    return powers


def measure(bearing, seed, table_set, design, nb):
    target = scene.Target(bearing, scene.arrival_for_hop(EVAL_HOP), AMPLITUDE)
    samples = scene.element_samples([target], bitexact.HOP_LEN * (EVAL_HOP + 2),
                                     seed=seed, noise_rms=NOISE_RMS)
    results = {}
    for name, powers in (("bitexact", run_bitexact(samples, table_set, nb)),
                         ("float", run_float(samples, design, nb))):
        estimate, peak = evaluate.bearing(powers)
        results[name] = {
            "error": (estimate - bearing) / tables.BEAM_SPACING,
            "sidelobe": evaluate.peak_sidelobe(powers, peak),
            "peak": peak,
        }
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bins", type=int, default=22, choices=(20, 22))
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    table_set = tables.nominal()
    design = tables.nominal_design()
    half = tables.SECTOR_WIDTH / 2.0
    setup = "nb %d, kept bins %d to %d" % (args.bins, table_set.first_bin,
                                           table_set.first_bin + args.bins - 1)
    print(setup)

    # sector boundaries are shared, so each bearing is simulated once
    bearings = sorted({round(float(tables.sector_centre(s)) + side, 9)
                       for s in range(bitexact.NUM_SECTORS) for side in (-half, 0.0, half)})
    measured = {u: measure(u, seed, table_set, design, args.bins) for seed, u in enumerate(bearings)}

    rows = []
    misses = []
    for s in range(bitexact.NUM_SECTORS):
        centre = float(tables.sector_centre(s))
        for label, side in (("lower edge", -half), ("centre", 0.0), ("upper edge", half)):
            u = round(centre + side, 9)
            bx = measured[u]["bitexact"]
            fl = measured[u]["float"]
            difference = bx["sidelobe"] - fl["sidelobe"]
            ok = abs(bx["error"]) <= BEARING_LIMIT and abs(difference) <= SIDELOBE_LIMIT
            rows.append("| %d | %-10s | %+8.4f | %4d | %+6.3f | %+6.3f | %6.2f | %6.2f | %+5.2f | %-4s |"
                        % (s, label, u, bx["peak"], bx["error"], fl["error"],
                           bx["sidelobe"], fl["sidelobe"], difference, "pass" if ok else "MISS"))
            if not ok:
                misses.append((s, label))

    header = ["| Sector | Target | Bearing | Peak beam | Error, bit-exact | Error, float "
              "| PSL bit-exact (dB) | PSL float (dB) | PSL difference (dB) | Result |",
              "|---|---|---|---|---|---|---|---|---|---|"]
    text = "\n".join(header + rows)
    summary = "%d kept bins, %d targets, %d misses" % (args.bins, len(rows), len(misses))
    print(text)
    print(summary)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(setup + "\n\n" + text + "\n\n" + summary + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
