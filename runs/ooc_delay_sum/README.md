<!--
============================================================================
README.md
Out-of-context timing of delay-and-sum and gain
============================================================================
-->

# Delay-and-Sum Out-of-Context Timing

## 1 Result

The coarse delay-and-sum (delay_sum with 32 delay_sum_bank instances) was synthesized with synth_ecp5 and placed and routed alone with nextpnr-ecp5 0.11 on the LFE5U-85F, speed grade 7, CABGA554, at a 133 MHz target. On commit 6274d91 it closes at 160.28 MHz with seed 1 and 162.76 MHz with seed 2, 21 % over the 133 MHz out-of-context target and 60 % over the 100 MHz processing clock. The element gain and taper stage (gain_taper) was run the same way on its own and closes at 165.02 MHz with seed 1 and 161.24 MHz with seed 2. Both runs are repeated with `make ooc-delay-sum` and `make ooc-gain-taper`, which fail unless the routed Fmax passes. `OOC_SEED=2` on the make command line selects the second seed.

The utilisation of the runs on commit 6274d91 is given in the following table. Both seeds place the same netlist.

| Resource        | delay_sum | gain_taper | Source                     |
|-----------------|----------:|-----------:|----------------------------|
| LUT4            |      3228 |        898 | Yosys statistics           |
| CCU2C           |      1041 |         50 | Yosys statistics           |
| TRELLIS_DPR16X4 |       384 |        160 | Yosys statistics           |
| TRELLIS_COMB    |      8256 |       1984 | nextpnr device utilisation |
| TRELLIS_FF      |      6592 |        641 | nextpnr device utilisation |
| DP16KD          |        32 |          0 | nextpnr device utilisation |
| MULT18X18D      |         0 |          4 | nextpnr device utilisation |
| Fmax, seed 1    |    160.28 |     165.02 | MHz, 133 MHz required      |
| Fmax, seed 2    |    162.76 |     161.24 | MHz, 133 MHz required      |

The delay tables take 384 LUT RAM blocks, 12 per bank. Each bank's 48 words (two banks of 6 sectors by 4 slots) are read on two ports, one for the schedule and one shared by register reads, the copy-back and the R engine. The gain coefficients take 160 blocks for the same reason.

The shared schedule values, table addresses and write controls now pass through one register set per board and then one per bank, and every copy carries a keep attribute so that synthesis does not merge them again. Each bank address is therefore formed from registers next to its own block RAM, and no single-cycle net reaches all 32 banks. The flip-flop count rose by 2531 since run 6. The read start moved to element 29, so the bank reads of a sample fall in cycles 32 to 55 after its writes in cycles 0 to 31 (`make test-delay-schedule` passes on the same commit), and the output leaves one cycle later than before. The write enable of the delay tables, which limited run 6, no longer appears.

Since run 8 every subarray accumulator takes its own enable and load select, 15 kept register pairs loaded one stage early from the pipeline valid and slot, where one register pair drove about 300 accumulator bits. The table write port copies now serve a group of four banks instead of a board, so the write address reaches 48 LUT RAM loads. The register read address keeps its per-board copies. The flip-flop count rose by 102 and the LUT4 count by 3. The critical path of delay_sum is still the unregistered bank block RAM output into the first read register, a clock-to-output delay and one route, and it now runs 0.30 ns shorter because the route is shorter. Seed 2 ends on the same kind of path (bank 2, 6.14 ns, 1.10 ns routing).

```
Info:   clk-to-q  5.05  5.05 Source g_bank[15].u_bank.sample_mem.0.0.DOB11
Info:    routing  1.19  6.24 Net bank_read_data[251] (80,22) -> (80,21)
Info:      setup  0.00  6.24 Source read_q_TRELLIS_FF_Q_265.M
Info: 5.05 ns logic, 1.19 ns routing
Info: Max frequency for clock 'clk': 160.28 MHz (PASS at 133.00 MHz)
```

The gain product uses dsp_mult18, so the sample and the live coefficient enter the MULT18X18D input registers and the product leaves from its output register. The rounding range check tests the sign bits of the rounded value instead of two comparisons.

