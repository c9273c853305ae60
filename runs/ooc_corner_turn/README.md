<!--
============================================================================
README.md
Out-of-context timing of the spectrum corner turn
============================================================================
-->

# Corner Turn Out-of-Context Timing

## 1 Result

The spectrum corner turn (corner_turn with three corner_turn_fifo instances, 20 kept bins) was synthesized with synth_ecp5 and placed and routed alone with nextpnr-ecp5 0.11 on the LFE5U-85F, speed grade 7, CABGA554, at a 133 MHz target. On commit 6274d91 it closes at 153.09 MHz with seed 1 and 153.26 MHz with seed 2, 15 % over the 133 MHz out-of-context target and 53 % over the 100 MHz processing clock. The run is repeated with `make ooc-corner-turn`, which fails unless the routed Fmax passes. `OOC_SEED=2` on the make command line selects the second seed.

The utilisation of the run on commit 6274d91 is given in the following table. Both seeds place the same netlist.

| Resource     |   Used | Source                     |
|--------------|-------:|----------------------------|
| LUT4         |    820 | Yosys statistics           |
| CCU2C        |    101 | Yosys statistics           |
| TRELLIS_COMB |   1104 | nextpnr device utilisation |
| TRELLIS_FF   |   1668 | nextpnr device utilisation |
| DP16KD       |      8 | nextpnr device utilisation |
| MULT18X18D   |      2 | nextpnr device utilisation |
| Fmax, seed 1 | 153.09 | MHz, 133 MHz required      |
| Fmax, seed 2 | 153.26 | MHz, 133 MHz required      |

Six block RAMs hold the three FIFOs, because a 512-entry FIFO needs 36 bits for the value and 14 for its tags, and 36 bits is the widest DP16KD port at that depth. The shading table takes the other two, since the live read and the register-bus read are two read ports beside the write port.

A FIFO that reaches the end of its oldest hop is held there until all three FIFOs reach it and the hop retires, so uneven deliveries do not stall the later hops. The hop_done and not_empty flags are registers. The next value of hop_done looks ahead by one pop and one retirement, so it compares both the read pointer and the next read pointer with the end pointers of the oldest and the second hop.

The end pointers of the two oldest hops are now registers of their own, updated on every push and retirement from the same next state as the descriptor queue, so the head select no longer lies on the path into hop_done. The hop number, token and overflow bits are selected by two kept copies of the queue head, which split the loads of the head between them. The hop_done lookahead of the previous run is no longer the worst path. LUT4 fell from 1103 to 820 and flip-flops rose from 1596 to 1668, and the LUT4 fall was not traced. The critical path is now the shading table block RAM output into the second shading register ahead of the multiplier, a clock-to-output delay and one route. Seed 2 ends on the same shading read at bit 9 (6.53 ns, 1.48 ns routing).

```
Info:   clk-to-q  5.05  5.05 Source shade_mem.1.0.DOB16
Info:    routing  1.49  6.53 Net shade_q[16] (42,22) -> (42,11)
Info:      setup  0.00  6.53 Source mult_shade_TRELLIS_FF_Q_16.M
Info: 5.05 ns logic, 1.49 ns routing
Info: Max frequency for clock 'clk': 153.09 MHz (PASS at 133.00 MHz)
```

The 22-bin build was synthesized by hand on commit 3991c15 with `read_slang -G NUM_BINS=22` and routed the same way with seed 1. It reached 144.18 MHz with the same block RAM and multiplier counts and 1442 TRELLIS_COMB, and its worst path was a FIFO block RAM output into the head register. No make target repeats it, and it was not run on commit 6274d91.

## 2 Iterations

Seven runs led to the result, as the following table shows. Runs 1 to 5 used commit c2adc54 or the work before it, run 6 used commit 3991c15 and run 7 used commit 6274d91, both with seed 1.

| Run | Change before the run                                          | Fmax (MHz) | Critical path                                                        |
|----:|----------------------------------------------------------------|-----------:|----------------------------------------------------------------------|
|   1 | First version                                                  |      77.70 | Shading RAM output through a LUT into a multiplier                   |
|   2 | Sector offsets from a lookup, register behind the shading read |     130.77 | Shading RAM output through the copy-back mux into the RAM write data |
|   3 | Auxiliary port decided from the request and registered         |     121.49 | FIFO full flag into the hop end pointer adder                        |
|   4 | FIFO occupancy held in a register                              |     136.09 | FIFO RAM output through a collision bypass LUT                       |
|   5 | Collision logic removed from the FIFO and shading RAMs         |     145.24 | Hop-end compare into the descriptor head enable                      |
|   6 | Held at the hop end until retirement, flags registered         |     142.88 | Hop-done lookahead from the descriptor head                          |
|   7 | Two oldest hop ends in registers, two kept head copies         |     153.09 | Shading RAM output into the second shading register                  |

