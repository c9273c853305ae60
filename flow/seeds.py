#!/usr/bin/env python3
# ============================================================================
# seeds.py
# Seed table and release rule over place and route runs
# ============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    results = {}
    rows = [f"{'seed':>4}  {'result':6}  {'clk_proc MHz':>12}  worst clock"]
    for seed in args.seeds:
        summary = os.path.join(args.dir, f"seed{seed}", "summary.txt")
        if not os.path.isfile(summary):
            results[seed] = "NONE"
            rows.append(f"{seed:>4}  NONE    {'':>12}  no summary, run failed before routing")
            continue
        with open(summary) as handle:
            text = handle.read()
        result = re.search(r"^Result: (PASS|FAIL)", text, re.M)
        results[seed] = result.group(1) if result else "NONE"
        clocks = re.findall(r"^  (\S+)\s+([\d.]+)\s+([\d.]+)  (PASS|FAIL)$", text, re.M)
        proc = next((achieved for name, _, achieved, _ in clocks if name == "clk_proc"), "")
        worst = min(clocks, key=lambda c: float(c[2]) / float(c[1]), default=None)
        worst_text = f"{worst[0]} {worst[2]} of {worst[1]}" if worst else ""
        stopped = re.search(r"^Router: FAIL (not routed.*)$", text, re.M)
        if stopped:
            worst_text = stopped.group(1)

        # Clocks met, crossing check failed or missing
        crossings = re.search(r"^crossings: (.*)$", text, re.M)
        if results[seed] == "PASS" and (not crossings or crossings.group(1) != "PASS"):
            results[seed] = "FAIL"
            worst_text = crossings.group(0) if crossings else "no crossing check in the summary"
        rows.append(f"{seed:>4}  {results[seed]:6}  {proc:>12}  {worst_text}")

    committed_ok = results.get(args.committed) == "PASS"
    others = [seed for seed in args.seeds if seed != args.committed]
    others_ok = not others or any(results[seed] == "PASS" for seed in others)
    rows.append("")
    rows.append(f"committed seed {args.committed}: {results.get(args.committed, 'NOT RUN')}")
    if others:
        rows.append(f"other seeds passing: {sum(results[s] == 'PASS' for s in others)} of {len(others)}")
    text = "\n".join(rows) + "\n"
    with open(os.path.join(args.dir, "seeds.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if committed_ok and others_ok else 1


if __name__ == "__main__":
    sys.exit(main())
