# ============================================================================
# test_crossings.py
# Routed crossing bounds of flow/crossings.py
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

# FLOW_SCRIPTS points the tests at another copy of the flow scripts.
FLOW = os.environ.get("FLOW_SCRIPTS", os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
CROSSINGS = os.path.join(FLOW, "crossings.py")

# Even link clocks carry the global net prefix to cover both spellings
NEXTPNR_CLOCK = {"clk_link%d" % n: "posedge %sg_link[%d].u_rx.clk_link" % ("$glbnet$" if n % 2 == 0 else "", n)
                 for n in range(4)}
NEXTPNR_CLOCK.update({
    "clk_proc": "posedge clk_proc",
    "clk_eth_rx": "posedge rgmii_rxc$TRELLIS_IO_IN",
    "clk_eth_tx": "posedge clk_eth_tx",
})

ROUTED = {}
for n in range(4):
    ROUTED[("clk_link%d" % n, "clk_proc")] = 1.88
    ROUTED[("clk_proc", "clk_link%d" % n)] = 2.08
ROUTED[("clk_eth_rx", "clk_proc")] = 3.24
ROUTED[("clk_proc", "clk_eth_rx")] = 4.14
ROUTED[("clk_proc", "clk_eth_tx")] = 4.68
ROUTED[("clk_eth_tx", "clk_proc")] = 3.90


# ---- nextpnr log ----
def report(pair, delay):
    source, sink = (NEXTPNR_CLOCK[clock] for clock in pair)
    return ["Info: Critical path report for cross-domain path '%s' -> '%s':" % (source, sink),
            "Info: curr total type",
            "Info:  0.52  0.52 Source u_sync.launch_q.Q",
            "Info: %5.2f %5.2f Net u_sync.launch (10,20) -> (12,22)" % (delay - 0.52, delay),
            "Info: 0.52 ns logic, %.2f ns routing" % (delay - 0.52),
            ""]


def run_check(tmp_path, routed, placed=None, lines=None):
    if lines is None:
        lines = ["Info: Running main analytical placer."]
        for pair, delay in (placed or {}).items():
            lines += report(pair, delay)
        lines.append("Info: Routing..")
        for pair, delay in routed.items():
            lines += report(pair, delay)
        lines.append("Info: Program finished normally.")
    log = tmp_path / "nextpnr.log"
    log.write_text("\n".join(lines) + "\n")
    return check(log)


def check(log):
    result = subprocess.run([sys.executable, CROSSINGS, str(log)], capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    rows = {int(match.group(1)): line.rstrip() for line in output.splitlines()
            if (match := re.match(r"\s*(\d+)\s", line))}
    return result.returncode, output, rows


def verdict(output):
    return output.splitlines()[-1] if output else ""


def pair_id(value):
    return "_to_".join(value) if isinstance(value, tuple) else None


# ---- Tests ----
def test_release_log_passes(tmp_path):
    status, output, rows = run_check(tmp_path, ROUTED)
    assert status == 0 and verdict(output) == "crossings: PASS", output
    assert set(range(1, 19)) <= set(rows)
    for row in (1, 2, 3, 4, 5, 7, 8, 9, 10, 14, 15, 16):
        assert rows[row].endswith("PASS"), rows[row]
    for row in (6, 11, 12, 13, 17, 18):
        assert rows[row].endswith("not checked"), rows[row]


@pytest.mark.parametrize("placed, routed, passes", [(8.6, 4.68, True), (4.68, 8.6, False)])
def test_last_report_of_a_pair_decides(tmp_path, placed, routed, passes):
    pair = ("clk_proc", "clk_eth_tx")
    status, output, rows = run_check(tmp_path, {**ROUTED, pair: routed}, placed={**ROUTED, pair: placed})
    assert (status == 0) == passes, output
    assert verdict(output).startswith("crossings: PASS" if passes else "crossings: FAIL"), output
    assert rows[8].endswith("PASS" if passes else "FAIL"), rows[8]


@pytest.mark.parametrize("pair, delay, row, passes", [
    (("clk_proc", "clk_eth_tx"), 8.5, 8, False),
    (("clk_eth_rx", "clk_proc"), 8.2, 7, False),
    (("clk_link2", "clk_proc"), 9.5, 1, True),
    (("clk_proc", "clk_link3"), 10.4, 5, False),
    (("clk_eth_rx", "clk_eth_tx"), 4.68, 9, True),
    (("clk_eth_tx", "clk_eth_rx"), 8.5, 9, False),
], ids=pair_id)
def test_pair_against_its_bound(tmp_path, pair, delay, row, passes):
    status, output, rows = run_check(tmp_path, {**ROUTED, pair: delay})
    assert (status == 0) == passes, output
    assert verdict(output).startswith("crossings: PASS" if passes else "crossings: FAIL"), output
    assert rows[row].endswith("PASS" if passes else "FAIL"), rows[row]


@pytest.mark.parametrize("pair", [("clk_link0", "clk_eth_tx"), ("clk_link1", "clk_link2")], ids=pair_id)
def test_unlisted_pair_fails(tmp_path, pair):
    status, output, _ = run_check(tmp_path, {**ROUTED, pair: 3.0})
    assert status != 0 and verdict(output).startswith("crossings: FAIL"), output


@pytest.mark.parametrize("pair", sorted(ROUTED), ids=pair_id)
def test_missing_required_pair_fails(tmp_path, pair):
    status, output, _ = run_check(tmp_path, {other: delay for other, delay in ROUTED.items() if other != pair})
    assert status != 0 and verdict(output).startswith("crossings: FAIL"), output


def test_log_without_cross_domain_report_fails(tmp_path):
    status, output, _ = run_check(tmp_path, {}, lines=["Info: Program finished normally."])
    assert status != 0 and "Traceback" not in output, output


@pytest.mark.parametrize("position", ["end", "before another report"])
def test_header_without_delay_line_fails(tmp_path, position):
    header = report(("clk_proc", "clk_eth_tx"), 4.68)[0]
    lines = [line for pair, delay in ROUTED.items() for line in report(pair, delay)]
    lines = lines + [header] if position == "end" else [header] + lines
    status, output, _ = run_check(tmp_path, {}, lines=lines)
    assert status != 0 and "Traceback" not in output, output


def test_missing_log_fails(tmp_path):
    status, output, _ = check(tmp_path / "nextpnr.log")
    assert status != 0 and "Traceback" not in output, output
