#!/usr/bin/env python3
# ============================================================================
# bram_paths.py
# Block RAM reads into logic without the output register
# ============================================================================

import argparse
import json
import re
import sys

# Read ports by primitive: output pins, clock pin and register mode parameter
READ_PORTS = {
    "DP16KD": [("A", "DOA", "CLKA", "REGMODE_A"), ("B", "DOB", "CLKB", "REGMODE_B")],
    "PDPW16KD": [("R", "DO", "CLKR", "REGMODE")],
}
REGMODES = {"NOREG", "OUTREG"}

# Register inputs that end a path. Every other load, a DSP input included,
# counts as logic.
REGISTER_DATA = {
    "TRELLIS_FF": re.compile(r"^(DI|M|CE|LSR)$"),
    "DP16KD": re.compile(r"^(DI[AB]\d+|AD[AB]\d+|CE[AB]|WE[AB]|CS[AB]\d)$"),
    "PDPW16KD": re.compile(r"^(DI\d+|AD[WR]\d+|BE\d|CE[WR]|CS[WR]\d)$"),
    "TRELLIS_DPR16X4": re.compile(r"^(DI\d|WAD\d|WRE)$"),
}


def top_module(netlist):
    for module in netlist["modules"].values():
        if "top" in module.get("attributes", {}):
            return module
    sys.exit("bram_paths: no top module in the netlist")


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name, "NOREG")
    return value.strip() if isinstance(value, str) else value


def data_width(cell, name):
    value = cell.get("parameters", {}).get(name, 18)
    return int(value, 2) if isinstance(value, str) else int(value)


def source(cell):
    return cell.get("attributes", {}).get("src", "?").split("|")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk_proc")
    parser.add_argument("--waive", action="append", default=[], metavar="REGEX=REASON",
                        help="cell name pattern that may stay listed, with its reason")
    args = parser.parse_args()

    waivers = []
    for entry in args.waive:
        pattern, _, reason = entry.partition("=")
        if not reason:
            sys.exit(f"bram_paths: waiver '{entry}' gives no reason")
        waivers.append((re.compile(pattern), reason))

    try:
        module = top_module(json.load(open(args.netlist)))
    except (OSError, ValueError) as error:
        sys.exit(f"bram_paths: cannot read {args.netlist}: {error}")
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    # ---- Loads of every net ----
    loads = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"bram_paths: cell {cell_name} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((cell_name, port))
    for port_name, port in module.get("ports", {}).items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((port_name, "(port)"))

    # ---- Read ports on the clock ----
    rams = 0
    reads = 0
    other = 0
    findings = []
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] not in READ_PORTS:
            continue
        rams += 1
        for side, prefix, clock_pin, mode_name in READ_PORTS[cell["type"]]:
            outputs = [(port, bits) for port, bits in cell["connections"].items()
                       if re.fullmatch(prefix + r"\d+", port)]
            used = [bits[0] for port, bits in outputs
                    if bits and isinstance(bits[0], int) and bits[0] in loads]
            if not used:
                continue
            # At 36 bits the low half of the read word leaves on DOA, clocked by CLKB
            if cell["type"] == "DP16KD" and side == "A" and data_width(cell, "DATA_WIDTH_B") == 36:
                clock_pin = "CLKB"
            clock_bits = cell["connections"].get(clock_pin, [])
            if not clock_bits or not isinstance(clock_bits[0], int) \
                    or names.get(clock_bits[0]) != args.clock:
                other += 1
                continue
            mode = parameter(cell, mode_name)
            if mode not in REGMODES:
                sys.exit(f"bram_paths: {cell_name} has {mode_name} = {mode!r}")
            reads += 1
            if mode == "OUTREG":
                continue
            hits = []
            for bit in used:
                for load_name, pin in loads.get(bit, []):
                    if pin == "(port)":
                        hits.append(("port", load_name, pin))
                        continue
                    load_type = cells[load_name]["type"]
                    rule = REGISTER_DATA.get(load_type)
                    if rule is not None and rule.match(pin):
                        continue
                    hits.append((load_type, load_name, pin))
            if hits:
                findings.append((cell_name, cell, side, mode, len(used), hits))

    if rams == 0:
        sys.exit("bram_paths: no block RAM in the netlist")
    if reads == 0:
        sys.exit(f"bram_paths: no block RAM read port on clock {args.clock}")

    # ---- Report ----
    failed = 0
    print(f"block RAMs {rams}, read ports on {args.clock} {reads}, read ports on other clocks {other}, "
          f"without output register into logic {len(findings)}")
    for cell_name, cell, side, mode, width, hits in findings:
        reason = next((text for pattern, text in waivers if pattern.search(cell_name)), None)
        if reason is None:
            failed += 1
        logic_bits = len({(name, pin) for _, name, pin in hits})
        print(f"{cell['type']} {cell_name} port {side} {mode}, {width} outputs, "
              f"{logic_bits} logic inputs, src {source(cell)}"
              + (f", waived: {reason}" if reason else ""))
        types = sorted({load_type for load_type, _, _ in hits})
        for load_type in types:
            first = next(hit for hit in hits if hit[0] == load_type)
            count = sum(1 for hit in hits if hit[0] == load_type)
            print(f"    {count:3d} x {load_type:10s} e.g. {first[1]}.{first[2]}")

    if failed:
        print(f"bram_paths: {failed} block RAM read ports reach logic without the output register")
        sys.exit(1)
    print("bram_paths: every listed read port is waived" if findings else
          "bram_paths: every read port has its output register or meets a register first")


if __name__ == "__main__":
    main()
