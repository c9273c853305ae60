<!--
============================================================================
README.md
Full-length rate run over one ping
============================================================================
-->

# Full-Length Rate Run

## 1 Run

The case tests/cases/top_full_ping.json runs the image in Verilator with the top-level testbench for 104 lines of continuous operation. The ping period is 64 hops, the value after a processing reset, so the lines hold one full ping from its ping start to the next. All four complex beams are selected (beams 5, 42, 63 and 94), which gives the full 1048-byte line datagram. The host also reads 64 registers in each of 20 requests after the commit, so maximum-size replies share the PHY with the lines during the ping. Eight targets, one every eight hops from hop 70, are placed across the sectors.

compare.py checks every line against the bit-exact model as in every top-level case. runs/full_rate/rates.py then takes the first two ping starts that lie one period apart and checks that every hop between them has its line. It derives the line period, the latency of each line, the line and reply traffic at the PHY and the corner-turn FIFO peaks, which the testbench wrapper (tb/top/tb_release.sv) prints at the end of the run.

| Item       | Value                                                        |
|------------|--------------------------------------------------------------|
| Command    | `make full-rate`, planted faults `make full-rate-plant`      |
| Case       | tests/cases/top_full_ping.json                               |
| Simulator  | Verilator 5.046 (`--binary --timing`), coverage build of the line coverage run |
| Wall time  | 200 s of simulation for 4 ms, plus the comparison            |

Traffic is counted over the span from the end of the line of the first ping start to the end of the line of the next. A frame counts its bytes from the destination address to the FCS plus the 8-byte preamble. The wire figure adds the 12-byte minimum inter-frame gap.

## 2 Results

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

## 3 Planted Faults

`make full-rate-plant` runs rates.py on two copies of the finished run. In the first, the line of hop 74 is deleted from the capture, and the check fails with `hops missing from the ping: [74]`. In the second, the FIFO report is deleted from the simulation log, and the check fails with `no corner-turn FIFO peak in the simulation log`. A first version of the case sent 48 requests at 25 us spacing. They took until hop 247, the lines ran past the end of the samples, and compare.py failed with `hop 160 has no model line`, which rates.py passed on as its own failure.

## 4 Not Checked

The run covers one ping at 20 bins, one table set and no reset. The reply traffic is what the host script asks for, one 64-read request at a time, not the most the head can send. The 22-bin image has no top-level case, so its rates were not run.
