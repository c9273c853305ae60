=============================================
anhydrite-fls Beamformer: I/O Timing Budgets
=============================================

1 Design
========

Every external interface of the image is budgeted here at the FPGA balls and
at the far-end device. The front-end link and the RGMII receive side are
the two interfaces near the limit of the I/O cells. The link is
source-synchronous at 400 Mb/s and is centred
per lane by a DELAYF tap scan, so its budget is a window that the scan must
find rather than a fixed setup and hold. RGMII runs at 125 MHz DDR with the
clock delays inside the PHY. MDIO, the flash and the board reference are slow
and carry wide margins. Trigger, ping sync and reset are asynchronous.

Each figure is marked with its source, as the following table shows.

========== ==================================================================
Mark       Meaning
========== ==================================================================
Device     Lattice ECP5 documents, cited by title and section
Standard   Interface standard (IEEE 802.3 clause 22, RGMII version 2.0)
Design     Value set by the RTL or the specification
Run        Routed figure of a named place-and-route run
ASSUMED    Figure of a part or board that is not named, or a device figure
           that was not found. It must be confirmed before sign-off
========== ==================================================================

nextpnr does not time pads against their clock, and it reports the ECLK
spines and the primary clock tree with zero delay (I/O shell run record,
"Not checked"). No budget below is therefore closed by a tool, and no
interface has been measured on a board.

2 Front-End Link Data
=====================

2.1 Eye Budget
--------------

Each board forwards a 200 MHz clock edge-aligned with its four 400 Mb/s lanes
(design specification, section 3.1). The clock drives ECLKSYNCB and the
IDDRX2F cells of the board's bank, and every lane passes its own DELAYF. The
following table gives the eye at the IDDRX2F data input and the run of
passing taps that remains once the capture window is taken out.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
Unit interval                         2500 ps    Design, 400 Mb/s
Data jitter against the forwarded     -200 ps    ASSUMED, board serializer, peak to peak
clock
Duty-cycle distortion of the          -125 ps    ASSUMED, 2.5 % of the 5 ns edge clock
forwarded clock                                  period, seen by falling-edge bits
Intersymbol interference of cable     -150 ps    ASSUMED
and connectors
Eye at the IDDRX2F input              2025 ps
Capture window of IDDRX2F             -640 ps    Device, 0.32 ns setup and 0.32 ns hold
                                                 (note 1)
Passing run, P                        1385 ps    55 taps at the assumed step
===================================== ========== =========================================

Note 1. The figure is the GDDRX2_RX.ECLK.Centered example at 400 MHz in the
ECP5 and ECP5-5G High-Speed I/O Interface technical note, section Receive
Centered Interface. The note refers to the External Switching
Characteristics section of the ECP5 and ECP5-5G family data sheet for
current values, and that table was not retrieved. The capture window does not
depend on the bit rate, so the 800 Mb/s example is used at 400 Mb/s.

2.2 Tap Scan
------------

The link manager scans taps 0 to 127 on all four lanes in parallel. A tap
passes when the lane delivers 30 good frames and no bad one in 32 frame
periods (5120 bits), and each lane is then set to the middle of its longest
passing run. Static skew between a lane and the clock, on the board, in the
cable or inside the device, is absorbed by the scan, because the scan range
exceeds one unit interval. The following table gives the scan figures.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
DELAYF tap step                       25 ps      ASSUMED (note 2)
Scan range, R                         3200 ps    Design, 128 taps
Scan range beyond one unit interval   700 ps     R minus 2500 ps
Shortest longest run in the scan      1042 ps    (P + 700 ps) / 2, note 3
Margin of the chosen tap, each side   521 ps     Half the run
Drift after the scan, each side       -150 ps    ASSUMED, temperature and voltage
Half a tap of centring error          -13 ps
Remaining margin, each side           358 ps
===================================== ========== =========================================

Note 2. No tap step was found in the Lattice documents that the reference
search returned. 25 ps is the step of the project's own DELAYF model (sim/ecp5).
With a step below 19.5 ps the scan covers less than one unit interval, and the
longest run can shrink to less than P.

