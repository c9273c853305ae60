# ============================================================================
# test_sta_ports.py
# Block RAM and DSP pin clocks of flow/sta.py
# ============================================================================

import gzip
import json
import os
import re
import subprocess
import sys

import pytest

# FLOW_SCRIPTS points the tests at another copy of the flow scripts.
FLOW = os.environ.get("FLOW_SCRIPTS", os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
STA = os.path.join(FLOW, "sta.py")

# ---- Speed grade 7 figures of flow/sta.py ----
FF_CLOCK_TO_Q = 0.460
RAM_SETUP = 0.511

PERIOD = 10.0
LINK_CLOCK = "$glbnet$g_link[0].u_rx.clk_link"
PROC_CLOCK = "$glbnet$clk_proc"
RAM = "g_link[0].u_rx.u_align.buffer_mem.0.0"
PORT_A = ["DIA0", "DIA17", "ADA0", "ADA13", "CEA", "OCEA", "WEA", "RSTA", "CSA0", "CSA2"]
PORT_B = ["DIB0", "DIB17", "ADB0", "ADB13", "CEB", "OCEB", "WEB", "RSTB", "CSB0", "CSB2"]

# ---- Data width modes ----
BINARY = {"18": "00000000000000000000000000010010", "36": "00000000000000000000000000100100"}
WIDE_ENDPOINTS = {"clk_link": {RAM + ".DIB4"}, "clk_proc": {"proc_capture.DI"}}
NARROW_ENDPOINTS = {"clk_link": {"link_capture.DI"}, "clk_proc": {RAM + ".DIB5"}}


# ---- Routed graph in the form of flow/route_nets.py ----
def flip_flop(name, clock):
    return ["cell", name, "TRELLIS_FF", {"CLK": clock}, {}]


def net(driver, users):
    return ["net", driver + "_q", driver, "Q", [list(user) for user in users]]


def buffer_ram():
    return ["cell", RAM, "DP16KD", {"CLKA": LINK_CLOCK, "CLKB": PROC_CLOCK},
            {"REGMODE_A": "NOREG", "REGMODE_B": "OUTREG", "DATA_WIDTH_A": "18", "DATA_WIDTH_B": "18"}]


def ram(clocks, widths):
    params = {"REGMODE_A": "NOREG", "REGMODE_B": "OUTREG"}
    params.update(zip(("DATA_WIDTH_A", "DATA_WIDTH_B"), widths))
    return ["cell", RAM, "DP16KD", dict(zip(("CLKA", "CLKB"), clocks)), params]


def output(port, user):
    return ["net", "ram_" + port.lower(), RAM, port, [[user, "DI", 1.5]]]


def counters():
    return [
        flip_flop("link_count", LINK_CLOCK),
        flip_flop("link_count_next", LINK_CLOCK),
        flip_flop("proc_count", PROC_CLOCK),
        flip_flop("proc_count_next", PROC_CLOCK),
        net("link_count", [("link_count_next", "DI", 0.8)]),
        net("proc_count", [("proc_count_next", "DI", 0.8)]),
    ]


def mode_graph(widths):
    return [
        ram((LINK_CLOCK, PROC_CLOCK), widths),
        flip_flop("link_data", LINK_CLOCK),
        flip_flop("proc_data", PROC_CLOCK),
        flip_flop("link_capture", LINK_CLOCK),
        flip_flop("proc_capture", PROC_CLOCK),
        net("link_data", [(RAM, "DIB4", 1.0)]),
        net("proc_data", [(RAM, "DIB5", 1.0)]),
        output("DOA2", "link_capture"),
        output("DOA3", "proc_capture"),
    ]


def alignment_graph():
    return [
        buffer_ram(),
        flip_flop("g_link[0].u_rx.u_align.write_data", LINK_CLOCK),
        flip_flop("u_delay.read_address", PROC_CLOCK),
        flip_flop("u_delay.count", PROC_CLOCK),
        flip_flop("u_delay.count_next", PROC_CLOCK),
        net("g_link[0].u_rx.u_align.write_data", [(RAM, "DIA3", 1.0)]),
        net("u_delay.read_address", [(RAM, "ADB5", 7.2)]),
        net("u_delay.count", [("u_delay.count_next", "DI", 0.8)]),
    ]


def start_sta(tmp_path, records, clock):
    graph = tmp_path / "graph.jsonl.gz"
    with gzip.open(graph, "wt") as handle:
        for record in records:
            handle.write(json.dumps(record) + "\n")
    return subprocess.run([sys.executable, STA, str(graph), "--clock", clock, "--period", str(PERIOD),
                           "--paths", "50"], capture_output=True, text=True, timeout=60)


def run_sta(tmp_path, records, clock):
    result = start_sta(tmp_path, records, clock)
    assert result.returncode == 0, result.stderr
    return [(float(slack), endpoint) for slack, endpoint in
            re.findall(r"^slack (-?[\d.]+) ns, arrival -?[\d.]+ ns at (\S+)$", result.stdout, re.M)]


def all_clocks(tmp_path, records):
    return {clock: run_sta(tmp_path, records, clock) for clock in ("clk_link", "clk_proc")}


def endpoints(paths):
    return {clock: {endpoint for _, endpoint in rows} for clock, rows in paths.items()}


def assert_refused(result):
    assert result.returncode != 0, result.stdout
    assert RAM in result.stderr and "Traceback" not in result.stderr, result.stderr


# ---- Tests ----
def test_read_address_is_worst_clk_proc_endpoint(tmp_path):
    paths = run_sta(tmp_path, alignment_graph(), "clk_proc")
    assert [endpoint for _, endpoint in paths] == [RAM + ".ADB5", "u_delay.count_next.DI"]
    assert paths[0][0] == pytest.approx(PERIOD - (FF_CLOCK_TO_Q + 7.2 + RAM_SETUP), abs=0.0015)


def test_write_data_is_timed_on_write_clock(tmp_path):
    paths = run_sta(tmp_path, alignment_graph(), "clk_link")
    assert [endpoint for _, endpoint in paths] == [RAM + ".DIA3"]
    assert paths[0][0] == pytest.approx(PERIOD - (FF_CLOCK_TO_Q + 1.0 + RAM_SETUP), abs=0.0015)

    paths = run_sta(tmp_path, alignment_graph(), "clk_proc")
    assert RAM + ".DIA3" not in [endpoint for _, endpoint in paths]


def test_every_pin_is_timed_on_own_port_clock(tmp_path):
    records = [
        buffer_ram(),
        flip_flop("write_side", LINK_CLOCK),
        flip_flop("read_side", PROC_CLOCK),
        net("write_side", [(RAM, pin, 1.0) for pin in PORT_A]),
        net("read_side", [(RAM, pin, 1.0) for pin in PORT_B]),
    ]
    for clock, pins in (("clk_link", PORT_A), ("clk_proc", PORT_B)):
        endpoints = {endpoint for _, endpoint in run_sta(tmp_path, records, clock)}
        assert endpoints == {RAM + "." + pin for pin in pins}, clock


# ---- 36-bit mode ----
@pytest.mark.parametrize("widths", [("36", "36"), ("36", "18"), ("18", "36")], ids="/".join)
def test_wide_ram_writes_both_buses_on_clka_and_reads_on_clkb(tmp_path, widths):
    paths = all_clocks(tmp_path, mode_graph(widths))
    assert endpoints(paths) == WIDE_ENDPOINTS
    assert paths["clk_link"][0][0] == pytest.approx(PERIOD - (FF_CLOCK_TO_Q + 1.0 + RAM_SETUP), abs=0.0015)


def test_narrow_ram_keeps_dib_on_clkb_and_doa_on_clka(tmp_path):
    paths = all_clocks(tmp_path, mode_graph(("18", "18")))
    assert endpoints(paths) == NARROW_ENDPOINTS
    assert paths["clk_proc"][0][0] == pytest.approx(PERIOD - (FF_CLOCK_TO_Q + 1.0 + RAM_SETUP), abs=0.0015)


@pytest.mark.parametrize("widths", [("36", "36"), ("36", "18"), ("18", "36"), ("18", "18")], ids="/".join)
def test_binary_width_text_reads_as_decimal(tmp_path, widths):
    decimal = all_clocks(tmp_path, mode_graph(widths))
    binary = all_clocks(tmp_path, mode_graph([BINARY[width] for width in widths]))
    assert binary == decimal
    assert endpoints(binary) == (WIDE_ENDPOINTS if "36" in widths else NARROW_ENDPOINTS)


# ---- Missing widths and unknown pins ----
@pytest.mark.parametrize("pin, clock", [("DIB4", "clk_link"), ("DOB0", "clk_proc")])
def test_two_clocks_without_widths_is_refused(tmp_path, pin, clock):
    records = [ram((LINK_CLOCK, PROC_CLOCK), ()), flip_flop("link_data", LINK_CLOCK),
               flip_flop("proc_capture", PROC_CLOCK)] + counters()
    if pin.startswith("DI"):
        records.append(net("link_data", [(RAM, pin, 1.0)]))
    else:
        records.append(output(pin, "proc_capture"))
    assert_refused(start_sta(tmp_path, records, clock))

    records[0] = ram((LINK_CLOCK, PROC_CLOCK), ("18", "18"))
    run_sta(tmp_path, records, clock)


@pytest.mark.parametrize("clock", ["clk_link", "clk_proc"])
def test_input_of_neither_port_is_refused(tmp_path, clock):
    records = [ram((LINK_CLOCK, PROC_CLOCK), ("18", "18")), flip_flop("link_data", LINK_CLOCK),
               net("link_data", [(RAM, "ADX8", 1.0)])] + counters()
    assert_refused(start_sta(tmp_path, records, clock))


def test_output_of_neither_port_is_refused(tmp_path):
    records = [ram((LINK_CLOCK, PROC_CLOCK), ("18", "18")), flip_flop("proc_capture", PROC_CLOCK),
               output("DOC0", "proc_capture")] + counters()
    assert_refused(start_sta(tmp_path, records, "clk_proc"))


def test_single_clock_ram_without_widths_is_timed(tmp_path):
    records = [
        ram((PROC_CLOCK, PROC_CLOCK), ()),
        flip_flop("proc_data", PROC_CLOCK),
        flip_flop("proc_capture", PROC_CLOCK),
        flip_flop("proc_hold", PROC_CLOCK),
        net("proc_data", [(RAM, "DIA0", 1.0), (RAM, "DIB5", 1.2), (RAM, "ADB5", 2.0)]),
        output("DOA3", "proc_capture"),
        output("DOB1", "proc_hold"),
    ]
    paths = run_sta(tmp_path, records, "clk_proc")
    assert {endpoint for _, endpoint in paths} == {RAM + ".DIA0", RAM + ".DIB5", RAM + ".ADB5",
                                                   "proc_capture.DI", "proc_hold.DI"}
    assert dict((endpoint, slack) for slack, endpoint in paths)[RAM + ".DIB5"] == pytest.approx(
        PERIOD - (FF_CLOCK_TO_Q + 1.2 + RAM_SETUP), abs=0.0015)


# A graph that cannot be timed is refused whichever clock is asked for, even
# where no path of that clock touches the offending pin.
@pytest.mark.parametrize("case, clock", [("no widths", "clk_link"), ("no widths", "clk_proc"),
                                         ("output DOC0", "clk_link")])
def test_refusal_does_not_depend_on_clock(tmp_path, case, clock):
    if case == "no widths":
        records = alignment_graph()
        records[0] = ram((LINK_CLOCK, PROC_CLOCK), ())
    else:
        records = [ram((LINK_CLOCK, PROC_CLOCK), ("18", "18")), flip_flop("proc_capture", PROC_CLOCK),
                   output("DOC0", "proc_capture")]
    assert_refused(start_sta(tmp_path, records + counters(), clock))


# ---- DSP blocks ----
MULT = "u_beam.product"


def dsp_graph(clocks, drivers):
    records = [["cell", MULT, "MULT18X18D", clocks, {}]]
    for name, clock, port in drivers:
        records += [flip_flop(name, clock), net(name, [(MULT, port, 1.0)])]
    return records + counters()


def test_dsp_control_pins_take_their_own_clock(tmp_path):
    records = dsp_graph({"CLK0": PROC_CLOCK, "CLK1": LINK_CLOCK},
                        [("proc_enable", PROC_CLOCK, "CE0"), ("link_enable", LINK_CLOCK, "CE1")])
    paths = endpoints(all_clocks(tmp_path, records))
    assert MULT + ".CE1" in paths["clk_link"] and MULT + ".CE1" not in paths["clk_proc"]
    assert MULT + ".CE0" in paths["clk_proc"] and MULT + ".CE0" not in paths["clk_link"]


def test_dsp_data_pin_on_one_clock_is_timed(tmp_path):
    records = dsp_graph({"CLK0": PROC_CLOCK, "CLK1": PROC_CLOCK}, [("proc_operand", PROC_CLOCK, "A3")])
    assert MULT + ".A3" in {endpoint for _, endpoint in run_sta(tmp_path, records, "clk_proc")}


def test_dsp_data_pin_on_two_clocks_is_refused(tmp_path):
    records = dsp_graph({"CLK0": PROC_CLOCK, "CLK1": LINK_CLOCK}, [("proc_operand", PROC_CLOCK, "A3")])
    result = start_sta(tmp_path, records, "clk_proc")
    assert result.returncode != 0 and MULT in result.stderr and "Traceback" not in result.stderr
