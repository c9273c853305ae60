<!--
============================================================================
README.md
Full-length rate run over one ping
============================================================================
-->

# Full-Length Rate Run

## 1 Run

The case tests/cases/top_full_ping.json runs the image in Verilator with the top-level testbench for 104 lines of continuous operation. The ping period is 64 hops, the value after a processing reset, so the lines hold one full ping from its ping start to the next. All four complex beams are selected (beams 5, 42, 63 and 94), which gives the full line datagram (1048 bytes at 20 kept bins, 1112 at 22). The host also reads 64 registers in each of 20 requests after the commit, so maximum-size replies share the PHY with the lines during the ping. Eight targets, one every eight hops from hop 70, are placed across the sectors.

compare.py checks every line against the bit-exact model as in every top-level case. runs/full_rate/rates.py then takes the first two ping starts that lie one period apart and checks that every hop between them has its line. It derives the line period, the latency of each line and the line and reply traffic at the PHY. From the monitor lines of the top-level testbench (tb/top/tb_top.sv) it takes the lane busy cycles and shading path values of every hop of the ping, the lane buffer reuse margin and the corner-turn FIFO peaks. A monitor line that is missing or does not parse fails the check.

| Item       | Value                                                        |
|------------|--------------------------------------------------------------|
| Command    | `make full-rate`, planted faults `make full-rate-plant`      |
| Case       | tests/cases/top_full_ping.json                               |
| Simulator  | Verilator 5.046 (`--binary --timing`), coverage build of the line coverage run |
| Wall time  | 200 s of simulation for 4 ms at 20 bins, 262 s at 22 bins with the monitors on a machine shared with other runs (load average 15 to 23 on 15 cores), 786 s in the release run (load average 25 to 32) |

Traffic is counted over the span from the end of the line of the first ping start to the end of the line of the next. A frame counts its bytes from the destination address to the FCS plus the 8-byte preamble. The wire figure adds the 12-byte minimum inter-frame gap.

## 2 Results at 20 Kept Bins

The run was made on the release RTL of commit 9ea73e5, with every figure below unchanged except the latency of the lines in the ping, 69.9 to 70.3 us. The table gives the figures of the earlier run on 2f1df7e (a run on 5c1a64d gave the same figures except a worst latency of 74.9 us). The following table gives the figures.

| Quantity                         | Value                                      | Limit or rate     |
|----------------------------------|--------------------------------------------|-------------------|
| Lines compared with the model    | 104 of 104 (hops 55 to 158), 0 mismatched  | every line        |
| Ping starts                      | hops 63 and 127                            | every 64 hops     |
| Lines of the ping                | hops 63 to 127, all present                | one per hop       |
| Mean line period                 | 25.600 us                                  | 25.6 us           |
| Line latency, min / median / max | 69.9 / 69.9 / 75.0 us                      | 500 us            |
| Line frames                      | 64 of 1090 bytes (1048-byte datagram)      |                   |
| Line traffic at the PHY          | 344.4 Mb/s, 348.1 Mb/s with gaps           | 1000 Mb/s         |
| Reply frames                     | 18 of 562 bytes (64 operations each)       |                   |
| Reply traffic at the PHY         | 50.4 Mb/s, 51.5 Mb/s with gaps             |                   |
| Corner-turn FIFO peaks           | 27, 27 and 27                              | 511 each          |

Six lines left about 5 us later, queued behind a reply. Every other line left 69.9 us after the last sample of its hop, as in the shorter cases. Together, lines and replies used 400 Mb/s of the 1 Gb/s link. The FIFO peaks equal those of the corner-turn unit run at 20 bins, so the full ping adds no carry-over from hop to hop. rates.py reports:

```
figures: {"ping_hops": [63, 127], "ping": [63, 127], "lines_in_ping": 64, "line_period_us": 25.6,
 "latency_us": [69.9, 69.9, 75.0], "line": {"frames": 64, "frame_bytes": [1090], "mbps": 344.4,
 "wire_mbps": 348.1}, "reply": {"frames": 18, "frame_bytes": [562], "mbps": 50.4, "wire_mbps": 51.5},
 "fifo_peaks": [27, 27, 27]}
full-rate: passed
```

## 3 Results at 22 Kept Bins

The product image keeps 22 bins (NUM_BINS in rtl/fls_pkg.sv). The lanes then work 6 x 16 x 22 = 2112 items in each hop of 2560 cycles (82.5 %), and the shading path writes 15 x 6 x 22 = 1980 values per hop. While the three FFT units emit at once, bins reach the single shading path faster than one per cycle and queue in the corner-turn FIFOs. The monitors and the new figures of rates.py were first run with `make full-rate` on branch base f5d576e plus the change that added them. The figures below are those of the release run, `make full-rate` and `make full-rate-plant` on the tree of 80dc6e9 (RTL of 7e1daf0). They equal those of the first run except the largest latency, 75.3 us against 75.2 us.