The coefficient tables are now split into eight groups, one per board and half of the coefficient word. Every group has its own registered live and bus read addresses, write port and bank select, all loaded from next-state values so that each port keeps its cycle timing. The shared element index, auxiliary address, table write address and live bank select had 145 to 322 loads across the die, and each copy now has at most 48. The live bank select path of the previous run is gone. Flip-flops rose from 425 to 641, LUT4 fell from 1124 to 898 and PFUMX from 424 to 268. The critical path of gain_taper is now the rounding after the DSP output register, which runs through the rounding carry chain and the range check into the gain_data register. Seed 2 ends on the same chain from multiplier 1 (6.20 ns, 3.73 ns routing).

```
Info:   clk-to-q  0.66  0.66 Source g_mult[1].u_mult.u_mult.P12
Info:    routing  1.34  2.00 Net s2_product[42] (44,10) -> (44,11)
Info:      logic  0.21  4.39 Source gain_data_TRELLIS_FF_Q_15_DI_PFUMX_Z_6_BLUT_LUT4_Z_B_CCU2C_S1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_S1_LUT4_Z.F
Info:      logic  0.15  5.66 Source gain_data_TRELLIS_FF_Q_15_DI_PFUMX_Z_5_BLUT_LUT4_Z.OFX
Info:    routing  0.40  6.06 Net gain_data_TRELLIS_FF_Q_15_DI[5] (47,16) -> (47,16)
Info:      setup  0.00  6.06 Source gain_data_TRELLIS_FF_Q_19.M
Info: 2.41 ns logic, 3.65 ns routing
Info: Max frequency for clock 'clk': 165.02 MHz (PASS at 133.00 MHz)
```

## 2 Iterations

Eight runs of delay_sum led to the result, as the following table shows. Runs 1 to 6 used commit c2adc54 or the work before it, run 7 used commit 3991c15 and run 8 used commit 6274d91, both with seed 1.

| Run | Change before the run                                 | Fmax (MHz) | TRELLIS_COMB | Critical path                                        |
|----:|-------------------------------------------------------|-----------:|-------------:|------------------------------------------------------|
|   1 | First version                                         |     107.01 |     not kept | Register read decode into the 32 delay tables        |
|   2 | Auxiliary table port decided early and registered     |     123.72 |         9987 | Bank RAM output through a collision bypass LUT       |
|   3 | Collision logic removed from the bank RAMs            |     135.35 |         9174 | Element index into the table write enables           |
|   4 | Delay tables cut from 64 to 48 words                  |     135.34 |         7745 | Element index into the table write enables           |
|   5 | End of the element row registered at the input        |     135.96 |         7576 | Swap hold-off into the table write enables           |
|   6 | Swap and host write enables registered a cycle early  |     142.43 |         7518 | Clear and copy hold-off into the table write enables |
|   7 | Board and bank register copies, reads from element 29 |     152.98 |         8253 | Bank RAM output into the first read register         |
|   8 | Per-subarray accumulator controls, 8 table copies     |     160.28 |         8256 | Bank RAM output into the first read register         |

In run 1 the auxiliary table address was chosen in the cycle of the request, so one decode fanned out to all 32 tables across the die (7.89 ns of its 9.35 ns were routing). The choice is now made from the request inputs one cycle earlier and held in registers.

Run 2 showed a LUT between each bank's DP16KD output and its read register, which Yosys adds to emulate a read of an address written in the same cycle. Delays stop at 254, so a bank slot is never read in the cycle it is written. The bank memory carries `(* no_rw_check *)`, which also saved 39 LUT4 and 44 flip-flops per bank.

Run 4 placed the table bank bit below the two upper sector bits, so the 48 used words fill three LUT RAM rows instead of four. Run 5 registered the end of each element row at the input. The netlist of run 5 reached only 127.26 MHz and 127.67 MHz with seeds 2 and 3, so run 6 decides the swap from the stream inputs one cycle early and registers a decoded write enable per table with the request. The write hold-off now starts from registers only.

Every bank read passes a second register before the subarray adders, because boards 0 and 1 enter on the left of the die and boards 2 and 3 on the right. The adders of subarrays 6 to 8 take data from both halves.