Note 3. The scan always contains a whole passing run when the run fits into
the 700 ps beyond one unit interval. A longer run can be cut by both ends of
the scan, and the longer of its two parts is then at least (P + 700 ps) / 2.
The middle of a cut part is still that far from the cut end of the eye, so
half the part is a margin on both sides.

A tap is judged on 5120 bits, so the run that the scan finds is bounded by an
error ratio of about 2 x 10^-4, not by the tails of the jitter. The assumed
jitter and interference figures are taken as bounds at a much lower error
ratio, so the scanned run is at least as wide as P. A lane that drifts out of
its eye after the scan shows bad frames, is declared lost and relocks (design
specification, section 3.5). Relock takes 1.75 to 1.85 ms in the link
testbench (test-link-tb).

2.3 Lane Skew and the Divided Clock
-----------------------------------

Whole bits of skew between lanes are taken by the comma alignment of each
lane, and whole characters by the per-lane sample counter in the alignment
buffer. A lane may deliver its sample up to 15 sample periods (6 us) after
conversion and still be read (design specification, section 3.4).

The IDDRX2F cells transfer their bits from ECLK to the divided clock inside
the cell. Board 3 takes its divided clock from a second ECLKSYNCB, and the
following table gives the routed wire delays that bound its offset.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
Pad to the IDDRX2F edge clock pin     0.35 ns    Run, I/O shell, seed 1, tree of 5c1a64d
Pad to the CLKDIVF input, board 2     0.35 ns    Same run
Pad to the CLKDIVF input, board 3     0.50 ns    Same run
Extra lag of the board 3 divided      0.15 ns    3 % of the 5 ns edge clock period
clock
Margin of the ECLK to SCLK transfer   unknown    ASSUMED sufficient, not found in the
inside IDDRX2F                                   device documents
===================================== ========== =========================================

The bound covers routed wires only. The ECLKSYNCB and CLKDIVF cell delays
are not reported, and both ECLKSYNCB cells of board 3 are assumed to have the
same insertion delay.

3 Sampling Reference and Sync
=============================

3.1 Sync Capture
----------------

The 10 MHz reference and the sync of every board leave from ODDRX1F cells
clocked by clk_proc, with equal data on both edges. Sync changes only at
reference falling edges, and the board captures it on a reference rising edge
(design specification, section 3.2). The setup and the hold at the board are
therefore each half a reference period less the skew between the two pairs,
as the following table shows.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
Half reference period                 50 ns      Design
Clock-to-pad difference of the two    -0.5 ns    ASSUMED, two PIO registers of one bank
pairs of one board                               on the primary clock
Cable and trace skew between the      -1.0 ns    ASSUMED
pairs
Board path, reference to the sync     -3.0 ns    ASSUMED
flip-flop
Board flip-flop setup (or hold)       -2.0 ns    ASSUMED
Setup margin, and hold margin         43.5 ns
===================================== ========== =========================================

Sync is high for 100 ns, so exactly one rising reference edge falls inside it
at every board.

3.2 Sampling Skew Between Boards
--------------------------------

Every board converts on the same reference edge, so the elements of different
boards differ in their sampling instant only by the skew of the reference
paths. The following table gives that skew.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
Clock-to-pad difference, left and     1.0 ns     ASSUMED, across the die on the primary
right banks                                      clock
Cable delay difference                2.0 ns     ASSUMED
Board path, reference to ADC clock    2.0 ns     ASSUMED
Sampling skew between boards          5.0 ns     1.25 % of the 400 ns sample period
===================================== ========== =========================================

The requirements set no limit on this skew. At bin 63 (1.23 MHz), the highest
bin that can be kept, 5 ns is 2.2 degrees of phase. The bit-exact model and
the testbenches assume zero skew.

4 RGMII Receive
===============