The monitors probe the beam chain, the lane buffer ports and the corner turn by hierarchical name and print their lines in sim.log in every top-level case. A read is dated six cycles after its item enters the lane, where the lane buffer is read. The following table defines each figure and the condition that stops the run.

| Figure                   | Measured as                                                                  | Run fails when                                                        |
|--------------------------|------------------------------------------------------------------------------|-----------------------------------------------------------------------|
| Lane busy cycles         | Cycles in which the chain head issues items, per hop, against 2560           | A hop has other than 2112 items, or a hop arrives while another waits |
| Shading path values      | Lane buffer writes of the corner turn per hop                                | A hop has other than 1980 values                                      |
| Shading path peak        | Most bins entering the corner turn in any 128 cycles                         | (reported only)                                                       |
| Lane buffer reuse margin | Cycles from the last read of hop h to the first write of hop h + 2, per lane and buffer half, smallest over the run | The margin is negative, a read finds an entry not written for its hop or written after the hop began reading, or a fill has other than 132 writes |
| Corner-turn FIFO peak    | Highest occupancy of each FIFO over the run, resets included                 | A FIFO holds 510 of its 511 entries                                   |

The following table sets the figures of the 22-bin run beside those of the 20-bin run of section 2, where the monitors did not yet exist.

| Quantity                         | 20 bins (section 2)                    | 22 bins, 80dc6e9 (RTL of 7e1daf0)                  | Limit or rate  |
|----------------------------------|----------------------------------------|----------------------------------------------------|----------------|
| Lines compared with the model    | 104 of 104, 0 mismatched               | 104 of 104 (hops 56 to 159), 0 mismatched          | every line     |
| Lines of the ping                | hops 63 to 127, all present            | hops 63 to 127, all present                        | one per hop    |
| Mean line period                 | 25.600 us                              | 25.600 us                                          | 25.6 us        |
| Line latency, min / median / max | 69.9 / 69.9 / 75.0 us                  | 73.7 / 73.7 / 75.3 us                              | 500 us         |
| Line frames                      | 64 of 1090 bytes                       | 64 of 1154 bytes (1112-byte datagram)              |                |
| Line traffic at the PHY          | 344.4 Mb/s, 348.1 Mb/s with gaps       | 364.4 Mb/s, 368.1 Mb/s with gaps                   | 1000 Mb/s      |
| Reply traffic at the PHY         | 50.4 Mb/s, 51.5 Mb/s with gaps         | 50.4 Mb/s, 51.5 Mb/s with gaps                     |                |
| Lane busy cycles per hop         | not measured                           | 2112 in every hop (82.5 %), starts 2560 cycles apart | 2560         |
| Shading path values per hop      | not measured                           | 1980 in every hop (77.3 % of the cycles)           | 2560           |
| Shading path peak                | not measured                           | 132 values in 128 cycles (103.1 %)                 |                |
| Lane buffer reuse margin         | not measured                           | 1017 cycles (lane 0), 2400 reuses, no bad read     | 0 cycles       |
| Corner-turn FIFO peaks           | 27, 27 and 27                          | 48, 48 and 49                                      | 511 each       |

The lane and shading figures hold in every one of the 161 hops of the run, not only in the ping. The FIFO peaks equal the 49 entries of the corner-turn unit run at 22 bins, so the full ping adds no carry-over from hop to hop. The lines leave 3.8 us later than at 20 bins. The lanes work 192 more cycles per hop (1.9 us) and the datagram is 64 bytes longer. rates.py reports:

```
figures: {"ping_hops": [63, 127], "ping": [63, 127], "lines_in_ping": 64, "line_period_us": 25.6,
 "latency_us": [73.7, 73.7, 75.3], "line": {"frames": 64, "frame_bytes": [1154], "mbps": 364.4,
 "wire_mbps": 368.1}, "reply": {"frames": 18, "frame_bytes": [562], "mbps": 50.4, "wire_mbps": 51.5},
 "lane_busy_run": {"min": 2112, "max": 2112, "hops": 161}, "shading_run": {"values_per_hop": [1980, 1980],
 "hops": 162, "peak_per_window": 132}, "lane_busy": {"min": 2112, "max": 2112, "of": 2560,
 "load_percent": 82.5, "start_interval": [2560, 2560]}, "shading": {"values_per_hop": [1980, 1980],
 "mean_load_percent": 77.3, "peak_per_window": 132, "window": 128, "peak_load_percent": 103.1},
 "reuse_margin": {"min_cycles": 1017, "reuses": 2400, "lane": 0, "bad_reads": 0}, "fifo_peaks": [48, 48, 49]}
full-rate: passed
```

