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

The same target runs two more units. `link_read_ooc` (flow/demo) puts one
`link_core` beside `link_align_read`, so the read address register next to the
buffer, the block RAM output register and the reader's read data register are
timed together. The read data and pointers of the other three boards are
ports. `link_manager` is timed alone in `clk_proc`.

## 2 Results

Run 7 used the working tree on commit 5c1a64d with seeds 1 and 2. Every clock
of the three units meets 133 MHz, as the following table shows.

| Unit           | Clock    | Seed 1     | Seed 2     |
|----------------|----------|------------|------------|
| link_core      | clk_link | 159.49 MHz | 166.36 MHz |
| link_core      | clk_proc | 151.77 MHz | 153.09 MHz |
| link_read_ooc  | clk_link | 159.87 MHz | 156.79 MHz |
| link_read_ooc  | clk_proc | 148.39 MHz | 146.69 MHz |
| link_manager   | clk_proc | 164.10 MHz | 159.59 MHz |

The cell counts of `link_core` compare with run 6 as follows.

| Quantity                   | Run 6 (04265f5) | Run 7 (5c1a64d tree) |
|----------------------------|-----------------|----------------------|
| LUT4 (Yosys)               | 1387            | 1342                 |
| CCU2C (two LUT4 each)      | 68              | 52                   |
| PFUMX, L6MUX21             | 312, 162        | 269, 114             |
| TRELLIS_COMB (nextpnr)     | 1599            | 1506                 |
| TRELLIS_FF                 | 1492            | 1477                 |
| DP16KD                     | 1               | 1                    |