In run 1 the sector offsets 15s and s NB were written as products, so Yosys mapped them to two extra MULT18X18D, and the register behind the shading read had been absorbed into the DP16KD. Its 5.05 ns clock-to-output then ran through the bank mux straight into the multiplier. The offsets became a small lookup and a second register was placed behind the shading read.

In run 2 the copy-back wrote the shading RAM from the RAM's own output, and in run 3 the full flag came from a pointer subtraction that fed the adder of the hop end pointer. The auxiliary port is now chosen one cycle early from the request inputs, its output is registered once more, and the occupancy is kept as a counter, so the full flag is one register bit.

Run 4 also carried the hop-parity selection of the shading bank, which keeps a backlog of hop P - 1 on the old table after the swap. It showed a LUT between every FIFO RAM and its output register. Yosys adds this bypass to emulate a read of an address written in the same cycle. The FIFO never pops an entry before the cycle after its write, and the shading table is written only in its shadow bank, so the memories carry `(* no_rw_check *)` and the bypass is gone.

## 3 Not Checked

The netlist of run 5 was also placed and routed with seeds 2 and 3, which reached 146.28 MHz and 137.87 MHz. The netlist of run 6 was run with seeds 1 and 2 only, and its seed 2 left 3.7 MHz over the target on the hop_done lookahead. The netlist of run 7 was run with seeds 1 and 2 only, and seeds 3 and 4 were not run. The 22-bin build was run on commit 3991c15 with seed 1 only and was not repeated on commit 6274d91. Only the worst path is reported, so how far the hop_done lookahead now lies below the shading RAM path was not seen. The run is out of context, so no I/O or floorplan placement constrains it and the lanes it feeds are absent. nextpnr reports setup only, and hold was not checked here.

## 4 Shared Table Controller

The bank select, copy-back, clear and bus answer of the shading table moved into table_bank (Design Specification, section 5.5), and the hop-parity path that kept a backlog of hop P - 1 on the old shading bank was removed. A unit pops hop P only from the cycle in which hop P - 1 retires, and the retirement marker enters the shading pipeline in that cycle, so no value of hop P - 1 can follow the first value of hop P. The unit was run with `flow/ooc.sh` at 133 MHz, seed 1, on the tree of commit 5c1a64d and on the same tree with the change. The script uses the static placer, so these figures are not comparable with the make target of section 1. The results are given in the following table.

| Tree                | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 (Yosys) | Critical path                                 |
|---------------------|-----------:|-------------:|-----------:|-------------:|-----------------------------------------------|
| 5c1a64d             |     149.23 |         1104 |       1668 |          820 | Shading block RAM output into mult_shade      |
| 5c1a64d, table_bank |     152.28 |         1108 |       1664 |          824 | Shading multiplier array into product_im      |

```
Info:   clk-to-q  0.46  0.46 Source mult_shade_TRELLIS_FF_Q_11.Q
Info:      logic  3.50  5.29 Source mult_im_MULT18X18D_A9.P16
Info: 3.96 ns logic, 2.61 ns routing
Info: Max frequency for clock 'clk': 152.28 MHz (PASS at 133.00 MHz)
```

The new worst path is the multiplier array, which nextpnr times as 3.50 ns for an unregistered MULT18X18D. The shading product is written as a plain multiply rather than through dsp_mult18. The unit passed test-unit-corner-turn and test-unit-corner-turn-uneven on the same tree. A lockstep simulation against the 5c1a64d RTL, with the unit stimulus and 300,000 random cycles of legal hop streams with 245 swaps, showed no difference at any port, and the removed transition register of the old RTL was never set. With hop streams that break the retirement rule (units ending different hops, which the FIFO reports as an error) the old RTL does take the removed path. nextpnr reported no hold violation in either run. Seeds 2 to 4 and the 22-bin build were not run.

## 5 Shading Product in dsp_mult18

The two shading products now go through dsp_mult18, whose MULT18X18D holds
the input and output registers, with the same latency as the two fabric
register stages it replaces. The unit was run with `make ooc-corner-turn`
(analytical placer, seed 1) on the tree of commit 850e627 and passes at
138.93 MHz against 133 MHz. Both corner-turn testbenches pass on the same tree.

```
Info: Max frequency for clock 'clk': 138.93 MHz (PASS at 133.00 MHz)
```

The figure comes from the make target, so it is not comparable with the
static-placer figures of section 4. Seeds 2 to 4 were not run.

