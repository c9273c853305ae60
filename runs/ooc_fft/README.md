<!--
=============================================================================
README.md
Out-of-context timing of one FFT unit
=============================================================================
-->

# Window and 128-Point FFT: Out-of-Context Run

## 1 Design

One `fft_unit` (UNIT 0, NB 20) is synthesized alone and placed and routed out
of context on the LFE5U-85F, speed grade 7, CABGA554, with a 133 MHz
constraint on `clk`. That is a third above the 100 MHz of the image, which
leaves room for the longer routes of the full device. The run is
repeated with `make ooc-fft`, which uses Yosys 0.69 (`synth_ecp5 -nowidelut`)
and nextpnr-ecp5 0.11 with `--out-of-context --seed 1`. The figures of the last
run (run 6, section 5) are kept in `report.json` beside this record.

## 2 Results

The run on commit 6274d91 gives the following figures.

| Quantity                   | Value                         |
|----------------------------|-------------------------------|
| Commit                     | 6274d91                       |
| LUT4                       | 2689                          |
| CCU2C (two LUT4 each)      | 570                           |
| TRELLIS_COMB (nextpnr)     | 4217                          |
| TRELLIS_FF                 | 3735                          |
| TRELLIS_DPR16X4            | 27                            |
| DP16KD                     | 12                            |
| MULT18X18D                 | 14                            |
| Fmax, seed 1               | 138.05 MHz (133 MHz required) |
| Fmax, seed 2               | 139.98 MHz (133 MHz required) |

The block RAMs are the 8 frame buffer banks, the 64-deep feedback delay of the
first butterfly, the 128-entry twiddle ROM, the window ROM and the spectrum
buffer of the separation. The 32-deep and 16-deep feedback delays are in LUT
RAM and the shorter ones in flip-flops. The 14 multipliers are the two window
products and the four products of each of the three twiddle stages, all in
`dsp_mult18` with the input and output registers of the MULT18X18D in use.

The frame buffer now keeps four copies of the capture enable and the row step,
one per bank, each with a keep attribute and at most 55 loads, where the single
capture net had 307 loads and the row step 147 and 184. The incoming sums pass
a plain register every cycle, so the row enable is formed from registers. The
write timing and the bank contents are unchanged.

The critical path of the run is in the 64-deep feedback delay of the first
butterfly, which did not change. Its block RAM output passes one LUT4 before the
`out_q` register, and that register was placed 17 rows from the block RAM.
Yosys reports an `emulate_read_first` step on this memory, so the LUT is taken
to be its read-during-write logic, although the netlist was not traced to
confirm it. Seed 2 ends on the same LUT and register (7.14 ns, 1.89 ns routing).

```
Info:   clk-to-q  4.85  4.85 Source g_pair[0].u_bf2i.u_feedback.g_ram.g_block.ring.0.0.DOA2
Info:    routing  2.06  6.91 Net g_pair[0].u_bf2i.u_feedback.g_ram.g_block.ring.0.0_DOA2[1] (10,22) -> (10,5)
Info:      logic  0.21  7.12 Source g_pair[0].u_bf2i.u_feedback.g_ram.read_data_LUT4_Z_20.F
Info:    routing  0.12  7.24 Net g_pair[0].u_bf2i.u_feedback.g_ram.read_data[2] (10,5) -> (10,5)
Info:      setup  0.00  7.24 Source g_pair[0].u_bf2i.u_feedback.g_ram.out_q_TRELLIS_FF_Q_2.DI
Info: 5.06 ns logic, 2.18 ns routing
Info: Max frequency for clock 'clk': 138.05 MHz (PASS at 133.00 MHz)
```

## 3 Runs

The first run missed the target at 85.65 MHz. Yosys mapped the 128-entry
twiddle ROM into a DP16KD and used the block RAM's own read register as the
multiplier operand register, so the 4.85 ns clock-to-output of the block RAM
was followed directly by the 3.50 ns of the multiplier.

```
Info:   clk-to-q  4.85  4.85 Source g_pair[0].u_twiddle.rom.0.0.DOA3
Info:    routing  2.09  6.94 Net g_pair[0].u_twiddle.twiddle_q[3] (35,22) -> (44,10)
Info:      logic  3.50  10.44 Source g_pair[0].u_twiddle.data_im_q_MULT18X18D_A9_1.P35
Info:    routing  1.23  11.68 Net g_pair[0].u_twiddle.data_im_q_MULT18X18D_A9_1_P9[35] (44,10) -> (43,9)
Info: ERROR: Max frequency for clock 'clk': 85.65 MHz (FAIL at 133.00 MHz)
```

