#!/usr/bin/env python3
# ============================================================================
# eth_faults.py
# Planted faults in copies of the Ethernet RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
SOURCES = ("eth_pkg.sv", "pkt_fifo.sv", "pkt_buffer.sv", "pkt_parse.sv", "pkt_engine.sv",
           "eth_mac_rx.sv", "eth_mac_tx.sv", "eth_core.sv")
TALLY = re.compile(r"^\d+ passed, \d+ failed$")
IGNORED = re.compile(r"Error (\d+) \(ignored\)")

# name, file, original text, replacement
FAULTS = [
    ("fifo_write_side_own_reset", "pkt_fifo.sv",
     "always_ff @(posedge wr_clk or posedge any_rst)\n    if (any_rst) wr_rst_pipe",
     "always_ff @(posedge wr_clk or posedge wr_rst)\n    if (wr_rst) wr_rst_pipe"),
    ("fifo_read_side_own_reset", "pkt_fifo.sv",
     "always_ff @(posedge rd_clk or posedge any_rst)\n    if (any_rst) rd_rst_pipe",
     "always_ff @(posedge rd_clk or posedge rd_rst)\n    if (rd_rst) rd_rst_pipe"),
    ("rx_enable_ignored", "eth_mac_rx.sv",
     "enable_sync <= {enable_sync[0], eth_enable};", "enable_sync <= 2'b11;"),
    ("rx_fcs_unchecked", "eth_mac_rx.sv", "(crc == CRC_RESIDUE) &&", "1'b1 &&"),
    ("rx_error_ignored", "eth_mac_rx.sv", "if (er) bad_symbol <= 1'b1;", "bad_symbol <= 1'b0;"),
    ("rx_runt_taken", "eth_mac_rx.sv", "(length >= 12'(MIN_WITH_FCS)) &&", "1'b1 &&"),
    ("rx_long_taken", "eth_mac_rx.sv", "(length <= 12'(MAX_WITH_FCS)) && !bad_symbol",
     "1'b1 && !bad_symbol"),
    ("rx_unicast_unfiltered", "eth_mac_rx.sv", "(addr_match || addr_group);", "1'b1;"),
    ("rx_counts_kept_by_reset", "eth_mac_rx.sv", "      good_count  <= '0;\n", ""),
    ("arp_any_address", "pkt_parse.sv", "arp_ok  <= &arp_field;",
     "arp_ok  <= &arp_field[4:0] && arp_field[7];"),
    ("ip_checksum_unchecked", "pkt_parse.sv",
     "take_udp  <= ip_ok && fold_ip == 16'hFFFF && udp_ok &&",
     "take_udp  <= ip_ok && udp_ok &&"),
    ("udp_checksum_unchecked", "pkt_parse.sv",
     "(udp_checksum == 16'd0 || fold_udp == 16'hFFFF)", "1'b1"),
    ("icmp_checksum_unchecked", "pkt_parse.sv", "icmp_ok && fold_icmp == 16'hFFFF", "icmp_ok"),
    ("icmp_length_short", "pkt_parse.sv", "job_length <= 11'(ip_total - 16'd24);",
     "job_length <= 11'(ip_total - 16'd25);"),
    ("icmp_reply_checksum", "pkt_parse.sv", "job_checksum <= ~fold_tail;",
     "job_checksum <= fold_tail;"),
    ("request_delivered_twice", "pkt_engine.sv", "if (job_valid && !job_done) begin",
     "if (job_valid) begin"),
    ("reply_to_own_port", "pkt_engine.sv", "req_port      <= job_src_port;",
     "req_port      <= job_dst_port;"),
    ("reply_before_line", "pkt_engine.sv", "if (!tx_flush && line_valid) begin",
     "if (!tx_flush && line_valid && !frame_request) begin"),
    ("line_enable_ignored", "pkt_engine.sv", "line_accepted <= line_enable && line_length",
     "line_accepted <= line_length"),
    ("line_udp_checksum", "pkt_engine.sv", "if (build_udp_reply)\n", "if (1'b1)\n"),
    ("line_identification_kept", "pkt_engine.sv",
     "                             reg_port, line_dst_port, ip_id, line_ip_length, line_udp_length);\n"
     "            ip_id           <= ip_id + 1'b1;",
     "                             reg_port, line_dst_port, ip_id, line_ip_length, line_udp_length);"),
    ("icmp_identification_kept", "pkt_engine.sv",
     "                ip_id            <= ip_id + 1'b1;\n                build_udp_reply  <= 1'b0;",
     "                build_udp_reply  <= 1'b0;"),
    ("tx_no_padding", "eth_mac_tx.sv", "if (fifo_last && count < 11'(ETH_MIN_FRAME - 1))",
     "if (1'b0)"),
    ("tx_short_gap", "eth_mac_tx.sv", "if (count >= 11'(ETH_IFG - 1)) begin",
     "if (count >= 11'(ETH_IFG - 3)) begin"),
]


