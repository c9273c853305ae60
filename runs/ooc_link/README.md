<!--
=============================================================================
README.md
Out-of-context timing of one link receiver
=============================================================================
-->

# Front-End Link Receiver: Out-of-Context Run

## 1 Design

One board receiver is synthesized alone and placed and routed out of context
on the LFE5U-85F, speed grade 7, CABGA554, with a 133 MHz constraint on both of
its clocks. `clk_link` carries the four lanes, the buffer writer and the write
port of the alignment buffer. `clk_proc` carries the read port, the pointer
and status synchronizers, which is the receiver's share of the processing
domain. The run is repeated with `make ooc-link` (Yosys 0.69 `synth_ecp5`,
nextpnr-ecp5 0.11 `--out-of-context`), with the seed set by `LINK_OOC_SEED`
(1 by default). The target writes its report into the build folder, and the
seed 1 report of the last run is kept as `report.json` beside this record.

The run times `link_core`, which is `link_rx` without `link_io` and the link
reset synchronizer. With the I/O cells included, packing stops as follows,
because DELAYF and IDDRX2F must connect to a pad and an out-of-context design
has none.

```
ERROR: DELAYF 'io.g_lane[3].delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

The gearing outputs are therefore ports here. The paths from IDDRX2F into the
fabric and the edge clock tree are only timed in the full placed design.

## 2 Results

The run on commit 04265f5 gives the following figures.

| Quantity                   | Value                          |
|----------------------------|--------------------------------|
| Commit                     | 04265f5                        |
| LUT4 (Yosys)               | 1387                           |
| CCU2C (two LUT4 each)      | 68                             |
| PFUMX, L6MUX21             | 312, 162                       |
| TRELLIS_COMB (nextpnr)     | 1599                           |
| TRELLIS_FF                 | 1492                           |
| DP16KD                     | 1                              |
| Fmax clk_link, seed 1      | 140.55 MHz (133 MHz required)  |
| Fmax clk_proc, seed 1      | 153.26 MHz (133 MHz required)  |
| Fmax clk_link, seed 2      | 143.31 MHz (133 MHz required)  |
| Fmax clk_proc, seed 2      | 153.73 MHz (133 MHz required)  |

The seeds of this run and of the two before it compare as follows. Seeds 3
and 4 were not run on the netlists of runs 5 and 6.

| Seed | clk_link, run 4 | clk_proc, run 4 | clk_link, run 5 | clk_proc, run 5 | clk_link, run 6 | clk_proc, run 6 |
|------|-----------------|-----------------|-----------------|-----------------|-----------------|-----------------|
| 1    | 138.52 MHz      | 158.63 MHz      | 138.47 MHz      | 148.88 MHz      | 140.55 MHz      | 153.26 MHz      |
| 2    | 136.91 MHz      | 153.96 MHz      | 141.24 MHz      | 147.93 MHz      | 143.31 MHz      | 153.73 MHz      |
| 3    | 138.97 MHz      | 147.10 MHz      | not run         | not run         | not run         | not run         |
| 4    | 135.32 MHz      | 147.04 MHz      | not run         | not run         | not run         | not run         |

The worst `clk_link` path of run 6 is still in the complete pointer, now into
the base-valid register (7.11 ns on seed 1, 3.48 ns logic and 3.64 ns
routing), and the worst `clk_proc` path is the block RAM output into the read
data register (6.53 ns, 5.05 ns of it the block's clock to output). The lines
below are those of run 5, where the last stage of the complete pointer, the
signed minimum of the two lags added to the base pointer, took 7.22 ns on seed
1.

```
Info:   clk-to-q  0.46  0.46 Source write_slot_LUT4_Z_7_D_TRELLIS_FF_DI_1_Q_CCU2C_A0_S1_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_2.Q
Info:    routing  1.22  1.68 Net write_slot_LUT4_Z_7_D_TRELLIS_FF_DI_1_Q_CCU2C_A0_S1_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_2_Q[3] (42,5) -> (39,4)
Info:      logic  0.35  7.10 Source base_TRELLIS_FF_DI_Q_CCU2C_A1_S1_CCU2C_S1$CCU2_COMB1.F
Info:    routing  0.12  7.22 Net base_TRELLIS_FF_DI_Q_CCU2C_A1_S1[7] (42,3) -> (42,3)
Info:      setup  0.00  7.22 Source published_LUT4_C_B_TRELLIS_FF_Q.DI
Info: 3.47 ns logic, 3.75 ns routing
```

The worst `clk_proc` path is still the unregistered block RAM output into the
read data register, now with a longer route than in run 4 (1.67 ns against
1.26 ns). The worst crossing is one bit of the Gray pointer.

```
Info:   clk-to-q  5.05  5.05 Source mem.0.0.DOB4
Info:    routing  1.67  6.72 Net ram_q[4] (46,22) -> (44,11)
Info:      setup  0.00  6.72 Source rd_data_TRELLIS_FF_Q_3.M
Info: Critical path report for cross-domain path 'posedge clk_link' -> 'posedge clk_proc':
Info:   clk-to-q  0.46  0.46 Source complete_sync.src_gray_TRELLIS_FF_Q_3.Q
Info:    routing  0.65  1.11 Net complete_sync.src_gray[4] (45,3) -> (46,3)
```

## 3 Closure

The first run failed `clk_link` at 68.78 MHz. Its critical path took the
lane write pointers through the subtractions, the signed minimum and the final
addition of the complete pointer in one cycle. The minimum was split into
three register stages (differences to lane 0, two pairwise minima, then the
sum), which adds latency that nothing depends on.

The second run reached 128.24 MHz. The path then ran from the gearbox window
through the four K28.5 compares, the priority select and the 4-to-1 character
mux. The comma search is now registered together with a copy of the window,
and the character is cut from both one cycle later.

The third run passed at 137.89 MHz but used 1649 LUT4. The buffer writer took
its 12-bit sample out of the held 96-bit field with a variable part-select,
which Yosys builds as a shifter. Viewing the held fields as 32 samples and
indexing them with the lane and element number made it a plain 32-way mux.

In run 5 the 8b/10b decoder registers its sub-block results, so the decode
takes two short stages and the data, comma and error leave one cycle later.
The alignment read address is registered a second time next to the buffer,
because the reader sits in the middle of the die and the buffers at the
banks. The decoder registers do not touch the worst `clk_link` path, and
`clk_link` stays at 138.47 MHz on seed 1. The read data path itself is
unchanged, but this placement puts the buffer block RAM and the read data
register further apart, so `clk_proc` fell from 158.63 MHz to 148.88 MHz with
15.9 MHz still in hand. LUT4 rose by 105 and PFUMX by 57.

In run 6 the buffer writer latches the slot of the granted lane at the grant,
so the 4-way select no longer sits in front of the address and pointer
registers, and the frame registers of the lanes and the holding registers of
the writer have no reset, which takes about 770 loads off the link reset.
LUT4 fell by 247.

Runs 1 to 4 used commit da2758c or the work before it, run 5 used commit
3991c15 and run 6 commit 04265f5, with seed 1. The runs compare as follows.

| Run | Change                              | clk_link  | clk_proc  | LUT4 |
|-----|-------------------------------------|-----------|-----------|------|
| 1   | First netlist                       | 68.78 MHz | 148.15 MHz| 1494 |
| 2   | Pointer minimum in three stages     | 128.24 MHz| 146.50 MHz| n/r  |
| 3   | Comma search registered             | 137.89 MHz| 143.72 MHz| 1649 |
| 4   | Writer sample mux                   | 138.52 MHz| 158.63 MHz| 1529 |
| 5   | Two-stage decoder, read address reg | 138.47 MHz| 148.88 MHz| 1634 |
| 6   | Granted slot latched, data off reset| 140.55 MHz| 153.26 MHz| 1387 |

## 4 Open Items

The receiver is above its share of the device estimate (4,800 LUTs for four
receivers, 1,200 each). With the link manager at about 600 LUT4 and 145 CCU2C
per board, four boards come to roughly 9,000 LUTs. This has not been reduced
yet. A single link manager shared by the four boards is the largest saving
available.

In runs 3 to 5 ABC stops on an internal assertion in its `&mfs` step, after
it has written its result, and Yosys continues with that result.

```
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f /tmp/yosys-abc-xyc1Mm/abc.script 2>&1" failed: return code 134.
```

The LUT count may be somewhat higher than ABC would otherwise give. Run 2 was
not kept, so its LUT count is not recorded.

The alignment reader (`link_align_read`) is not part of `link_core`, so its
new read data register and the path from the buffer read data into it are
not timed by this run. Neither are the link manager, the I/O cells and the
edge clock tree. Seeds 3 and 4 were not run on the netlist of run 5, and
nextpnr reports setup only, so hold was not checked here.
