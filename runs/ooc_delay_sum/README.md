<!--
============================================================================
README.md
Out-of-context timing of delay-and-sum and gain
============================================================================
-->

# Delay-and-Sum Out-of-Context Timing

## 1 Result

The coarse delay-and-sum (delay_sum with 32 delay_sum_bank instances) was synthesized with synth_ecp5 and placed and routed alone with nextpnr-ecp5 0.11 on the LFE5U-85F, speed grade 7, CABGA554, at a 133 MHz target. On commit 3991c15 it closes at 152.98 MHz with seed 1 and 162.42 MHz with seed 2, 15 % over the 133 MHz out-of-context target and 53 % over the 100 MHz processing clock. The element gain and taper stage (gain_taper) was run the same way on its own and closes at 145.24 MHz with seed 1 and 150.29 MHz with seed 2. Both runs are repeated with `make ooc-delay-sum` and `make ooc-gain-taper`, which fail unless the routed Fmax passes. `OOC_SEED=2` on the make command line selects the second seed.

The utilisation of the runs on commit 3991c15 is given in the following table. Both seeds place the same netlist.

| Resource        | delay_sum | gain_taper | Source                     |
|-----------------|----------:|-----------:|----------------------------|
| LUT4            |      3225 |       1124 | Yosys statistics           |
| CCU2C           |      1041 |         50 | Yosys statistics           |
| TRELLIS_DPR16X4 |       384 |        160 | Yosys statistics           |
| TRELLIS_COMB    |      8253 |       2210 | nextpnr device utilisation |
| TRELLIS_FF      |      6490 |        425 | nextpnr device utilisation |
| DP16KD          |        32 |          0 | nextpnr device utilisation |
| MULT18X18D      |         0 |          4 | nextpnr device utilisation |
| Fmax, seed 1    |    152.98 |     145.24 | MHz, 133 MHz required      |
| Fmax, seed 2    |    162.42 |     150.29 | MHz, 133 MHz required      |

The delay tables take 384 LUT RAM blocks, 12 per bank. Each bank's 48 words (two banks of 6 sectors by 4 slots) are read on two ports, one for the schedule and one shared by register reads, the copy-back and the R engine. The gain coefficients take 160 blocks for the same reason.

The shared schedule values, table addresses and write controls now pass through one register set per board and then one per bank, and every copy carries a keep attribute so that synthesis does not merge them again. Each bank address is therefore formed from registers next to its own block RAM, and no single-cycle net reaches all 32 banks. The flip-flop count rose by 2531 since run 6. The read start moved to element 29, so the bank reads of a sample fall in cycles 32 to 55 after its writes in cycles 0 to 31 (`make test-delay-schedule` passes on the same commit), and the output leaves one cycle later than before. The write enable of the delay tables, which limited run 6, no longer appears. The critical path of delay_sum is now the unregistered bank block RAM output into the first read register, which is a clock-to-output delay and one route:

```
Info:   clk-to-q  5.05  5.05 Source g_bank[8].u_bank.sample_mem.0.0.DOB12
Info:    routing  1.49  6.54 Net bank_read_data[140] (15,22) -> (15,7)
Info:      setup  0.00  6.54 Source read_q_TRELLIS_FF_Q_205.M
Info: 5.05 ns logic, 1.49 ns routing
Info: Max frequency for clock 'clk': 152.98 MHz (PASS at 133.00 MHz)
```

The gain product now uses dsp_mult18, so the sample and the live coefficient enter the MULT18X18D input registers and the product leaves from its output register. The rounding range check tests the sign bits of the rounded value instead of two comparisons, which removes a carry chain after the DSP output (56 fewer CCU2C in all). The multiplier array delay no longer sets the clock, and the fabric operand and product registers are gone (204 fewer flip-flops). LUT4 rose from 700 to 1124 and PFUMX from 169 to 424. The rise was not traced to its source. The critical path of gain_taper is now the live coefficient bank select, which runs from the stage 0 valid bit through the swap decision and the LUT RAM read multiplexer into the DSP B input register, and is mostly routing:

```
Info:   clk-to-q  0.46  0.46 Source s0_valid_TRELLIS_FF_Q.Q
Info:    routing  0.77  1.23 Net s0_valid (22,19) -> (22,18)
Info:      logic  0.21  1.44 Source swap_now_LUT4_Z.F
Info:    routing  1.40  2.83 Net cfg_we_LUT4_D_Z[1] (22,18) -> (35,12)
Info:      logic  0.21  3.04 Source live_bank_LUT4_Z.F
Info:    routing  1.53  4.57 Net live_bank (35,12) -> (39,7)
Info:      logic  0.21  4.78 Source g_board[0].coef_mem.0.8_DO_1_LUT4_Z.F
Info:    routing  0.83  5.61 Net g_board[0].coef_mem.0.8_DO_1[4] (39,7) -> (39,8)
Info:      logic  0.22  5.84 Source g_mult[0].u_mult.b_PFUMX_Z_13_BLUT_LUT4_Z.OFX
Info:    routing  0.98  6.82 Net coef_live[13] (39,8) -> (40,10)
Info:      setup  0.06  6.89 Source g_mult[0].u_mult.u_mult.B13
Info: 1.37 ns logic, 5.51 ns routing
```