## 6 Shading Read With the Output Register

On commit f5d576e (NB 22) flow/bram_paths.py lists the shading table: its
live read left the block RAM without the output register and went straight
into the B inputs of both shading multipliers, 6.98 ns out of context and
9.36 ns on seed 2 of the release place and route. The live port is now a
`bram_sdp` copy of the table with REGMODE OUTREG, written with the inferred
copy behind the auxiliary port, so the block RAM count stays at 8. The
output register adds one cycle, which the data operands, the lane address
and the hop marks follow (9 pipeline stages after the pop), so ct_wr_en and
ct_hop_ready both leave one cycle later and keep their relation. Both runs
used `make ooc-corner-turn` (seed 1), as listed in the following table.

| Tree                  | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | Ports listed | Worst path                                     |
|-----------------------|-----------:|-------------:|-----------:|-------------:|------------------------------------------------|
| f5d576e               | 143.25     | 1394         | 1505       | 1            | Shading read into the multiplier B input, 6.98 ns |
| f5d576e, this section | 153.47     | 1350         | 1590       | 0            | Auxiliary shading read into aux_q, 6.52 ns     |

```
Info:   clk-to-q  5.05  5.05 Source shade_mem.0.0.DOB2
Info:    routing  1.47  6.52 Net aux_data[2] (40,22) -> (40,6)
Info:      setup  0.00  6.52 Source aux_q_TRELLIS_FF_Q_2.M
Info: Max frequency for clock 'clk': 153.47 MHz (PASS at 133.00 MHz)
```

test-unit-corner-turn and test-unit-corner-turn-uneven pass on the changed
tree with 15 collision checkers clean and FIFO peaks of 27 (20 bins) and 49
(22 bins). Seeds 2 to 4 and hold were not checked.

## 7 Host Read Held Off the Copy Write

table_bank now holds a host read for one cycle when the copy-back writes the
read's entry in the read's aux cycle. The shading memory behind the aux port
is a block RAM with `no_rw_check`, so before the hold such a read returned
undefined data. Both runs used `make ooc-corner-turn` (seed 1) on tree
f6b1582, as given in the following table.

| Tree               | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | Worst path                        |
|--------------------|-----------:|-------------:|-----------:|-----------------------------------|
| f6b1582            | 153.47     | 1350         | 1590       | Auxiliary shading read into aux_q |
| f6b1582, with hold | 160.85     | 1430         | 1598       | Auxiliary shading read into aux_q |

The worst path is the block RAM output in both runs, so the difference is
routing. test-unit-corner-turn passes on the tree with the hold. Seeds 2 to 4
and hold were not checked.

## 8 Release 2.0

`make ooc-corner-turn` (seed 1) was run on the tree of commit 80dc6e9, whose
RTL is that of the 22-bin release commit 7e1daf0. The unit meets 133 MHz, as
the following table shows.

| Tree                  | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Worst path                                 |
|-----------------------|-----------:|-------------:|-----------:|-------:|-----------:|--------------------------------------------|
| 80dc6e9 (RTL 7e1daf0) |     160.85 |         1430 |       1598 |      8 |          2 | Auxiliary shading read into aux_q, 6.22 ns |

```
Info:   clk-to-q  5.05  5.05 Source shade_mem.0.0.DOB0
Info:    routing  1.17  6.22 Net aux_data[0] (42,22) -> (42,12)
Info: Max frequency for clock 'clk': 160.85 MHz (PASS at 133.00 MHz)
```

The figures equal those of the run with the hold in section 7. ABC ran with
`&mfs`, completed and was verified equivalent. Seeds 2 to 4 and hold were not
checked.

## 9 Run V

Run V is `make -k -j10 results` on a fresh clone of 3ac3a4b (RTL of 7e1daf0)
into an empty build folder. From 1d0bae0 on, this target synthesizes with the
ABC script of flow/synth.sh, without `&mfs`, and fails unless
flow/abc_check.sh finds every ABC step completed and proven equivalent
(runs/synth, section 6). `make ooc-corner-turn` (seed 1) meets 133 MHz at
158.00 MHz, with 1447 TRELLIS_COMB and 1598 TRELLIS_FF. The worst path is a
FIFO tag block RAM read into head_token, 6.33 ns.

```
Info:   clk-to-q  5.05  5.05 Source g_unit[1].u_fifo.tag_mem.0.0.DOB13
Info: Max frequency for clock 'clk': 158.00 MHz (PASS at 133.00 MHz)
```

Seeds 2 to 4 and hold were not checked.

## 10 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the figures
of run V on seed 1: 158.00 MHz.