A fabric register was added after every ROM read (twiddle and window), and the
data operands were delayed by one more cycle to match. The 32-deep feedback
delay was moved from block RAM to LUT RAM at the same time. The third run
dropped the saturation of the butterfly differences, which cannot be reached
after the Hann window, and replaced the shifting row register of the frame
buffer by a selected write.

Run 3 was limited by the spectrum buffer block RAM output into the separation
read mux.

```
Info:   clk-to-q  5.05  5.05 Source u_separate.spectrum.0.0.DOB14
Info:    routing  1.95  7.00 Net u_separate.spectrum.0.0_DOB14[1] (71,22) -> (71,7)
Info:      logic  0.21  7.20 Source u_separate.read_data_LUT4_Z_18.F
Info: Max frequency for clock 'clk': 136.50 MHz (PASS at 133.00 MHz)
```

In run 4 the window and twiddle products moved into `dsp_mult18`. The fabric
register behind each ROM read and the second data delay were removed, because
the DSP input registers now take their place, so the latency of both stages is
unchanged. Each ROM read register feeds a DSP input register directly and each
product leaves from the DSP output register, so no multiplier array delay lies
between two fabric registers. The flip-flop count fell by 707. The spectrum
buffer path of run 3 is no longer the worst. Run 4 was limited by the twiddle
ROM output into the DSP B input register (6.99 ns, 1.88 ns routing).

Run 5 carries the per-bank copies of the frame buffer described in section 2.
The flip-flop count rose by 210 and the LUT4 count by 17. Fmax fell by 5.05 MHz
on seed 1 and by 2.49 MHz on seed 2 and still passes on both. The worst path
moved to the feedback delay block RAM of section 2, whose logic is unchanged.
The new registers change the placement of the whole unit, and why the feedback
register landed 17 rows from its block RAM was not traced.

The runs are compared in the following table.

| Run | Commit  | Change                                   | Fmax (MHz) | LUT4 | CCU2C | FF   | DP16KD |
|-----|---------|------------------------------------------|------------|------|-------|------|--------|
| 1   | n/a     | First build                              | 85.65      | n/a  | n/a   | 4005 | 13     |
| 2   | n/a     | ROM output registers, 32-deep LUT RAM    | 138.68     | 2690 | 601   | 4232 | 12     |
| 3   | 661a72f | No difference saturation, row select     | 136.50     | 2674 | 570   | 4232 | 12     |
| 4   | 3991c15 | Window and twiddle products in DSPs      | 143.10     | 2672 | 570   | 3525 | 12     |
| 5   | 6274d91 | Per-bank capture enable and row step     | 138.05     | 2689 | 570   | 3735 | 12     |
| 6   | 5c1a64d and section 5 | Twiddle products cut to bits 34 to 14 | 141.20 | 2497 | 522 | 3729 | 12 |

## 4 Notes

Every remaining path that ends near the limit starts at a block RAM output,
whose clock-to-output delay of about 5 ns leaves about 2.5 ns for routing. The
block RAM outputs feed a fabric register or a DSP input register directly,
except the 64-deep feedback delay, whose output passes one LUT4 before its
register. The feedback delay memory carries no `no_rw_check` attribute. Further
gains would need the DP16KD output register, which Yosys does not use.

The unit takes about 3800 LUT4 equivalents (LUT4 plus two per CCU2C), which is
over the estimate of 3200 per unit (9600 for the three units) in the device
budget. Most of it is in the seven butterflies (150 to 210 LUT4 and 43 to 49
CCU2C each), the frame buffer (about 490 LUT4 for the row select and the bank
read multiplexer) and the twiddle stages with their LUT ROMs. The device
still has ample room, but the estimate is not met.

Seed 1 is the recorded run. `make ooc-fft` fixes the seed at 1, so the netlists
of runs 4 and 5 were placed and routed with seed 2 by the same nextpnr command
given by hand. The netlist of run 3 had been run with seeds 2 to 4 the same way.
The results are given in the following table.

| Seed | Run 3 (MHz) | Run 4 (MHz) | Run 5 (MHz) |
|------|-------------|-------------|-------------|
| 1    | 136.50      | 143.10      | 138.05      |
| 2    | 141.16      | 142.47      | 139.98      |
| 3    | 140.11      | not run     | not run     |
| 4    | 144.86      | not run     | not run     |

