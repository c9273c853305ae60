#!/usr/bin/env python3
# ============================================================================
# rates.py
# Line rate, latency, PHY traffic and lane loads of one ping
# ============================================================================

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tb", "top"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import compare  # noqa: E402
import hostnet  # noqa: E402
from flsmodel import datagram  # noqa: E402

HOP_US = 25.6
HOP_CYCLES = 2560
LATENCY_LIMIT_US = 500.0
FIFO_CAPACITY = 511
# Preamble with start delimiter, FCS and the minimum inter-frame gap
PREAMBLE_BYTES = 8
FCS_BYTES = 4
GAP_BYTES = 12

# Monitor lines of the top-level testbench
FIFO_PATTERN = re.compile(r"^tb_top: corner-turn FIFO peak (\d+) (\d+) (\d+)$")
LANE_HOP_PATTERN = re.compile(r"^tb_top: lane hop (\d+) busy (\d+) of (\d+) cycles, "
                              r"started (\d+) after the previous$")
SHADING_HOP_PATTERN = re.compile(r"^tb_top: shading hop (\d+) values (\d+), "
                                 r"peak (\d+) values per (\d+) cycles$")
LANE_SUMMARY_PATTERN = re.compile(r"^tb_top: lane busy per hop min (\d+) max (\d+) of (\d+) cycles "
                                  r"over (\d+) hops$")
SHADING_SUMMARY_PATTERN = re.compile(r"^tb_top: shading path values per hop min (\d+) max (\d+) over (\d+) hops, "
                                     r"peak (\d+) values per (\d+) cycles$")
