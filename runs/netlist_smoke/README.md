<!--
============================================================================
README.md
Smoke test of the synthesized netlist
============================================================================
-->

# Netlist Smoke Test

## 1 Run

The whole image is synthesized by flow/synth.sh with the source list, models and synthesis settings of `make synth`, and Yosys writes the netlist as Verilog (`read_json`, `write_verilog -noattr`) with its top renamed to fls_top_netlist. The top-level testbench then runs unchanged on it in Verilator. A view module of the name fls_top (tb/netlist/fls_top_view.sv) wraps the netlist and gives the testbench the nets it probes. These are clk_proc, clk_eth_rx, eth_enable, link_locked and the receive bytes. The board models also read the timebase's n_rt at every sync, but synthesis keeps no net that carries it, so the view counts it again from the timebase reset, 40 cycles per sample. The nets that synthesis merged away (tables_valid, the request and reply handshakes, commit_req and the frame counts) feed only the progress log and are tied low in the view.

The vendor primitives that the RTL instantiates use the project's own models in sim/ecp5. The cells that synth_ecp5 maps to have their own small models in sim/ecp5_netlist, written from the cell parameters that appear in the netlist, as the following table shows.

| Cell            | Count  | Model                                                          |
|-----------------|-------:|----------------------------------------------------------------|
| LUT4            | 32,996 | Table INIT indexed by {D, C, B, A}                             |
| TRELLIS_FF      | 50,402 | CEMUX, CLKMUX, LSRMUX, synchronous or asynchronous set or reset by SRMODE and REGSET, starts at its set or reset value |
| CCU2C           | 6,375  | Two LUT4 halves, propagate from the LUT4, generate from the LUT2 in INIT[3:0], INJECT1 |
| PFUMX, L6MUX21  | 3,425, 42 | Two-input multiplexers                                      |
| TRELLIS_DPR16X4 | 654    | 16 x 4 distributed RAM, synchronous write, asynchronous read   |
| $_TBUF_         | 1      | Tristate driver of the mdio port, which nextpnr folds into its I/O buffer |
| DP16KD          | 120    | sim/ecp5/DP16KD.v, extended for this run (section 3)           |
| MULT18X18D      | 110    | sim/ecp5/MULT18X18D.v                                          |

The counts are from the synthesis of the working tree of f5d576e (synth_stat.txt, section 2). synth_ecp5 inserts no I/O cells, so the ports of the netlist connect straight to the primitives and the fabric.

The case tests/cases/netlist_smoke.json is top_sectors cut to 12 lines (hops 55 to 66) with two targets, at hops 60 and 63. compare.py checks every line against the bit-exact model as in the RTL cases.

| Item       | Value                                                              |
|------------|--------------------------------------------------------------------|
| Commands   | `make netlist-smoke`, planted fault `make netlist-smoke-plant`     |
| Case       | tests/cases/netlist_smoke.json                                     |
| Synthesis  | Yosys with yosys-slang, synth_ecp5, 10 to 13 min                   |
| Simulator  | Verilator 5.046, 13 to 21 min to build (3 or 4 threads, 3.9 GB)   |
| Parameters | PHY_RESET_CYCLES 2000, PHY_SETTLE_CYCLES 2000, PHY_CHECK_CYCLES 50,000, LINK_OBSERVE_CYCLES 320, LINK_PASS_FRAMES 6 |

The netlist is synthesized with the testbench's timer parameters, because the build values hold the PHY in reset for 10 ms and let it settle for 50 ms, which a gate-level run cannot cover. The recipe calls flow/synth.sh with the same source list as `make synth` (every rtl/*.sv in sorted order) and gives it the parameters as `-G` options, which the script passes to read_slang. The LUT mapping setting and the check of the ABC log (runs/synth) are part of the script, so only the constants of those counters differ from the netlist of `make synth`. The shorter counters account for the smaller counts against `make synth` on the same tree (33,118 LUT4, 50,442 flip-flops and 6,443 CCU2C).

## 2 Results

On the working tree of f5d576e (22 bins), synthesized as `make synth` does with the ABC9 script without `&mfs`, the smoke test passes. All 12 lines (hops 56 to 67) equal the bit-exact model, the commit is taken at hop 59, the ping flag is set at hop 63, both target lines carry signal and the worst latency is 70.5 us. The simulation of 2 ms took 309 s, and synthesis, build and run together 41 min 51 s on a shared machine. Every ABC run of the synthesis completed and was verified equivalent.

```
figures: {"bad_frames_excused": 0, "epochs": [{"first_hop": 56, "last_hop": 67, "lines": 12, "commit_hops": [59], "ping_hops": [63], "excused_missing": 0}],
 "lines": 12, "compared": 12, "mismatched": 0, "skipped_flagged": 0, "worst_latency_us": 70.5, "replies": 20, "lines_with_signal": 2}
1 passed, 0 failed
```