The worst `clk_proc` path of `link_core` and of `link_read_ooc` is the block
RAM output into the read data register next to it (6.59 ns and 6.74 ns on seed
1, 5.05 ns of it the block's clock to output). The reader's own paths are
shorter. The worst `clk_link` path is still in the complete
pointer (6.27 ns, 2.60 ns logic and 3.67 ns routing). The worst `link_manager`
path runs from the registered sync input to the link reset request (6.09 ns).

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  5.05  5.05 Source core.mem.0.0.DOB11
Info:      setup  0.00  6.74 Source core.rd_data_TRELLIS_FF_Q_11.M
Info: 5.05 ns logic, 1.69 ns routing
```

The earlier runs compare as follows. Seeds 3 and 4 were not run on the
netlists of runs 5 to 7.

| Seed | clk_link, run 4 | clk_proc, run 4 | clk_link, run 5 | clk_proc, run 5 | clk_link, run 6 | clk_proc, run 6 |
|------|-----------------|-----------------|-----------------|-----------------|-----------------|-----------------|
| 1    | 138.52 MHz      | 158.63 MHz      | 138.47 MHz      | 148.88 MHz      | 140.55 MHz      | 153.26 MHz      |
| 2    | 136.91 MHz      | 153.96 MHz      | 141.24 MHz      | 147.93 MHz      | 143.31 MHz      | 153.73 MHz      |
| 3    | 138.97 MHz      | 147.10 MHz      | not run         | not run         | not run         | not run         |
| 4    | 135.32 MHz      | 147.04 MHz      | not run         | not run         | not run         | not run         |

The worst `clk_link` path of run 6 was still in the complete pointer, into
the base-valid register (7.11 ns on seed 1, 3.48 ns logic and 3.64 ns
routing), and the worst `clk_proc` path was the block RAM output into the read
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

In run 5 the worst `clk_proc` path was the unregistered block RAM output into
the read data register, with a longer route than in run 4 (1.67 ns against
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

Run 7 took LUTs out of the receiver (section 4). Its first netlist met 133
MHz on `link_core` alone (`clk_link` 137.93 and 137.59 MHz on seeds 1 and 2),
but the new run with the alignment reader failed `clk_link` on seed 2, again in
the complete pointer.

```
ERROR: Max frequency for clock 'clk_link': 131.84 MHz (FAIL at 133.00 MHz)
```

The signed minimum of the two lags and the addition to the base pointer now
take separate register stages, which delays the published pointer by one more
`clk_link` cycle, and `clk_link` rose to 159.49 MHz. A first version of the
reader run put four receivers beside the reader. Packed together in the middle
of the die they failed `clk_link` on both seeds (127.02 to 132.66 MHz), a
placement that the device never sees, because each receiver sits at its own
bank. That run was cut to one receiver.

Runs 1 to 4 used commit da2758c or the work before it, run 5 used commit
3991c15, run 6 commit 04265f5 and run 7 the working tree on 5c1a64d, with seed
1. The runs compare as follows.

| Run | Change                              | clk_link  | clk_proc  | LUT4 |
|-----|-------------------------------------|-----------|-----------|------|
| 1   | First netlist                       | 68.78 MHz | 148.15 MHz| 1494 |
| 2   | Pointer minimum in three stages     | 128.24 MHz| 146.50 MHz| n/r  |
| 3   | Comma search registered             | 137.89 MHz| 143.72 MHz| 1649 |
| 4   | Writer sample mux                   | 138.52 MHz| 158.63 MHz| 1529 |
| 5   | Two-stage decoder, read address reg | 138.47 MHz| 148.88 MHz| 1634 |
| 6   | Granted slot latched, data off reset| 140.55 MHz| 153.26 MHz| 1387 |
| 7   | LUT reduction, pointer sum staged   | 159.49 MHz| 151.77 MHz| 1342 |

## 4 Fabric Use

The breakdown below comes from `make stat-link`, which runs `synth_ecp5
-nowidelut` with the hierarchy kept (`read_slang --keep-hierarchy`) on one
board receiver with its link manager (`flow/demo/link_board.sv`, which is
`link_rx` without the I/O primitives of `link_io`) and on the alignment
reader, which serves all four boards.
Without wide-function muxes every LUT of the receiver shows as a LUT4, and a
CCU2C counts as two. The receiver took 2,384 LUT4 before and takes 1,976 now
(2,437 and 2,029 with a quarter of the reader), against the estimate of 1,200.
The following table gives commit 5c1a64d before each slash and the working
tree after it.

| Module            | Function                                   | LUT4        | CCU2C     | FF          |
|-------------------|--------------------------------------------|-------------|-----------|-------------|
| link_decoder (x4) | 8b/10b decode, code errors                 | 363 / 240   | 0 / 0     | 44 / 44     |
| link_lane (x4)    | Gearbox, comma search, frame check, CRC    | 556 / 484   | 0 / 0     | 720 / 688   |
| link_core         | Holding registers, writer, pointer, status | 514 / 483   | 68 / 52   | 676 / 693   |
| sync_gray, others | Pointer, status and reset synchronizers    | 15 / 15     | 0 / 0     | 54 / 54     |
| link_manager      | Loss detection, tap scan, relock, counts   | 510 / 430   | 145 / 110 | 334 / 301   |
| Receiver          |                                            | 1958 / 1652 | 213 / 162 | 1828 / 1780 |
| link_align_read   | Address issue, entry check, tag check      | 111 / 111   | 51 / 51   | 489 / 489   |

The largest single function is the writer's 32-way sample select in
`link_core`, about 311 LUT4 of its 483. Tying the select to a fixed sample
removes that many LUT4 and the 360 held-field flip-flops behind it.
`link_core` gains 17 flip-flops from the added pointer stage (section 3). The
link manager's carry chains are its counters and compares: four frame-silence
counters, four run and best-run trackers with their compare, the centre sums,
the good-frame counts, the timer and the saturating CRC error count.

The following was taken out, with the function unchanged.

* The decoder's case tables are expanded at elaboration into constant lookup
  tables that the code indexes. Synthesis then sees each output as a plain
  truth table (91 to 60 LUT4 per lane). A Yosys SAT induction on a miter of
  the old and new decoder (`miter -equiv`, `sat -tempinduct`) proves them
  equal, and the same check fails on a decoder with one table entry changed.
  The check was run by hand and is not part of the repository.
* The lane CRC runs on through the two CRC characters and checks for a zero
  remainder, so the received high byte is no longer kept and the 16-bit
  compare becomes a zero test that shares the CRC update (139 to 121 LUT4 per
  lane, 8 flip-flops fewer).
* The next expected counter and the slot of a bad-CRC frame come from one
  select and one increment instead of two increments (16 CCU2C fewer).
* In the link manager the timer is as wide as its longest wait (11 bits for
  1,280 cycles instead of 16), the good-frame counts stop at the pass level
  and are compared for equality, the four centring counters are replaced by
  the scan tap counter with a done flag per lane, the run compare drops its
  increment, and the CRC error count saturates on the carry of a 17-bit sum
  instead of a subtraction and compare (510 to 430 LUT4, 145 to 110 CCU2C,
  33 flip-flops fewer).

In the whole design (`flow/synth.sh fls_top`, default `synth_ecp5`) the four
receivers together give up 1,169 LUT4 and 208 CCU2C, 1,585 LUT4 with the carry
cells counted as two, as the following table shows. The working tree also
packs (`make pack`).

| Quantity    | 5c1a64d | Working tree |
|-------------|---------|--------------|
| LUT4        | 34,327  | 33,158       |
| CCU2C       | 7,079   | 6,871        |
| TRELLIS_FF  | 48,522  | 48,330       |
| PFUMX       | 3,382   | 3,397        |

The link unit testbench passes after these changes (18 passed, 0 failed,
relock 1.848 and 1.746 ms on boards 1 and 2, as before). A lane copy that
accepts every CRC fails it in three checks, the bit-error flags of boards 0
and 3 and the data of board 3.

```
FAIL  board 3 unblanked data equals sent 1 samples wrong, 4639 blanked, 0 CRC
FAIL  board 0 bit error flagged          sample 4725 blank 1 CRC 0
FAIL  board 3 bit error flagged          sample 4762 blank 0 CRC 0
15 passed, 3 failed
```

## 5 Open Items

The receiver is still above its share of the device estimate. Reaching 1,200
needs a change of structure, not a trim. The two largest items are the
writer's sample select, which per-lane distributed RAM holding buffers with a
4-way read select would replace, and the link manager, of which one copy
could serve the four boards. Neither was tried.

ABC stops on an internal assertion in its `&mfs` step in runs 3 to 5 and
again in run 7 (`link_core` and `link_read_ooc`, not `link_manager`), after it
has written its result, and Yosys continues with that result.

```
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f /tmp/yosys-abc-xyc1Mm/abc.script 2>&1" failed: return code 134.
```

The LUT count may be somewhat higher than ABC would otherwise give. Run 2 was
not kept, so its LUT count is not recorded.

The lane, core and link manager changes of run 7 were checked by the link
testbench only. A miter of the old and new lane does not close by induction,
because the CRC register holds different values after character 13. The I/O
cells and the edge clock tree are timed only in the full placed design. Seeds
3 and 4 were not run on the netlists of runs 5 to 7, and nextpnr reports setup
only, so hold was not checked here.

## 6 Run 8, the Link Manager Without Deep Logic

On the whole device the link manager, which runs on clk_proc, limited clk_proc
after the timing-driven rip-up (run O of the place-and-route record). Its
state machine tested timer expiries, counter compares and the beat and
observation flags in the cycle that used them, nine LUT levels deep at worst
(flow/depth.py). It is now one-hot with twelve states, and every test is a
register set a cycle ahead. A RECORD state takes a tap's result a cycle after
its observation window, which adds about 1.28 us to a scan. The alignment
reader decodes its issue cycle from a lookup on the timebase cycle a cycle
ahead. The following table compares run 7 with run 8 (commit d7d843d, seed 1
and seed 2).

| Netlist | Endpoints at 6 levels or more | Worst levels | Manager Fmax, seed 1 / 2 | Reader with receiver, clk and clk_link, seed 1 |
|---------|------------------------------:|-------------:|--------------------------|-----------------------------------------------|
| Run 7 | 28 | 10.00 | 164.10 / 159.59 MHz | 148.39 / 159.87 MHz |
| Run 8 | 0 | 5.00 | 205.09 / 200.64 MHz | 148.50 / 165.45 MHz |

`link_core` is unchanged at 151.77 MHz (clk_proc) and 159.49 MHz (clk_link)
on seed 1. The manager takes 480 LUT4 and 348 flip-flops against 489 and 302.
The link testbench passes its 18 checks, with power-up lock in 1.856 ms and
relocks in 1.848 ms. The same figures come from `make ooc-link` on the release
tree.

Two faults of the old manager were found in the rewrite and fixed. Entering
the I/O reset state from the sync wait, the count check or a dead clock during
the scan did not clear the timer, so the reset pulse could be skipped or stay
high until a later failed scan. The sync attempt count was not cleared on a
restart, so every relock after the first allowed four failed checks instead of
three. The loss paths of four bad tags and of a forced relock, which now pass
one more register, are not driven by the link testbench or the CI top-level
cases.

## 7 Release 2.0

`make ooc-link` (seed 1) was run on the tree of commit 80dc6e9, whose RTL is
that of the 22-bin release commit 7e1daf0. Every clock of the three units
meets 133 MHz, as the following table shows.

| Unit          | Clock    | Fmax       | Worst path                                        |
|---------------|----------|------------|---------------------------------------------------|
| link_core     | clk_link | 159.49 MHz | Complete pointer carry chain into base_q, 6.27 ns |
| link_core     | clk_proc | 151.77 MHz | Block RAM output into rd_data, 6.59 ns            |
| link_read_ooc | clk_link | 165.45 MHz | Complete pointer carry chain into base_q, 6.04 ns |
| link_read_ooc | clk      | 148.50 MHz | Block RAM output into rd_data, 6.73 ns            |
| link_manager  | clk      | 205.09 MHz | Carry chain of the pass_next logic, 4.88 ns       |

```
Info: Max frequency for clock 'clk_proc': 151.77 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_link': 159.49 MHz (PASS at 133.00 MHz)
Info: Max delay posedge clk_link -> posedge clk_proc: 1.36 ns
```

Every figure and the cell counts of link_core (1342 LUT4, 52 CCU2C, 1477
flip-flops) and of the manager (480 LUT4, 348 flip-flops) equal those of run 8.
ABC stopped on its `&mfs` assertion again in link_core and link_read_ooc
(return code 134), and Yosys went on with the mapping written before it, as
in section 5. report.json was not replaced. Seeds 2 to 4 and hold were not
checked.

## 8 Run V

Run V is `make -k -j10 results` on a fresh clone of 3ac3a4b (RTL of 7e1daf0)
into an empty build folder. From 1d0bae0 on, this target synthesizes with the
ABC script of flow/synth.sh, without `&mfs`, and fails unless
flow/abc_check.sh finds every ABC step completed and proven equivalent
(runs/synth, section 6). link_core (151.77 MHz on clk_proc, 159.49 MHz on
clk_link) and link_read_ooc (148.50 and 165.45 MHz) give the figures of
section 7, in which `&mfs` had stopped and Yosys had gone on without it. The
link manager reaches 208.25 MHz (205.09 with `&mfs`), with 807 TRELLIS_COMB
and 348 TRELLIS_FF.

```
Info: Max frequency for clock 'clk_proc': 151.77 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_link': 159.49 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 208.25 MHz (PASS at 133.00 MHz)
```

Seeds 2 to 4 and hold were not checked.

## 9 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the figures
of run V on seed 1: 151.77 MHz (clk_proc) and 159.49 MHz (clk_link) for the receiver, 148.50 and 165.45 MHz for the reader with the receiver, and 208.25 MHz for the manager.

## 10 Run AH, One Buffer Per Lane

Release 2.2 gives each lane its own DP16KD and writer (c271c9d), so the four
lanes of a sample are written in parallel, and the lane select of the read
sits next to the buffers in one more clk_proc register. Run AH (`make -k -j10
results` on a fresh clone of f32baac) routes the three units on seed 1. Every
clock meets 133 MHz, as the following table shows.

| Unit | Clock | Run W (release 2.0 and 2.1) | Run AH |
|------|-------|----------------------------:|-------:|
| link_core | clk_proc | 151.77 MHz | 221.88 MHz |
| link_core | clk_link | 159.49 MHz | 164.61 MHz |
| link_read_ooc | clk_proc | 148.50 MHz | 225.38 MHz |
| link_read_ooc | clk_link | 165.45 MHz | 171.03 MHz |
| link_manager | clk_proc | 208.25 MHz | 208.25 MHz |

```
Info: Max frequency for clock 'clk_proc': 221.88 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_link': 164.61 MHz (PASS at 133.00 MHz)
```

link_core takes 1,404 LUT4 and 1,575 flip-flops in nextpnr's count, with 4
DP16KD. `make stat-link` on the tree of c271c9d (not part of run AH) gives the
board receiver 1,700 LUT4 and 153 CCU2C (2,006 LUT4 equivalents), against
1,720 and 157 (2,034) on 78861ae, and link_core 464 LUT4 and 48 CCU2C against
483 and 52. Seeds 2 to 4 and hold were not checked.