MARGIN_PATTERN = re.compile(r"^tb_top: lane buffer reuse margin min (-?\d+) cycles over (\d+) reuses, "
                            r"lane (\d+) at cycle (\d+), (\d+) bad reads$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="case directory with capture, timeline, result and log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = []
    with open(os.path.join(args.run, "case.json")) as handle:
        args.period = json.load(handle)["ping_period"]

    # Case verdict from the model comparison
    with open(os.path.join(args.run, "result.json")) as handle:
        result = json.load(handle)
    failures += ["comparison: " + failure for failure in result["failures"]]

    # Frames at the PHY
    frames, bad = compare.read_capture(os.path.join(args.run, "capture.txt"))
    if bad:
        failures.append("%d frames failed their FCS" % len(bad))
    timeline = compare.read_timeline(os.path.join(args.run, "timeline.txt"))
    end_ps = max([time for time, _ in frames] + [0])
    epochs = compare.split_epochs(timeline, end_ps)
    if len(epochs) != 1:
        failures.append("run has %d epochs, a rate run must have no reset" % len(epochs))
    epoch = epochs[-1]
    lines = {}
    kinds = []
    for time_ps, frame in frames:
        kind, fields = hostnet.parse_frame(frame)
        kinds.append((time_ps, kind, len(frame)))
        if kind == "line":
            line = datagram.decode(fields["payload"])
            lines[line.hop] = (time_ps, line, len(frame))

    # Two ping starts one period apart, every hop between them present
    pings = sorted(hop for hop, (_, line, _) in lines.items() if line.flags & compare.FLAG_PING)
    pairs = [(a, b) for a, b in zip(pings, pings[1:]) if b - a == args.period]
    figures = {"ping_hops": pings}
    if not pairs:
        failures.append("no two ping starts %d hops apart among %s" % (args.period, pings))
        return finish(args.out, failures, figures)
    first, second = pairs[0]
    hops = range(first, second + 1)
    missing = [hop for hop in hops if hop not in lines]
    if missing:
        failures.append("hops missing from the ping: %s" % missing[:10])
        return finish(args.out, failures, figures)

    # Line rate over the ping, from the first line of one ping to the next
    span_ps = lines[second][0] - lines[first][0]
    line_period_us = span_ps / 1.0e6 / args.period
    figures.update({"ping": [first, second], "lines_in_ping": args.period,
                    "line_period_us": round(line_period_us, 3)})
    if abs(line_period_us - HOP_US) > 0.01 * HOP_US:
        failures.append("mean line period %.3f us, one hop is %.1f us" % (line_period_us, HOP_US))

    # Latency from the last sample of each hop to the end of its datagram
    latencies = [(lines[hop][0] - epoch.sample_time(64 * hop + 63)) / 1.0e6 for hop in hops]
    figures["latency_us"] = [round(min(latencies), 1), round(sorted(latencies)[len(latencies) // 2], 1),
                             round(max(latencies), 1)]
    if max(latencies) > LATENCY_LIMIT_US:
        failures.append("line latency %.1f us above %.0f us" % (max(latencies), LATENCY_LIMIT_US))

    # Traffic at the PHY over the same span
    start, stop = lines[first][0], lines[second][0]
    window = [(kind, length) for time_ps, kind, length in kinds if start < time_ps <= stop]
    for name in ("line", "reply"):
        sizes = [length for kind, length in window if kind == name]
        frame_bits = 8 * sum(length + PREAMBLE_BYTES + FCS_BYTES for length in sizes)
        wire_bits = frame_bits + 8 * GAP_BYTES * len(sizes)
        figures[name] = {"frames": len(sizes), "frame_bytes": sorted(set(sizes)),
                         "mbps": round(frame_bits / (span_ps / 1.0e6), 1),
                         "wire_mbps": round(wire_bits / (span_ps / 1.0e6), 1)}
    if figures["line"]["frames"] != args.period:
        failures.append("%d line frames in the ping span" % figures["line"]["frames"])

    # Monitor lines of the simulation log
    peaks = margin = lane_summary = shading_summary = None
    lane_hops = {}
    shading_hops = {}
    with open(os.path.join(args.run, "sim.log")) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if (match := FIFO_PATTERN.match(text)):
                peaks = [int(value) for value in match.groups()]
            elif (match := LANE_HOP_PATTERN.match(text)):
                hop, busy, cycles, interval = (int(value) for value in match.groups())
                lane_hops[hop] = (busy, cycles, interval)
            elif (match := SHADING_HOP_PATTERN.match(text)):
                hop, values, peak, window = (int(value) for value in match.groups())
                shading_hops[hop] = (values, peak, window)
            elif (match := MARGIN_PATTERN.match(text)):
                margin = [int(value) for value in match.groups()]
            elif (match := LANE_SUMMARY_PATTERN.match(text)):
                lane_summary = [int(value) for value in match.groups()]
            elif (match := SHADING_SUMMARY_PATTERN.match(text)):
                shading_summary = [int(value) for value in match.groups()]
            elif text.startswith("tb_top: lane ") or text.startswith("tb_top: shading ") \
                    or "corner-turn FIFO" in text:
                failures.append("unparsed monitor line: %s" % text)

    # Summaries over the whole run
    if lane_summary is None:
        failures.append("no lane busy summary in the simulation log")
    else:
        figures["lane_busy_run"] = {"min": lane_summary[0], "max": lane_summary[1], "hops": lane_summary[3]}
    if shading_summary is None:
        failures.append("no shading path summary in the simulation log")
    else:
        figures["shading_run"] = {"values_per_hop": shading_summary[:2], "hops": shading_summary[2],
                                  "peak_per_window": shading_summary[3]}

    # Lane busy cycles of every hop of the ping
    missing = [hop for hop in hops if hop not in lane_hops]
    if missing:
        failures.append("no lane busy line for hops %s" % missing[:10])
    else:
        busy = [lane_hops[hop][0] for hop in hops]
        intervals = [lane_hops[hop][2] for hop in hops]
        figures["lane_busy"] = {"min": min(busy), "max": max(busy), "of": HOP_CYCLES,
                                "load_percent": round(100.0 * max(busy) / HOP_CYCLES, 1),
                                "start_interval": [min(intervals), max(intervals)]}
        if any(lane_hops[hop][1] != HOP_CYCLES for hop in hops):
            failures.append("lane busy lines name a hop other than %d cycles" % HOP_CYCLES)
        if max(busy) > HOP_CYCLES:
            failures.append("lanes busy %d cycles in a hop of %d" % (max(busy), HOP_CYCLES))

    # Shading path of every hop of the ping
    missing = [hop for hop in hops if hop not in shading_hops]
    if missing:
        failures.append("no shading path line for hops %s" % missing[:10])
    else:
        values = [shading_hops[hop][0] for hop in hops]
        peak = max(shading_hops[hop][1] for hop in hops)
        window = shading_hops[first][2]
        figures["shading"] = {"values_per_hop": [min(values), max(values)],
                              "mean_load_percent": round(100.0 * max(values) / HOP_CYCLES, 1),
                              "peak_per_window": peak, "window": window,
                              "peak_load_percent": round(100.0 * peak / window, 1)}

    # Lane buffer reuse margin over the run
    if margin is None:
        failures.append("no lane buffer reuse margin in the simulation log")
    else:
        figures["reuse_margin"] = {"min_cycles": margin[0], "reuses": margin[1], "lane": margin[2],
                                   "bad_reads": margin[4]}
        if margin[1] == 0:
            failures.append("no lane buffer half was reused")
        if margin[0] < 0 or margin[4] > 0:
            failures.append("lane buffer reused %d cycles early, %d bad reads" % (-margin[0], margin[4]))

    # Corner-turn FIFO peaks over the run
    if peaks is None:
        failures.append("no corner-turn FIFO peak in the simulation log")
    else:
        figures["fifo_peaks"] = peaks
        if max(peaks) >= FIFO_CAPACITY:
            failures.append("corner-turn FIFO reached its capacity (%d)" % max(peaks))
    return finish(args.out, failures, figures)


def finish(out, failures, figures):
    with open(out, "w") as handle:
        json.dump({"failures": failures, "figures": figures}, handle, indent=1)
    for failure in failures:
        print("FAIL: " + failure)
    print("figures: %s" % json.dumps(figures))
    print("full-rate: %s" % ("passed" if not failures else "failed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
