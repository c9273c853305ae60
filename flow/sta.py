#!/usr/bin/env python3
# ============================================================================
# sta.py
# Setup slack of every endpoint from the routed graph
# ============================================================================

import argparse
import collections
import gzip
import json
import re
import sys

# ---- Cell delays, speed grade 7 (ns) ----
# Taken from the Trellis timing database for speed grade 7 (SCCU2C, SDPRAME,
# DP16KD and MULT18X18D), the slowest of the three corners given.
CLOCK_PORTS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI"}
LUT_INPUTS = {"A", "B", "C", "D"}
FF_CLOCK_TO_Q = 0.460
RAM_WCK_TO_F = 0.823
BRAM_CLOCK_TO_OUT = {("A", "OUTREG"): 0.856, ("A", "NOREG"): 4.854,
                     ("B", "OUTREG"): 0.837, ("B", "NOREG"): 5.046}
MULT_CLOCK_TO_OUT = 0.656
IOLOGIC_CLOCK_TO_OUT = 0.318
ALU_CLOCK_TO_OUT = 0.656
SETUP = {
    ("TRELLIS_FF", "LSR"): 0.356,
    ("TRELLIS_COMB", "WRE"): 0.329,
    "DP16KD": 0.511,
    "MULT18X18D": 0.231,
    "ALU54B": 0.231,
    "IOLOGIC": 0.353,
    "SIOLOGIC": 0.353,
}
IO_DELAY_PORTS = {"LOADN", "MOVE", "DIRECTION"}

# ---- Clock of each register pin ----
BRAM_INPUTS = (("CLKA", re.compile(r"DIA\d+|ADA\d+|CEA|OCEA|WEA|RSTA|CSA\d+")),
               ("CLKB", re.compile(r"DIB\d+|ADB\d+|CEB|OCEB|WEB|RSTB|CSB\d+")))
BRAM_OUTPUT = re.compile(r"DO([AB])\d+")
DSP_CONTROL = re.compile(r"(?:CE|RST)([0-3])")
DSP_CLOCKS = ("CLK0", "CLK1", "CLK2", "CLK3")


def comb_arc(cell_type, port, output, upper):
    """Delay from an input pin to an output pin of a combinational cell."""
    if cell_type == "TRELLIS_RAMW":
        return 0.0
    if cell_type != "TRELLIS_COMB":
        return None
    if output == "F":
        if port in LUT_INPUTS:
            return 0.208
        if port == "FCI":
            return 0.412 if upper else 0.385
        return None
    if output == "OFX":
        if port in LUT_INPUTS:
            return 0.354
        if port == "M":
            return 0.225
        if port in ("F1", "FXA", "FXB"):
            return 0.146
        return None
    if output == "FCO":
        if port in LUT_INPUTS:
            return 0.401
        if port == "FCI":
            return 0.0 if upper else 0.063
        return None
    if output.startswith("WDO") or output.startswith("WADO"):
        return 0.0
    return None


def bram_wide(name, clocks, params):
    """True for a block RAM in the 36-bit mode, where both data buses belong to one port."""
    widths = [params.get(key) for key in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
    if None in widths:
        if clocks.get("CLKA") != clocks.get("CLKB"):
            sys.exit(f"sta: DP16KD {name} has two clocks and no data widths in the graph")
        return False
    values = [int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text) for text in widths]
    return 36 in values


def bram_input_clock(name, port, clocks, params):
    # In the 36-bit mode both data buses are written on CLKA
    if port.startswith("DIB") and bram_wide(name, clocks, params):
        return clocks.get("CLKA")
    for clock_port, pins in BRAM_INPUTS:
        if pins.fullmatch(port):
            return clocks.get(clock_port)
    sys.exit(f"sta: DP16KD {name} input {port} belongs to neither port")