The Architecture Design Review (section 3, Review of the 22-Bin Change) estimates the reuse margin at 437 cycles, from a last read of hop h at R + 2134 + k and a first write of hop h + 2 at R + 2571 + k in lane k. The run measures more in every lane. A temporary copy of the testbench printed every reuse of lanes 0 and 14 in top_sectors on tree f5d576e. Taking R as the cycle in which the corner turn reports hop h ready, lane k reads hop h from R + 14 + k to R + 2125 + k. The first write of hop h + 2 reaches lane 0 at R + 3142 and lane 14 at R + 5004, and lane k about 133 k cycles after lane 0. The margin therefore runs from 1017 cycles in lane 0 to 2865 in lane 14, and the estimate of 437 cycles is a lower bound that the RTL clears by 580 cycles.

## 4 Planted Faults

`make full-rate-plant` runs rates.py on four copies of the finished run. In the first, the twentieth line frame is deleted from the capture, and the check fails with `hops missing from the ping: [75]` (hop 74 at 20 bins). In the second, the FIFO report is deleted from the simulation log, and the check fails with `no corner-turn FIFO peak in the simulation log`. In the third, the reuse margin line is deleted, and the check fails with `no lane buffer reuse margin in the simulation log`. In the fourth, the lane busy line of hop 90 is deleted, and the check fails with `no lane busy line for hops [90]`. On the release tree (80dc6e9) all four copies were rejected with the same messages:

```
FAIL: hops missing from the ping: [75]
FAIL: no corner-turn FIFO peak in the simulation log
FAIL: no lane buffer reuse margin in the simulation log
FAIL: no lane busy line for hops [90]
full-rate-plant: all four planted faults rejected
```

Each monitor of the testbench was shown to stop a run once. A temporary copy of tb/top/tb_top.sv (not committed) forced one fault from hop 20 of top_sectors on the 22-bin tree, and the following table gives what each run printed.

| Fault forced                                                     | Monitor message                                                                     |
|------------------------------------------------------------------|-------------------------------------------------------------------------------------|
| Write into entry 131 of half 0 of lane 3 while hop 20 reads it   | `lane 3 hop 20 read entry 131 written at cycle 57150, outside cycles 51845 to 56965` |
| Write into entry 200 of half 0 of lane 3, which no hop reads     | `lane 3 half 0 written 1927 cycles before its last read`                            |
| bin_last of the chain held low for one cycle in bin 21           | `lane hop 20 busy 2144 cycles, 2112 items expected`                                 |
| One lane write of the corner turn suppressed                     | `shading hop 21 wrote 1978 values, 1980 expected`                                   |
| Corner-turn pops held off for 2500 cycles                        | `corner-turn FIFO full, peaks 510 510 510 of 511`                                   |

With the FIFO limit at 511 entries the FIFO's own drop assertion stopped the run first, without the report, so the monitor now stops at 510.

A first version of the case sent 48 requests at 25 us spacing. They took until hop 247, the lines ran past the end of the samples, and compare.py failed with `hop 160 has no model line`, which rates.py passed on as its own failure.

## 5 Not Checked

Each run covers one ping, one table set and no reset. The reply traffic is what the host script asks for, one 64-read request at a time, not the most the head can send. The monitors see the RTL only, so the netlist smoke test has none of them. The busy cycles are counted at the chain head, and each lane repeats them a fixed number of cycles later.

## 6 Run V

Run V (`make -k -j10 results` on a fresh clone of 3ac3a4b, RTL of 7e1daf0)
gave the figures of the 22-bin run line for line: 64 lines in the ping, line
period 25.6 us, latency 73.7 to 75.3 us, lines 364.4 Mb/s (368.1 on the wire),
replies 50.4 Mb/s, lanes busy 2112 of 2560 cycles in each of 161 hops
(82.5 %), shading path 77.3 % on average and 103.1 % at its peak (132 values
in 128 cycles), reuse margin 1,017 cycles over 2,400 reuses with no bad read,
FIFO peaks 48, 48 and 49. `make full-rate-plant` rejected all four planted
faults.

## 7 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the figures
of run V: 64 lines in the ping, latency 73.7 to 75.3 us, lines at 364.4 Mb/s
(368.1 on the wire), lanes busy 2112 of 2560 cycles, reuse margin 1017
cycles, FIFO peaks 48, 48 and 49. The four planted faults were rejected:

```
full-rate-plant: all four planted faults rejected
```
