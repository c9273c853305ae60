==========================================
anhydrite-fls Clock and Reset Plan
==========================================

1 Clocks
========

One PLL makes the processing and Ethernet transmit clocks from the 25 MHz
oscillator. The PHY supplies the receive clock, and every front-end board
forwards its own link clock. The clocks are listed in the following table.

============= ========= ======================== ============================= ===============
Clock         Frequency Source                   Pin or primitive              Net constrained
============= ========= ======================== ============================= ===============
clk_proc      100 MHz   EHXPLLL CLKOP            PLL X1/Y4/EHXPLL_UL, from A2  clk_proc
clk_eth_tx    125 MHz   EHXPLLL CLKOS            Same PLL                      clk_eth_tx
clk_eth_rx    125 MHz   PHY RXC                  D13 (PCLKT1_0)                rgmii_rxc
eclk_link0-3  200 MHz   Forwarded board clock    PCLKT of banks 7, 6, 2, 3,    fe_clk_p[b]
                                                 through ECLKSYNCB
clk_link0-3   100 MHz   CLKDIVF divide by 2      CLKDIVF of the board's side   clk_link0-3
============= ========= ======================== ============================= ===============

The PLL settings are given in the following table. The VCO runs at 500 MHz,
inside the 400 to 800 MHz range of the device.

============== ====== ==========================================
Parameter      Value  Result
============== ====== ==========================================
CLKI_DIV       1      25 MHz at the phase detector
CLKFB_DIV      4      Feedback from CLKOP (FEEDBK_PATH CLKOP)
CLKOP_DIV      5      clk_proc = 500 / 5 = 100 MHz
CLKOS_DIV      4      clk_eth_tx = 500 / 4 = 125 MHz
CLKOP_CPHASE   4      Zero phase (DIV - 1)
CLKOS_CPHASE   3      Zero phase (DIV - 1)
============== ====== ==========================================

Every clock is on the primary clock network except the edge clocks, which stay
on the bank's ECLK lines. The assignment of edge clock indices to the boards is
given in the pin and bank plan, section 2.2. nextpnr derives the PLL and
CLKDIVF outputs from the input FREQUENCY constraints, and the constraint file
repeats them by net name. The link clocks are frequency-locked to clk_proc
through the sampling reference, but their phase is unknown, so every link
domain is treated as asynchronous.

Board 3 is the exception among the link clocks. Its IDDRX2F cells run on ECLK0
of bank 3 while its CLKDIVF is fed by a second ECLKSYNCB on ECLK1, because
nextpnr cannot put one edge clock of that bank on ECLK1 for both. The tools do
not time the phase between the two edge clocks. From the routed delays of the
I/O shell, the CLKDIVF input of board 3 lags its IDDRX2F edge clock by 0.15 ns
more than on board 2, whose divider shares its edge clock. The bound covers
routed wires only and is derived in the pin and bank plan, section 2.2.

The I/O cells use the following clocks.

=================== ============ ====================================================
Pins                Clock        Cell
=================== ============ ====================================================
fe_ref_p, fe_sync_p clk_proc     ODDRX1F with D0 = D1, the output register of the PIO
trigger_out         clk_proc     ODDRX1F with D0 = D1
fe_lane_p           eclk_link,   DELAYF and IDDRX2F in the link receiver
                    clk_link
rgmii_rxd, rx_ctl   clk_eth_rx   IDDRX1F, Q0 rising edge, Q1 falling edge
rgmii_txd, tx_ctl   clk_eth_tx   ODDRX1F, D0 rising half, D1 falling half
rgmii_txc           clk_eth_tx   ODDRX1F with D0 = 1, D1 = 0
=================== ============ ====================================================

2 Resets
========

Every domain has its own reset, asserted asynchronously and released on its
own clock, after three flip-flops in the processing and Ethernet domains and
after two in a link domain. Each synchronizer powers up asserted, so a domain
stays in reset from configuration until its clock runs. The domain
resets are given in the following table.

============ ============ ================================== ======================================
Domain       Reset        Asserted by                        Scope
============ ============ ================================== ======================================
clk_proc     rst_proc     reset_n low, PLL not locked        Whole processing chain, timebase,
                                                             tables (cleared), read sides of the
                                                             alignment buffers, register engine
clk_eth_tx   rst_eth_tx   reset_n low, PLL not locked,       MAC transmit and the read side of the
                          eth_tx_reset_req (PHY control      transmit packet FIFO
                          bit 2)
clk_eth_rx   rst_eth_rx   reset_n low, eth_rx_reset_req      MAC receive and the write side of the
                          (PHY control bit 1)                receive packet FIFO
clk_link0-3  link reset   Link manager (clk_proc), per       That board's receiver and the write
                          board, on loss or forced relock    side of its alignment buffer
============ ============ ================================== ======================================

The receive clock stops while the PHY is held in reset, so rst_eth_rx is
released only once RXC runs. A link reset is released on clk_link by the
receiver's own synchronizer, which also waits for the link clock. The edge
clocks have no reset. The link manager stops them with ECLKSYNCB STOP and
resets CLKDIVF and IDDRX2F with io_rst during relock.

A reset on either side of a packet FIFO resets both of its pointers, and the
other side drops to a packet boundary. Each side leaves this joint reset after
a two-flop pipe on its own clock. No port accepts a transfer while the
logic behind it is in reset.

3 Crossings
===========

Every crossing is listed in the following table. Quasi-static signals change
only while the receiving logic ignores them. The routed delay bound is the
largest routed delay allowed between the last launching flip-flop and the
first synchronizer stage, and the routed column is filled from the place and
route report of the full design.