Seeds 3 and 4 were not run on the netlists of runs 4 and 5. Only the worst path
of each run is reported, so whether the copies shortened the capture and row
step nets was not seen in these runs, and their load counts were not measured
on this netlist. Hold time, placement next
to the other units and the multiplier columns shared with the beam lanes are
not checked out of context. The DSP input and output registers are timed by
nextpnr, but the pairing of each DSP with its ROM and its butterfly across
the die is only seen in the full placed design.

## 5 Truncated Twiddle Products

Run 6 is commit 5c1a64d with the twiddle products truncated at bit 14. Each
twiddle stage used all 36 outputs of its four MULT18X18D, because bits 15 to
0 fed the carry of the rounded sum. Only bits 34 to 14 are now connected, and
the sum rounds by 2 bits (specification, section 4.4). The window products
were already narrow, since Yosys drops the low 16 bits of a single product
plus 2^16, and they are unchanged. The loaded product outputs were counted in
the synthesized netlist (flow/synth.sh) of `fft_unit`, as given in the
following table.

| Multipliers          | Count | Loaded outputs, 5c1a64d | Loaded outputs, run 6 |
|----------------------|------:|------------------------:|----------------------:|
| Twiddle stages       | 12    | 36 (P0 to P35)          | 21 (P14 to P34)       |
| Window               | 2     | 19 (P16 to P34)         | 19 (P16 to P34)       |
| Product nets per unit|       | 470                     | 290                   |

The run was placed and routed with `make ooc-fft` (seed 1) and with the same
nextpnr command by hand on seed 2, as shown in the following table.

| Seed | Fmax (MHz) | Worst path                                            |
|------|-----------:|-------------------------------------------------------|
| 1    | 141.20     | Frame buffer bank 3 read into the bank select LUT      |
| 2    | 142.37     | Spectrum buffer read into the separation load register |

```
Info:   clk-to-q  5.05  5.05 Source u_frame_buffer.g_bank[3].ram_re.0.0.DOB13
Info:    routing  1.71  6.75 Net u_frame_buffer.g_bank[3].ram_re.0.0_DOB13[1] (24,22) -> (24,5)
Info: 5.25 ns logic, 1.83 ns routing
Info: Max frequency for clock 'clk': 141.20 MHz (PASS at 133.00 MHz)
```

nextpnr reports 3929 TRELLIS_COMB against 4217 on 6274d91. The unit
testbench (122,598 checks) and every top-level case pass on the same RTL.
Hold time, seeds 3 and 4 and the placement of the narrowed buses in the full
device were not checked.


## 6 Block RAM Reads Without Logic Behind Them

Run 7 is commit f5d576e (NB 22 in the package) with the changes of this
section, against run 6b, the unchanged f5d576e. Both were made with
`make ooc-fft` (seed 1). On f5d576e flow/bram_paths.py lists 15 read ports
of the unit whose outputs reach a LUT or a multiplier input without the
DP16KD output register. The eight frame-buffer banks and the spectrum buffer
passed a read-during-write bypass LUT, which Yosys builds for an inferred RAM
without `no_rw_check`, the 64-deep feedback delay did the same, and the
twiddle ROM (both halves of its 36-bit word) and the window ROM fed the DSP
input registers directly.

The frame-buffer banks are now `bram_sdp` instances with REGMODE OUTREG, whose
output register takes the place of the fabric register behind the read, so
the read latency is unchanged. The spectrum buffer and the feedback delay
carry `no_rw_check`, because their read and write addresses never meet. Each
ROM word passes one fabric register before the DSP, with the data operands
delayed to match, so the window latency is 5 and the twiddle latency 6. The
twiddle stages of 32 and 8 entries, whose ROMs are LUTs, take the register
too, so the three stages stay alike.

Seed 2 of the baseline place and route of f5d576e (nextpnr log of the
timing-driven rip-up, 101.26 MHz) ended on the sample bus of the delay stage,
6.86 ns of routing into the 32-bit subtraction of the start-up mask of unit 0,
9.88 ns in all. The frame buffer now registers the sums bus on entry and
forms the written span from its own registers, and the token strobe of the
unit passes one more register so that the first-bin swap keeps its place
against hop_ready. The unit output moves 5 cycles later, and the frame
schedule and bin tags are carried by the stage tags as before.