With the planted energy-path LUT tied high (u_beam.u_detect.energy_TRELLIS_FF_Q_DI_CCU2C_S1_1_S0_LUT4_D_Z_LUT4_Z, INIT 0xcfc0 to 0xffff), `make netlist-smoke-plant` fails as it must on the same tree, with all 12 lines mismatched:

```
FAIL: hop 56 differs from the model: 96 powers differ, first beam 0: 1024 != 0
0 passed, 1 failed
netlist-smoke-plant: planted LUT caught
```

With a LUT pattern that matches no cell, the target stops with "netlist-smoke-plant: ERROR, the fault was not planted" (exit 2).

The smoke test passed before on the netlist of the release RTL (9ea73e5, 32,909 LUT4, 50,375 flip-flops and 6,370 CCU2C): all 12 lines (hops 56 to 67) equal the bit-exact model, in 421 s of wall time, and with the planted energy-path LUT tied high (`make netlist-smoke-plant`, the LUT now named with a chain index) all 12 lines differ. It passed before on the netlist of commit f36593e, and on that of the working tree of 5c1a64d (third run). On f36593e the netlist holds 32,453 LUT4, 48,068 flip-flops and 6,430 CCU2C, and the testbench leaves out its internal reset probes (NETLIST_VIEW), which the netlist does not have. All 12 lines (hops 55 to 66) equal the bit-exact model, the commit is taken at hop 59, the ping flag is set at hop 63, both target lines carry signal and the worst latency is 67.0 us, as in the RTL run of top_sectors. The run took 338 s of wall time for 2 ms (5.3 us/s, against about 20 us/s for the RTL).

```
figures: {"epochs": [{"first_hop": 55, "last_hop": 66, "lines": 12, "commit_hops": [59], "ping_hops": [63]}],
 "lines": 12, "compared": 12, "mismatched": 0, "worst_latency_us": 67.0, "replies": 20, "lines_with_signal": 2}
1 passed, 0 failed
```

The first two runs failed, and the fault was in the view. The board models take the index of their samples from n_rt at every sync, and in the netlist no net carries n_rt, because the design uses only a compare of its low byte. The first view read the netlist's n_rt net (bits 8 to 31 tied to x), the second counted wraps of its low byte (not driven at all). In both, every board restarted its samples at index 0 at each sync, and compare.py failed on the eight lines after the commit:

```
board 1: sample index drift at sync, 256 against 0
FAIL: hop 60 differs from the model: 96 powers differ, first beam 0: 0 != 3732
FAIL: only 0 committed lines carry a target, 2 targets placed
0 passed, 1 failed
```

The view now counts n_rt from the timebase reset (u_timebase.rst) and the clock, as the RTL does.

`make netlist-smoke-plant` changes the table of one LUT4 in a copy of the netlist and must fail. The LUT is chosen by a pattern, because synthesis renames cells from run to run. A fault counts as caught only through compare.py's tally. A LUT that is not found, a copy that does not build, a simulation that stops with another exit code than the testbench's own failure (exit 1 after "tb_top: FAILED") and a compare without its tally end the target with an error (exit 2). On the netlist of f36593e, a LUT of the line assembly's power memory address tied low (u_beam.u_line.power_mem.0.0_ADA13_LUT4_B, INIT 0x8241 to 0x0000) was not caught: all 12 lines still equalled the model, because the short case never uses that address bit. The plant now ties a LUT of the detection's energy path high (u_beam.u_detect.energy_TRELLIS_FF_Q_DI_CCU2C_S1_S0_LUT4_D_Z_LUT4_Z, INIT 0xcfc0 to 0xffff). On f36593e that fault is caught on every line:

```
FAIL: hop 55 differs from the model: 96 powers differ, first beam 0: 32 != 0
0 passed, 1 failed
```

## 3 Changes Needed for the Run

Three things stopped the first builds.

- Synthesis maps the window, twiddle and quarter-wave ROMs to DP16KD with their contents in INITVAL_00 to INITVAL_3F, and reads the quarter-wave ROMs on both ports. The block RAM model had neither initial values nor a read on port A, and had no CLKAMUX and CLKBMUX parameters, so Verilator rejected the netlist. The model now takes all of them. Contents are loaded at 18 and 36 bits, the widths synthesis uses for ROMs, with the 36-bit word m made of the 18-bit words 2m + 1 (high) and 2m. All 128 words of a twiddle ROM decoded from its INITVAL this way equal rtl/rom/twiddle128.hex. In the RTL simulation nothing changes, because bram_sdp never reads port A below 36 bits and never sets INITVAL. The DP16KD cells of bram_sdp now carry the default INITVAL and clock-multiplexer values as explicit parameters in the netlist, and `nextpnr-ecp5 --pack-only` packs that netlist without an error.
- The corner turn's two shading products are written with `*`, so synthesis infers two MULT18X18D with every pin, including the cascade inputs C0 to C17, SOURCEA and SOURCEB, which the model lacks. Verilator crashes with an internal fault when those pins are waived, so tb/netlist/strip_cascade.py drops them, and it stops with an error if one is not tied to zero.
- The mdio port keeps a $_TBUF_ cell, which needs a model of its own.