Run 7 carries two changes made after run 6. Reads of samples older than the first write since reset return zero, and the shared stream, schedule and table controls are copied per board and per bank as described in section 1. The write hold-off path of run 6 is gone. The clock is now set by the bank block RAM output into its read register, whose 5.05 ns clock-to-output only the DP16KD output register could shorten.

Run 8 carries the accumulator control and table write copies of section 1. Its worst path is of the same kind as in run 7, so the 7.3 MHz gain on seed 1 comes from a shorter route behind the block RAM. Seed 2 gained only 0.34 MHz.

The gain_taper runs compare as follows.

| Commit  | Change                                        | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | LUT4 | CCU2C | TRELLIS_FF | Critical path                                  |
|---------|-----------------------------------------------|------------------:|------------------:|-----:|------:|-----------:|------------------------------------------------|
| c2adc54 | First version                                 |            145.79 |           not run |  700 |   106 |        629 | Multiplier input register to output register   |
| 3991c15 | Product in dsp_mult18, sign-bit range check   |            145.24 |            150.29 | 1124 |    50 |        425 | Live coefficient bank select into DSP B input  |
| 6274d91 | Eight table groups with own port registers    |            165.02 |            161.24 |  898 |    50 |        641 | DSP output through rounding into gain_data     |

## 3 Not Checked

The device utilisation of run 1 was overwritten before it was recorded, and Yosys then counted 4405 LUT4 and 4120 flip-flops. The runs are out of context, so no I/O or floorplan placement constrains them. The cross-die distance from the left and right board banks to the middle subarrays is therefore not represented, and the extra read register is justified by the floorplan rather than by these runs. The board and bank register copies are placed freely here, so whether each bank copy lands next to its block RAM is only seen in the full placed design. The netlist of run 6 was also placed and routed with seeds 2 and 3, which reached 143.20 MHz and 133.39 MHz. The netlists of commits 3991c15 and 6274d91 were run with seeds 1 and 2 only, and seeds 3 and 4 were not run. nextpnr reports setup only, and hold was not checked here. The LUT4 rise of gain_taper on commit 3991c15 and the fall on commit 6274d91 were not traced. Only the worst path is reported, so the effect of the accumulator and table copies in delay_sum and of the group copies in gain_taper was not seen directly, and the load counts quoted in section 1 were not measured on these netlists. The eight gain groups and the 15 accumulator copies are placed freely here, so whether each copy lands next to its LUT RAM or adder is only seen in the full placed design.

## 4 Shared Table Controller

The bank select, copy-back, clear and bus answer of gain_taper and delay_sum moved into one module, table_bank (Design Specification, section 5.5). The memories and their kept port copies stay in the owners, which load them from the controller's next-state outputs, so every table write and read keeps its cycle. Both units were run with `flow/ooc.sh` at 133 MHz, seed 1, once on the tree of commit 5c1a64d and once on the same tree with table_bank. The script uses the static placer, so these figures are not comparable with the make targets of section 1. The results are given in the following table.

| Unit       | Tree                | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 (Yosys) | Critical path                              |
|------------|---------------------|-----------:|-------------:|-----------:|-------------:|--------------------------------------------|
| delay_sum  | 5c1a64d             |     159.77 |         8256 |       6592 |         3228 | Bank block RAM output into read_q          |
| delay_sum  | 5c1a64d, table_bank |     162.31 |         8266 |       6602 |         3238 | Bank block RAM output into read_q          |
| gain_taper | 5c1a64d             |     161.94 |         1984 |        641 |          898 | DSP output through rounding into gain_data |
| gain_taper | 5c1a64d, table_bank |     171.67 |         2370 |        641 |         1284 | DSP output through rounding into gain_data |

```
Info: Max frequency for clock 'clk': 162.31 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 171.67 MHz (PASS at 133.00 MHz)
```

The flip-flop count of delay_sum rose by 10, which was not traced register by register. The LUT4 rise of gain_taper is in the rounding and saturation of gain_data, whose RTL is unchanged. ABC mapped it this time into 180 L6MUX21 and 240 PFUMX instead of 60 PFUMX, while the memory port copies gained 16 PFUMX and 9 L6MUX21. Both units passed test-unit-gain-delay and test-delay-schedule on the same tree, and a lockstep simulation against the 5c1a64d RTL (unit stimulus and 300,000 random cycles) showed no difference at any port. nextpnr reported no hold violation in the four runs. Seeds 2 to 4 were not run on either tree.

