<!--
============================================================================
README.md
Out-of-context timing of the spectrum corner turn
============================================================================
-->

# Corner Turn Out-of-Context Timing

## 1 Result

The spectrum corner turn (corner_turn with three corner_turn_fifo instances, 20 kept bins) was synthesized with synth_ecp5 and placed and routed alone with nextpnr-ecp5 0.11 on the LFE5U-85F, speed grade 7, CABGA554, at a 133 MHz target. On commit 3991c15 it closes at 142.88 MHz with seed 1 and 136.69 MHz with seed 2, which leaves 3 % to 7 % over the 133 MHz out-of-context target and 37 % to 43 % over the 100 MHz processing clock. The run is repeated with `make ooc-corner-turn`, which fails unless the routed Fmax passes. `OOC_SEED=2` on the make command line selects the second seed.

The utilisation of the run on commit 3991c15 is given in the following table. Both seeds place the same netlist.

| Resource     |   Used | Source                     |
|--------------|-------:|----------------------------|
| LUT4         |   1103 | Yosys statistics           |
| CCU2C        |    106 | Yosys statistics           |
| TRELLIS_COMB |   1401 | nextpnr device utilisation |
| TRELLIS_FF   |   1596 | nextpnr device utilisation |
| DP16KD       |      8 | nextpnr device utilisation |
| MULT18X18D   |      2 | nextpnr device utilisation |
| Fmax, seed 1 | 142.88 | MHz, 133 MHz required      |
| Fmax, seed 2 | 136.69 | MHz, 133 MHz required      |

Six block RAMs hold the three FIFOs, because a 512-entry FIFO needs 36 bits for the value and 14 for its tags, and 36 bits is the widest DP16KD port at that depth. The shading table takes the other two, since the live read and the register-bus read are two read ports beside the write port.

A FIFO that reaches the end of its oldest hop is now held there until all three FIFOs reach it and the hop retires, so uneven deliveries no longer stall the later hops. The hop_done and not_empty flags are registers. The next value of hop_done has to look ahead by one pop and one retirement, so it compares both the read pointer and the next read pointer with the end pointers of the oldest and the second hop. The critical path of the run is that lookahead, from the descriptor head through the end-pointer lookup and the compares into hop_done, with 4.54 ns of its 7.00 ns in routing:

```
Info:   clk-to-q  0.46  0.46 Source g_unit[1].u_fifo.queue_head_TRELLIS_FF_Q_1.Q
Info:    routing  1.01  1.47 Net g_unit[1].u_fifo.queue_count_LUT4_D_Z_LUT4_B_D_L6MUX21_Z_SD[3] (53,5) -> (52,6)
Info:      logic  0.21  5.74 Source g_unit[1].u_fifo.hop_done_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.F
Info:    routing  0.91  7.00 Net g_unit[1].u_fifo.hop_done_TRELLIS_FF_Q_DI (51,5) -> (46,4)
Info:      setup  0.00  7.00 Source g_unit[1].u_fifo.hop_done_TRELLIS_FF_Q.M
Info: 2.46 ns logic, 4.54 ns routing
Info: Max frequency for clock 'clk': 142.88 MHz (PASS at 133.00 MHz)
```

Seed 2 ends on the same hop_done register of unit 1 (7.32 ns, 5.21 ns routing). The hop-end compare into the descriptor head enable, which limited the previous run, is no longer the worst path.

The 22-bin build was synthesized by hand with `read_slang -G NUM_BINS=22` and routed the same way with seed 1. It reaches 144.18 MHz with the same block RAM and multiplier counts and 1442 TRELLIS_COMB, and its worst path is a FIFO block RAM output into the head register. No make target repeats it.

## 2 Iterations

Six runs led to the result, as the following table shows. Runs 1 to 5 used commit c2adc54 or the work before it, and run 6 used commit 3991c15 with seed 1.

| Run | Change before the run                                          | Fmax (MHz) | Critical path                                                        |
|----:|----------------------------------------------------------------|-----------:|----------------------------------------------------------------------|
|   1 | First version                                                  |      77.70 | Shading RAM output through a LUT into a multiplier                   |
|   2 | Sector offsets from a lookup, register behind the shading read |     130.77 | Shading RAM output through the copy-back mux into the RAM write data |
|   3 | Auxiliary port decided from the request and registered         |     121.49 | FIFO full flag into the hop end pointer adder                        |
|   4 | FIFO occupancy held in a register                              |     136.09 | FIFO RAM output through a collision bypass LUT                       |
|   5 | Collision logic removed from the FIFO and shading RAMs         |     145.24 | Hop-end compare into the descriptor head enable                      |
|   6 | Held at the hop end until retirement, flags registered         |     142.88 | Hop-done lookahead from the descriptor head                          |

In run 1 the sector offsets 15s and s NB were written as products, so Yosys mapped them to two extra MULT18X18D, and the register behind the shading read had been absorbed into the DP16KD. Its 5.05 ns clock-to-output then ran through the bank mux straight into the multiplier. The offsets became a small lookup and a second register was placed behind the shading read.

In run 2 the copy-back wrote the shading RAM from the RAM's own output, and in run 3 the full flag came from a pointer subtraction that fed the adder of the hop end pointer. The auxiliary port is now chosen one cycle early from the request inputs, its output is registered once more, and the occupancy is kept as a counter, so the full flag is one register bit.

Run 4 also carried the hop-parity selection of the shading bank, which keeps a backlog of hop P - 1 on the old table after the swap. It showed a LUT between every FIFO RAM and its output register. Yosys adds this bypass to emulate a read of an address written in the same cycle. The FIFO never pops an entry before the cycle after its write, and the shading table is written only in its shadow bank, so the memories carry `(* no_rw_check *)` and the bypass is gone.

## 3 Not Checked

The netlist of run 5 was also placed and routed with seeds 2 and 3, which reached 146.28 MHz and 137.87 MHz. The netlist of run 6 was run with seeds 1 and 2 only, and the 22-bin build with seed 1 only. Seed 2 leaves 3.7 MHz over the target, the smallest margin among the out-of-context runs of this commit, and its path is the hop_done lookahead. The run is out of context, so no I/O or floorplan placement constrains it and the lanes it feeds are absent. nextpnr reports setup only, and hold was not checked here.
