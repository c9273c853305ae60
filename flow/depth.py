#!/usr/bin/env python3
# ============================================================================
# depth.py
# Logic levels between registers of one clock
# ============================================================================

import argparse
import collections
import json
import re
import sys

COMB = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
CARRY_COST = 0.15


def top_module(netlist):
    for module in netlist["modules"].values():
        if "top" in module.get("attributes", {}):
            return module
    sys.exit("depth: no top module in the netlist")


def unit_of(cell_name, parts):
    # Cell names carry the instance path of the net they drive
    path = []
    for part in cell_name.split("."):
        if "TRELLIS" in part or "LUT4" in part or "CCU2C" in part or part.startswith("$"):
            break
        path.append(re.sub(r"\[\d+\]", "[*]", part))
    return ".".join(path[:parts]) if path else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk_proc")
    parser.add_argument("--threshold", type=float, default=6.0)
    parser.add_argument("--parts", type=int, default=2)
    parser.add_argument("--list", type=int, default=0)
    parser.add_argument("--budget", type=float)
    args = parser.parse_args()

    module = top_module(json.load(open(args.netlist)))
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, port)

    # Longest path in levels, carry hops counted at a fraction
    level = {}

    def depth(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in level:
                stack.pop()
                continue
            driver = drivers.get(top)
            if driver is None or cells[driver[0]]["type"] not in COMB:
                level[top] = (0.0, driver[0] if driver else None)
                stack.pop()
                continue
            cell = cells[driver[0]]
            pending = []
            best = (0.0, None)
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                cost = CARRY_COST if cell["type"] == "CCU2C" and port == "CIN" else 1.0
                for source in bits:
                    if not isinstance(source, int):
                        continue
                    if source not in level:
                        pending.append(source)
                    elif level[source][0] + cost > best[0]:
                        best = (level[source][0] + cost, level[source][1])
            if pending:
                level[top] = None
                del level[top]
                stack.extend(pending)
                if len(stack) > 10 * len(cells):
                    sys.exit("depth: combinational loop")
            else:
                level[top] = best
                stack.pop()
        return level[bit]

    endpoints = []
    clocked = 0
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = names.get(cell["connections"]["CLK"][0], "")
        if clock != args.clock:
            continue
        clocked += 1
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    levels, source = depth(bit)
                    endpoints.append((levels, cell_name, port, source))
    if clocked == 0:
        sys.exit(f"depth: no register on clock {args.clock}")

    # Summary by unit
    summary = collections.defaultdict(lambda: [0, 0.0])
    for levels, cell_name, port, source in endpoints:
        if levels >= args.threshold:
            entry = summary[unit_of(cell_name, args.parts)]
            entry[0] += 1
            entry[1] = max(entry[1], levels)
    print(f"{'Unit':48s} {'Endpoints':>9s} {'Levels':>6s}")
    for unit, (count, worst) in sorted(summary.items(), key=lambda item: (-item[1][1], -item[1][0])):
        print(f"{unit:48s} {count:9d} {worst:6.2f}")
    deep = sum(1 for endpoint in endpoints if endpoint[0] >= args.threshold)
    worst = max(endpoint[0] for endpoint in endpoints)
    print(f"registers {clocked}, endpoints {len(endpoints)}, "
          f"at or above {args.threshold:g} levels {deep}, worst {worst:.2f}")

    endpoints.sort(key=lambda endpoint: -endpoint[0])
    for levels, cell_name, port, source in endpoints[:args.list]:
        end_src = cells[cell_name].get("attributes", {}).get("src", "?").split("|")[0]
        start_src = cells[source].get("attributes", {}).get("src", "?").split("|")[0] if source else "(port)"
        print(f"{levels:6.2f} {port:3s} {end_src:36s} <- {start_src:36s} {cell_name}")

    if args.budget is not None and worst > args.budget:
        print(f"depth: worst {worst:.2f} levels exceeds the budget of {args.budget:g}")
        sys.exit(1)


if __name__ == "__main__":
    main()