The PHY delays RXC inside itself (RGMII-ID), so the clock arrives centred in
the data. RXC enters on PCLKT1_0 and clocks the IDDRX1F cells of RXD and
RX_CTL over the primary clock network, rising-edge half in Q0 and
falling-edge half in Q1. The following table gives the budget of each edge at
the FPGA balls.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
RXC period                            8.0 ns     Standard, 7.2 to 8.8 ns
Duty cycle                            45 to 55 % Standard
Data setup to RXC at the receiver     1.0 ns     Standard, TsetupR with internal delay.
(TsetupR)                                        ASSUMED for the PHY, which is not named
Data hold after RXC at the receiver   1.0 ns     Same, TholdR
(TholdR)
IDDRX1F setup at the ball, clock      -0.6 ns    ASSUMED (note 4)
through PCLKT and the primary network
IDDRX1F hold at the ball              -0.6 ns    ASSUMED (note 4)
Setup margin                          0.4 ns
Hold margin                           0.4 ns
===================================== ========== =========================================

Note 4. The data sheet gives setup and hold of an SCLK-clocked X1 input
referred to the balls, with the clock tree included, but that table was not
retrieved. The clock insertion delay of the primary network moves the capture
point later, which costs hold. This is the least certain figure of the
interface. Where the device figure leaves too little hold, a DELAYG on the
data inputs is the usual remedy, and the pinout does not change.

The receive standard figures already include the board traces. The register
stage behind IDDRX1F is timed by nextpnr in the rgmii_rxc domain (127.55 MHz
against 125 MHz in run G, seed 1, tree of 3cc0c6b).

5 RGMII Transmit
================

TXD and TX_CTL leave from ODDRX1F cells on clk_eth_tx, rising-edge half from
D0. TXC leaves from an ODDRX1F with D0 = 1 and D1 = 0, so it is edge-aligned
with the data, and the PHY adds the clock delay. The MDIO sequencer sets that
delay (design specification, section 11). The PHY then needs only the
edge-aligned skew of the standard, as the following table shows.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
Data-to-clock skew allowed at the     +-500 ps   Standard, TskewT. ASSUMED that the PHY
PHY (TskewT)                                     meets RGMII version 2.0 with its TX
                                                 delay on
Clock-to-pad difference, TXC against  +-200 ps   ASSUMED (note 5)
TXD and TX_CTL
Primary clock skew over the six PIOs  +-100 ps   ASSUMED
of bank 1
Board trace mismatch                  +-50 ps    ASSUMED
Total skew                            +-350 ps
Margin, each side                     150 ps
===================================== ========== =========================================

Note 5. All six outputs are ODDRX1F cells with DRIVE=8 and SLEWRATE=FAST in
one bank. The technical note quotes +-0.16 ns for GDDRX2_TX.Aligned at 400 MHz
(section Transmit Aligned Interfaces). The X1 figure of the data sheet was
not retrieved.

TXC is CLKOS of the PLL divided by 4 from the 500 MHz VCO, so its duty cycle
is 50 % by construction and its period follows the 25 MHz oscillator
(ASSUMED +-50 ppm, inside the 7.2 to 8.8 ns of the standard).

6 MDIO
======

MDC runs at 2.5 MHz, 200 ns high and 200 ns low (MDC_HALF = 20 cycles of
clk_proc). The master changes MDIO in the clk_proc cycle of the falling MDC
edge. On a read it samples the line through four flip-flops (two in the I/O
shell and two in the master), so the value it takes at a rising MDC edge is
the pin 40 ns before that edge is launched. The following table gives the
budget against IEEE 802.3, clause 22.3.4.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
MDC period, high time, low time       400, 200,  Design. Standard minimum 400, 160 and
                                      200 ns     160 ns
MDIO setup at the PHY                 200 ns     Design, less the skew below
MDIO hold at the PHY                  200 ns     Design, less the skew below
MDC to MDIO skew, pads and board      +-5 ns     ASSUMED
Setup and hold required by the PHY    10 ns      Standard
Write margin, setup and hold          185 ns
PHY output delay after MDC rising     0 to       Standard
                                      300 ns
MDC clock-to-pad and board, round     10 ns      ASSUMED
trip
Sampling point before the launching   40 ns      Design
clk_proc edge
Read setup margin                     50 ns      400 - 300 - 40 - 10 ns
Read hold margin                      40 ns      Sampling point, PHY delay of 0 ns
===================================== ========== =========================================