=== ========================= ============== ============== ================================ ========== =======
No  Signal                    From           To             Method                           Bound      Routed
=== ========================= ============== ============== ================================ ========== =======
1   Alignment buffer data     clk_link0-3    clk_proc       Dual-clock DP16KD. An entry is   10 ns      1.57 ns
    (4 boards)                                              read only after the synchronized
                                                            complete pointer shows it, and
                                                            its tag is checked
2   Complete pointer          clk_link0-3    clk_proc       Gray code, two flip-flops        10 ns      1.57 ns
3   Link status (frame good,  clk_link0-3    clk_proc       Toggles, two flip-flops          10 ns      1.57 ns
    bad, published)
4   Link clock watchdog       clk_link0-3    clk_proc       Toggle every 8 cycles, two       10 ns      1.57 ns
                                                            flip-flops
5   Link reset                clk_proc       clk_link0-3    Asynchronous assert, release     10 ns      3.09 ns
                                                            after two flip-flops
6   ECLKSYNCB STOP, DELAYF    clk_proc       eclk_link0-3   Quasi-static. STOP changes only  1.28 us    --
    LOADN, MOVE, DIRECTION                                  while the link is in reset.
                                                            LOADN and MOVE pulse in the tap
                                                            scan and the centring, after the
                                                            link reset is released, while
                                                            the receiver counts frames.
                                                            Every scan step, and the
                                                            centring as a whole, is followed
                                                            by a settle period of 128
                                                            clk_proc cycles, at whose end
                                                            the frame counts restart, so no
                                                            frame disturbed by a tap change
                                                            is counted. This settle period
                                                            makes the crossing safe.
                                                            DIRECTION stays 0
7   Receive packet FIFO       clk_eth_rx     clk_proc       Dual-clock RAM, committed        8 ns       4.38 ns
                                                            pointer as bundled data under a
                                                            toggle handshake
8   Transmit packet FIFO      clk_proc       clk_eth_tx     As row 7                         8 ns       4.37 ns
9   Packet FIFO resets        clk_proc,      clk_proc,      Asynchronous assert, each side   8 ns       4.38 ns
                              clk_eth_rx,    clk_eth_rx,    released after a two-flop pipe
                              clk_eth_tx     clk_eth_tx     on its own clock
10  eth_rx_reset_req,         clk_proc       clk_eth_rx,    One-cycle pulse from a register  8 ns       4.37 ns
    eth_tx_reset_req                         clk_eth_tx     engine flip-flop, asynchronous
                                                            assert, release after three
                                                            flip-flops
11  reset_n, PLL lock         Pad, PLL       clk_proc,      Asynchronous assert, release     --         --
                                             clk_eth_rx,    after three flip-flops.
                                             clk_eth_tx     rst_eth_rx takes reset_n alone,
                                                            and the link domains follow
                                                            through the link manager (row 5)
12  ping_sync_in              Pad            clk_proc       Two flip-flops in the I/O shell, --         --
                                                            two more in the ping sequencer
13  mdio, phy_int_n           Pad            clk_proc       Two flip-flops in the I/O shell, --         --
                                                            mdio two more in the MDIO
                                                            master, phy_int_n unused
14  eth_enable                clk_proc       clk_eth_rx,    Two flip-flops each              8 ns       4.37 ns
                                             clk_eth_tx
15  Head MAC address          clk_proc       clk_eth_rx     Quasi-static, two flip-flops,    8 ns       3.82 ns
                                                            taken when two samples agree
16  Frames received and       clk_eth_rx     clk_proc       16-bit Gray counters, two        8 ns       4.38 ns
    dropped                                                 flip-flops
17  flash_miso                Pad            clk_proc       Two flip-flops, sampled late in  --         --
                                                            the SCK high phase
18  io_rst (CLKDIVF and       clk_proc       eclk_link0-3,  Quasi-static. Asserted with      80 ns      --
    IDDRX2F reset)                           clk_link0-3    ECLKSYNCB STOP and released
                                                            eight clk_proc cycles before
                                                            STOP, so no edge clock runs at
                                                            the release
=== ========================= ============== ============== ================================ ========== =======

The bound of a crossing is the period of the faster of its two clocks. It
keeps the skew between the bits of a Gray pointer, and between bundled data and
its toggle, under one launching period. Rows 11 to 13 and 17 start at a pad and
need no bound. nextpnr does not constrain cross-domain paths, so the bounds are
checked from its cross-domain path report. flow/crossings.py holds the bound
of every row, and flow/pnr.sh runs it on every routed seed. A seed with a pair
over its bound, a pair in no row, or a pair that the design always has but the
report lacks fails as a missed clock does.

Rows 6 and 18 have no routed figure, because nextpnr reports no clock pair
for the paths into the ECLKSYNCB, DELAYF and CLKDIVF control pins. Row 6 is
bounded by its settle period: every change is followed by 128 clk_proc cycles (1.28 us) before a
frame is counted again, so any delay shorter than that is harmless. Row 18 is
bounded by the eight clk_proc cycles (80 ns) between the release of io_rst and
the fall of STOP. Neither bound is checked against the routed design.

The routed column gives the worst path that nextpnr reports between the two
clocks of the row in run AH, seed 1 (the committed seed of release 2.2), as
flow/crossings.py reads it from the log. nextpnr prints one path per pair of
clocks, so the figure bounds every crossing of the row. Every checked row is
within its bound on all four seeds of run AH, and on seeds 2 to 4 the worst
Ethernet pair stands at 4.95, 4.87 and 4.25 ns against 8 ns. The flash engine
adds no crossing: it runs in clk_proc, and flash_miso keeps its two flip-flops
(row 17). No multicycle or false path is declared inside any clock.
