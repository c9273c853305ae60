#!/usr/bin/env python3
# ============================================================================
# check_netlist.py
# DP16KD pins of the wrapper against Yosys inference
# ============================================================================

import json
import sys

WIDTHS = (1, 2, 4, 9, 18, 36)
BYTE_ENABLES = {18: 2, 36: 4}
MODEL_PARAMS = ("WIDTH", "LOW", "OUT_REG")


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_netlist: no single top in {path}")
    return tops[0]


def resolver(module):
    """Names every net bit by the top port bit it reaches or comes from."""
    names = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            names.setdefault(bit, f"{name}[{index}]")

    # Block RAM outputs are named by the output register they feed
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            data = cell["connections"]["DI"][0]
            out = cell["connections"]["Q"][0]
            if out in names and data not in names:
                names[data] = "via " + names[out]

    def resolve(bits):
        bit = bits[0] if bits else None
        if bit is None or bit in ("0", "x", "z"):
            return "0"
        if bit == "1":
            return "1"
        return names.get(bit, f"net {bit}")
    return resolve


def rams(module, path):
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        width = int(cell["parameters"]["DATA_WIDTH_B"], 2)
        if width in found:
            sys.exit(f"check_netlist: two DP16KD of width {width} in {path}")
        found[width] = (name, cell)
    if sorted(found) != sorted(WIDTHS):
        sys.exit(f"check_netlist: DP16KD widths {sorted(found)} in {path}, expected {list(WIDTHS)}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_netlist.py <wrapper json> <inferred json>")
    wrapper = load(sys.argv[1])
    inferred = load(sys.argv[2])
    wrapper_name, inferred_name = resolver(wrapper), resolver(inferred)
    wrapper_rams, inferred_rams = rams(wrapper, sys.argv[1]), rams(inferred, sys.argv[2])

    errors = []
    for width in WIDTHS:
        name, cell = wrapper_rams[width]
        params = cell["parameters"]

        # Parameters
        expect = {"DATA_WIDTH_A": width, "REGMODE_B": "OUTREG",
                  "REGMODE_A": "OUTREG" if width == 36 else "NOREG", "GSR": "DISABLED"}
        for key, value in expect.items():
            got = params.get(key)
            got = int(got, 2) if isinstance(value, int) and got is not None else got
            if got != value:
                errors.append(f"{width}: {key} is {got}, expected {value}")
        for key in MODEL_PARAMS:
            if key in params:
                errors.append(f"{width}: model localparam {key} reached the netlist")

        # Pins
        _, reference = inferred_rams[width]
        enables = BYTE_ENABLES.get(width, 0)
        write_enable = None
        for pin in sorted(cell["connections"]):
            ours = wrapper_name(cell["connections"][pin])
            theirs = inferred_name(reference["connections"].get(pin, []))
            if pin.startswith("ADA") and int(pin[3:]) < enables or pin == "WEA":
                if ours not in ("1",) and not ours.startswith("wr_en["):
                    errors.append(f"{width}: {pin} is {ours}, expected 1 or a write enable")
                if ours.startswith("wr_en["):
                    write_enable = ours
                continue
            if pin[:3] in ("ADA", "ADB", "DIA", "DIB", "DOA", "DOB") and ours != theirs:
                errors.append(f"{width}: {pin} is {ours}, Yosys gives {theirs}")
        if write_enable is None:
            errors.append(f"{width}: no write enable on WEA or the byte enables")
        print(f"DP16KD x{width:<2} {name}: checked")

    for line in errors:
        print("FAIL " + line)
    if errors:
        print(f"check_netlist: {len(errors)} pin or parameter errors")
        sys.exit(1)
    print(f"PASS check_netlist: {len(WIDTHS)} block RAMs match Yosys inference")


if __name__ == "__main__":
    main()
