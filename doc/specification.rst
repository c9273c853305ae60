==========================================================
anhydrite-fls Sonar Head Beamformer: Design Specification
==========================================================

1 Design
========

The image forms 96 range-bearing beams from a 128-element linear array on one
LFE5U-85F-7BG554. Four front-end boards digitize 32 elements each at 2.5 MS/s
and 12 bits and stream them over four 8b/10b LVDS lanes per board. Inside the
FPGA every element is scaled by its gain and taper, 15 half-overlapping
16-element subarrays are summed toward 6 coarse sectors with integer-sample
delays, and each of the 90 subarray streams is windowed into 128-point
transforms that hop every 64 samples. Twenty-two kept bins per stream feed 15
phase-shift beam lanes that form 16 fine beams per sector. The power of every
beam, summed over the kept bins, gives one range cell per beam every 25.6 us.
Each hop leaves as one UDP datagram on an RGMII gigabit PHY, which also carries
register access.

The processing clock is 100 MHz. One sample period is exactly 40 cycles and one
hop (64 samples) is exactly 2560 cycles. Every schedule in this document is
derived from these two numbers.

The RTL and both models take the number of kept bins (NB) as a parameter.
Release 1.0 kept 20 bins, and the product image keeps 22. Every figure that
depends on NB is given at 22 bins, followed by the release 1.0 figure in
parentheses where the two differ.

The following table gives the main sizes.

============================== ========= =============================================
Quantity                       Value     Derivation
============================== ========= =============================================
Elements                       128       4 boards of 32
Subarrays per sector           15        16 elements, overlapping by 8 (0 to 14)
Sectors                        6
Subarray streams               90        15 x 6
Transform length               128
Hop                            64        samples, 25.6 us
Kept bins (NB)                 22        20 in release 1.0
Beams                          96        16 per sector
FFT units                      3         unit u owns sectors 2u and 2u + 1
Beam lanes                     15        lane k owns subarray k
Delay range                    0 to 254  samples, section 4.2
============================== ========= =============================================

2 Clocks and Timebase
=====================

The clocks are listed in the following table.

============= ========== ================================================
Clock         Frequency  Source
============= ========== ================================================
clk_proc      100 MHz    EHXPLLL CLKOP from the 25 MHz oscillator
clk_eth_tx    125 MHz    Same PLL, CLKOS
clk_eth_rx    125 MHz    PHY RXC on a clock-capable pin
eclk_link0-3  200 MHz    Forwarded board clock through ECLKSYNCB
clk_link0-3   100 MHz    CLKDIVF divide by 2 of the edge clock
============= ========== ================================================

The PLL runs its VCO at 500 MHz (CLKI_DIV 1, CLKFB_DIV 4 with CLKOP feedback,
CLKOP_DIV 5, CLKOS_DIV 4).

The timebase in clk_proc counts the cycle within the sample period (0 to 39) and
a 32-bit real-time sample index n_rt. The sampling reference is clk_proc divided
by 10. It rises in the cycle where the cycle count is 0, 10, 20 and 30, and an
ADC conversion starts on the rising edge at cycle 0. The processing side works
on sample n = n_rt - L, where L is the alignment latency of 16 samples.

3 Front-End Link
================

3.1 Lanes and Frame
-------------------

Each board drives a forwarded 200 MHz clock and four data lanes at 400 Mb/s
(DDR), LVDS25. Clock and data leave the board edge-aligned, and the receiver
centres its sampling point with DELAYF. Each 10-bit character is sent bit a
first (the least significant bit of the 8b/10b code group, IEEE 802.3 clause 36
order), with running disparity carried across characters.

Lane l (0 to 3) of board b carries elements 32b + 8l + i, i = 0 to 7. Every lane
sends exactly one 16-character frame per sample period (40 Mchar/s), with no
idle characters, as the following table shows.

=========== ===============================================================
Character   Content
=========== ===============================================================
0           K28.5 comma
1           Sample counter, 8 bits (sample index modulo 256)
2 to 13     Eight 12-bit samples, two's complement, packed
14          CRC-16 high byte
15          CRC-16 low byte
=========== ===============================================================

Samples are packed least significant bit first. Sample i occupies bits 12i to
12i + 11 of a 96-bit field, and character 2 + j carries bits 8j to 8j + 7 of that
field. The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF,
no reflection, no final XOR) over the eight-bit values of characters 1 to 13 in
order. Payload is 960 Mb/s of the 1280 Mb/s line rate per board.

3.2 Sampling Reference and Sync
-------------------------------

Each board receives a 10 MHz sampling reference and a sync signal on two LVDS
outputs, both registered in the I/O cell from clk_proc. The board derives its
ADC clock as reference divided by 4 and its forwarded clock from the
reference, so the link clocks are frequency-locked to clk_proc but of unknown
phase.

Sync is high for exactly one reference period once every 256 samples. It is
launched on a falling edge of the reference (cycle 35 of the sample period
before, to cycle 5 of the sample period with n_rt = 0 modulo 256), so every
board captures it on the same rising edge whatever its cable delay, with 50 ns
of margin for skew between the reference and sync pairs. On the rising edge
where a board first captures sync high, it restarts its divide-by-4 ADC clock
divider so that this edge starts a conversion, and it sets its sample counter to
0 for that conversion. All 128 elements therefore sample on the same reference
edge, and every board's counter equals n_rt modulo 256 of its conversion.
After a processing reset the first sync is the one for n_rt = 256.

A board that powers up or relocks samples on an arbitrary divider phase until
its first sync. Its frames carry counters that disagree with n_rt during that
time, and the alignment read blanks them (section 3.4).

3.3 Receiver
------------

The forwarded clock enters on the bank's PCLKT pair and drives ECLKSYNCB and
CLKDIVF (divide by 2), giving eclk_link and clk_link. Each lane passes DELAYF
and IDDRX2F, which deliver 4 bits per clk_link cycle, Q0 earliest. A gearbox
forms 10-bit characters, and the comma finder aligns them to K28.5 (either
disparity) and realigns on every K28.5.

nextpnr gives each bank the first free edge clock, and a CLKDIVF must use the
edge clock of its own index. Boards 0 and 2 drive ECLK0 and CLKDIV0 of their
side. Board 1 enters ECLKSYNCB through ECLKBRIDGECS and uses ECLK1 and CLKDIV1.
Board 3 feeds CLKDIVF (CLKDIV1) from a second ECLKSYNCB on ECLKSYNC1 of bank 3
while its IDDRX2F use ECLK0, so the phase between its two edge clocks is not
timed by the tools. Characters are decoded, frames are checked against the layout of
section 3.1 and their CRC, and the four lanes write their samples into the
board's alignment buffer.

3.4 Alignment Buffer
--------------------

Each board has an alignment buffer of 32 samples by 32 elements, held as one
DP16KD per lane (256 of its 1024 x 18 entries used). Each lane has its own
writer, which writes the eight samples of a frame in eight clk_link cycles, so
the four lanes of a sample are written in parallel. The buffer address is
{counter[4:0], element[4:0]}, and the entry is the 12-bit sample, the tag
counter[7:5] and a CRC-good bit. A frame with a bad CRC is
written with its CRC-good bit clear, at the slot and tag of the lane's previous
counter plus one, because its own counter cannot be trusted. Before the lane's
first good frame after a link reset it is dropped. The link side publishes a Gray-coded
complete pointer, the counter of the newest sample that all four lanes have
written plus one, which is synchronized into clk_proc with two flip-flops. The
published pointer moves toward that value by one per clk_link cycle, upward
only. After a counter jump, such as a frame whose tag is wrong, it passes
through the values in between, and samples read while it stands 128 or more
ahead of them read as not written. A frame with an invalid code group is
handled as one with a bad CRC, and a frame without its comma is dropped and
not counted.

