<!--
============================================================================
README.md
Logic depth of detection and line assembly
============================================================================
-->

# Logic Depth Run: Detection and Line Assembly

## 1 Design Under Test

The top is `beam_unit` with NB = 20, synthesized and placed out of context by
the `ooc-beam` target (flow/ooc.sh, 133 MHz, seed 1). Levels are counted by
flow/depth.py on the netlist that the target writes, on clock `clk`. The run
before is the tree of 138cd41, the run after is that tree with the detection
and line assembly changes of this record. Both runs used the same Yosys and
nextpnr-ecp5 binaries.

## 2 Cause and Fix

The rescale of detection formed sat_18((B + 2^5) >>> 6) in one cycle, with the
bias add and the saturation compares in series. It is now B[23:6] plus a
rounding bit, which is B[5] except where B[23:6] is 0x1FFFF. The rounding bit
is registered in one stage and added in the next, so the powers leave
detection one cycle later than before. Every value is unchanged. The
saturation cannot be reached from the lanes, whose sum stays within
15 x 524,284 = 7,864,260 in magnitude, against 2^23 - 32 for the first
saturated code. A planted fault that removes it is therefore equivalent, and
it is not in the fault list of the beam unit testbench.

In line assembly the limiting paths were control decisions formed from wide
registers in the cycle that used them. The following changes register each
decision a cycle or more ahead. The cycle behaviour at the ports of line
assembly is unchanged.

- The slot order, the source slot of a duplicate and the last-slot flag are
  read from a slot plan, registered from the line selection, instead of
  being decoded from it on every step of the byte generator.
- The last index of each segment is flagged one step ahead of it.
- The header byte is picked within a group of eight bytes in the first stage
  of the read pipeline and among the groups in the second, and the word
  selects of the second stage are decoded in the first.
- The buffer states are one-hot, and the fill, send and waiting buffers have
  one-hot selects.
- The hop, flags, selection, first bin and token of a buffer are taken when
  the reader takes the buffer, so the descriptor compare and the line
  registers see no buffer multiplexer. The token of the waiting line is kept
  in a register of its own.
- The end of a line is detected from the last byte being queued and alone in
  the output FIFO, without the LUT RAM read of `line_last`.
- The hop match is an XOR reduction, because Yosys otherwise took it from the
  carry chain of the hop distance.
- The selection of a line is loaded with the first beam at the input port,
  so the slot compare needs no multiplexer, and the compare and the slot pick
  are registered in separate stages.

## 3 Result

The following table gives the deepest endpoint of each changed group in the
two netlists (flow/depth.py, threshold 5).

| Endpoint                          | Before | After |
|-----------------------------------|-------:|------:|
| Bin RAM read address              |   7.00 | 4.00  |
| Buffer states                     |   6.00 | 5.00  |
| Descriptor hop match              |   6.00 | 5.00  |
| Generator active                  |   6.00 | 5.00  |
| Line slot count                   |   6.00 | below 4 |
| Header byte, last-byte flag       |   6.00 | 5.00, 4.00 |
| Output byte select                |   6.00 | 4.00  |
| Token of a dropped line           |   6.00 | 5.00  |
| Rescale (round decision, add)     |   4.50 | 3.00, 2.20 |

Detection and line assembly together had 20 endpoints at 6 levels or more
and 47 at 5 or more. After the change they have none at 6 and 32 at 5, with
a worst of 5.00. The remaining 5-level endpoints are counters and enables of
the byte generator, the buffer states, the table-bus decode of detection
(from the ports) and the swap of the detection shift table.

The two out-of-context runs gave the following figures on seed 1.

| Run    | Fmax (MHz) | Result | Critical path |
|--------|-----------:|--------|---------------|
| Before | 117.92     | Fail   | Chain bin counter into the hop start, 8.48 ns |
| After  | 141.42     | Pass   | Lane 2 sector control into lane 3, 7.07 ns |

Neither critical path lies in detection or line assembly, so the Fmax figures
say little about this change. The lanes were mapped differently in the two
netlists although their RTL is the same. In the run after, 307 lane endpoints
are at 5 levels or more with a worst of 7.75, against 165 and 5.75 before,
because the LUT mapping of the flattened netlist moves with any change
elsewhere in it.

The whole device was synthesized by `make synth` on the same tree and
counted on clock `clk_proc`. The following table compares it with the count
on the release netlist, for endpoints in detection and line assembly.

| Netlist            | At 6 or more | At 5 or more | Worst |
|--------------------|-------------:|-------------:|------:|
| Release (f36593e)  | 55           | 74           | 8.00  |
| This change        | 2            | 30           | 6.00  |

The two endpoints left at 6 levels are the read and write strobes of the
detection table-bus decode, from the bus register of `fls_top`. Their
address compare shares LUTs with the decoders of the other table owners in
the whole-device netlist, and it counted 5 levels on the release netlist.
Splitting the compare at kept nets gave 3 levels in the unit but still 6 on
the whole device, so that change was not kept. A shorter decode needs a
register on the bus ahead of detection, which would move the cycle in which
a write meets a swap.

## 4 Not Checked

Only seed 1 was placed and routed, and the whole device was not placed and
routed. The whole-device synthesis shows the abort of ABC in its `&mfs` step
that the known issues of the README list, so its count is that of the netlist
Yosys wrote after the abort.
