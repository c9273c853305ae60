#!/usr/bin/env python3
# ============================================================================
# crossings.py
# Routed clock crossings against the plan's bounds
# ============================================================================

import os
import re
import sys

LINKS = ("clk_link0", "clk_link1", "clk_link2", "clk_link3")
PROC = ("clk_proc",)
ETH_RX = ("clk_eth_rx",)
ETH_TX = ("clk_eth_tx",)
ETHERNET = ETH_RX + ETH_TX

# ---- Crossings of the clock and reset plan ----
# A row without launching and capturing clocks has no figure of its own in
# the log. nextpnr names a path from a pad, or into ECLKSYNCB STOP or the
# CLKDIVF reset, '<async>' and bounds none of them.
PLAN = [
    # row  from                     to                                bound  launch    capture
    (1,    "clk_link0-3",           "clk_proc",                       10.0,  LINKS,    PROC),
    (2,    "clk_link0-3",           "clk_proc",                       10.0,  LINKS,    PROC),
    (3,    "clk_link0-3",           "clk_proc",                       10.0,  LINKS,    PROC),
    (4,    "clk_link0-3",           "clk_proc",                       10.0,  LINKS,    PROC),
    (5,    "clk_proc",              "clk_link0-3",                    10.0,  PROC,     LINKS),
    (6,    "clk_proc",              "eclk_link0-3",                   None,  (),       ()),
    (7,    "clk_eth_rx",            "clk_proc",                       8.0,   ETH_RX,   PROC),
    (8,    "clk_proc",              "clk_eth_tx",                     8.0,   PROC,     ETH_TX),
    (9,    "clk_eth_rx,clk_eth_tx", "clk_proc,clk_eth_rx,clk_eth_tx", 8.0,   ETHERNET, PROC + ETHERNET),
    (10,   "clk_proc",              "clk_eth_rx,clk_eth_tx",          8.0,   PROC,     ETHERNET),
    (11,   "pad,PLL",               "all",                            None,  (),       ()),
    (12,   "pad",                   "clk_proc",                       None,  (),       ()),
    (13,   "pad",                   "clk_proc",                       None,  (),       ()),
    (14,   "clk_proc",              "clk_eth_rx,clk_eth_tx",          8.0,   PROC,     ETHERNET),
    (15,   "clk_proc",              "clk_eth_rx",                     8.0,   PROC,     ETH_RX),
    (16,   "clk_eth_rx",            "clk_proc",                       8.0,   ETH_RX,   PROC),
    (17,   "pad",                   "clk_proc",                       None,  (),       ()),
    (18,   "clk_proc",              "eclk_link0-3,clk_link0-3",       None,  (),       ()),
]

# Pairs that the design always has. An absent one means a renamed clock or a
# crossing lost in synthesis, and either would leave its rows unchecked.
REQUIRED = ([(link, "clk_proc") for link in LINKS] + [("clk_proc", link) for link in LINKS]
            + [("clk_eth_rx", "clk_proc"), ("clk_proc", "clk_eth_rx"),
               ("clk_proc", "clk_eth_tx"), ("clk_eth_tx", "clk_proc")])

# nextpnr's name for paths that start or end at a pad or an untimed pin
ASYNC = "<async>"

CLOCK = {
    "clk_proc": "clk_proc",
    "clk_eth_tx": "clk_eth_tx",
    "rgmii_rxc$TRELLIS_IO_IN": "clk_eth_rx",
}

HEADER = re.compile(r"Info: Critical path report for cross-domain path '(.+)' -> '(.+)':")
ANY_HEADER = re.compile(r"Info: Critical path report for ")
TOTAL = re.compile(r"Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing")


class CannotRun(Exception):
    pass


def clock_name(text):
    text = re.sub(r"^(posedge|negedge) ", "", text).replace("$glbnet$", "")
    match = re.fullmatch(r"g_link\[(\d)\]\.u_rx\.clk_link", text)
    if match:
        return "clk_link" + match.group(1)
    return CLOCK.get(text, text)


def covered(row):
    _, _, _, _, launch, capture = row
    return {(source, sink) for source in launch for sink in capture if source != sink}