The processing side reads sample n of all four boards in the sample period that
starts at cycle 0 of n_rt = n + L, one element of each board per cycle in cycles
0 to 31. An entry is valid when the synchronized complete pointer shows sample n
written, its tag equals n[7:5], its CRC-good bit is set, and the board is not
declared lost. An invalid entry reads as zero, and valid entries of the same sample are
delivered unchanged. The blank bit of a board is set for the sample when any of
its 32 entries is invalid, and its CRC bit when any entry with a valid tag has
its CRC-good bit clear. Sample n is shown written when (complete pointer - n)
mod 256 lies between 1 and 127. The reader delivers whole samples only. It
issues the read of each element 7 cycles ahead of its delivery (one register
at the reader, one next to the buffers, the block RAM and its output register,
the lane select and the reader's input register) and checks the complete
pointer in that cycle. After a processing reset the stream starts at element 0
of sample 1 - L, the first sample whose reads are all issued after the reset
is released.

With L = 16, a board may deliver a sample between 0 and 15 sample periods
after its conversion (6 us) and still be read. A sample is delivered when the
last bit of its frames reaches the balls, and its conversion starts at the
reference rising edge at the ball, in cycle 2 of the period with n_rt = n. The
first read of sample n is issued in cycle 33 of the period with n_rt = n + 15.
Between the two the receiver carries the last bit to the complete pointer at
the reader: gearing, comma alignment, decoding and frame check, the holding
register, the eight writes of the lane, the four stages of the lane minimum
and the publish step, the Gray synchronizer and the reader's pointer register.
A board whose frames end up to 15.175 sample periods after conversion is read
at each of the four link-clock phases of run AI of the top-level record, and
one whose frames end 15.2 periods after it is read at none, which puts that
path at 23 to 24 clk_proc cycles. The buffer depth of 32 leaves 16 samples for
the writer to run ahead of the reader before it overwrites an unread entry.

3.5 Loss Detection and Relock
-----------------------------

A board is declared lost on any of the following conditions.

* The link clock stops. A flip-flop in clk_link toggles every 8 cycles and is
  synchronized into clk_proc, and no change for 32 clk_proc cycles is a loss.
* A lane delivers no good frame for 180 clk_proc cycles (4.5 frame periods),
  which covers four consecutive frames without a comma in character 0 or with a
  bad CRC.
* Four consecutive samples read from the alignment buffer have a tag that
  disagrees with n while the complete pointer shows them written. The board is
  lost before the next sample is read.
* Bit b of link control changes from 0 to 1 (interface specification, section
  5.4). The board is lost three clk_proc cycles after the change, and every
  entry read from then on is invalid, even within the sample in delivery.

After a counter jump of 128 or more the board may or may not be declared lost
when the next sync mends the counter.

A lost board's 32 elements read as zero with their blank bits set. The link
manager then resets that board's link domain alone and relocks it: ECLKSYNCB
stop, CLKDIVF and IDDRX2F reset, DELAYF tap scan, comma and frame lock on all
four lanes, then wait for the next sync launch and check that the tag matches
for 16 consecutive samples, starting with the first sample read with counter 0.
A failed check waits for the following sync, and three failed checks restart
the relock. Nothing outside that board's receiver is reset.

Relock must complete within 10 ms of a valid link signal returning, or of the
loss where the signal stays valid, as after a tag loss or a forced relock. The
tap scan takes 128 taps per lane, all four lanes in parallel, with 32 frames
(12.8 us) of observation per tap, or 1.64 ms. Comma and frame lock take under
10 us, the wait for the next sync at most 102.4 us, and the counter check
6.4 us. The total is about 1.8 ms, which leaves a factor of 5 to the limit.

4 Processing Chain
==================

4.1 Fixed-Point Conventions
---------------------------

All values are two's complement. The operator >>> is an arithmetic right shift.
sat_N(v) clips v to the range of an N-bit signed integer. rnd1(v) is
(v + 1) >>> 1. neg_18(v) is -v, except that neg_18(-2^17) is 2^17 - 1. Every
ROM value is computed with floor(x + 0.5) by the model's generator.

4.2 Element Gain and Taper
--------------------------

Four multipliers serve one element of each board per cycle, so the 128
elements take cycles 0 to 31 of the sample period. The coefficient g(e) combines
gain and taper and is an 18-bit signed value with unity at 2^14. The output is

  x'(e, n) = sat_16((x(e, n) * g(e) + 2^9) >>> 10)

so unity gain places the 12-bit sample in the upper 12 bits of the 16-bit word.
A blanked sample enters as zero.

4.3 Coarse Delay-and-Sum
------------------------

Element e is written into delay bank e / 4 (32 banks). Each bank is one DP16KD
holding 4 elements by 256 samples by 16 bits at address {e mod 4, n mod 256}.
Port A writes and port B reads. The element delay D(e, s) is one table value per
element and sector, the same in both subarrays that contain the element, so one
read serves both.

Subarray k of sector s is

  y(k, s, n) = (sum over e = 8k to 8k + 15 of x'(e, n - D(e, s)) + 2) >>> 2

which is 18 bits wide. The sum of sixteen 16-bit values fits 20 bits exactly, so
no saturation is needed.

Writes of sample n fall in cycles 0 to 31 of its period (4 per bank) and its
reads in cycles 32 to 55. In cycle 32 + 4s + q all 32 banks read element slot q
for sector s, so 15 five-input accumulators finish the 15 subarrays of a sector
every 4 cycles, and the 90 sums of a sample take 24 cycles. A delay of 255 would
read the slot that sample n + 1 overwrites in cycles 40 to 71 of the same
schedule, so delays are 0 to 254 and a table write of 255 is rejected. Delays
are held per bank in LUT RAM, double-buffered.

4.4 Window and 128-Point FFT
----------------------------

Unit u (0 to 2) owns sectors 2u and 2u + 1. The frame of hop h is the 128
samples n = 64(h - 1) to 64h + 63. For subarray k the unit transforms

  z(i) = a(i) + j c(i), i = 0 to 127
  a(i) = (y(k, 2u, 64(h - 1) + i) * w(i) + 2^16) >>> 17
  c(i) = (y(k, 2u + 1, 64(h - 1) + i) * w(i) + 2^16) >>> 17

with the periodic Hann window w(i) = floor((2^17 - 1)(1 - cos(2 pi i / 128)) / 2
+ 0.5), evaluated with the cosine exact at the quarter points, so w(32) = w(96) =
65536. Each unit holds its 30 streams in a frame buffer of 256 samples by 15
subarrays as 36-bit pairs (8 DP16KD), and transforms its 15 subarrays in order
k = 0 to 14, starting when sample 64h + 63 has been written.

The transform is a radix-2^2 decimation-in-frequency pipeline (single-path
delay feedback) with 18-bit data. Its arithmetic is defined on a 128-entry
array v, initially v = z, by the following stages, applied in order.

====== ================ ===================================================
Step   Block size (2L)  Operation
====== ================ ===================================================
BF2I   128, 32, 8       In each block of 2L, for p < L: (v[p], v[p + L]) :=
                        (rnd1(v[p] + v[p + L]), rnd1(v[p] - v[p + L]))
MJ     128, 32, 8       In each block of 2L, v[p] := -j v[p] for
                        3L/2 <= p < 2L, as (re, im) := (im, neg_18(re))
BF2II  128, 32, 8       In each block of L, for p < L/2: the BF2I
                        butterfly on (v[p], v[p + L/2])
TW     128, 32, 8       In each block of 2L, p = (L/2) q + r with q = 0 to 3:
                        v[p] := tw(v[p], W_2L^(r * br(q))), br = (0, 2, 1, 3)
BF2    2                In each block of 2: BF2I butterfly on (v[0], v[1])
====== ================ ===================================================

Steps BF2I, MJ, BF2II and TW run for block size 128, then for 32, then for 8,
and BF2 runs last. Each of the four real products of a complex multiply is
truncated as tr(p) = p >>> 14 before the products are combined, and the
complex multiply is

  tw(x, W)_re = sat_18((tr(x_re W_re) - tr(x_im W_im) + 2) >>> 2)
  tw(x, W)_im = sat_18((tr(x_re W_im) + tr(x_im W_re) + 2) >>> 2)

with W_N^m = floor(2^16 cos(2 pi m / N) + 0.5) - j floor(2^16 sin(2 pi m / N)
+ 0.5) in 18 bits. Entry v[i] then holds bin Z(bitrev_7(i)), scaled by 1/128
against the DFT. No butterfly result is saturated. The window keeps every
complex value below 93,000 in magnitude through all steps, so every rnd1 result
fits 18 bits, and the sat_18 of tw() acts only on inputs that no windowed frame
produces. The window takes 2 multipliers and the three TW steps 4 each, 14 per
unit and 42 in all.

The twiddle words lie between -2^16 and 2^16, so every product of an 18-bit
operand is at most 2^33 in magnitude. Bit 35 of the MULT18X18D output is
therefore a copy of bit 34, and bits 34 to 14 hold tr(p) exactly. Only these 21
of the 36 product bits are connected, which keeps the other outputs of the DSP
unrouted. Truncation moves each product down by less than 2^-2 of an output
LSB, so the real part of a result lies within 0.75 LSB and the imaginary part
within 1.0 LSB of the exact product before saturation. The mean error is +0.125
LSB in the real part and -0.125 LSB in the imaginary part. The window products
need only bits 34 to 16, because the rounding of a single product depends on
bit 16 alone, so the window is exact with 19 connected outputs.

A unit takes the hop number, the token and its active first bin when sample 64h
+ 63 of sector 2u + 1 is written. After a processing reset, frame-buffer entries
not yet written since the reset read as zero.

4.5 Separation
--------------

The kept bins are b = b0 to b0 + NB - 1, with the first kept bin b0 between 1 and
64 - NB, which is 1 to 42 (1 to 44). The highest kept bin is therefore at most
63, and every mirror lies above bin 64. Each bin is paired with its mirror
128 - b, and the two streams are

  A_re = rnd1(Z_re(b) + Z_re(128 - b))    A_im = rnd1(Z_im(b) - Z_im(128 - b))
  C_re = rnd1(Z_im(b) + Z_im(128 - b))    C_im = rnd1(Z_re(128 - b) - Z_re(b))

A is the spectrum of sector 2u and C that of sector 2u + 1. Each unit emits 2 NB
values per transform, tagged with subarray, sector and bin index j = b - b0,
which runs from 0 to 21 (0 to 19) in 5 bits. The order of emission is free. The unit reads a bin and its
mirror in alternate cycles, so one transform takes 2 NB reads, counted from 0 to
43 (39) in a 6-bit step.

4.6 Corner Turn and Shading
---------------------------

Each FFT unit writes its separated bins into its own FIFO of 512 words in
two DP16KD, one for the 36-bit value and one for its tags, because 36 bits is
the widest DP16KD port at 512 words. The FIFO is full at 511 entries. A write
into the slot popped in the cycle before would meet the read of that slot on
the RAM port, which the memory leaves undefined. The peak occupancy of each FIFO since the
last processing reset is kept for test. A single shading path takes one value per cycle from the three FIFOs in
turn and multiplies it by the shading S(k, s), an 18-bit signed value with unity
at 2^16:

  X_re = sat_18((A_re S + 2^15) >>> 16), likewise X_im

The result goes into the buffer of lane k at (s, j) for the hop. A hop retires
when every FIFO has been read up to the last value of that hop, and ct_hop_ready
follows the last lane write of the retired hop. A unit that reaches the end of
its oldest hop is not read again until the hop retires, and its next hop may
start in the retiring cycle. The three units may therefore deliver a hop in any
order and with any skew, as long as each unit delivers the whole hop. Each FIFO
holds the ends of four hops, so a unit may finish at most three hops beyond the
oldest unretired one.

The three units transform in step, and each emits its 2 NB values of a
transform in one burst of 2 NB cycles. During a burst 6 NB values arrive and
2 NB leave, so the backlog of the three FIFOs grows by 4 NB (88). Over the 128
cycles of a transform 6 NB values arrive and up to 128 leave, so 6 NB - 128 = 4
entries remain after every transform at 22 bins. The backlog therefore peaks
in the burst of the fifteenth transform at 88 + 14 x 4 = 144 entries, about 48
per FIFO against 511. At 20 bins every burst drains before the next (120 of
128), and the peak is about 27 per FIFO.

Each lane buffer is one DP16KD of 512 words holding 2 hops by 6 sectors by NB
bins of 36-bit values, at the address {hop parity, NB s + j}. Each half uses
words 0 to 131 (119) of its 256, so 264 (240) of the 512 words are used.

4.7 Phase-Shift Beam Lanes
--------------------------

Lane k adds its product to the partial beam from lane k - 1. The order is sector
s, beam m within the sector, then bin index j, so a hop takes 6 x 16 x NB = 2112
(1920) cycles. Beam beta = 16s + m. The steering phase of bin b = b0 + j in
lane k is

  psi = b t(k, beta) / 128 cycles,  t = (k - 7) sigma(beta) + R(k, s)

sigma(beta) is the beam's delay step between subarray centres in samples, a
24-bit signed value with 16 fractional bits, from a 96-entry table. R(k, s) is
the mean of the 16 delays D(e, s) of subarray k, which has exactly 4 fractional
bits. In fixed point,

  T(k, beta) = ((k - 7) sigma(beta) + 2^12 * sum over e of D(e, s)) mod 2^23
  phi(j) = ((b0 + j) T) mod 2^23

which is exact. The lane holds phi in an accumulator that starts at b0 T and
steps by T. The weight comes from a quarter-wave ROM of 1024 entries,
Q(i) = floor(131071 sin(2 pi (i + 0.5) / 4096) + 0.5). With p = phi >> 11,
quadrant q = p >> 10 and r = p mod 1024,

  sin(p) = Q(r), Q(1023 - r), -Q(r), -Q(1023 - r) for q = 0, 1, 2, 3
  cos(p) = sin((p + 1024) mod 4096)

One DP16KD per lane gives cos on port A and sin on port B. The weight is
W = cos + j sin, and the lane product, with tr() as in section 4.4, is

  P_re = (tr(X_re W_re) - tr(X_im W_im) + 2) >>> 2
  P_im = (tr(X_re W_im) + tr(X_im W_re) + 2) >>> 2

which fits 20 bits (``|P|`` is at most 370,728). The beam value B(beta, j), the
sum of P over the 15 lanes, fits 24 bits, and stays below 5,561,000 in
magnitude.

The ROM words lie between 101 and 131,071, and the lane negates a word in 18
bits, so ``|W|`` is at most 2^17 - 1. With ``|X|`` at most 2^17 every product is
smaller than 2^34 in magnitude, so bit 35 of the MULT18X18D output is a copy of
bit 34 and only bits 34 to 14 leave the DSP (84 of the 144 product outputs of a
lane). The lane forms the two sums of products next to its DSPs, so 44 bits
leave its multiplier group. A simulation assertion in every lane and every
twiddle stage reports a
product whose bits 35 and 34 differ. The error bounds of section 4.4 apply to P
as well. The mean errors add up to 1.9 LSB per component of B over the 15
lanes, which is 0.03 LSB after the scaling of detection.

The chain carries sigma(beta) and b0 sigma(beta) from lane to lane, and lane k
forms (k - 7) sigma and (k - 7) b0 sigma itself, modulo 2^23, with shifts and
one adder.

The multiplication by exp(+j 2 pi psi) advances subarray k by its mean coarse
delay plus its share of the beam steering, so the coarse and fine delays are
applied from one table. R is computed from the delays that the delay stage uses
for the same hop (section 5.2), so the two cannot disagree.

The chain starts a hop in the cycle after ct_hop_ready when it is idle. After
the last item of a hop it waits 45 cycles, so that the last values clear every
lane before the next table copy, and the next start comes one cycle later at
the earliest. Hop starts are therefore at least 96 NB + 46 = 2158 (1966) cycles
apart, against 2560 cycles per hop.

The corner turn writes hop h + 2 into the lane-buffer half that the lanes read
for hop h. Let hop h retire in cycle R. ct_hop_ready follows in cycle R + 9, and
lane k reads its last value of hop h in cycle R + 2134 + k (R + 1942 + k). In
steady operation hop h + 1 retires in cycle R + 2560, and a value of hop h + 2
popped in that cycle, the earliest that the corner turn allows, is written into
lane k in cycle R + 2571 + k. The margin is 2549 - 96 NB = 437 (629) cycles. In
operation the units transform hop h + 2 only after that, so the margin is
larger.

Each lane, with the register stage that passes writes and table controls to
it, takes the unit reset from a flip-flop of its own, one cycle after the head
of the chain. The head holds every lane input idle in the first cycle after
the reset, so no transfer is lost or taken early.

4.8 Detection
-------------

Each beam value is reduced to B' = sat_18((B + 2^5) >>> 6) per component, and
the power of beam beta is

  E(beta) = sum over j of (B'_re^2 + B'_im^2)

Each term is at most 2 x (2^17)^2 = 2^35, so E is at most NB x 2^35 = 22 x 2^35,
which lies below 2^40 and fits the 41-bit accumulator. The line word is
min(E >> shift, 2^32 - 1), with shift from 0 to 15 taken from the tables. A
clipped word sets the saturation flag of the line.

5 Tables, Commit and Ping
=========================

5.1 Tables
----------

Every table has a shadow bank, written by the host, and an active bank, used by
the chain. The following table lists them.

============ ======== ======== ==================================================
Table        Entries  Bits     Owner
============ ======== ======== ==================================================
gain         128      18       Element gain and taper
delay        768      8        Coarse delay-and-sum (0 to 254)
first bin    1        6        FFT units and beam lanes (own copies)
shading      90       18       Spectrum corner turn, entry 15s + k
sigma        96       24       Beam lanes, at the head of the chain
R            90       12       Beam lanes, each lane its own 6 entries
shift        1        4        Detection
============ ======== ======== ==================================================

The host never writes R. It holds sum over e of D(e, s) (0 to 4064) and is
computed by hardware at commit.

5.2 Commit
----------

A commit is requested by a register write. It is rejected while commit-busy is
set. Otherwise commit-busy is set, and the delay stage computes the 90 sums of
R from the shadow delay table into every lane's shadow R bank. When the last R
value is written the commit is armed. It is taken by the first ping start that
comes strictly after the cycle in which it was armed, so a ping that starts
while R is still being computed leaves the commit for the following ping.

At that ping start the swap is latched into a token, which travels with hop P
(the first hop of the ping). Each stage swaps its active and shadow banks when
the token reaches it, as the following table shows.

================== ================================================
Stage              Active bank of the new tables from
================== ================================================
Gain               element sample n_P = 64P
Delay              subarray sample n_P
FFT (first bin)    hop P
Shading            hop P
Lanes (sigma, R,   hop P
first bin)
Detection (shift)  hop P
================== ================================================

After its swap each stage copies its new active bank into its shadow bank, so a
partial update after a commit edits the current table. Commit-busy clears when
hop P has left line assembly and every stage has finished its copy. Shadow
writes and commits while commit-busy is set are rejected with an error status.
The table identity, a 16-bit count of taken commits, is carried by every line
from hop P on. The commit is armed at most 256 cycles after its write, at the clock edge that
ends the cycle of r_done. A ping start takes it only if that edge comes before
the ping start's own edge, so an r_done in the cycle of a ping start leaves the
commit for the following ping. Commit-busy is set from
the accepted commit through the R computation and the armed state, until hop P
has left line assembly and every stage has finished its copy. The table
identity increments when the token is latched. The descriptor of hop P - 1 is
pushed before that, so line P - 1 carries the previous identity. Table
reads return the shadow bank, which in each stage between its swap and its
copy-back still holds the previous tables.

Frames overlap by half and delays reach back 254 samples, so lines P to P + 4
contain samples processed with the old gains or delays. The frame of hop P + 5
starts at n_P + 256. Lines P to P + 4 carry the table-transition flag.

5.3 Ping Sequencer
------------------

A ping starts at a hop boundary, at element sample n_P = 64P. The internal
source, once enabled, starts a ping at the first permitted hop boundary and
then whenever ping-period hops (8 to 65535) have passed since the last ping
start of either source. With the external source enabled, a rising edge on the
ping sync input starts a ping at the next hop boundary. An external request
that arrives while pings are blocked is dropped. The ping sync input passes the
two-flip-flop synchronizer of the I/O shell, the two flip-flops of the ping
sequencer and a combinational edge detector, and the cycle in which an edge is
seen is given in the I/O Timing Budgets document, section 8. An edge seen in
the cycle of a hop boundary starts a ping at the following boundary and is
never dropped. Enabling the internal source restarts its period count. Ping
numbers count ping starts since the processing reset, beginning at 1. Before
the first ping, lines carry ping 0 and range cell h. The transmitter trigger
is high for the 40 cycles of the sample period in which sample n_P is read
from the alignment buffers, so range is measured from L samples (6.4 us)
after the trigger. The range cell is (h - P) mod 2^26, saturated at 65535. The
sequencer decides a ping start in the cycle in which the alignment reader
raises sample_start for sample n_P, and the trigger is high for the 40 cycles
that follow. Each line carries the ping number and its range cell, h - P,
saturated at 65535.

5.4 Processing Reset and Table Validity
---------------------------------------

A processing reset restarts n_rt at 0, clears the bank selects and then clears
both banks of every table to zero, which takes 256 cycles. The first line after
a reset is that of hop 1, because the frame of hop 0 starts before sample 0. The
tables are invalid from the reset until the line of hop P of the first commit
has left line assembly. While they are invalid, pings are blocked, an armed
commit is taken at the next hop boundary without a trigger, and the lines of
hops before P carry the tables-invalid flag. The line of hop P does not.
Pings are permitted from the first hop boundary after that line has left line
assembly. A commit taken at a forced boundary raises no trigger, sets no
ping-start flag and does not count as a ping. Lines P to P + 4 after it carry
the transition flag. The clear starts one cycle after the reset ends and runs
for at least 8 cycles and until every owner's swap-busy is low. After a
processing reset, delay-bank samples and frame-buffer entries not written since
the reset read as zero. The delay-bank write enables take a registered copy of
the reset, so a sample taken in the cycle before the reset can still be written
in the first reset cycle, and it reads as zero like every older sample. A table read during the clear returns zero or the
entry's value from before the reset. Register
writes to tables and commits are rejected while the clear runs.

5.5 Table Bank Controller
-------------------------

Every table owner uses one module, table_bank, for its bank select,
copy-back, clear and bus answer. The gain, delay, shading and sigma tables
keep both banks in one memory per copy and share a second read port (the aux
port) between host reads and the copy-back. The memory stays in its owner,
which decodes the bus, drives the aux and write ports from the controller's
outputs, and returns the aux read data. The first bin (in every FFT unit) and
the detection shift use the same module with one entry, and hold both banks in
registers. Such an owner ignores the aux read of the copy-back, copies the
active register into the shadow register on copy_write, and zeroes both
registers on clear_write and on rst. These two owners and the sigma table
register their bus decode and tbl_lock before the controller because the table
bus crosses the die, and the first-bin and sigma owners register tbl_clear as
well. Their controller therefore sees a request one cycle after cfg_req,
with the lock of the cfg_req cycle, and their answers come one cycle later
than the rules below give. A first-bin write accepted there lands one cycle
after the lanes' own first-bin copy takes it.

The sigma RAM also feeds the head of the lane chain, which reads the sigma of
each beam from the active bank in the cycle of its first bin. The chain
raises aux_hold in the cycle before each such read (the cycle of a hop start
and the last bin of every beam but the last), so host reads and copy reads
take the port in the other cycles. Head reads are NB cycles apart, so a host
read waits at most one cycle for aux_hold and at most one more for a copy
write of its entry (rule 3 below). A sigma read is answered 5 to 7 cycles
after cfg_req, and a sigma write 4 cycles after it.

The R table holds six sums per bank in every lane, in registers. Its
controller sits at the head of the chain with the entry index 8k + s for lane
k and sector s. The R writes of the delay stage are its host writes, and an
s above 5 counts as out of range. Its tbl_lock input is tied low, because
tbl_lock is high for the whole R computation (section 5.2), and its bus
answer is not connected. The chain passes the accepted write (host_accept,
write_index and the sum), copy_write with copy_index, clear_write with
clear_index and the shadow bank down the lanes, one register per lane. Lane k
applies them one cycle after they reach it, as follows.

================ ======================================================
Event            Lane k
================ ======================================================
Accepted write   Writes the sum into shadow entry s if write_index is
                 8k + s
copy_write       Copies active entry copy_index into shadow entry
                 copy_index
clear_write      Zeroes register clear_index, which holds bank b, sector
                 s at 8b + s
================ ======================================================

No swap, copy-back or clear falls within an R computation, so the controller
never rejects an R write in operation.

The parameters are listed in the following table.

============= ===== ===== ===== ===== ===== ===== ===== ====================================
Parameter     Gain  Delay Shade Bin   Shift Sigma R     Meaning
============= ===== ===== ===== ===== ===== ===== ===== ====================================
INDEX_W       5     5     7     1     1     7     7     Width of an entry index
COPY_WORDS    32    24    90    1     1     96    6     Entries copied after a swap
CLEAR_W       6     6     8     1     1     8     4     Width of a clear address
CLEAR_WORDS   64    48    256   1     1     256   16    Memory words cleared, both banks
DATA_W        18    8     18    6     4     24    12    Width of an entry
DATA_SIGNED   1     0     1     0     0     1     0     Sign-extend read data to 32 bits
READ_LATENCY  2     6     3     1     1     3     2     Cycles from an issued host read to its data
COPY_LATENCY  1     2     2     1     1     2     1     Cycles from an aux copy read to its write
WRITE_LANDING 0     1     0     0     0     0     0     Copy and clear writes land a cycle late
============= ===== ===== ===== ===== ===== ===== ===== ====================================

The ports are listed in the following table. Every output whose name ends in
_next carries the value that the output of the same name takes at the next
clock edge, reset included, so that an owner can load its own register copies
without adding a cycle.

================ ====== ===========================================================
Port             Dir    Function
================ ====== ===========================================================
host_read        in     Table read request decoded from the bus in this cycle
host_write       in     Table write request decoded from the bus in this cycle
host_index       in     Entry of the request (INDEX_W)
host_bad         in     Write data out of range, with host_write
read_data        in     Aux read data of a host read (DATA_W)
cfg_ack          out    Bus answer, with cfg_rdata (32) and cfg_status (2)
tbl_lock         in     Table lock from the table controller
tbl_clear        in     Clear pulse from the table controller
swap_busy        out    Swap-busy level to the table controller
swap             in     Bank swap in this cycle
swap_next        in     Value of swap in the next cycle (for host_accept_next only)
copy_start       in     Start of the copy-back
aux_hold         in     The owner takes the aux port in the next cycle
idle_index       in     Aux index while neither a host read nor a copy uses the port
active_bank      out    Active bank, the shadow bank is its complement
active_next      out    Next active bank
copy_active      out    Copy-back running
aux_copy         out    Aux read of the copy-back in this cycle
aux_bank         out    Bank of the aux read
aux_index        out    Entry of the aux read (INDEX_W)
copy_write       out    Copy-back write to the shadow bank in this cycle
copy_index       out    Entry of the copy-back write (INDEX_W)
clear_write      out    Clear write in this cycle
clear_index      out    Memory word of the clear write (CLEAR_W)
host_accept      out    Host write to the shadow bank in this cycle
write_index      out    Entry of the host write (INDEX_W)
================ ====== ===========================================================

The outputs aux_copy_next, aux_bank_next, aux_index_next, clear_write_next,
clear_index_next and host_accept_next follow the _next rule above. All
control registers reset to zero synchronously with rst. The cycle rules are
given below, with the request in cycle t.

1. Bank select. active_bank toggles at the edge that ends a cycle with swap
   high. The shadow bank is the other bank.
2. Write. host_write in cycle t registers host_index as write_index. In cycle
   t + 1 the write is rejected if tbl_lock was high in cycle t, or if
   swap_busy or swap is high in cycle t + 1. Otherwise, unless host_bad was
   high in cycle t, host_accept is high in cycle t + 1 and the owner writes the
   entry into the shadow bank. cfg_ack is high in cycle t + 3 with rdata zero
   and status 1 when rejected, 3 when out of range, and 0 otherwise.
3. Read. host_read in cycle t is issued in the first cycle i at or after t
   with aux_hold low and no copy write of the requested entry in cycle i + 1,
   and host_index is kept until then. The issued read drives aux_bank to the
   shadow bank and aux_index to the entry in cycle i + 1. read_data is taken
   in cycle i + READ_LATENCY and answered in cycle i + READ_LATENCY + 1 with
   status 0. A host read has priority over the copy-back, but it never shares
   its aux cycle with the copy write of its own entry, because the sigma and
   shading block RAMs give no defined read data then. Such a read is held one
   cycle and returns the copied entry. With WRITE_LANDING (the delay table)
   the copy write reaches the memory a cycle after copy_write, so the hold
   falls a cycle early there. The delay table is LUT RAM, which returns the
   word from before a write in the cycle of that write, so a delay read
   issued during the copy-back returns either the shadow entry from before
   the copy or the copied entry, and of reads of one entry issued in
   successive cycles, the answer changes once, from the first to the
   second. The copy-back writes an entry once after every copy_start,
   so i is at most t + 1 for an owner without aux_hold, and at most t + 2 for
   the sigma owner. A clear write may still meet a read of its word, which
   then returns zero or the value from before the clear (section 5.4). The
   host keeps one request outstanding, so a second host_read never meets a
   read that waits.
4. Copy-back. copy_start in cycle s sets copy_active from cycle s + 1 with
   entry 0. In every cycle c with copy_active high, no host read issued,
   aux_hold low and no clear, the current entry is issued: aux_copy is high in
   cycle c + 1 with aux_bank the active bank and aux_index the entry, and
   copy_write is high in cycle c + 1 + COPY_LATENCY with copy_index the entry.
   copy_active falls after entry COPY_WORDS - 1 is issued. An issued host read
   or aux_hold in cycle c holds the entry for a cycle, and a copy_start during
   a copy-back restarts it at entry 0. The last copy write falls
   COPY_WORDS + 1 + COPY_LATENCY cycles after copy_start, plus one for every
   held cycle.
5. Clear. tbl_clear in cycle t raises clear_write in cycles t + 1 to
   t + CLEAR_WORDS with clear_index 0 to CLEAR_WORDS - 1, and a second
   tbl_clear restarts it. tbl_clear or a running clear stops a copy-back,
   which is not resumed.
6. Busy. swap_busy is high while copy_active, aux_copy, a copy write in
   flight up to copy_write, or clear_write is high, and with WRITE_LANDING for
   one more cycle after each copy or clear write.
   A write requested in the cycle before a reset is written in the reset
   cycle and never answered, so the host sees status 2. The clear that
   follows every processing reset then zeroes the entry.
7. Idle. With no host read issued and no copy-back, aux_bank is the shadow
   bank and aux_index is idle_index. The delay stage computes R through this
   path.
8. Hold. aux_hold high in cycle c reserves the aux port of cycle c + 1 for the
   owner. The aux outputs of that cycle carry no read, and aux_copy is low.

6 Line Datagram
===============

Each hop leaves as one UDP datagram (IPv4, UDP checksum 0) to the line
destination set in the registers. Fields are big-endian, as the following table
shows.

======= ====== ==============================================================
Offset  Bytes  Field
======= ====== ==============================================================
0       2      Magic 0x4C4E
2       1      Format version 1
3       1      Kept bins NB
4       4      Hop number h
8       4      Ping number
12      2      Range cell h - P
14      2      Table identity
16      2      Flags
18      1      First kept bin b0
19      1      Complex beam count c (0 to 4)
20      4      Complex beam selection, one byte each, 0xFF when unused
24      384    96 beam powers, 32 bits each, beam 0 first
408     8 c NB Complex bins: for each selected beam, for j = 0 to NB - 1,
               B_re then B_im sign-extended to 32 bits
======= ====== ==============================================================

The payload is 408 + 8 c NB bytes, and the complex bins of the i-th selected
beam (i = 0 to c - 1) start at offset 408 + 8 NB i. A frame adds 42 bytes of
Ethernet, IPv4 and UDP headers and the 4-byte FCS. The sizes at 22 bins are
given in the following table.

==== ======== ===================== ========================
c    Payload  Frame with FCS        Complex bins of beam i at
==== ======== ===================== ========================
0    408      454
1    584      630                   408
2    760      806                   408, 584
3    936      982                   408, 584, 760
4    1112     1158                  408, 584, 760, 936
==== ======== ===================== ========================

With four complex beams the last word starts at offset 1108. At 20 bins the
payload with four complex beams is 1048 bytes and its frame 1094 bytes. Every
payload lies within the 1472 bytes that the packet engine accepts for a line.

The flags are listed in the following table.

===== =================================================================
Bit   Meaning
===== =================================================================
0-3   Board 0 to 3 blank: a blanked sample in element blocks h - 5 to h
4-7   Board 0 to 3 CRC error in element blocks h - 5 to h
8     Table transition (h = P to P + 4 after a swap)
9     Tables invalid
10    Power saturation
11    Corner-turn FIFO overflow during this hop
12    Ping start (h = P)
13-15 Zero
===== =================================================================

Element block j is element samples 64j to 64j + 63. Bits 31:24 of the complex
beam selection register are the byte at offset 20. Complex bins follow in byte
order, skipping 0xFF, and c counts the bytes other than 0xFF. The frame of hop h uses
element samples from 64(h - 1) - 254 to 64h + 63, which lie in blocks h - 5 to
h. The complex beam selection is a register that is sampled once per line, at
the line's first beam.

7 Ethernet and Registers
========================

7.1 Packets
-----------

The packet engine runs in clk_proc behind two asynchronous packet FIFOs. It
answers ARP requests for its own address and ICMP echo requests of up to 1472
bytes of payload, executes register requests on its register port and sends
line datagrams. Line datagrams have priority over replies at frame boundaries.
The transmit FIFO holds whole frames and starts a frame only when it is
complete, so the 125 MHz side never underruns.

The receive MAC takes gigabit frames only. A frame is dropped and counted when
its FCS is wrong, when it carries RX_ER, when it is shorter than 64 or longer
than 1518 bytes with FCS, when its destination is another unicast address, or
when the receive FIFO cannot take it. Group addresses are passed on. A frame
that starts before an idle cycle has been seen after reset, or after traffic is
enabled, is ignored and not counted. Idle cycles during a receive reset count,
so a frame whose preamble starts in the first cycle after release is taken. The engine accepts IPv4 without options or
fragments, addressed to the head, with a correct header checksum. It hands UDP
datagrams to the register port with 1 to 1024 payload bytes and a correct or
zero checksum to the register engine, and ignores everything else. Frames sent
carry TTL 64, DF set and an identification that increments with every IPv4
frame that the packet engine builds, frames discarded while traffic is disabled
included. Replies carry a UDP checksum, and lines carry checksum 0. The
transmit MAC pads to 60 bytes and leaves at least 12 idle bytes. While
traffic is disabled, transmitted frames are discarded.

7.2 Register Request Protocol
-----------------------------

A register request is one UDP datagram to the register port, UDP port 6000.
Fields are big-endian.

======= ====== ============================================================
Offset  Bytes  Field
======= ====== ============================================================
0       2      Magic 0x5245
2       1      Flags, bit 0 open session
3       1      Operation count N (0 to 72)
4       2      Session
6       2      Sequence number
8       8 N    Operations: code (1 read, 2 write), reserved byte,
               address (16 bits), data (32 bits)
======= ====== ============================================================

The reply has the same layout with magic 0x5250, byte 2 the request status,
the head's session, the request's sequence number, and each operation with its
reserved byte replaced by the operation status and, for a read, the data read.

The head keeps the current session, the last executed sequence number, a valid
bit and the last reply. A request is handled as follows.

1. An open-session request must carry no operations. It is accepted at any time.
   The head draws a new session number different from the current one from a
   free-running counter, stores the request's sequence number as the last
   executed one, sets the valid bit and replies with the new session.
2. Any other request whose session differs from the current one, or that
   arrives while the valid bit is clear, gets status 2 (no session) and is not
   executed.
3. A request whose sequence number equals the last executed one gets the
   stored reply again and is not executed again.
4. A request whose sequence number is newer than the last one, that is
   0 < (seq - last) mod 2^16 < 2^15, is executed, its reply is stored and sent,
   and its number becomes the last.
5. Any other request gets status 1 (stale) and is not executed.

A host that restarts opens a new session, so its numbering restarts without
colliding with the old one. A delayed copy of an open request only moves the
head to a fresh session, which makes the host's later requests fail with status
2 instead of executing twice. Operation status is 0 (done), 1 (busy, rejected
while commit-busy or clearing), 2 (no such address) or 3 (bad value). The
request status is 0 when every operation is done and 4 otherwise. A processing
reset clears the valid bit but changes neither the session, nor the
free-running counter from which sessions are drawn, nor the stored reply. The
head reads a request completely and checks its magic, operation count and length
before it executes any operation, so a request cut short by a reset executes
nothing. A request that is not executed is answered with an
operation count of 0. An operation code other than 1 or 2 gets operation status
3. An operation whose status is not 0 returns its data field as sent. A request with a bad magic, more than 72 operations or a length that
disagrees with N, and an open-session request that carries operations, are
dropped without a reply.

A host keeps one request outstanding and retransmits it unchanged until a reply
carries its sequence number. Status 1 never answers the outstanding request of
such a host. Status 2 leaves the outcome of the outstanding request unknown,
and the host then opens a new session. A host draws the sequence number of an
open-session request at random, accepts only the open reply that carries that
number, and numbers its first request one higher, because a request that reuses
the open's number gets the stored open reply and is not executed. A host keeps
every number it sends within 2^15 - 1 of the oldest copy of its requests that
can still be in flight. A new session can equal one still carried by a delayed
request with a probability of about 2^-16 per open, and the protocol does not
guard against that.

7.3 Register Map
----------------

The register map is given in the Ports and Registers document, section 2.

7.4 PHY Management
------------------

The PHY is held in reset for 10 ms after a processing reset and after every
PHY reset request. 50 ms later the management sequencer writes the PHY's RGMII
clock delay settings by MDIO (clause 22, MDC 2.5 MHz, MDIO driven after the
falling edge and sampled at the rising edge) and reads them back. Traffic is
enabled and init done set only after the readback matches. Otherwise init
failed is set and the sequence retries every 100 ms. After success the settings
are reread every 100 ms, which covers a PHY that resets itself. On a mismatch
traffic is disabled and the sequence runs again from its first step, with a
fresh read-modify-write and check, and traffic is re-enabled once the settings
read back correctly. A host command may run between the failed check and that
read. Host MDIO commands wait, and the sequencer goes first. The register
addresses and values are build parameters (section 11 gives the assumed
defaults).

7.5 Flash Engine and Field Update
---------------------------------

The requirements do not name the flash part. The design assumes a 128-Mbit
SPI NOR flash with 256-byte pages, 4 KB sectors, 64 KB blocks and the usual
single-bit commands: read (03h), page program (02h), sector erase (20h),
block erase (D8h), read status (05h), write enable (06h) and JEDEC identity
(9Fh). Its times, given in the following table, are assumed wherever they are
used.

====================== ============= =============
Operation              Typical       Maximum
====================== ============= =============
Page program           0.7 ms        3 ms
4 KB sector erase      45 ms         400 ms
64 KB block erase      150 ms        2 s
====================== ============= =============

The ECP5 loads its configuration from address 0 at power-up. A jump table at
the end of the flash names the golden image, which the device loads when the
primary image fails its CRC. The flash map and the settings block are given
in the Ports and Registers document, section 9. The factory writes the whole
flash over JTAG from one file that ``make flash-image`` assembles with
ecpmulti from the routed release image, primary and golden, and an empty
settings region.

The flash engine in clk_proc owns the SPI master, whose clock reaches the
CCLK ball through USRMCLK. It takes one command at a time from the registers
(Ports and Registers, section 5.8), issues write enable and the status polls
itself, and refuses every erase or program outside the writable regions.
Because a processing reset does not stop an erase or program that is already
running in the flash, the engine polls write-in-progress before every command
and before the settings load. The time-outs of the polls are twice the
assumed maximum times. A register request carries the 64 page-buffer writes,
the address and the program command together, which is why a request holds
up to 72 operations (584 bytes). Buffer writes are refused while the engine
is busy, and a program is refused unless all 64 words were written since the
last accepted program, so a request that meets a busy engine fails as a whole
and is sent again under a new number.

The top-level testbench divides every flash time of its flash model and every
engine time-out by 1000 (parameter TIME_DIVIDE of the engine), so that a
block erase takes 150 us. The shift times are not scaled.

An update of the primary image writes the release image of about 1.5 MB
(1,505,371 bytes in release 2.0, 5,881 pages) as follows: 23 block erases,
then one request per page, then a CRC of the image compared with the host's
own. The following table gives its time at the assumed typical flash figures,
with the engine's shift times of Ports and Registers, section 5.8.

============================== ================================ =============
Step                           Count and time                   Total
============================== ================================ =============
Block erase                    23 x 150 ms                      3.45 s
Engine time per page           5,881 x 169.8 us                 1.00 s
Page program in the flash      5,881 x 0.7 ms                   4.12 s
Host round trip per page       5,881 x 0.5 ms, assumed          2.94 s
CRC of the image               1,505,375 bytes x 0.64 us        0.96 s
Total                                                           12.5 s
============================== ================================ =============

The engine time per page is measured in the top-level testbench: 16,984
cycles from the accepted program to the end of busy, less the scaled program
time of the flash model, of which the 260-byte shift takes 16,644 cycles.
Against the target of 60 s this leaves a margin of about 4.8 times. At the
assumed maximum figures (2 s per block and 3 ms per page) the update takes
about 68 s, over the target, so the target holds only on the typical figures
the plan names. Line output goes on during an update.

7.6 Build Identity
------------------

The build identity is the first 32 bits of the source commit of the image.
It stays out of synthesis, because a constant that changes with every commit
would change the netlist and move the placement. The identity register reads
one block RAM (1024 words of 18 bits) that synthesis fills with a fixed
placeholder: words 0 to 2 hold zero and words 3 to 1023 a fixed pseudo-random
pattern that makes the RAM unique in the bitstream. After routing the flow
writes the identity into words 0 (bits 31:16) and 1 (bits 15:0) with
ecpbram and sets it as the USERCODE with ecppack, so a register and JTAG give
the same value. The golden image is the same routed design with bit 0 of word
2 set, so one closure covers both images and the host can tell when the
device has fallen back to the golden image.

8 Resets
========

Every clock domain has its own reset, asserted asynchronously and released
synchronously. A link reset touches only its receiver and the write side of its
alignment buffer. An Ethernet receive or transmit reset resets both pointers of
its packet FIFO, and the other side of the FIFO drops to a packet boundary, so
no stale packet is replayed. Queued packets of a reset FIFO are lost. A
transmit frame cut by a transmit reset is truncated and fails its FCS. The
receive counts are cleared only by a receive reset. A processing reset restarts the whole chain and
clears the tables (section 5.4). No port accepts a transfer while the logic
behind it is in reset.

9 Rates and Latency
===================

9.1 Rates
---------

The following table derives every rate from the processing clock.

======================= ========= ========= ==========================================
Quantity                Per hop   Per cycle Load
======================= ========= ========= ==========================================
Element samples         8192      3.2       80 % of 4 multipliers
Delay RAM reads         49,152    19.2      24 of 40 cycles per bank port
FFT points              5760      2.25      75 % of 3 units
Shaded bins             1980      0.77      77 % of 1 path, 132 per 128 cycles (103 %)
                                            in bursts (section 4.6)
Complex products        31,680    12.375    82.5 % of 15 lanes
Line frame              1158 B              368 Mb/s of 1 Gb/s
======================= ========= ========= ==========================================

At 20 bins the shaded bins are 1800 per hop (70 %, and 120 per 128 cycles in
bursts), the complex products 28,800 (75 %) and the line frame 1094 bytes
(348 Mb/s). The line rate counts the frame with its FCS, the 8-byte preamble
and the 12-byte minimum gap, 1178 (1114) bytes every 25.6 us.

9.2 Latency
-----------

A line must leave within 500 us of the last sample of its hop. The following
table gives the path from the conversion of sample 64h + 63 until the line of
hop h has left, which is what the top-level testbench measures.

============================================ ================ ===============
Stage                                        22 bins          20 bins
============================================ ================ ===============
Alignment (L = 16 samples)                   6.4 us           6.4 us
Gain and delay-and-sum, one sample period    0.4 us           0.4 us
15 transforms in series per unit, with       about 23 us      about 23 us
separation and corner turn
Lanes, 6 x 16 x NB cycles                    21.1 us          19.2 us
Detection and line assembly                  under 1 us       under 1 us
Line write and transmission behind an ICMP   36.8 us          36.3 us
echo reply
Total                                        about 89 us      about 86 us
============================================ ================ ===============

The packet engine writes a frame into the transmit FIFO at one byte per cycle,
and the FIFO starts a frame on the wire only when it is complete. The largest
frame that can be ahead of a line is an ICMP echo reply of 1514 bytes without
FCS (1472 bytes of echo payload). In the worst case its write begins one cycle
before the line is ready, because line priority acts only at frame
boundaries. The line then waits 15.14 us for that write. The reply takes
12.21 us on the wire (preamble, frame and FCS, 1526 bytes) and 0.10 us of gap,
so the line, written meanwhile in 11.54 us (1154 bytes), starts at 27.44 us.
It takes 9.33 us on the wire (1166 bytes with preamble and FCS) and has left
36.8 us after it was ready. At 20 bins the line takes 8.82 us (1102 bytes),
which gives 36.3 us. With no reply ahead, the write and transmission of the
line take 20.9 us (19.7 us).

Measured from the newest sample that the line contains, rather than from
sample 64h + 63, the smallest coarse delay of the table is added, at most
254 samples (101.6 us). The worst case is then about 190 us (188 us) against
the limit of 500 us.

10 Unit Interfaces
==================

Every unit interface is in clk_proc, single-cycle strobes, with no back-pressure
unless a ready signal is listed. Sample indices are the 32-bit processing
sample n and hop numbers the 32-bit h.

10.1 Element Streams
--------------------

The alignment reader and the gain stage each deliver one element of every board
per cycle, for 32 consecutive cycles per sample period, as the following table
shows (prefix ``align_`` or ``gain_``).

=========== ========== ============================================================
Signal      Width      Meaning
=========== ========== ============================================================
valid       1          Element of each board this cycle
first       1          Element 0 of the sample
elem        5          Element within the board (global element 32b + elem)
sample      32         Sample index n
data        4 x 12/16  Board b in bits [b]; 12 bits from the reader, 16 from gain
blank       4          Board b sample blanked (reader only)
crc         4          Board b frame had a bad CRC (reader only)
token       1          With first of sample n_P when a swap token is latched
=========== ========== ============================================================

10.2 Subarray Sums
------------------

The delay stage gives the 15 subarray sums of one sector per strobe, six strobes
per sample period at least 4 cycles apart, sectors in order 0 to 5 (prefix
``dsum_``): valid, sector (3), sample (32), data (15 x 18, subarray k in bits [k]),
token (with sector 0 of sample n_P).

10.3 Separated Bins
-------------------

Each FFT unit writes into its corner-turn FIFO (prefix ``bin_``): valid, k (4),
sector (3, absolute), j (5), re (18), im (18), hop (32), last (with the unit's last
value of the hop), token (with every value of hop P). A full FIFO sets the
overflow flag of the hop instead of stalling the unit.

10.4 Lane Buffers and Beam Stream
---------------------------------

The corner turn writes lane buffers (prefix ``ct_``): wr_en, wr_k (4), wr_addr (9,
{hop parity, s * NB + j}), wr_data (36, re in the upper 18 bits). When the last
value of a hop is written it pulses ct_hop_ready with ct_hop (32), ct_hop_token
and ct_hop_overflow. The last lane delivers the beam stream (prefix ``beam_``):
valid, index (7), j (5), re (24), im (24), first (with beam 0, j = 0 of the
hop), last (with beam 95, j = NB - 1), hop (32), token and overflow (with every
value of the hop), and b0 (6, the lanes' first kept bin of the hop). The chain
reads buffer half ct_hop[0]. Hops start at least 96 NB + 46 cycles apart
(section 4.7), and one further ct_hop_ready is held while a hop runs.

10.5 Hop Descriptors and Line Payload
-------------------------------------

The ping sequencer pushes one hop descriptor per hop into line assembly when
element block h is complete, hop 0 after a reset included, which line assembly
drops because no line of hop 0 is formed. A descriptor holds hop (32), ping
(32), range (16), table identity (16) and flags (16, bits 0 to 9 and 12 of section 6). Line assembly adds bits 10 and
11 and streams the payload of section 6 to the packet engine (prefix ``line_``):
valid, data (8), last, length (16), with ready from the packet engine. length
is 408 + 8 c NB, valid with the first byte of a line until that byte is
accepted. Line assembly never holds up the beam lanes. It matches descriptors to
lines by hop number and discards older descriptors. It keeps one line being
handed over and one finished line waiting, and when another line finishes while
one is waiting, the waiting line is dropped. A line with no descriptor is also
dropped. Each dropped line increments dropped_lines (16 bits, wraps, cleared by
a processing reset). The packet engine consumes and drops a line that arrives
while line output is disabled or whose length is out of range.

The packet engine hands a register request to the register engine (prefix
``req_``): valid, data (8), last, with ready, and the requester's mac (48), ip (32)
and port (16), valid from a request's first byte until the next one's. The
register engine answers each request with exactly one reply (prefix ``rep_``):
valid, data (8), last, with ready, of 1 to 1023 bytes, begun after req_last is
accepted. A reply not begun within 100,000 cycles is abandoned.

10.6 Table Bus
--------------

The register engine reaches every table owner over one bus (prefix ``cfg_``): req
(1 cycle), we, addr (16), wdata (32). The engine sets we and addr at least 16
cycles and wdata at least one cycle before req, and holds all three until the
answer or the time-out, so an owner can decode the address in the cycles
before req. The selected owner answers within 16
cycles with one cycle of ack, rdata (32) and status (2, as the operation status
of section 7.2). An access that no owner acknowledges within 18 cycles gets
status 2. Owners drive zero when not selected, so the answers are ORed. FFT unit 0
answers 0x3200. The beam lanes never answer it and keep their own first-bin
copy from every write to 0x3200 that is accepted (tbl_lock low in the cfg_req
cycle, 1 to 64 - NB). A write in the cycle of a swap or the cycle before it is
rejected, although the swap-busy level of an owner on the shared table
controller rises only in the cycle after its swap (rule 2 of section 5.5).
The lanes leave swap and swap-busy out of their rule. The two rules still agree
because tbl_lock is high from an accepted commit until every owner's copy-back
is done, and for the whole clear, so no swap, copy-back or clear falls within a
cycle of a write with tbl_lock low. A
write answered with status 0 has taken effect. Unit resets are active high and
synchronous to clk_proc.
Owners answer writes with status 1 when tbl_lock is high in the cycle of
cfg_req, and while their own swap-busy is high. An accepted write keeps the low
bits of wdata that the entry holds. A delay write with wdata of 255 or more,
taken as an unsigned 32-bit value, gets status 3 and is not written. Hop numbers are h = n[31:6], so they wrap with n every 2^32 samples (28.6
minutes).

10.7 Commit Signals
-------------------

The table controller pulses r_start to the delay stage, which writes each R
sum to the lanes (r_wr_en, r_wr_k (4), r_wr_s (3), r_wr_data (12)) and pulses
r_done after the last. The order of the R writes is free. The token enters on align_token and travels in the
streams above. Each table owner raises its swap-busy level from its swap until
its copy-back is done, and during a clear. Line assembly pulses line_token_done
when the line of hop P has been handed to the packet engine or has been
dropped. tbl_clear starts
the clear of every table and is pulsed in the first cycle after a processing
reset ends. The ping sequencer pulses token_take to the table controller in the
cycle in which it drives ping_token. Consecutive subarray-sum strobes, including
sector 5 of one sample and sector 0 of the next, are at least 4 cycles apart.
ct_hop_ready is pulsed in the cycle after the last lane write of the hop, and a
write of the next hop may fall in that cycle.

11 PHY Assumptions
==================

The PHY part is not named in the requirements, so the management sequencer
uses the assumed values in the following table. Each is a build parameter of
the sequencer and must be confirmed against the PHY's datasheet.

=========================== ============================ ==============================
Item                        Assumed value                Parameter
=========================== ============================ ==============================
MDIO address                0                            PHY_ADDR
Delay register              20 (0x14)                    STEPS
RX clock delay              bit 7                        STEPS (mask 0x0082)
TX clock delay              bit 1                        STEPS (mask 0x0082)
Other bits                  kept (read-modify-write)
Delays take effect          at once, no software reset
Reset low, wait, recheck    10, 50 and 100 ms            RESET_CYCLES, SETTLE_CYCLES,
                                                         CHECK_CYCLES
MDC                         2.5 MHz                      MDC_HALF
=========================== ============================ ==============================

Steps can be plain writes, masked sets or masked checks, so a paged PHY needs
only more steps.