def dsp_clock(name, cell_type, port, clocks):
    control = DSP_CONTROL.fullmatch(port)
    if control:
        return clocks.get("CLK" + control.group(1))
    # The graph does not carry the REG_*_CLK parameters, so a data pin has a
    # known clock only while every connected clock pin shares one net.
    nets = sorted({clocks[pin] for pin in DSP_CLOCKS if pin in clocks})
    if len(nets) > 1:
        sys.exit(f"sta: {cell_type} {name} runs on {', '.join(nets)}, clock of {port} unknown")
    return nets[0] if nets else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("graph")
    parser.add_argument("--clock", required=True, help="regular expression for the clock net")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--parts", type=int, default=2)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()

    # ---- Graph ----
    cells = {}
    driver_of_pin = {}
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    with gzip.open(args.graph, "rt") as handle:
        for line in handle:
            record = json.loads(line)
            if record[0] == "cell":
                _, name, cell_type, clocks, params = record
                cells[name] = (cell_type, clocks, params)
            else:
                _, net, driver, driver_port, users = record
                outputs[driver].append(driver_port)
                for user, port, delay in users:
                    driver_of_pin[(user, port)] = (driver, driver_port, delay, net)
                    inputs[user].append(port)
    if not cells:
        sys.exit("sta: empty graph")

    # ---- Every block RAM pin on a known port, whichever clock is timed ----
    for name, (cell_type, clocks, params) in cells.items():
        if cell_type == "DP16KD":
            bram_wide(name, clocks, params)
            for port in inputs.get(name, ()):
                if port not in CLOCK_PORTS:
                    bram_input_clock(name, port, clocks, params)
            for port in outputs.get(name, ()):
                if not BRAM_OUTPUT.fullmatch(port):
                    sys.exit(f"sta: DP16KD {name} output {port} belongs to neither port")

    clock_re = re.compile(args.clock)
    matched = sorted({net for _, clocks, _ in cells.values() for net in clocks.values() if clock_re.search(net)})
    if not matched:
        sys.exit(f"sta: no clock net matches {args.clock}")
    text = ""
    for clock_net in matched:
        text += report(args, cells, driver_of_pin, inputs, {clock_net}, clock_net)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    if "failing" not in text:
        sys.exit("sta: no timed endpoint on any matching clock")