7 SPI Flash
===========

SCK reaches the CCLK ball through USRMCLK and runs at 12.5 MHz, 40 ns high
and 40 ns low (SCK_HALF = 4). The master drives MOSI in the clk_proc cycle of
the falling SCK edge (mode 0), and drives the first bit together with the
falling chip select, 40 ns before the first rising edge. MISO passes a
two-flip-flop synchronizer and is taken at each falling SCK edge from the pin
20 ns after the rising edge was launched. The flash part is not named, so its
figures are assumed, as the following table shows.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
SCK period                            80 ns      Design
Flash clock limit for the read        50 MHz     ASSUMED
command 0x03
USRMCLK and CCLK path against MOSI    +-10 ns    ASSUMED, not found in the device
                                                 documents
MOSI setup at the flash               40 ns      Design, less the path above
Flash data setup, hold                2, 5 ns    ASSUMED
Write setup margin                    28 ns      40 - 10 - 2 ns
Write hold margin                     25 ns      40 - 10 - 5 ns
Chip select setup to the first SCK    40 ns      Design. Flash needs 5 ns, ASSUMED
Chip select high between commands     0.3 us     Design, one register operation at the
                                                 least. Flash needs 50 ns, ASSUMED
Flash output valid after SCK falling  8 ns       ASSUMED
Read setup margin                     29 ns      40 + 20 - 10 - 8 - 3 (board) - 10
                                                 (sampling) ns
Read hold margin                      20 ns      Sampling point, flash output hold 0 ns
===================================== ========== =========================================

8 Trigger, Ping Sync and Reset
==============================

The three remaining ports carry no clock relation to a far-end device. Their
figures are given in the following table.

===================================== ========== =========================================
Item                                  Value      Source
===================================== ========== =========================================
trigger_out high time                 400 ns     Design, 40 clk_proc cycles
trigger_out rising edge against the   10 ns      Design, one clk_proc cycle earlier
reference rising edge that starts a              (note 6)
conversion
trigger_out jitter                    PLL        clk_proc jitter. ASSUMED below 0.2 ns
ping_sync_in high time, low time      20 ns      ASSUMED requirement on the source, two
                                                 clk_proc periods each
ping_sync_in edge, cycles from the    4 or 5     Design, two flip-flops in the I/O shell,
one in which it arrives to the one in            two in the ping sequencer and a
which it is seen                                 combinational edge detector. 5 when the
                                                 first flip-flop misses the edge. 4 in the
                                                 run of note 6
ping_sync_in edge to ping start       up to one  Design, next hop boundary
                                      hop
reset_n low time                      100 ns     ASSUMED requirement on the board's
                                                 reset source
reset_n release to the end of the     5 cycles   Design, three synchronizer stages and
processing reset                                 two fan-out stages
===================================== ========== =========================================

Note 6. Both leave from PIO registers on clk_proc. The trigger register is set
in the first cycle of the sample period in which sample n_P is read, and the
reference passes one more register than the trigger, so the trigger rises one
clk_proc cycle before the reference edge that starts the conversion of
real-time sample n_P + L. An Icarus simulation of fls_top on the tree of
commit a444716, with the tables forced valid, gave 10 ns from the trigger to
the reference edge, a 400 ns trigger pulse and a ping sync edge seen at the
fourth clk_proc edge after it arrived. That testbench is not kept in the
repository, so no CI run checks these figures.

The ping start jitters by up to one hop (25.6 us) against the ping sync edge,
so the trigger, not the sync edge, is the time reference of a ping. Every
reset input of a domain is asserted asynchronously, so a low pulse shorter
than the assumed minimum can reset some flip-flops and not others.

9 Open Items
============

The following figures must be confirmed before sign-off.

* The IDDRX2F capture window, the IDDRX1F setup and hold referred to the
  balls, and the ODDRX1F output skew, from the ECP5 and ECP5-5G family data
  sheet, section External Switching Characteristics.
* The DELAYF tap step.
* The RGMII timing and the delay register of the PHY once it is named.
* The flash part's timing once it is named.
* Every board, cable and connector figure marked ASSUMED.