The results are given in the following table.

| Run | Tree                     | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 (Yosys) | Ports listed | Worst path                                   |
|-----|--------------------------|-----------:|-------------:|-----------:|-------------:|-------------:|----------------------------------------------|
| 6b  | f5d576e                  | 143.74     | 4006         | 3783       | 2530         | 15           | Twiddle ROM into the DSP B input, 6.96 ns    |
| 7   | f5d576e, this section    | 163.56     | 3702         | 3892       | 2262         | 0            | Feedback delay read into out_q, 6.11 ns      |

```
Info:   clk-to-q  5.05  5.05 Source g_pair[0].u_bf2i.u_feedback.g_ram.g_block.ring.0.0.DOB11
Info:    routing  1.07  6.11 Net g_pair[0].u_bf2i.u_feedback.g_ram.read_data[29] (22,22) -> (22,21)
Info:      setup  0.00  6.11 Source g_pair[0].u_bf2i.u_feedback.g_ram.out_q_TRELLIS_FF_Q_8.M
Info: Max frequency for clock 'clk': 163.56 MHz (PASS at 133.00 MHz)
```

The ROM stages add 270 flip-flops and the input registers 307, while the bank
registers behind the frame-buffer reads and the delayed write of every bypass
are gone. The unit testbench passes on run 7 (122,550 checks, 48 fewer than
before because fewer bins leave before the reset of its reset case). A copy
with the written span raised by 250 fails it with 3,639 errors, so the
start-up mask is covered. Seeds 2 to 4 and hold were not checked, and the
block RAM internal path from the address to the output register is not
timed by nextpnr.

## 7 Release 2.0

`make ooc-fft` (seed 1) was run on the tree of commit 80dc6e9, whose RTL is
that of the 22-bin release commit 7e1daf0. The unit meets 133 MHz, as the
following table shows beside run 7 of section 6.

| Run         | Tree                  | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 (Yosys) | Worst path                                     |
|-------------|-----------------------|-----------:|-------------:|-----------:|-------------:|------------------------------------------------|
| 7           | f5d576e, section 6    |     163.56 |         3702 |       3892 |         2262 | Feedback delay read into out_q, 6.11 ns        |
| Release 2.0 | 80dc6e9 (RTL 7e1daf0) |     156.30 |         3707 |       3893 |         2267 | Spectrum buffer read into loaded_data, 6.40 ns |

```
Info:   clk-to-q  5.05  5.05 Source u_separate.spectrum.0.0.DOB14
Info:    routing  1.35  6.40 Net u_separate.read_data[32] (55,22) -> (55,15)
Info:      setup  0.00  6.40 Source u_separate.loaded_data_TRELLIS_FF_Q_31.M
Info: Max frequency for clock 'clk': 156.30 MHz (PASS at 133.00 MHz)
```

Both worst paths are a block RAM clock-to-output delay and one route. No
FFT source has changed since 2ad7d89, which carries the changes of run 7, but
the DP16KD and MULT18X18D models that the target reads as black boxes have,
and the netlist holds 5 more LUT4 and one more flip-flop. The difference was
not traced. The target calls Yosys directly, so ABC runs with `&mfs`. It
completed and was verified equivalent in this run. report.json beside this
record is still that of run 6. Seeds 2 to 4 and hold were not checked.

## 8 Run V

Run V is `make -k -j10 results` on a fresh clone of 3ac3a4b (RTL of 7e1daf0)
into an empty build folder. From 1d0bae0 on, this target synthesizes with the
ABC script of flow/synth.sh, without `&mfs`, and fails unless
flow/abc_check.sh finds every ABC step completed and proven equivalent
(runs/synth, section 6). `make ooc-fft` (seed 1) meets 133 MHz at 158.83 MHz,
with 3715 TRELLIS_COMB and 3893 TRELLIS_FF (3707 and 3893 with `&mfs`). The
worst path is now a feedback-delay block RAM read into out_q of the first
butterfly pair, 6.30 ns.

```
Info:   clk-to-q  4.85  4.85 Source g_pair[0].u_bf2i.u_feedback.g_ram.g_block.ring.0.0.DOA3
Info: Max frequency for clock 'clk': 158.83 MHz (PASS at 133.00 MHz)
```

Seeds 2 to 4 and hold were not checked.

## 9 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the figures
of run V on seed 1: 158.83 MHz.