## 4 Not Checked

The runs cover one short case (22 bins on f5d576e, 20 bins before), with no reset, no board loss and no PHY reset. The netlist of `make synth`, with the build timer values, was not simulated. Timing is not modelled, so the run says nothing about paths or clock crossings. The cell models were written from the parameters in the netlist and were not checked against the device.

## 5 Release 2.0

`make netlist-smoke` and `make netlist-smoke-plant` were run on the tree of
commit 80dc6e9, whose RTL is that of commit 7e1daf0, the 22-bin release.
Synthesis with the testbench's timer parameters gives 32,170 LUT4, 51,307
flip-flops, 6,337 CCU2C, 120 DP16KD and 110 MULT18X18D, and its single ABC
run completed and was verified equivalent. The smoke test passes. All 12
lines (hops 56 to 67) equal the bit-exact model, the commit is taken at hop
59, the ping flag is set at hop 63, both target lines carry signal and the
worst latency is 70.6 us.

```
figures: {"bad_frames_excused": 0, "epochs": [{"first_hop": 56, "last_hop": 67, "lines": 12, "commit_hops": [59], "ping_hops": [63], "excused_missing": 0}],
 "lines": 12, "compared": 12, "mismatched": 0, "compared_flagged": 0, "unpredictable": 0, "unpredictable_lines": [], "worst_latency_us": 70.6, "replies": 20, "lines_with_signal": 2}
1 passed, 0 failed
```

The following table gives the time of each step on a machine shared with the
other release runs.

| Step               | Time               |
|--------------------|-------------------:|
| Synthesis          |          7 min 7 s |
| Verilator build    | 1782 s (4 threads) |
| Simulation of 2 ms |              545 s |
| Smoke test in all  |        46 min 21 s |

For the planted fault, plant_lut.py tied the same energy-path LUT high in a
copy of the netlist:

```
plant_lut: u_beam.u_detect.energy_TRELLIS_FF_Q_DI_CCU2C_S1_1_S0_LUT4_D_Z_LUT4_Z INIT cfc0 -> ffff
```

The copy built in 631 s and ran in 223 s, and its comparison fails as it
must, with all 12 lines mismatched:

```
FAIL: hop 56 differs from the model: 96 powers differ, first beam 0: 16384 != 0
0 passed, 1 failed
netlist-smoke-plant: planted LUT caught
```

The collision checkers and monitors of the RTL runs are not part of the
netlist run, and the case has no reset, board loss or flagged line.

## 6 Run V

Run V (`make -k -j10 results` on a fresh clone of 3ac3a4b, RTL of 7e1daf0)
synthesized the netlist again with flow/synth.sh, every ABC step completed.
The 12 lines of the smoke case equal the model, and the planted netlist with
one LUT of the energy path tied high differs from the model in all 12:

```
plant_lut: u_beam.u_detect.energy_TRELLIS_FF_Q_DI_CCU2C_S1_1_S0_LUT4_D_Z_LUT4_Z INIT cfc0 -> ffff
"lines": 12, "compared": 12, "mismatched": 12
netlist-smoke-plant: planted LUT caught
```

## 7 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) synthesized the
netlist again with the settings of `make synth` and the timer parameters
changed. The 12 lines equal the model, and the planted LUT is caught:

```
netlist-smoke-plant: planted LUT caught
```

## 8 Run AH, Release 2.2

Run AH (`make -k -j10 results` on a fresh clone of f32baac) ran the smoke
test on the netlist of release 2.2 (MD5 b1461b6c209afa5b00f791a2eae16c6c):
12 lines equal to the model. Its netlist-smoke-plant found no cell to plant,
because synthesis now names the detection's energy LUT with the index of
its flip-flop:

```
plant_lut: no LUT4 matches u_beam\.u_detect\.energy_TRELLIS_FF_Q_DI_CCU2C_S1(_[0-9]+)?_S0_LUT4_D_Z_LUT4_Z
netlist-smoke-plant: ERROR, the fault was not planted
```

The pattern takes an optional flip-flop index from aefed2e on. Run on run AH's netlist with that pattern, the target plants the
same LUT of the energy path and catches it:

```
plant_lut: u_beam.u_detect.energy_TRELLIS_FF_Q_36_DI_CCU2C_S1_1_S0_LUT4_D_Z_LUT4_Z INIT cfc0 -> ffff
FAIL: hop 61 differs from the model: 96 powers differ, first beam 0: 262144 != 0
netlist-smoke-plant: planted LUT caught
```