## 2 Iterations

Seven runs of delay_sum led to the result, as the following table shows. Runs 1 to 6 used commit c2adc54 or the work before it, and run 7 used commit 3991c15 with seed 1.

| Run | Change before the run                                 | Fmax (MHz) | TRELLIS_COMB | Critical path                                        |
|----:|-------------------------------------------------------|-----------:|-------------:|------------------------------------------------------|
|   1 | First version                                         |     107.01 |     not kept | Register read decode into the 32 delay tables        |
|   2 | Auxiliary table port decided early and registered     |     123.72 |         9987 | Bank RAM output through a collision bypass LUT       |
|   3 | Collision logic removed from the bank RAMs            |     135.35 |         9174 | Element index into the table write enables           |
|   4 | Delay tables cut from 64 to 48 words                  |     135.34 |         7745 | Element index into the table write enables           |
|   5 | End of the element row registered at the input        |     135.96 |         7576 | Swap hold-off into the table write enables           |
|   6 | Swap and host write enables registered a cycle early  |     142.43 |         7518 | Clear and copy hold-off into the table write enables |
|   7 | Board and bank register copies, reads from element 29 |     152.98 |         8253 | Bank RAM output into the first read register         |

In run 1 the auxiliary table address was chosen in the cycle of the request, so one decode fanned out to all 32 tables across the die (7.89 ns of its 9.35 ns were routing). The choice is now made from the request inputs one cycle earlier and held in registers.

Run 2 showed a LUT between each bank's DP16KD output and its read register, which Yosys adds to emulate a read of an address written in the same cycle. Delays stop at 254, so a bank slot is never read in the cycle it is written. The bank memory carries `(* no_rw_check *)`, which also saved 39 LUT4 and 44 flip-flops per bank.

Run 4 placed the table bank bit below the two upper sector bits, so the 48 used words fill three LUT RAM rows instead of four. Run 5 registered the end of each element row at the input. The netlist of run 5 reached only 127.26 MHz and 127.67 MHz with seeds 2 and 3, so run 6 decides the swap from the stream inputs one cycle early and registers a decoded write enable per table with the request. The write hold-off now starts from registers only.

Every bank read passes a second register before the subarray adders, because boards 0 and 1 enter on the left of the die and boards 2 and 3 on the right. The adders of subarrays 6 to 8 take data from both halves.

Run 7 carries two changes made after run 6. Reads of samples older than the first write since reset return zero, and the shared stream, schedule and table controls are copied per board and per bank as described in section 1. The write hold-off path of run 6 is gone. The clock is now set by the bank block RAM output into its read register, whose 5.05 ns clock-to-output only the DP16KD output register could shorten.

The gain_taper runs compare as follows.

| Commit  | Change                                        | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | LUT4 | CCU2C | TRELLIS_FF | Critical path                                  |
|---------|-----------------------------------------------|------------------:|------------------:|-----:|------:|-----------:|------------------------------------------------|
| c2adc54 | First version                                 |            145.79 |           not run |  700 |   106 |        629 | Multiplier input register to output register   |
| 3991c15 | Product in dsp_mult18, sign-bit range check   |            145.24 |            150.29 | 1124 |    50 |        425 | Live coefficient bank select into DSP B input  |

## 3 Not Checked

The device utilisation of run 1 was overwritten before it was recorded, and Yosys then counted 4405 LUT4 and 4120 flip-flops. The runs are out of context, so no I/O or floorplan placement constrains them. The cross-die distance from the left and right board banks to the middle subarrays is therefore not represented, and the extra read register is justified by the floorplan rather than by these runs. The board and bank register copies are placed freely here, so whether each bank copy lands next to its block RAM is only seen in the full placed design. The netlist of run 6 was also placed and routed with seeds 2 and 3, which reached 143.20 MHz and 133.39 MHz. The netlists of commit 3991c15 were run with seeds 1 and 2 only, and seeds 3 and 4 were not run. nextpnr reports setup only, and hold was not checked here. The LUT4 rise of gain_taper was not traced, and its LUT RAM bank select is the path to watch when the stage is placed with the rest of the design.