# ============================================================================
# Routed delay of each clock pair
# ============================================================================

def routed_pairs(log_path):
    if not os.path.isfile(log_path):
        raise CannotRun(f"no log {log_path}")
    with open(log_path, errors="replace") as handle:
        lines = handle.read().split("\n")

    # Placement and routing each print a report per pair, and the last is the routed one
    last = {}
    for index, line in enumerate(lines):
        header = HEADER.match(line)
        if not header:
            if "cross-domain path" in line:
                raise CannotRun(f"unparsed line '{line.strip()}'")
            continue
        for follow in lines[index + 1:]:
            total = TOTAL.match(follow)
            if total:
                last[(header.group(1), header.group(2))] = float(total.group(1)) + float(total.group(2))
                break
            if ANY_HEADER.match(follow):
                raise CannotRun(f"no delay line after '{line.strip()}'")
        else:
            raise CannotRun(f"no delay line after '{line.strip()}'")
    if not last:
        raise CannotRun(f"no cross-domain report in {log_path}")

    pairs = {}
    for (source, sink), delay in last.items():
        pair = (clock_name(source), clock_name(sink))
        pairs[pair] = max(delay, pairs.get(pair, delay))
    return pairs


# ============================================================================
# Check
# ============================================================================

def check(pairs):
    lines = [f"{'row':>3}  {'from':24} {'to':32} {'routed':>7} {'bound':>7}  result"]
    faults = []
    for row in PLAN:
        number, source, sink, bound, _, _ = row
        members = covered(row)
        if not members:
            bound_text = f"{bound:7.2f}" if bound is not None else f"{'--':>7}"
            lines.append(f"{number:3d}  {source:24} {sink:32} {'--':>7} {bound_text}  not checked")
            continue
        found = [pairs[pair] for pair in members if pair in pairs]
        missing = [pair for pair in REQUIRED if pair in members and pair not in pairs]
        over = [pair for pair in members if pair in pairs and pairs[pair] > bound]
        result = "FAIL" if missing or over or not found else "PASS"
        routed = f"{max(found):7.2f}" if found else f"{'--':>7}"
        lines.append(f"{number:3d}  {source:24} {sink:32} {routed} {bound:7.2f}  {result}")

    lines.append("")
    lines.append(f"     {'from':24} {'to':32} {'routed':>7} {'bound':>7}  {'rows':12} result")
    for pair, delay in sorted(pairs.items()):
        source, sink = pair
        rows = [row for row in PLAN if pair in covered(row)]
        if ASYNC in pair:
            bound_text, rows_text, result = f"{'--':>7}", "async", "not checked"
        elif not rows:
            bound_text, rows_text, result = f"{'--':>7}", "none", "FAIL"
            faults.append(f"{source} to {sink} at {delay:.2f} ns is in no row of the plan")
        else:
            bound = min(row[3] for row in rows)
            bound_text = f"{bound:7.2f}"
            rows_text = ",".join(str(row[0]) for row in rows)
            result = "PASS" if delay <= bound else "FAIL"
            if result == "FAIL":
                faults.append(f"{source} to {sink} at {delay:.2f} ns over {bound:.2f} ns (rows {rows_text})")
        lines.append(f"     {source:24} {sink:32} {delay:7.2f} {bound_text}  {rows_text:12} {result}")

    for source, sink in REQUIRED:
        if (source, sink) not in pairs:
            faults.append(f"{source} to {sink} not reported")
    for row in PLAN:
        members = covered(row)
        if members and not members & set(pairs) and not members & set(REQUIRED):
            faults.append(f"row {row[0]} has no reported pair")

    lines.append("crossings: " + ("FAIL " + "; ".join(faults) if faults else "PASS"))
    return lines, not faults


def main(argv):
    if len(argv) != 2:
        print("usage: crossings.py NEXTPNR_LOG", file=sys.stderr)
        return 2
    try:
        pairs = routed_pairs(argv[1])
    except (CannotRun, OSError, ValueError) as error:
        print(f"crossings: cannot run: {error}", file=sys.stderr)
        print(f"crossings: FAIL cannot run: {error}")
        return 2
    lines, passed = check(pairs)
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