## 5 Host Read Held Off the Copy Write

table_bank now holds a host read for one cycle when the copy-back writes the
read's entry in the read's aux cycle. Both units were run with
`make ooc-gain-taper` and `make ooc-delay-sum` (seed 1) on tree f6b1582, once
with the table_bank of that commit and once with the hold. The results are
given in the following table.

| Unit       | Tree               | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | Critical path                                      |
|------------|--------------------|-----------:|-------------:|-----------:|----------------------------------------------------|
| gain_taper | f6b1582            |     193.01 |         1960 |        641 | Clear index through its carry chain, 5.18 ns       |
| gain_taper | f6b1582, with hold |     186.25 |         1941 |        647 | aux_index through the read compare into aux_addr, 5.37 ns |
| delay_sum  | f6b1582            |     163.91 |         8256 |       6607 | Bank block RAM output into read_q                  |
| delay_sum  | f6b1582, with hold |     161.45 |         8303 |       6613 | Bank block RAM output into read_q                  |

The new gain_taper path has four logic levels, two for the compare, one for
the read issue and one for the aux index select:

```
Info:   clk-to-q  0.46  0.46 Source u_bank.aux_index_TRELLIS_FF_Q_2.Q
Info:      logic  0.22  2.30 Source u_bank.read_issue_PFUMX_Z_C0_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:      logic  0.21  3.98 Source aux_index_next_LUT4_Z_2.F
Info:      setup  0.00  5.37 Source g_board[1].g_half[0].aux_addr_TRELLIS_FF_Q_2.M
Info: 1.60 ns logic, 3.77 ns routing
```

Both units passed test-unit-gain-delay on the tree with the hold. Seeds 2 to 4
and hold were not checked.

## 6 Release 2.0

`make ooc-gain-taper` and `make ooc-delay-sum` (seed 1) were run on the tree
of commit 80dc6e9, whose RTL is that of the 22-bin release commit 7e1daf0.
Both units meet 133 MHz, as the following table shows.

| Unit       | Tree                  | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | Critical path                                             |
|------------|-----------------------|-----------:|-------------:|-----------:|-----------------------------------------------------------|
| gain_taper | 80dc6e9 (RTL 7e1daf0) |     186.25 |         1941 |        647 | aux_index through the read compare into aux_addr, 5.37 ns |
| delay_sum  | 80dc6e9 (RTL 7e1daf0) |     161.45 |         8303 |       6613 | Bank block RAM output into read_q, 6.19 ns                |

```
Info: 1.60 ns logic, 3.77 ns routing
Info: Max frequency for clock 'clk': 186.25 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  5.05  5.05 Source g_bank[31].u_bank.sample_mem.0.0.DOB14
Info:    routing  1.15  6.19 Net bank_read_data[510] (98,22) -> (98,17)
Info: Max frequency for clock 'clk': 161.45 MHz (PASS at 133.00 MHz)
```

Every figure equals that of the runs with the hold in section 5, as the
release carries that table_bank. Both targets call Yosys directly, so ABC
runs with `&mfs`, and in both it completed and was verified equivalent. Seeds
2 to 4 and hold were not checked.

## 7 Run V

Run V is `make -k -j10 results` on a fresh clone of 3ac3a4b (RTL of 7e1daf0)
into an empty build folder. From 1d0bae0 on, this target synthesizes with the
ABC script of flow/synth.sh, without `&mfs`, and fails unless
flow/abc_check.sh finds every ABC step completed and proven equivalent
(runs/synth, section 6). Both units meet 133 MHz on seed 1: gain_taper at
182.65 MHz (1942 TRELLIS_COMB, 647 TRELLIS_FF; the worst path, 5.47 ns, runs
from a multiplier output into the reset of gain_data) and delay_sum at 161.24
MHz (8303 and 6613; a bank block RAM read into read_q, 6.20 ns).

```
Info: Max frequency for clock 'clk': 182.65 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 161.24 MHz (PASS at 133.00 MHz)
```

Seeds 2 to 4 and hold were not checked.

## 8 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the figures
of run V on seed 1: 161.24 MHz.