def report(args, cells, driver_of_pin, inputs, clock_nets, clock_name):

    def launch(name, port):
        cell_type, clocks, params = cells[name]
        if cell_type == "TRELLIS_FF" and port == "Q":
            clock = clocks.get("CLK")
            return (FF_CLOCK_TO_Q, clock) if clock else None
        if cell_type == "TRELLIS_COMB" and port == "F" and "WCK" in clocks and params.get("MODE") == "DPRAM":
            return RAM_WCK_TO_F, clocks["WCK"]
        if cell_type == "DP16KD":
            output = BRAM_OUTPUT.fullmatch(port)
            if not output:
                sys.exit(f"sta: DP16KD {name} output {port} belongs to neither port")
            side = output.group(1)
            # In the 36-bit mode both data buses are read on CLKB
            clock = clocks.get("CLKB" if bram_wide(name, clocks, params) else "CLK" + side)
            mode = params.get("REGMODE_" + side, "NOREG")
            return (BRAM_CLOCK_TO_OUT.get((side, mode), 5.046), clock) if clock else None
        if cell_type == "MULT18X18D":
            clock = dsp_clock(name, cell_type, port, clocks)
            return (MULT_CLOCK_TO_OUT, clock) if clock else None
        if cell_type in ("IOLOGIC", "SIOLOGIC"):
            return (IOLOGIC_CLOCK_TO_OUT, clocks.get("CLK")) if clocks.get("CLK") else None
        if cell_type == "ALU54B":
            clock = dsp_clock(name, cell_type, port, clocks)
            return (ALU_CLOCK_TO_OUT, clock) if clock else None
        return None

    # ---- Arrival at output pins, latest only, for launches on the clock ----
    arrival = {}

    def arrive(name, port):
        key = (name, port)
        stack = [key]
        while stack:
            current = stack[-1]
            if current in arrival:
                stack.pop()
                continue
            cell_name, out_port = current
            start = launch(cell_name, out_port)
            if start is not None:
                delay, clock = start
                arrival[current] = (delay, None) if clock in clock_nets else None
                stack.pop()
                continue
            cell_type = cells[cell_name][0]
            pending = []
            best = None
            for in_port in inputs.get(cell_name, ()):
                if in_port in CLOCK_PORTS:
                    continue
                # The upper half of a carry cell passes the carry within its slice
                arc = comb_arc(cell_type, in_port, out_port, cell_name.endswith("COMB1"))
                if arc is None or (cell_name, in_port) not in driver_of_pin:
                    continue
                source, source_port, route, _ = driver_of_pin[(cell_name, in_port)]
                source_key = (source, source_port)
                if source_key not in arrival:
                    pending.append(source_key)
                    continue
                value = arrival[source_key]
                if value is not None and (best is None or value[0] + route + arc > best[0]):
                    best = (value[0] + route + arc, (cell_name, in_port))
            if pending:
                if len(stack) > 4 * len(cells):
                    sys.exit("sta: combinational loop")
                stack.extend(pending)
            else:
                arrival[current] = best
                stack.pop()
        return arrival[key]

    # ---- Endpoints ----
    results = []
    for name, (cell_type, clocks, params) in cells.items():
        if cell_type == "TRELLIS_FF":
            clock = clocks.get("CLK")
            ports = [port for port in inputs.get(name, ()) if port in ("DI", "M", "CE", "LSR")]
        elif cell_type == "TRELLIS_COMB" and params.get("MODE") == "DPRAM":
            clock = clocks.get("WCK")
            ports = [port for port in inputs.get(name, ()) if port.startswith("WAD") or port.startswith("WD") or port == "WRE"]
        elif cell_type in ("IOLOGIC", "SIOLOGIC"):
            clock = clocks.get("CLK")
            ports = [port for port in inputs.get(name, ()) if port not in CLOCK_PORTS]
        elif cell_type in ("DP16KD", "MULT18X18D", "ALU54B"):
            ports = [port for port in inputs.get(name, ()) if port not in CLOCK_PORTS]
            clock = None
        else:
            continue
        for port in ports:
            if cell_type == "DP16KD":
                clock = bram_input_clock(name, port, clocks, params)
            elif cell_type in ("MULT18X18D", "ALU54B"):
                clock = dsp_clock(name, cell_type, port, clocks)
            if clock not in clock_nets or (name, port) not in driver_of_pin:
                continue
            source, source_port, route, _ = driver_of_pin[(name, port)]
            value = arrive(source, source_port)
            if value is None:
                continue
            setup = SETUP.get((cell_type, port), SETUP.get(cell_type, 0.0))
            if cell_type in ("IOLOGIC", "SIOLOGIC") and port in IO_DELAY_PORTS:
                setup = 0.1
            total = value[0] + route + setup
            results.append((args.period - total, name, port, total))

    if not results:
        return f"clock {clock_name}, period {args.period:.3f} ns, no timed endpoint\n\n"
    results.sort()

    # ---- Path trace ----
    def trace(name, port):
        steps = []
        source, source_port, route, net = driver_of_pin[(name, port)]
        steps.append((name, port, route))
        key = (source, source_port)
        while True:
            value = arrival[key]
            steps.append((key[0], key[1], None))
            if value[1] is None:
                break
            cell_name, in_port = value[1]
            source, source_port, route, net = driver_of_pin[(cell_name, in_port)]
            steps.append((cell_name, in_port, route))
            key = (source, source_port)
        return list(reversed(steps))

    def unit_of(name):
        path = []
        for part in name.split("."):
            if "TRELLIS" in part or "LUT4" in part or "CCU2C" in part or part.startswith("$"):
                break
            path.append(re.sub(r"\[\d+\]", "[*]", part))
        return ".".join(path[:args.parts]) if path else "(top)"

    failing = [row for row in results if row[0] < 0]
    summary = collections.defaultdict(lambda: [0, 0.0])
    for slack, name, port, total in failing:
        entry = summary[unit_of(name)]
        entry[0] += 1
        entry[1] = min(entry[1], slack)

    lines = []
    lines.append(f"clock {clock_name}, period {args.period:.3f} ns, endpoints {len(results)}, "
                 f"failing {len(failing)}, worst slack {results[0][0]:.3f} ns "
                 f"({1000.0 / results[0][3]:.2f} MHz)")
    bounds = (0.3, 0.5, 1.0)
    counts = [sum(1 for row in results if row[0] < bound) for bound in bounds]
    lines.append("slack histogram: " + ", ".join(f"{count} under {bound:.1f} ns"
                                                for count, bound in zip(counts, bounds)))
    lines.append(f"{'Endpoint unit':48s} {'Failing':>7s} {'Worst':>7s}")
    for unit, (count, worst) in sorted(summary.items(), key=lambda item: item[1][1]):
        lines.append(f"{unit:48s} {count:7d} {worst:7.3f}")
    for slack, name, port, total in results[:args.paths]:
        lines.append("")
        lines.append(f"slack {slack:.3f} ns, arrival {total:.3f} ns at {name}.{port}")
        for cell_name, pin, route in trace(name, port):
            tag = f"route {route:.3f}" if route is not None else "cell"
            lines.append(f"    {tag:12s} {cells[cell_name][0]:13s} {pin:6s} {cell_name[:100]}")
    lines.append("")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