def run(path, rtl, build):
    """Failures of one copy, its tally line, and the reason it cannot be judged, if any."""
    command = ["make", "--no-print-directory", "--no-silent", "-C", ROOT, "test-unit-eth",
               f"UNIT_ETH_RTL={rtl}", f"UNIT_ETH_BUILD={build}"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(path, "make.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    failures = {line[5:].split(":")[0] for line in lines if line.startswith("FAIL ")}
    summary = [line for line in lines if TALLY.match(line)]

    # The recipe ignores the simulator's exit code, so make reports it here
    stopped = IGNORED.search(result.stderr)
    if not summary:
        problem = "no tally from the checker, the copy did not build or the checker did not run"
    elif stopped:
        problem = f"simulation stopped with exit {stopped.group(1)}"
    elif any(line.startswith(("FAIL checker stopped", "FAIL missing log")) for line in lines):
        problem = next(line for line in lines if line.startswith("FAIL "))
    else:
        problem = ""
    return failures, summary[-1] if summary else "no summary", problem


def plant(out, fault):
    name, file_name, original, replacement = fault
    path = os.path.join(out, name)
    rtl = os.path.join(path, "rtl")
    os.makedirs(rtl, exist_ok=True)
    for source in SOURCES:
        shutil.copy(os.path.join(ROOT, "rtl", source), rtl)
    target = os.path.join(rtl, file_name)
    text = open(target).read()
    if text.count(original) != 1:
        return name, None, "", "fault text not found once"
    open(target, "w").write(text.replace(original, replacement))
    return (name,) + run(path, rtl, os.path.join(path, "build"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Failures of the unmodified RTL are subtracted from every fault's own
    base = os.path.join(out, "baseline")
    os.makedirs(base, exist_ok=True)
    baseline, summary, problem = run(base, os.path.join(ROOT, "rtl"), os.path.join(base, "build"))
    print(f"{'baseline':28s} {'ERROR ' + problem if problem else summary}")
    if problem:
        print("eth_faults: ERROR, the unmodified RTL gives no verdict, so no fault can be judged")
        return 2

    # A copy that did not build, crashed or timed out is an error of this
    # script, never a caught fault
    missed = errors = 0
    with ThreadPoolExecutor(args.jobs) as pool:
        for name, failures, summary, problem in pool.map(lambda fault: plant(out, fault), FAULTS):
            if failures is None or problem:
                errors += 1
                print(f"{name:28s} ERROR   {problem}")
                continue
            new = sorted(failures - baseline)
            if not new:
                missed += 1
            verdict = "caught" if new else "MISSED"
            print(f"{name:28s} {verdict:7s} {summary}")
            for failure in new[:4]:
                print(f"{'':30s}{failure}")
    print(f"{len(FAULTS) - missed - errors} caught, {missed} missed, {errors} not judged")
    if errors:
        print(f"eth_faults: ERROR, {errors} copies gave no verdict")
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
