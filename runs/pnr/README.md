<!--
============================================================================
README.md
Place and route of the whole image
============================================================================
-->

# Place and Route of the Whole Image

## 1 Runs

The whole image (fls_top) is synthesized with Yosys `synth_ecp5` and placed
and routed with nextpnr-ecp5 0.11 on the LFE5U-85F, speed grade 7, CABGA554,
with the frozen LPF and no allow-fail or allow-unconstrained option. The
command is `make pnr SEEDS="1 2 3 4"`, which runs `flow/pnr.sh` once per seed
side by side. Runs D and E called flow/pnr.sh directly, with the arguments
that `make pnr` passes, on netlists that `make synth` wrote into separate build
folders. The following table lists the runs that decided something.

| Run | Netlist (tree of commit) | Placer, router | Seeds | Outcome |
|-----|--------------------------|----------------|-------|---------|
| A | working tree of 15:39, before f804ffe | static, router1 | 1 | Killed after 1 h 5 min of routing with about 198,000 wires still overused and not falling |
| B | a6ac1b8 | static, router2 | 1 | Killed after 55 min of routing, 4,330 wires overused at iteration 20 |
| C | f39f914 | static, router2 | 1 to 4 | Seeds 2 and 3 killed to free the machine; seed 1 at 2,900 overused wires after 35 iterations, rising again |
| D | eaa340a (reset fan-out) | static, router2 | 1 to 3 | Seed 3 routed in 29 minutes; seeds 1 and 2 stopped while still routing |
| E | a8fa732 (complete pointers registered in the reader) | static, router2 | 3 to 5 | Seed 5 routed in 27 minutes; seeds 3 and 4 still routing at the time of writing |
| F | 4f799f7 (lane DSP registers, lane writes stepped, decoder and reader registers) | static, router2 | 1 to 3 | Seed 1 still had 1,132 overused wires after 80 router iterations and was stopped; seeds 2 and 3 stopped in early routing to free the machine |
| G | 3cc0c6b (F plus delay-and-sum copies, all products with DSP registers, corner turn, Ethernet RAM output registers) | static, router2 | 1 to 3 | Seed 1 routed, 83 router iterations in 7 minutes; seeds 2 and 3 stopped in early routing to free the machine |
| H | 86de347 (G plus link manager inputs, link data off the reset, high-fanout copies in the gain, FFT, corner turn and delay units, beam hop start fixes) | static, router2 | 1 to 4 | No seed routed: after 7 to 25 router iterations 3,400 to 13,000 wires were still overused and not falling, and the runs were stopped |
| I | f0677be (H plus the hop start held in a register) | static, router2 | 1 to 3 | No seed routed: after 15 to 24 router iterations 3,300 to 7,000 wires were still overused and not falling, and the runs were stopped |
| J | netlist of run I | static, router2 with heatmaps | 2 | Congestion maps only (section 8) |
| L | a444716 (lane and twiddle products narrowed to 21 bits, lane ROM address registered, shared table controller, leaner link receivers) with the multiplier floorplan | static, router2 | 1 to 4, and seed 1 without the floorplan | Every floorplanned seed routed (65 to 182 iterations, 9 to 14 minutes of router2); clk_proc 76.34 to 84.45 MHz. The seed without the floorplan was stopped at iteration 8 with 6,303 wires overused |
| M | 2f1df7e (L plus the registered line byte flag, period compare and MAC compare, the line stream slice, the corner-turn shading in dsp_mult18, first bin and shift on the shared table controller) | static, router2 | 1 to 4 | Every seed routed (52 to 141 iterations); clk_proc 86.48 to 92.52 MHz, every other clock met on every seed |
| N | f36593e (M plus the registered first-bin and shift decode, status words at the register engine, forced relock and complex-bin compare) | static, router2 | 1 to 4 | Every seed routed (63 to 85 iterations); clk_proc 62.77 to 88.90 MHz, clk_eth_tx missed on seed 1; the release tree |
| J | netlist of run I | static, router2 with congestion heatmaps | 2 | Heatmaps of router iterations 1 to 9 written; stopped while still routing |
| O | netlist of run N (f36593e) | static, router2 with timing-driven rip-up | 1 to 5 | clk_proc 99.52, 98.64 and 99.69 MHz on seeds 1 to 3, every other clock met; seeds 4 and 5 stopped after 1,132 and 352 router iterations with 2 and 12 connections still failing |
| P | d7d843d (N plus the one-hot link manager) | static, router2 with timing-driven rip-up | 1 to 4 | clk_proc 99.58, 99.25 and 99.38 MHz on seeds 1, 3 and 4, two to three endpoints failing on each; seed 2 routed again without the rip-up after its 50-minute limit, 82.95 MHz |
| Q | 9ea73e5 (P plus no clk_proc endpoint at six LUT levels in the register engine, Ethernet core, line assembly and detection, lanes and tables, with every table owner on table_bank) | static, router2 with timing-driven rip-up | 1 to 4 | Every clock met on all four seeds with no hold violation: clk_proc 100.48, 106.83, 102.13 and 100.54 MHz; the release run |
| R | f5d576e (release 1.0 RTL at 22 bins) | static, router2 with timing-driven rip-up | 1 to 4 | Every seed lost its rip-up route to the 50-minute limit, which then counted placement as well (over 35 minutes on a machine at load 25 to 30); seed 2 had routed at 101.26 MHz in 51 iterations and was stopped in its post-route step; stopped while rerouting without the rip-up |
| S | 34b2aa4 (R plus block RAM reads through output registers, lane products a stage further, frame-buffer input registers, receive parser overlap, Ethernet reset requests) | static, router2 with timing-driven rip-up | 1 to 4 | clk_proc 101.36, 99.83 and 103.06 MHz on seeds 2 to 4, every other clock met, no hold violation; seed 1 stopped at router iteration 101 with 27 wires overused |
| T | 7e1daf0 (S plus the table_bank read held off the copy-back write, the lane R select, link loss and test changes); the 22-bin release | static, router2 with timing-driven rip-up | 1 to 4 | clk_proc 107.81, 100.85 and 101.42 MHz on seeds 2 to 4, every clock met, no hold violation; seed 1 stopped at router iteration 36 with 506 wires overused; seed 2 committed |
| U | 331cb1b (T plus the lane R enables from flip-flops and the registered gain read decode) | static, router2 with timing-driven rip-up | 1 to 4 | Placer estimates of clk_proc 52.52 to 79.48 MHz against 89.00 to 93.74 in run T; seed 2 met every clock (clk_proc 102.44 MHz), seeds 1, 3 and 4 stopped in the rip-up after 260 to 368 iterations with 12 to 43 connections failing; both changes taken out |
| V | 3ac3a4b (RTL of T), fresh clone, `make -k -j10 results` | static, router2 with timing-driven rip-up | 1 to 4 | Seeds 2 to 4 as in run T; seed 1 reached the 50-minute rip-up limit at iteration 57 with 652 wires overused and still had 520 overused at iteration 49 without the rip-up when the machine stopped |
| W | c62ed36 (RTL of T), fresh clone, `make -k -j10 results` | static, router2 with timing-driven rip-up | 1 to 4 | Seeds 2 to 4 as in runs T and V; seed 1 reached the rip-up limit at iteration 55 with 674 wires overused, then 1,294 overused at iteration 88 of the route without it, stopped after 60 minutes |
| X | 082dab9 plus the registered detection swap of the beam unit | static, router2 with timing-driven rip-up | 1 to 4 | clk_proc 100.55 and 101.51 MHz on seeds 2 and 3, every clock met; seeds 1 and 4 still congested in the rip-up when the run was stopped; the change was not applied |

## 2 Utilisation and Placement Estimates

The netlist of run C uses the resources in the following table (Yosys
statistics, and nextpnr after packing).

| Resource | Used | Device | Share |
|----------|-----:|-------:|------:|
| LUT4 (Yosys) | 34,415 | 83,640 | 41 % |
| CCU2C (two LUT4 each) | 7,120 | | |
| TRELLIS_COMB after packing | 56,379 | 83,640 | 67 % |
| TRELLIS_FF | 49,660 | 83,640 | 59 % |
| DP16KD | 120 | 208 | 58 % |
| MULT18X18D | 110 | 156 | 71 % |
| Global clock buffers (DCCA) | 7 | 56 | 13 % |

The placer's timing estimates of run C (seeds 1 to 4) are given in the
following table, in MHz. They come before routing, which on a design of this
size usually ends about a seventh faster than the estimate.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------|-------:|-------:|-------:|-------:|-------:|
| clk_proc | 100 | 55.8 | 68.2 | 60.6 | 69.6 |
| clk_eth_tx | 125 | 118.0 | 151.0 | 144.8 | 158.1 |
| rgmii_rxc | 125 | 150.8 | 144.9 | 128.3 | 123.4 |
| clk_link0 | 100 | 121.1 | 97.4 | 101.1 | 120.7 |
| clk_link1 | 100 | 144.8 | 113.8 | 110.2 | 118.7 |
| clk_link2 | 100 | 137.8 | 135.0 | 130.1 | 122.4 |
| clk_link3 | 100 | 112.2 | 113.1 | 122.7 | 137.9 |

## 3 Cause and Fix

Every unit meets 133 MHz out of context, so the loss is in the nets between
units. nextpnr prints no critical path when it does not route, so a hook
(`--pre-route`) listed every net of a placed run by the distance from its
driver to its farthest sink, in tiles. The die is about 126 by 95 tiles. The
longest data nets are listed in the following table.

| Span | Sinks | Net | Driver |
|-----:|------:|-----|--------|
| 165 | 5,822 | rst_proc | Reset synchronizer, one flip-flop |
| 113 | 4 | Link manager state | Logic shared between two boards' managers |
| 105 | 14 | tb_sync | Timebase, to the I/O registers of all four boards |
| 105 | 7 | Link status bits | Link receiver of board 0, to the register read multiplexer |
| 102 | 5 | link_rd_addr | Alignment reader, to the buffer of board 0 |
| 90 to 103 | 240 | Lane R write data | Lane 14 region, to every lane |

One flip-flop drove the synchronous reset of 5,822 registers over the whole
die, which costs a full-die route in one cycle and a large share of the
routing. Run D gives every unit its own two-stage copy of the reset, kept apart
in synthesis, registers the reference and sync once per board next to its
bank, and registers the link status before the register multiplexer. The
remaining long nets (alignment read across the die, lane R write data) are
single-cycle by design and are left for the next step.

## 4 Run D

The placement of run E, seed 5, is drawn in placement_run_e.png beside this record
(flow/place_png.py, one colour per unit: links 0 to 3 red, orange, yellow and
lime, delay-and-sum green, FFT units blue, cyan and navy, beam unit magenta,
Ethernet olive, grey for the rest). The beam unit fills the middle and the
right of the die, the FFT units and the delay-and-sum the left.

The reset fan-out did not move the placer's estimates, which the following
table gives in MHz, so the limiting paths are elsewhere.

| Clock | Target | Seed 2 | Seed 3 |
|-------|-------:|-------:|-------:|
| clk_proc | 100 | 61.1 | 57.6 |
| clk_eth_tx | 125 | 140.0 | 138.8 |
| rgmii_rxc | 125 | 149.2 | 132.2 |
| clk_link0 | 100 | 103.2 | 110.4 |
| clk_link1 | 100 | 125.5 | 127.4 |
| clk_link2 | 100 | 124.4 | 130.8 |
| clk_link3 | 100 | 116.8 | 140.1 |

Seed 3 routed completely, with no overused wire, in 29 minutes. It is the
first routed run of the whole image. Five of the seven clocks miss their targets, and hold
has no violation. The following table gives the routed figures (flow/report.py
summary of nextpnr's report).

| Clock | Target (MHz) | Routed (MHz) | Result |
|-------|-------------:|-------------:|--------|
| clk_proc | 100 | 66.42 | fail |
| clk_eth_tx | 125 | 124.10 | fail |
| rgmii_rxc | 125 | 121.85 | fail |
| clk_link0 | 100 | 98.20 | fail |
| clk_link1 | 100 | 131.20 | pass |
| clk_link2 | 100 | 88.92 | fail |
| clk_link3 | 100 | 126.39 | pass |

The worst clk_proc path is 15.06 ns. It starts at the issue counter of the
alignment reader, passes the 32-bit issue-sample adder and then 4.58 ns of
routing to the complete-pointer subtraction, which the placer put next to the
synchronized pointer of board 3 on the right edge, and returns to the reader.

```
clk-to-q  0.46   0.46 u_align.issue_cycle
routing   3.21   6.88 u_align.issue_sample (adder)
routing   4.58  12.21 g_link[3].u_rx.core.complete_sync.dst_gray
logic     0.21  14.59 u_align.issue_written
setup     0.00  15.06 u_align.stage_written
```

The link clocks of boards 0 and 2 lose on their 8b/10b decoders (10.18 and
11.25 ns), where 5.2 ns of routing leads from the character register to the
first decoder LUT. The Ethernet clocks lose on the transmit FIFO's read-side
valid logic (8.06 ns) and on the receive head-address agreement (8.21 ns).

nextpnr exits with an error on the failed timing, so `flow/pnr.sh` packs no
bitstream. The configuration it wrote was packed with ecppack by hand and gave
a 1.55 MB bitstream, which is not committed.

The next run registers the four complete pointers inside the alignment reader,
so that the subtraction has both operands local.

## 5 Run E

Run E places and routes the tree of a8fa732, in which the alignment reader
registers the four complete pointers. Seed 5 routed completely, with no hold
violation. The following table compares it with run D, seed 3.

| Clock | Target (MHz) | Run D, seed 3 | Run E, seed 5 | Result of E |
|-------|-------------:|--------------:|--------------:|-------------|
| clk_proc | 100 | 66.42 | 77.17 | fail |
| clk_eth_tx | 125 | 124.10 | 129.63 | pass |
| rgmii_rxc | 125 | 121.85 | 136.89 | pass |
| clk_link0 | 100 | 98.20 | 108.62 | pass |
| clk_link1 | 100 | 131.20 | 117.26 | pass |
| clk_link2 | 100 | 88.92 | 79.31 | fail |
| clk_link3 | 100 | 126.39 | 117.32 | pass |

The netlist uses 56,490 TRELLIS_COMB (68 %), 49,954 TRELLIS_FF, 120 DP16KD and
110 MULT18X18D. The worst clk_proc path is now 12.96 ns, almost all routing
from the R-table clear register of lane 14 to the R table of lane 8. Synthesis
merged the identical clear registers of the 15 lanes into one, which then
reaches every lane across the die.

```
clk-to-q  0.46   0.46 u_beam.u_chain.g_lane[14].u_lane.clear_q
routing   9.67  10.13 u_beam.u_chain.g_lane[8].u_lane.rsum[9] enable
routing   1.74  12.96 u_beam.u_chain.g_lane[8].u_lane.rsum[9]
```

The link clock of board 2 still loses on its 8b/10b decoder. The next run
keeps the lanes' control registers apart in synthesis, as the reset copies
already are, and adds a register stage to the link decoders.

## 6 Runs F and G

Run F places the netlist of 4f799f7, in which the lane multipliers hold their
registers inside the MULT18X18D, the lane buffer, R and table-control writes
step from lane to lane instead of being broadcast, the 8b/10b decoder takes
two stages and the alignment buffers are read through a register at each end.
Its placement estimate for clk_proc was 67.61 MHz on seed 1, and router2 did
not converge on that seed (240 to 1,132 overused wires between iterations 39
and 80). The run was stopped without a routed result.

Run G places the netlist of 3cc0c6b, which adds the delay-and-sum's board and
bank copies of its schedule, every remaining product with DSP registers, the
corner-turn hop retirement, the Ethernet block RAM output registers and the
sigma-table and line-assembly fixes of the beam unit. Seed 1 routed
completely with no hold violation. The following table compares it with run
E.

| Clock | Target (MHz) | Run E, seed 5 | Run G, seed 1 | Result of G |
|-------|-------------:|--------------:|--------------:|-------------|
| clk_proc | 100 | 77.17 | 80.24 | fail |
| clk_eth_tx | 125 | 129.63 | 144.51 | pass |
| rgmii_rxc | 125 | 136.89 | 127.55 | pass |
| clk_link0 | 100 | 108.62 | 127.99 | pass |
| clk_link1 | 100 | 117.26 | 115.51 | pass |
| clk_link2 | 100 | 79.31 | 98.36 | fail |
| clk_link3 | 100 | 117.32 | 105.04 | pass |

The netlist uses 56,105 TRELLIS_COMB (67 %), 47,868 TRELLIS_FF, 120 DP16KD and
110 MULT18X18D. The placement is drawn in placement_run_g.png. The worst
clk_proc path (12.46 ns) leaves a register shared by the four link managers,
which sit next to their boards on both sides of the die, and spends 6.13 ns
crossing the die from board 3's manager to board 0's.

```
clk-to-q  0.46   0.46 g_link[3].u_manager (shared tag-check and sync input)
routing   6.13   8.66 g_link[0].u_manager.io_rst logic, (102,61) -> (26,21)
setup     0.00  12.46 g_link[0].u_manager.io_rst
2.31 ns logic, 10.16 ns routing
```

Board 2's link clock loses 10.17 ns in the buffer writer, where the slot of
the granted lane passed a 4-way select and an adder into the lane pointer over
8.48 ns of routing. Board 3's link reset reached 1,389 registers, the wide
frame registers of the lanes and the holding registers among them, with 8.70
ns of routing.

A post-route hook (flow/route_nets.py) lists the routed delay of every net.
Apart from the constant nets, every clk_proc net above 7 ns is a control net
with 100 to 1,400 loads, as the following table shows.

| Delay (ns) | Loads | Net |
|-----------:|------:|-----|
| 9.49 | 107 | Corner turn, hop-done lookahead select of unit 0 |
| 9.07 | 147 | FFT unit 1 frame buffer, row_step[1] |
| 8.70 | 1,389 | Board 3 link reset (clk_link3) |
| 8.14 | 322 | Reset copy of board 1's link manager |
| 7.93 | 322 | Gain unit, s0_elem[1] |
| 7.82 | 160 | Gain unit, coefficient table write address |
| 7.58 | 300 | Delay-and-sum, accumulator select |
| 7.26 | 306 | FFT unit 2 frame buffer, capture enable |
| 7.11 | 302 | Delay-and-sum, pipe_valid[7] enable |

The next run registers the shared inputs once in each link manager (kept
apart in synthesis), latches the granted lane's slot in the buffer writer,
takes the frame and holding registers of the link off the link reset,
writes the beam unit's hop tags a cycle after the start, and splits the
high-fanout nets of the table above into copies of about 40 to 60 loads.

## 7 Runs H and I

Run H places the netlist of 86de347. Its shared link-manager inputs are
registered in each manager, the link frame and holding registers are off the
link reset, the beam unit writes its hop tags after the start, and the
high-fanout nets of run G's table are split into kept copies in the gain
unit (eight table groups), the FFT frame buffers (four bank groups), the corner
turn (registered hop ends) and the delay-and-sum (one accumulator control per
subarray). The placement estimates for clk_proc rose from 52.3 to 61.2 MHz in
run G to 68.9 to 76.8 MHz on seeds 1 to 4, but router2 did not converge on
any seed. The following table gives the last router iteration of each seed
before it was stopped.

| Seed | Placement estimate, clk_proc (MHz) | Router iteration | Overused wires |
|-----:|-----------------------------------:|-----------------:|---------------:|
| 1 | 68.87 | 7 | 13,230 |
| 2 | 76.79 | 17 | 12,233 |
| 3 | 76.75 | 13 | 7,695 |
| 4 | 72.07 | 25 | 4,357 |

Run G had 3,629 overused wires at iteration 7 and 471 at iteration 13 on the
same machine, so the netlist of run H is harder to route, although its size hardly
differs (48,520 flip-flops against 47,868 and 34,138 LUT4 against 34,224 after
synthesis). The copies shorten the long nets but each adds its own short
ones in regions that were already full. The
router does not report where the overuse lies, and no congestion map was
made, so the cause is not known. The next step is a run with router2's
congestion heatmaps.

Run I places the netlist of f0677be, which differs from run H only in the
beam chain head, where the hop start is a register. Its placement estimates
for clk_proc were 57.88, 67.60 and 62.45 MHz on seeds 1 to 3, and router2
stalled in the same way: seed 2 had 3,680 overused wires at iteration 13 and
3,310 at iteration 24, seeds 1 and 3 about 6,000 to 7,000. The runs were
stopped to land the work, so no routed figure exists for the current RTL, and
run G remains the best routed run.

## 8 Run J, Congestion

Run J repeats seed 2 of run I's netlist with `--router2-heatmap`, which writes
the overuse per tile and per net after every router iteration. At iteration 9
(5,138 overused wires) 69 % of the per-net congestion score lies in the beam
unit, and most of that on the wires into and out of the lane multipliers, as
the following table shows (scores summed over the 15 lanes and all bits).

| Score | Nets |
|------:|------|
| 2,860 | product_rr, product_ri, product_ii, product_ir (MULT18X18D outputs to the fabric registers) |
| 721 | x_re, x_im, w_im (fabric registers to the MULT18X18D inputs) |
| 610 | product_rr_q, product_ri_q, product_ir_q (the fabric registers behind the DSP outputs) |
| 159 | lane buffer write data stepping along the chain |
| 792 | gain unit, all nets |
| 528 | delay-and-sum, all nets |

The hottest 8 by 8 tile blocks lie at x 64 to 111, y 32 to 63, the DSP rows
under the beam lanes. Run F, the first netlist with the lane products in
registered MULT18X18D, did not route either, and run E, with inferred
multipliers, did. Each lane carries four 36-bit products out of its DSP
blocks and eight 18-bit operand ports into them, so the 60 lane multipliers
meet about 4,300 wires in a few DSP rows. The figures of run G show that this can
route, but not reliably. Narrower product buses (the real and imaginary
differences formed inside the sysDSP block, or the product's redundant sign
bits dropped) and a placement that spreads the lanes over more DSP columns
are the candidates for the next run. Neither was tried.

## 9 Run L, Narrow Product Buses and the Multiplier Floorplan

Run L is the first run of the netlist in which each lane multiplier drives 21
of its 36 outputs (1,260 product wires over the 15 lanes instead of 2,160) and
in which `flow/floorplan.py` binds every MULT18X18D before placement (Floorplan
document, section 3). Yosys gave 32,548 LUT4, 6,504 CCU2C and 47,741 flip-flops,
against 34,327 LUT4 and 7,079 CCU2C before the link receivers were trimmed. All
four floorplanned seeds routed, and the router's overuse fell as it did in run
G, the only earlier netlist that routed. The same netlist without the
floorplan (seed 1) followed runs H and I and was stopped. The following table
compares the overused wires by router iteration.

| Iteration | L seed 2 | L seed 3 | L seed 1, no floorplan | G seed 1 | I seed 2 |
|----------:|---------:|---------:|-----------------------:|---------:|---------:|
| 2  | 40,568 | 39,884 | 40,686 | 41,320 | 43,305 |
| 4  | 14,892 | 14,360 | 15,976 | 13,871 | 16,727 |
| 6  |  6,579 |  6,219 |  8,645 |  5,631 |  8,635 |
| 8  |  3,478 |  3,295 |  6,303 |  2,613 |  5,851 |
| 12 |  1,202 |  1,032 | stopped |    621 |  3,847 |
| end | 0 at 67 | 0 at 65 | | 0 at 83 | stopped |

Seed 1 held a single overused wire from iteration 53 to 181 before it
converged, and seed 4 took 74 iterations. The routed figures are given in the
following table. No seed has a hold violation.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Router2 |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|--------:|
| 1 | 76.34 | 133.65 | 135.03 | 117.40 | 128.82 | 130.80 | 127.18 | 774 s |
| 2 | **84.45** | 144.40 | 118.91 | 142.43 | 130.75 | 126.07 | 106.89 | 543 s |
| 3 | 79.87 | 160.90 | 128.72 | 137.85 | 137.55 | 125.31 | 110.78 | 573 s |
| 4 | 81.41 | 135.35 | 123.52 | 111.32 | 111.52 | 125.57 | 128.49 | 845 s |

Every link clock meets 100 MHz on every seed, clk_link2 included, which run G
missed. The worst clk_proc paths of the four seeds have three causes, each a
long combinational path between units that the placer put far apart.

* Seeds 1, 2 and 4: the packet engine compares its 16-bit line byte count with
  the line length in the same cycle that decides the transmit FIFO write and
  the line handshake (`line_count == line_total - 1`). Seed 2 runs from that
  compare at (67,47) to the transmit FIFO base pointer at (116,24), 11.84 ns
  with 7.5 ns of routing. Seed 1 runs back into line assembly's output pop,
  13.10 ns. The compare is now a registered last-byte flag, and the line stream
  between line assembly and the packet engine passes a register slice
  (`stream_slice`), so no path runs through both units.
* Seed 3: the ping sequencer's 17-bit compare of the hops since the last ping
  with the ping period runs through the commit take into the delay stage's
  R-done logic and back to the hop-transition register, 12.52 ns. The compare
  is now registered one cycle ahead of the boundary.
* rgmii_rxc on seeds 2 and 4 (118.91 and 123.52 MHz): the 48-bit compare of two
  samples of the head MAC address drives the enable of 48 registers through
  six LUT levels. The compare is now registered in four 12-bit parts.

```
Info: Max frequency for clock '$glbnet$clk_proc': 84.45 MHz (FAIL at 100.00 MHz)
   11.84 ns  posedge clk_proc -> posedge clk_proc
             ... pkt_engine.sv:360 ... u_eth.tx_fifo.wr_base_TRELLIS_FF_Q_3
   12.52 ns  posedge clk_proc -> posedge clk_proc   (seed 3)
             u_ping ... ping_seq.sv:89 ... u_ping.hop_transition
```

The longest routed nets of seed 3 (route_nets.csv) are register-to-register
hops of 6 to 7.8 ns: lane products of lanes 7 to 10 from their DSP output
registers to the fabric registers, delay-and-sum board data into the bank write
registers, and the subarray-sum stream into the FFT frame buffers. They meet
100 MHz but leave little room. nextpnr reports only the worst path of each
clock, so paths behind the three above are not known until the next run.
The placement of seed 2 is shown in placement_run_l.png.

## 10 Run M, Paths Between Units

Run M takes the fixes of section 9 into the netlist (commit 2f1df7e, 32,639
LUT4, 6,502 CCU2C and 47,787 flip-flops). The placer's estimate of clk_proc
rose from 67 to 72 MHz in run L to 82 to 85 MHz, and every seed routed again.
The following table gives the routed figures. No seed has a hold violation.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Iterations |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|-----------:|
| 1 | 87.47 | 160.57 | 127.67 | 115.04 | 125.16 | 114.71 | 119.33 | 141 |
| 2 | 87.40 | 151.77 | 125.05 | 121.08 | 131.68 | 127.96 | 111.88 | 85 |
| 3 | **92.52** | 159.31 | 130.06 | 126.37 | 117.69 | 128.57 | 122.58 | 52 |
| 4 | 86.48 | 165.56 | 148.19 | 126.63 | 122.43 | 114.74 | 129.82 | 68 |

The worst clk_proc path of each seed is again a path between units, or
inside a unit whose logic the placer spread.

* Seed 1, 11.43 ns: line assembly, from its input valid through the buffer and
  selection choice and the compare with the four selected beams into the
  complex-bin write enable, six LUT levels over 9 ns of routing. The compare
  now runs a cycle after the choice.
* Seed 2, 11.44 ns: the registered table bus address through the address
  decode, which synthesis shares between the gain, detection and first-bin
  owners, into the first-bin controller's copy state. The first-bin and shift
  owners now register their decode, the lock and (first bin) the clear, so
  their controller sees the request a cycle late and answers a cycle later.
* Seed 3, 10.81 ns: the register engine's status read multiplexer, fed from
  the table controller, the link managers and the Ethernet counters, with one
  hop of 4.99 ns through congested routing. The status words are now
  registered at the engine.
* Seed 4, 11.56 ns: the forced-relock bit from the register engine through
  the loss logic of link manager 0, from the middle of the die to its left
  edge and back. The manager now registers the bit.

```
seed 3   10.81 ns  posedge clk_proc -> posedge clk_proc
         u_regs ... 4.99 ns routing (74,42) -> (72,42) ... u_regs.plain_rdata
seed 4   11.56 ns  g_link[0] ... u_manager.force_relock (40,44) ... (12,42) u_manager
```

The placement of seed 3 is shown in placement_run_m.png.

## 11 Run N, the Release Tree

Run N takes the four fixes of section 10 (commit f36593e, 32,619 LUT4, 6,502
CCU2C and 48,108 flip-flops). It is the tree of the release, and every other
release result of this tree is listed in the README. The following table gives
the routed figures of the four seeds. No seed has a hold violation.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Iterations |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|-----------:|
| 1 | 88.41 | 122.07 | 142.76 | 109.34 | 107.71 | 125.39 | 129.03 | 65 |
| 2 | 62.77 | 134.17 | 144.38 | 123.17 | 119.20 | 133.53 | 116.23 | 63 |
| 3 | **88.90** | 139.84 | 146.99 | 145.56 | 123.29 | 115.66 | 129.62 | 80 |
| 4 | 86.96 | 154.51 | 139.70 | 122.32 | 107.04 | 127.78 | 119.82 | 85 |

The paths of section 10 are gone, but the worst clk_proc path of each seed is
another path of the same kind, and none of the seeds reaches the best figure
of run M (92.52 MHz).

* Seeds 1 and 4, 11.31 and 11.50 ns: the register engine's read multiplexer,
  from its operation registers through the select of about thirty 32-bit
  sources. On seed 4 one hop of 4.50 ns covers three tiles at (81,36) to
  (78,36), next to the gain multipliers of the middle DSP row.
* Seed 3, 11.25 ns: the packet engine's header and checksum words, from the
  forced-relock register of link manager 2 (a net that synthesis shares)
  through the IP and UDP word logic, with a hop of 3.38 ns. The same logic
  limits the Ethernet core out of context at clk_proc (124.98 MHz on seed 2
  against 133 MHz, runs/ooc_eth).
* Seed 2, 15.93 ns: the table copy control stepping from lane 10 to lane 9 in
  the top DSP row, two LUTs and 14 ns of routing in rows 3 to 5. The top
  rows hold lanes 7 to 14, line assembly, the Ethernet core and the register
  engine, and this seed routed them around a congested band.
* clk_eth_tx on seed 1, 122.07 MHz: the transmit FIFO's read pointer through
  its RAM-valid logic, with a hop of 2.91 ns.

```
seed 3   11.25 ns  g_link[2].u_manager ... u_eth.engine.ip_word ... 3.38 ns (92,36) -> (85,44)
seed 2   15.93 ns  u_beam.u_chain.g_lane[10].u_lane.table_copy
                   routing 7.70 ns (90,5) -> (60,4), 6.32 ns (60,4) -> (55,3)
```

The placement of seed 3 is shown in placement_run_n.png.

nextpnr writes no configuration when timing fails, so flow/pnr.sh packs no
bitstream from run N. To show that the routed release tree packs, seed 3 was
routed once more by hand with the same arguments and `--timing-allow-fail`,
and ecppack packed its configuration (1,489,412 bytes, compressed). This run
is not a timing result and the option is not in the flow.

```
nextpnr 0
ecppack 0
-rw-r--r-- 1 root root 1489412 Dec 21 04:48 build/runN/pack3/fls.bit
```

The hold figures come from nextpnr's own hold check after routing, which
flow/report.py reads from the log ("Hold/min time violations"); it reported
none on any seed of runs L to N. nextpnr does not time the MULT18X18D and
DP16KD internal paths, the edge-clock paths of the IDDRX2F, the phase between
the two edge clocks of board 3, any pad against an external clock (no input
or output delays are constrained; doc/io_timing.rst budgets them by hand) or
the paths between clocks, which it lists but does not constrain (clock and
reset plan, section 3).

## 12 Closure of clk_proc

Up to run N, clk_proc did not meet 100 MHz on the whole device. Three
different attempts were made, each on its own cause, and each moved the
figure. Two more, the timing-driven rip-up (section 13) and the removal of
deep logic (sections 14 and 15), closed it.

| Attempt | Runs | Cause addressed | Best clk_proc | Routed seeds |
|---------|------|-----------------|--------------:|-------------:|
| Paths and high-fanout nets found in the routed runs, kept copies | D to I | Single paths and nets of 100 to 1,400 loads | 80.24 MHz (G, seed 1) | 3 of 19 |
| Narrow lane products and the multiplier floorplan | L | Router overuse around the DSP rows | 84.45 MHz (L, seed 2) | 4 of 4 |
| Registers on the paths between units | M, N | Combinational paths between control units placed far apart | 92.52 MHz (M, seed 3) | 8 of 8 |
| Timing-driven rip-up in router2 | O | Critical connections detoured around congestion | 99.69 MHz (O, seed 3) | 3 of 5 finished |
| No clk_proc endpoint at six LUT levels or more | P, Q | Deep control logic, found in the netlist with flow/depth.py | 106.83 MHz (Q, seed 2), every clock met on three seeds | 4 of 4 |

The data path is not what limits the clock. Its longest routed nets in
runs L to N are register-to-register hops of 6 to 7.8 ns (lane products,
board data into the delay banks, subarray sums into the FFT frame buffers),
which meet 10 ns. Every limiting path of runs L to N is a control path of
three to six LUT levels whose logic the placer spreads over 20 to 40 tiles,
with 7.5 to 10 ns of routing out of 10.8 to 11.6 ns (14 ns on the congested
seed 2 of run N). With 0.46 ns of clock-to-output and 0.2 ns per LUT level, a
path of five levels leaves about 8.5 ns for routing at 100 MHz, so each of
these paths needs a register in the middle or logic placed closer. The fixes of the last two rounds
removed every path that was reported, but nextpnr reports one path per clock,
so each run of four seeds shows at most four new paths, and the number of
such paths left was not known. This was a matter of further rounds rather
than of the architecture, so no change of the architecture was proposed.
Sections 13 to 15 take both causes at once: the router reroutes every failing
connection, and every endpoint deeper than five levels is removed from the
netlist, counted by flow/depth.py rather than found one path at a time. The
gain multipliers and lanes 7 to 14 kept their groups.

## 13 Run O, Timing-Driven Rip-Up

Run O routes the netlist of run N again with router2's timing-driven rip-up
(`--tmg-ripup`). After the congestion is resolved, router2 then rips up every
connection whose slack is negative and routes it again with its criticality,
so the critical connections of the control paths no longer take the detours
that congestion forced on them. Placement is unchanged, since the static
placer gives the same placement for a seed (placement_run_n.png). The
following table compares the two runs.

| Seed | clk_proc, run N | clk_proc, run O | Worst other clock, run O | Router iterations, run O |
|-----:|----------------:|----------------:|--------------------------|-------------------------:|
| 1 | 88.41 | **99.52** | clk_link0 114.84 | 110 |
| 2 | 62.77 | 98.64 | clk_link3 114.77 | 83 |
| 3 | 88.90 | **99.69** | clk_link0 122.19 | 83 |
| 4 | 86.96 | not finished | | stopped at 1,132 |

clk_eth_tx meets 125 MHz on every finished seed (137.68 to 144.36 MHz), and no
seed has a hold violation. Seed 4 reached zero overused wires at iteration 96
but kept two failing connections, and the rip-up went on iterating until the
run was stopped after 50 minutes of routing. A fifth seed started later
behaved the same way with 12 failing connections. The flow therefore gives
the rip-up a time limit of 50 minutes, after which the seed is routed again
without it (flow/pnr.sh).

What remains after the rip-up is logic depth. The worst paths of seeds 1 and
3 run through seven logic cells of the link manager (into its state register
and the edge-clock stop), and that of seed 2 through eight from the
configuration address through the gain table's host read and copy controls.

```
seed 1  10.05 ns  g_link[0].link_beat ... u_manager.force_q ... u_manager.eclk_stop   7 cells
seed 3  10.03 ns  g_link[2].link_beat ... u_manager.force_q ... u_manager.state (CE)  7 cells
seed 2  10.14 ns  cfg_addr ... u_gain.u_bank.host_read ... copy_active_next ... write_en  8 cells
```

flow/depth.py counts the LUT levels between the registers of one clock in the
synthesized netlist. On the netlist of run N it finds 1,018 clk_proc endpoints
at six levels or more, the deepest at nine in the link manager, the register
engine, the packet engine and parser, line assembly and the corner-turn FIFO.
Each of the limiting paths of runs L to O is among them, so the next round
takes every endpoint at six levels or more rather than the one path per
clock that nextpnr prints. Each routed run now also writes its timing graph,
and flow/sta.py lists the slack of every endpoint from it.

## 14 Run P, the Link Manager Without Deep Logic

Run P takes the link manager rewritten as a one-hot state machine with its
tests registered a cycle ahead (d7d843d, 32,964 LUT4, 6,467 CCU2C and
48,313 flip-flops), routed with the timing-driven rip-up. The netlist has 673
clk_proc endpoints at six LUT levels or more against 1,018 in run N, and none
of them in the link manager's state machine. flow/sta.py times every
endpoint of the routed graph. Its worst clk_proc path equals nextpnr's to
0.01 ns on seeds 3 and 4 and is 0.03 ns longer on seed 1. The following table
gives the result.

| Seed | clk_proc (nextpnr) | Failing endpoints (sta.py) | Units of the failing endpoints |
|-----:|-------------------:|---------------------------:|--------------------------------|
| 1 | 99.58 | 3 | beam chain (lane 10 sector into lane 11 R sum and phase step) |
| 3 | 99.25 | 3 | register engine, gain write enable |
| 4 | 99.38 | 2 | gain write enable, register engine |

Seed 2 still had two failing connections after 50 minutes of rip-up, and the
route without it gave 82.95 MHz.

Every other clock meets its target on the three seeds (clk_eth_tx 134.17 to
155.74 MHz, rgmii_rxc 135.14 to 143.47, link clocks 106.94 to 145.16 MHz), and
none has a hold violation. With the period lowered to 9.5 ns, sta.py finds 19
to 41 endpoints, in the register engine, the gain and delay table writes,
line assembly, the packet engine, the transmit FIFO, FFT frame-buffer capture
and the lanes. These are the units of the next round (section 15).

## 15 Run Q, the Release Run

Run Q takes the netlist of 9ea73e5, in which no clk_proc endpoint of the
register engine, the Ethernet core, line assembly, detection, the lanes or
the table controllers is at six LUT levels or more. The units were reworked
by registering decisions a cycle earlier (one-hot states, precomputed
compares, two-stage read and header multiplexers, registered FIFO outputs),
and the lane sigma and R tables moved onto table_bank. flow/depth.py finds 42
clk_proc endpoints at six levels or more (worst 6.65, the PHY management
timer) against 1,018 (worst 9) in run N. Synthesis gives 33,148 LUT4, 6,438
CCU2C, 50,415 flip-flops, 120 DP16KD and 110 MULT18X18D. The following
table gives the routed figures in MHz.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Hold | Iterations |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|-----:|-----------:|
| 1 (committed) | **100.48** | 157.26 | 153.66 | 115.93 | 144.09 | 133.19 | 146.22 | none | 74 |
| 2 | **106.83** | 156.42 | 142.98 | 133.26 | 140.39 | 119.03 | 145.88 | none | 61 |
| 3 | **102.13** | 137.87 | 130.63 | 132.61 | 129.17 | 136.69 | 142.05 | none | 83 |
| 4 | **100.54** | 164.93 | 131.48 | 109.81 | 145.16 | 143.10 | 127.24 | none | 64 |

Every clock meets its target, setup and hold, on all four seeds, the
committed seed 1 included, with no allow-fail or allow-unconstrained option,
so nextpnr writes the configuration and ecppack packs it (1,513,393 bytes for
seed 1, copied to fls_top.bit by `make pnr`). Every seed finished its
timing-driven rip-up within the time limit, in 61 to 83 router iterations.
flow/sta.py agrees with nextpnr's clk_proc figure to 0.01 ns on seeds 1, 3
and 4 and is 0.17 ns pessimistic on seed 2, and it finds no failing endpoint
on any of them.

The worst clk_proc path of seed 1 leaves an FFT frame-buffer block RAM
without its output register (5.05 ns clock-to-output) through one LUT into
the bank register, 9.95 ns. On seed 3 it is a lane path of the beam chain.
With the period lowered to 9.7 ns, sta.py finds two, none, one and two
failing endpoints on seeds 1 to 4, so the margin is small (0.05 ns on seeds 1
and 4) but rests on few paths.

```
seed 1  9.95 ns  g_fft[0].u_fft.u_frame_buffer.g_bank[3].ram_im DOB2 (5.05 ns) -> bank_im_q
```

The placement of seed 1 is shown in placement_run_q.png. The hold figures
come from nextpnr's own hold check after routing. nextpnr does not time the
MULT18X18D and DP16KD internal paths, the edge-clock paths of the IDDRX2F,
the phase between the two edge clocks of board 3, any pad against an
external clock or the paths between clocks, which it lists but does not
constrain (clock and reset plan, section 3).

## 16 Run R, the Release 1.0 RTL at 22 Bins

Run R takes the release 1.0 RTL with the kept band widened to 22 bins
(f5d576e). Synthesis gives 33,118 LUT4, 6,443 CCU2C, 50,442 flip-flops, 120
DP16KD and 110 MULT18X18D. The placer's estimates of clk_proc were 83.74 to
86.84 MHz.

The four seeds ran side by side with eight other simulation jobs, and
placement alone took over 35 minutes. The 50-minute limit of the
timing-driven rip-up wrapped the whole nextpnr run, so it stopped every seed
before or just after routing ended. Seed 2 had routed in 51 router
iterations at 101.26 MHz (rgmii_rxc 144.13 MHz, every other clock met) and
was stopped in its post-route step, so it wrote no report. Seeds 1, 3 and 4
were at iterations 18 to 40 with 22 to 711 wires still overused. The runs
were stopped while routing again without the rip-up.

The limit now starts when the pre-route hook writes the placement map, and
flow/pnr.sh stops the router only while the post-route hook has not yet run
(a run with a zero limit on the I/O shell stopped after its placement and
routed again without the rip-up, as intended). The worst path of seed 2 ran
from a delay-and-sum output register to the written-span flag of an FFT frame
buffer, which the frame buffer now registers on entry.

## 17 Run S, Output Registers and Lane Stages

Run S takes the tree of 34b2aa4. Every block RAM read on a clk_proc path goes
through the DP16KD output register or straight into a flip-flop
(flow/bram_paths.py lists none of 163 read ports, against 52 in run R), the
lane products pass one more fabric register, the frame buffer registers the
delay-and-sum bus on entry, and the receive parser overlaps frames. Synthesis
gives 32,169 LUT4, 6,405 CCU2C, 51,318 flip-flops, 120 DP16KD and 110
MULT18X18D. The following table gives the routed figures in MHz.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Hold | Iterations |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|-----:|-----------:|
| 1 | stopped | | | | | | | | 101 |
| 2 | **101.36** | 150.76 | 159.24 | 138.48 | 143.91 | 140.88 | 130.46 | none | 77 |
| 3 | 99.83 | 158.03 | 142.80 | 128.40 | 135.41 | 132.50 | 136.43 | none | 68 |
| 4 | **103.06** | 180.73 | 146.61 | 140.85 | 145.86 | 143.20 | 136.54 | none | 68 |

Seed 1 was still in the rip-up at iteration 101 with 27 wires overused and
was stopped to free the machine for the next run. The following table gives
the clk_proc slack histogram of every endpoint (flow/sta.py) and the worst
endpoint.

| Seed | Under 0.3 ns | Under 0.5 ns | Under 1 ns | Worst endpoint |
|-----:|-------------:|-------------:|-----------:|----------------|
| 2 | 6 | 20 | 71 | delay-stage sample register from its block RAM, 0.134 ns |
| 3 | 4 | 8 | 31 | lane 1 R sum, -0.017 ns |
| 4 | 1 | 1 | 4 | gain aux address from the bus address, 0.297 ns |

The failing path of seed 3 runs from a clear enable of the lane R table
through one LUT, whose output reaches the R bits over a 7.91 ns route, to the
bit's data LUT. The worst path of seed 4 runs from the bus address through
the gain table decode and the read issue of table_bank to the aux address of
the gain memories. Run U tried R bits that take their clear, load enable and
copy select straight from flip-flops, and a gain owner that registers its
read decode, and both were taken out again (section 19). The other endpoints under 0.3 ns are delay-stage sample
registers fed straight from block RAM, a lane output register and an FFT
butterfly output register, all with over 6 ns of routing.

The placement of seed 3 is shown in placement_run_s.png.

## 18 Run T, the 22-Bin Release

Run T takes the tree of 7e1daf0, whose RTL is that of the 22-bin release.
Against run S it holds a host table read for one cycle when the copy-back
would write its entry in the read's cycle (review finding L6), selects the
lane R sum from a register of the lane, and carries the link-loss, flood and
monitor changes of the testbench. Synthesis gives 32,177 LUT4, 6,405 CCU2C,
51,347 flip-flops, 120 DP16KD and 110 MULT18X18D, and flow/depth.py finds 317
clk_proc endpoints at six LUT levels or more (worst 7.00, the copy-back
compare in the corner-turn table bank). The following table gives the routed
figures in MHz.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Hold | Iterations |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|-----:|-----------:|
| 1 | stopped | | | | | | | | 36 |
| 2 (committed) | **107.81** | 142.21 | 136.39 | 133.99 | 141.18 | 121.45 | 111.45 | none | 61 |
| 3 | **100.85** | 152.95 | 148.96 | 123.82 | 141.62 | 117.86 | 136.99 | none | 108 |
| 4 | **101.42** | 166.11 | 158.65 | 136.84 | 127.24 | 113.82 | 126.60 | none | 96 |

Every clock meets its target, setup and hold, on seeds 2 to 4 with no
allow-fail or allow-unconstrained option, and ecppack packs each of them
(1,505,371, 1,509,931 and 1,508,735 bytes). Seed 1 was still in the rip-up at
router iteration 36 with 506 wires overused and 63 connections failing when
its run was stopped together with run U, so it has no result. The image ships
seed 2 (DEVICE_SEED in mk/flow.mk), the seed with the most margin, and the
flow check keeps seed 1 of the I/O shell. The frozen LPF is unchanged from
the commit that froze it:

```
$ git diff 5719c0b -- constraints/fls.lpf
$
```

The following table gives the clk_proc slack histogram of every endpoint
(flow/sta.py) beside nextpnr's worst slack.

| Seed | nextpnr worst slack | Under 0.3 ns | Under 0.5 ns | Under 1 ns | Worst endpoint |
|-----:|--------------------:|-------------:|-------------:|-----------:|----------------|
| 2 | 0.724 ns | 0 | 0 | 30 | transmit FIFO write pointer enable |
| 3 | 0.084 ns | 2 | 6 | 29 | lane 9 R sum |
| 4 | 0.140 ns | 17 | 24 | 96 | link 0 manager step counter reset |

sta.py gives the same worst slack as nextpnr on each seed. The committed seed
has 0.72 ns of margin, above the 0.3 ns aim. The other seeds are limited by
routing, as in run S: the lane R update (seed 3, 8 ns of routing between two
LUTs of one lane) and a link manager control with its reset fan-out (seed 4).
The worst crossing of the committed seed is clk_eth_tx to clk_proc at 5.26 ns
against 8 ns (clock and reset plan, section 3). The placement of seed 2 is
shown in placement_run_t.png.

## 19 Run U, Lane R Enables and the Gain Read Decode

Run U takes the tree of 331cb1b: run T with the lane R bits loading from
registered enables and selects, and the gain owner registering its read
decode before the controller, the two fixes that run S pointed to. Synthesis
gives 31,981 LUT4 and 51,348 flip-flops, and the placer's clk_proc estimates
fell to 52.52, 79.48, 55.41 and 67.01 MHz (89.00 to 93.74 in run T), with
about 35,000 more wires after the first router iterations. Seed 2 met every
clock (clk_proc 102.44 MHz, worst slack 0.238 ns). Seeds 1, 3 and 4 had no
overused wire left but stayed in the rip-up with 12 to 43 connections failing
after 260 to 368 iterations, and were stopped. The cause of the worse
placement was not found. Run T meets on three seeds without the two changes,
so they were taken out again (c5474e9), and the 22-bin release is
the RTL of run T.

## 20 Run V, the 22-Bin Release From a Fresh Clone

Run V is `make -k -j10 results` on a fresh clone of 3ac3a4b into an empty
build folder, on a machine that had none of the earlier results. Its RTL is
that of run T (7e1daf0), and synthesis gives the same counts: 32,177 LUT4,
6,405 CCU2C, 51,347 flip-flops, 120 DP16KD and 110 MULT18X18D, with every ABC
step completed and proven equivalent. flow/depth.py again finds 317 clk_proc
endpoints at six LUT levels or more (worst 7.00), and flow/bram_paths.py finds
no block RAM read on clk_proc that reaches logic without its output register.
`make results` now synthesizes before it starts the other results, so the
four seeds started as soon as synthesis ended. The following table gives the
routed figures in MHz.

| Seed | clk_proc | clk_eth_tx | rgmii_rxc | clk_link0 | clk_link1 | clk_link2 | clk_link3 | Hold | Bitstream (bytes) |
|-----:|---------:|-----------:|----------:|----------:|----------:|----------:|----------:|-----:|------------------:|
| 1 | not routed | | | | | | | | |
| 2 (committed) | **107.81** | 142.21 | 136.39 | 133.99 | 141.18 | 121.45 | 111.45 | none | 1,505,371 |
| 3 | **100.85** | 152.95 | 148.96 | 123.82 | 141.62 | 117.86 | 136.99 | none | 1,509,931 |
| 4 | **101.42** | 166.11 | 158.65 | 136.84 | 127.24 | 113.82 | 126.60 | none | 1,508,735 |

Seeds 2 to 4 repeat run T exactly: the same frequencies on every clock, the
same bitstream sizes and the same clk_proc slack histogram (flow/sta.py):

```
seed 2: clock $glbnet$clk_proc, period 10.000 ns, endpoints 87969, failing 0, worst slack 0.724 ns (107.81 MHz)
        slack histogram: 0 under 0.3 ns, 0 under 0.5 ns, 30 under 1.0 ns
seed 3: clock $glbnet$clk_proc, period 10.000 ns, endpoints 87969, failing 0, worst slack 0.084 ns (100.85 MHz)
        slack histogram: 2 under 0.3 ns, 6 under 0.5 ns, 29 under 1.0 ns
seed 4: clock $glbnet$clk_proc, period 10.000 ns, endpoints 87969, failing 0, worst slack 0.140 ns (101.42 MHz)
        slack histogram: 17 under 0.3 ns, 24 under 0.5 ns, 96 under 1.0 ns
```

The worst routed crossings of seed 2 are those of run T (clk_eth_tx to
clk_proc 5.26 ns against 8 ns). The synthesized netlist has the MD5 sum
96c555dbca8ea4873c26bf5f9f8f8e5f, that of the netlist of run T, so nextpnr
had the same inputs as there and every figure above matches. The routed
results of the two runs were not compared file by file. No new picture of the
committed seed is committed; placement_run_t.png shows run T's. The frozen LPF is
unchanged:

```
$ git diff 5719c0b -- constraints/fls.lpf
$
```

Seed 1 did not finish routing. Its timing-driven rip-up reached the
50-minute limit of flow/pnr.sh at router iteration 57 with 652 wires still
overused, and the seed was routed again without the rip-up. That route had
520 wires overused at iteration 49, about 50 minutes later, when the machine
running it stopped; its log was lost with the machine. In run T the same
netlist on seed 1 had 506 wires overused at iteration 36. The placer's
estimate for seed 1 was not recorded in either run.

## 21 Run W, the 22-Bin Release Again

Run W is `make -k -j10 results` on a fresh clone of c62ed36 into an empty
build folder, on a machine without earlier results. Its RTL is that of run T,
and synthesis wrote a netlist with the MD5 sum of runs T and V
(96c555dbca8ea4873c26bf5f9f8f8e5f). Seeds 2 to 4 routed to the figures of
section 20 on every clock, with no hold violation, the same clk_proc slack
histograms (flow/sta.py) and the same bitstream sizes (1,505,371, 1,509,931
and 1,508,735 bytes). flow/crossings.py gives the crossings of run T on seed
2, with clk_eth_tx to clk_proc the worst at 5.26 ns against 8 ns.

Seed 1 is placed no worse than the others. The placer's clk_proc estimate and
the router's first iteration are given in the following table.

| Seed | Placer clk_proc estimate (MHz) | Overused wires, iteration 1 | Last rip-up iteration |
|-----:|-------------------------------:|----------------------------:|-----------------------|
| 1 | 90.72 | 71,415 | 55, 674 wires overused at the 50-minute limit |
| 2 | 92.51 | 71,458 | 61, none overused, met |
| 3 | 93.74 | 71,521 | 108, none overused, met |
| 4 | 89.00 | 71,242 | 96, none overused, met |

The rip-up of seed 1 stopped at its limit with 674 wires overused, as in
runs T and V. The route without the rip-up started from a new placement at
20:23 and fell to 485 overused wires by iteration 61, then rose again to
1,294 at iteration 88. It was stopped by hand 60 minutes after its placement
map, the limit that flow/pnr.sh now sets, so seed 1 is not routed in run W
either. The seed table of the run:

```
seed  result  clk_proc MHz  worst clock
   1  NONE
   2  PASS          107.81  clk_proc 107.81 of 100.00
   3  PASS          100.85  clk_proc 100.85 of 100.00
   4  PASS          101.42  clk_proc 101.42 of 100.00

committed seed 2: PASS
other seeds passing: 2 of 3
```

To locate the congestion, seed 1 was placed again from run W's netlist with
the options of flow/pnr.sh and `--router2-heatmap`, which gave the same
placement (71,415 wires overused at iteration 1) and 459 to 516 overused
wires at iterations 32 to 34, when it was stopped. Over iterations 25 to 32
the heatmaps put 95 % of the per-net congestion score in the beam unit and
78 % of the per-tile score in one block of 16 by 24 tiles (heatmap rows 40 to
55, columns 0 to 23). The nets with the highest scores are given in the
following table, summed over the lanes and bits.

| Share of the net score | Nets |
|-----------------------:|------|
| 17.0 % | R-sum update of each lane (rsum and its LUT inputs and clock enable) |
| 13.1 % | product_ri_q and product_ir_q, fabric registers behind the DSP outputs |
| 6.2 % | product_rr_q and product_ii_q |
| 19.7 % | chain buses to the lanes (lane_r_data, lane_r_index, lane_sector, lane_sigma and its products, lane_re, lane_im) |
| 29.5 % | every net of lanes 9 and 7, the two highest lanes (part of the rows above) |

This is the congestion of run J in a smaller form: the lane products and R
updates meet the chain's broadcast buses around one DSP row. The multiplier
floorplan (flow/floorplan.py) is the same on every seed, so spreading those
lanes would change the placement of the seeds that meet now, and it was not
tried on the release.

flow/pnr.sh now stops the route without the rip-up after 60 minutes
(PNR_ROUTE_MINUTES) and fails the seed as not routed, with the router's last
overuse line in its summary, so a congested seed no longer holds `make
results` open. With both limits set to zero on the release netlist (seed 5),
the script stopped both routes, wrote the failure line and exited with 1:

```
Router: FAIL not routed, the rip-up stopped after 0 minutes and the route without it after 0 minutes (0 router iterations, last: )
```

The frozen LPF is unchanged in run W's tree:

```
$ git diff 5719c0b c62ed36 -- constraints/fls.lpf
$
```

Run W ran the script from before that limit. The seed table of `make pnr`
lists such a seed as not routed, and the release rule (committed seed and one
other) is unchanged.

## 22 Run X, Registered Detection Swap

Run X is `make -k -j10 results` on a fresh clone of a tree that adds to 082dab9
the registered shift-table swap of the beam unit (Out-of-Context Run of the
Beam Chain, section 14), which clears the beam unit's out-of-context miss.
Synthesis gives 32,195 LUT4 (32,177 in the release). The run was stopped after
place and route had decided, about an hour in, so it has no other results.

| Seed | clk_proc (MHz) | Other clocks | State when stopped |
|-----:|---------------:|--------------|--------------------|
| 1 | | | rip-up iteration 56, 1,102 wires overused |
| 2 | 100.55 | all met, no hold violation | routed in 309 iterations |
| 3 | 101.51 | all met, no hold violation | routed in 237 iterations |
| 4 | | | rip-up iteration 67, 692 wires overused |

On seed 2 flow/sta.py finds 14 clk_proc endpoints under 0.3 ns (worst slack
0.023 ns), against none on the release's seed 2. The change moves the
placement of the whole image, and with it the image loses most of its margin
and one of its three routed seeds, so it was not applied.

## 23 Run Y, Lane Block RAMs Bound

Run Y is `make pnr SEEDS="1 2 3 4"` on a tree of 7dc3ece with the registered
detection swap of run X and with flow/floorplan.py binding each lane's buffer
and quarter-wave ROM to the two block RAM sites nearest the middle of its DSP
group, lanes 7 to 14 in row 22 and lanes 0 to 6 in row 46 (Floorplan
document, section 4). Synthesis gave the netlist of run X (MD5
3eefc9ebd7002ae971dc9db74cafe380, 32,195 LUT4, 51,348 flip-flops), so the
binding is the only difference from run X. Every seed routed and met every
clock, with no hold violation, about 18 minutes after synthesis ended, as
the following table gives beside runs W and X.

| Seed | Run W clk_proc (MHz) | Run X clk_proc (MHz) | Run Y clk_proc (MHz) | Run Y worst slack (ns) | Run Y endpoints under 0.3 / 0.5 / 1 ns | Run Y router iterations |
|-----:|---------------------:|---------------------:|---------------------:|-----------------------:|---------------------------------------:|------------------------:|
| 1 | not routed | not routed | 103.81 | 0.367 | 0 / 3 / 7 | 78 |
| 2 | 107.81 | 100.55 | 101.68 | 0.165 | 5 / 15 / 52 | 57 |
| 3 | 100.85 | 101.51 | 100.93 | 0.092 | 9 / 12 / 67 | 42 |
| 4 | 101.42 | not routed | 105.17 | 0.492 | 0 / 3 / 10 | 38 |

The other clocks of run Y met with room: clk_eth_tx 149.25 to 154.77 MHz,
rgmii_rxc 135.59 to 168.01 MHz and the link clocks 118.46 to 150.15 MHz.
The worst clk_proc endpoints left the beam unit: the ping sequencer's hop
descriptor enable (seed 1), the packet parser's header enable (seed 2), the
delay stage's read value (seed 3) and a relock count enable of link manager 0
(seed 4).

```
seed  result  clk_proc MHz  worst clock
   1  PASS          103.81  clk_proc 103.81 of 100.00
   2  PASS          101.68  clk_proc 101.68 of 100.00
   3  PASS          100.93  clk_proc 100.93 of 100.00
   4  PASS          105.17  clk_proc 105.17 of 100.00
```

A review of the binding before the run, from the run W and run X placements
and the seed 1 heatmaps, found that on seed 1 the lane logic sat far from its
multipliers (the sums of lanes 6 to 9 at 55 to 83 tiles), that the binding
alone was not expected to hold it there, and that lanes 0 to 6 would share
rows 34 to 45 with the link receivers and the Ethernet core (design review,
rows C1 to C5). Run Y routed all four seeds regardless, and the worst paths
moved to the units the review named as crowded. The reasons were not traced
further. The lane wiring changes that the review proposed (sums formed next
to the DSPs, a 12-entry R table, (k - 7) sigma formed in each lane) go into
the release 2.1 RTL with the binding. The placement of seed 2 is drawn in
placement_run_y.png.

## 24 Run Z, Local Lane Wiring

Run Z is `make pnr SEEDS="1 2 3 4"` on a clone of c84d79b: run Y with the
lane wiring of the beam chain record, section 15 (sums formed next to the
DSPs, a 12-entry R table, (k - 7) sigma formed in each lane). Synthesis gave
30,640 LUT4 and 48,643 flip-flops (32,195 and 51,348 in run Y), and the
routed designs used about 1,070,000 wires against 1,127,000. Every seed met
every clock with no hold violation.

| Seed | clk_proc (MHz) | Worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint | Router iterations |
|-----:|---------------:|-----------------:|---------------------------------:|----------------|------------------:|
| 1 | 102.40 | 0.234 | 1 / 16 / 50 | packet parser header enable | 51 |
| 2 | 104.21 | 0.404 | 0 / 4 / 4 | PHY management read data enable | 45 |
| 3 | 103.24 | 0.314 | 0 / 1 / 11 | transmit FIFO write data enable, from the line slice | 48 |
| 4 | 100.03 | 0.003 | 1 / 1 / 1 | register engine address decode into the no-address flag | 76 |

The other clocks met with room on every seed: clk_eth_tx 163.75 to 179.15
MHz, rgmii_rxc 147.10 to 174.79 MHz and the link clocks 114.31 to 150.44 MHz.
No worst endpoint lies in the beam unit any more. The placement of seed 2 is
drawn in placement_run_z.png.

## 25 Run AA, the Field-Servicing RTL

Run AA is `make pnr SEEDS="1 2 3 4"` on a clone of ac05159, which adds the
flash engine, the settings load and the identity block RAM to run Z.
Synthesis gave 31,992 LUT4, 49,806 flip-flops and 122 DP16KD (the page
buffer and the identity RAM). Seeds 1 to 3 met every clock, seed 4 did not.

| Seed | clk_proc (MHz) | Worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint |
|-----:|---------------:|-----------------:|---------------------------------:|----------------|
| 1 | 106.46 | 0.607 | 0 / 0 / 19 | delay stage read value |
| 2 | 103.82 | 0.368 | 0 / 5 / 33 | register engine MDIO write enable |
| 3 | 108.96 | 0.887 | 0 / 0 / 11 | corner-turn table bank copy enable |
| 4 | 91.11 | -0.976 | 5 / 14 / 93 | line assembly buffer state reset, from the reader state |

On seeds 1 to 3 clk_eth_tx reached 169.87 to 182.78 MHz, rgmii_rxc 145.10 to
161.89 MHz and the link clocks 122.06 to 146.31 MHz, with no hold violation.
Seed 4 stayed in the timing-driven rip-up with seven connections failing for
50 minutes and was routed again without it. Its one failing endpoint is a
path of six LUT levels and 8.0 ns of routing:

```
slack -0.976 ns, arrival 10.976 ns at u_beam.u_line.buf_state_TRELLIS_FF_Q_3.LSR
    cell         TRELLIS_FF    Q      u_beam.u_line.reader_state_TRELLIS_FF_Q_3
    route 2.632  TRELLIS_COMB  B      u_beam.u_line.last_queued_LUT4_C
    route 2.935  TRELLIS_COMB  D      u_beam.u_line.buf_state_TRELLIS_FF_Q_1_LSR_LUT4_Z_D_LUT4_Z
    route 1.942  TRELLIS_FF    LSR    u_beam.u_line.buf_state_TRELLIS_FF_Q_3
```

The same endpoint is the second worst of seed 3 (0.888 ns). send_done, which
frees the buffer being sent, was formed from the reader state, line_ready,
the last-byte flag and a compare of the output FIFO count. Line assembly now
registers "last byte alone in the FIFO" from the next count and flag, so
send_done is one LUT from flip-flops and line_ready (51e06ed, same cycle of
effect, 7018 beam checks). A separate route of seed 4 without the rip-up
from the same placement gave 91.89 MHz on the same path.

## 26 Run AB, Eight Seeds

Run AB is `make pnr SEEDS="1 2 3 4 5 6 7 8"` on a clone of 51e06ed, run AA
with the registered last-byte state of line assembly (31,968 LUT4, 49,808
flip-flops). Every seed routed within 51 router iterations, without reaching
the rip-up limit, and five of eight met every clock. Seeds 3, 4 and 8 missed
clk_proc by 4 to 114 ps.

| Seed | clk_proc (MHz) | Worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint |
|-----:|---------------:|-----------------:|---------------------------------:|----------------|
| 1 | 103.33 | 0.322 | 0 / 7 / 33 | register engine MDIO write enable |
| 2 | 101.02 | 0.101 | 2 / 4 / 18 | delay stage host read value |
| 3 | 99.96 | -0.004 | 8 / 17 / 65 | register engine read group, from the address decode (4.74 ns route) |
| 4 | 99.86 | -0.014 | 1 / 3 / 19 | delay stage board age |
| 5 | 105.94 | 0.561 | 0 / 0 / 26 | R table bank read wait reset |
| 6 | 101.41 | 0.139 | 2 / 10 / 80 | register engine session match enable |
| 7 | 109.51 | 0.868 | 0 / 0 / 3 | ping sequencer hop descriptor enable |
| 8 | 98.87 | -0.114 | 25 / 26 / 31 | delay stage host read value (4.79 ns route from the read bank) |

The other clocks met on every seed (clk_eth_tx 129.70 to 188.36 MHz,
rgmii_rxc 140.43 to 159.39 MHz, link clocks 110.05 to 145.31 MHz), with no
hold violation. The failing and near-failing endpoints are single long
routes out of one select register into a wide multiplexer: the delay stage's
host read gathers a value from all 32 banks with one 5-bit bank register,
and the register engine's read groups take their select from the one
address decode register. Both now select from kept copies of their own (a
copy per quarter of the banks, a copy per read group), which keeps every
value and cycle (26b9bd7).

## 27 Run AC, Release 2.1

Run AC is `make -k -j10 results` on a fresh clone of 26b9bd7, the release
2.1 RTL, into an empty build folder. It adds to run AB kept copies of the read
selects of the register engine and the delay stage. Synthesis gave 31,912
LUT4, 6,369 CCU2C, 49,831 flip-flops, 122 DP16KD and 110 MULT18X18D, netlist
MD5 4f022143aa8a3351232baa06107ef24d. A synthesis of 5c81a22, whose later
commits change documents only, gave the same MD5. Every seed met every clock
with no hold violation, and every seed routed within 64 router iterations.

| Seed | clk_proc (MHz) | Worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint (flow/sta.py) | Bitstream (bytes) |
|-----:|---------------:|-----------------:|---------------------------------:|------------------------------|------------------:|
| 1 | 106.72 | 0.630 | 0 / 0 / 10 | packet engine buffer write enable | 1,483,660 |
| 2 | 100.30 | 0.030 | 5 / 12 / 39 | packet engine buffer write enable | 1,472,115 |
| 3 | 110.71 | 1.105 | 0 / 0 / 0 | relock count enable of link manager 2 | 1,471,824 |
| 4 | 106.42 | 0.603 | 0 / 0 / 1 | relock count enable of link manager 3 | 1,473,120 |

clk_eth_tx reached 154.34 to 191.17 MHz, rgmii_rxc 129.10 to 162.84 MHz and
the link clocks 117.87 to 140.98 MHz. Seed 3 has the largest clk_proc slack,
so the image now ships seed 3 (DEVICE_SEED in mk/flow.mk). The seed table of
the run, with the committed seed of its tree (2):

```
seed  result  clk_proc MHz  worst clock
   1  PASS          106.72  clk_proc 106.72 of 100.00
   2  PASS          100.30  clk_proc 100.30 of 100.00
   3  PASS          110.71  rgmii_rxc$TRELLIS_IO_IN 129.10 of 125.00
   4  PASS          106.42  clk_proc 106.42 of 100.00
```

nextpnr's worst clk_proc path on seed 3 is 9.03 ns, from a link reader's read
address register to the alignment buffer of another board, which Yosys
shares between the four readers because they read in step. The frozen LPF is
unchanged in run AC's tree:

```
$ git diff 5719c0b 26b9bd7 -- constraints/fls.lpf
$
```

The placement of seed 3 is drawn in placement_run_ac.png.

## 28 Run AD, Seeds 5 to 8 of the Release

Run AD is `make pnr SEEDS="5 6 7 8"` on a clone of 26b9bd7, the release 2.1
RTL, whose synthesis gave the netlist of run AC (MD5
4f022143aa8a3351232baa06107ef24d). The four seeds are a robustness sample,
not part of the release rule. Every seed met every clock with no hold
violation.

| Seed | clk_proc (MHz) | Worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint | Router iterations |
|-----:|---------------:|-----------------:|---------------------------------:|----------------|------------------:|
| 5 | 104.85 | 0.463 | 0 / 1 / 12 | PHY management init-done enable | 66 |
| 6 | 105.35 | 0.508 | 0 / 0 / 49 | relock count enable of link manager 3 | 34 |
| 7 | 100.61 | 0.061 | 12 / 31 / 71 | packet engine buffer write enable | 46 |
| 8 | 109.47 | 0.865 | 0 / 0 / 3 | frame buffer data of FFT unit 1 | 49 |

clk_eth_tx reached 153.89 to 168.49 MHz, rgmii_rxc 127.45 to 157.13 MHz and
the link clocks 114.72 to 144.95 MHz.

## 29 Run AE, a Function-Neutral Change on the Release

After the release RTL closed, one function-neutral change was routed on the
four release seeds to see whether the closure holds: every lane's buffer
write passes one more register (write enable, address and data), so each
lane buffer is written one cycle later, inside the hop half that the lanes do
not read. The beam unit testbench passes on it (7018 checks). Run AE is `make
pnr SEEDS="1 2 3 4"` on a clone of 26b9bd7 with that change (31,880 LUT4,
49,891 flip-flops). Every seed met every clock with no hold violation.

| Seed | clk_proc (MHz) | sta.py worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint | Router iterations |
|-----:|---------------:|------------------------:|---------------------------------:|----------------|------------------:|
| 1 | 104.13 | 0.397 | 0 / 2 / 3 | ping sequencer trigger | 48 |
| 2 | 108.28 | 0.765 | 0 / 0 / 8 | management input synchronizer reset | 52 |
| 3 | 110.46 | 1.072 | 0 / 0 / 0 | butterfly output of FFT unit 1 | 39 |
| 4 | 102.24 | -0.090 | 2 / 3 / 28 | block RAM address of the FFT unit 2 frame buffer | 102 |

On seed 4 flow/sta.py finds one endpoint at -0.090 ns, a DP16KD address pin,
while nextpnr's own timing of the same routed design gives 102.24 MHz with
its worst path at 9.78 ns. flow/sta.py does not decide a run (known issues,
endpoint timing), and its block RAM setup figures were not compared with
nextpnr's for that pin. clk_eth_tx reached 149.84 to 171.70 MHz, rgmii_rxc
151.86 to 159.26 MHz and the link clocks 124.49 to 149.32 MHz. The change was
not kept, and its placement of seed 2 is drawn in placement_run_ae.png.

## 30 Run AG, the Per-Lane Alignment Buffers

Run AG is `make SEEDS="1 2 3 4" synth pnr` on a clone of 78861ae carrying the
RTL of c271c9d (one DP16KD and writer per lane, read lead 7) with the flow
scripts of 78861ae. Synthesis gave 31,845 LUT4, 6,367 CCU2C, 50,295
flip-flops, 134 DP16KD and 110 MULT18X18D, netlist MD5
b1461b6c209afa5b00f791a2eae16c6c. Every seed routed within 60 router
iterations with no hold violation.

| Seed | clk_proc (MHz) | Other clocks | Result | Bitstream (bytes) |
|-----:|---------------:|--------------|--------|------------------:|
| 1 | 108.85 | all met | PASS | 1,517,134 |
| 2 | 114.09 | rgmii_rxc 123.00 of 125 MHz | FAIL | none |
| 3 | 101.62 | all met | PASS | 1,511,774 |
| 4 | 107.42 | all met | PASS | 1,522,606 |

Seed 2's rgmii_rxc path runs from the receive FIFO's synchronized read
pointer through the drop decision to a write pointer enable, 0.88 ns of logic
and 7.25 ns of routing across the die:

```
Info:    routing  3.58  4.04 Net u_eth.mac_rx.fifo_last_TRELLIS_FF_Q_DI_TRELLIS_FF_CE_Q[2] (108,17) -> (87,23)
Info:    routing  2.62  6.87 Net u_eth.rxw_drop (87,23) -> (105,20)
Info:    routing  1.05  8.13 Net u_eth.rx_fifo.wr_en_LUT4_D_Z (105,20) -> (107,20)
Info: 0.88 ns logic, 7.25 ns routing
```

The Ethernet RTL is that of release 2.1, so the miss is one of placement. The
committed seed 3 of release 2.1 keeps only 0.159 ns of clk_proc slack, and
seed 1 has the most of the seeds that meet, so the image ships seed 1 from
f32baac on. flow/crossings.py of 525f665, run on the four logs afterwards,
passes on every seed. The endpoint slack lists of this run come from the
timer before its port mend and are not used.

## 31 Run AH, Release 2.2

Run AH is `make -k -j10 results` on a fresh clone of f32baac into an empty
build folder. Its RTL is that of c271c9d, and its flow carries the mended
endpoint timer and the crossing check, which pnr.sh runs on every routed
seed. Synthesis wrote the netlist of run AG (MD5
b1461b6c209afa5b00f791a2eae16c6c), and every seed routed to the figures and
bitstream bytes of run AG (equal MD5 sums of the three bitstreams). The seed
table of the run:

```
seed  result  clk_proc MHz  worst clock
   1  PASS          108.85  clk_proc 108.85 of 100.00
   2  FAIL          114.09  rgmii_rxc$TRELLIS_IO_IN 123.00 of 125.00
   3  PASS          101.62  clk_proc 101.62 of 100.00
   4  PASS          107.42  clk_proc 107.42 of 100.00

committed seed 1: PASS
other seeds passing: 2 of 3
```

The slack figures below come from flow/sta.py with every DP16KD pin on the
clock of its own port. It counts 87,407 clk_proc endpoints, 225 more than
the timer before the mend on the same routes, and gives nextpnr's worst
slack on seeds 1, 3 and 4 and 0.303 ns less on seed 2.

| Seed | nextpnr clk_proc slack (ns) | flow/sta.py worst slack (ns) | Endpoints under 0.3 / 0.5 / 1 ns | Worst endpoint (flow/sta.py) | Crossings | Router iterations |
|-----:|----------------------------:|-----------------------------:|---------------------------------:|------------------------------|-----------|------------------:|
| 1 | 0.813 | 0.813 | 0 / 0 / 4 | flash command check reset, from a register engine operand | PASS | 43 |
| 2 | 1.235 | 0.932 | 0 / 0 / 1 | FFT unit 0 frame buffer write data | PASS | 36 |
| 3 | 0.159 | 0.159 | 1 / 4 / 30 | delay stage host read value | PASS | 38 |
| 4 | 0.691 | 0.691 | 0 / 0 / 9 | corner-turn table bank index | PASS | 60 |

The crossing check of seed 1 (crossings.txt), whose rows fill the routed
column of the clock and reset plan:

```
  1  clk_link0-3              clk_proc                            1.57   10.00  PASS
  5  clk_proc                 clk_link0-3                         3.09   10.00  PASS
  6  clk_proc                 eclk_link0-3                          --      --  not checked
  7  clk_eth_rx               clk_proc                            4.38    8.00  PASS
  8  clk_proc                 clk_eth_tx                          4.37    8.00  PASS
 15  clk_proc                 clk_eth_rx                          3.82    8.00  PASS
 18  clk_proc                 eclk_link0-3,clk_link0-3              --      --  not checked
crossings: PASS
```

clk_eth_tx reached 150.88 to 176.06 MHz and the link clocks 123.75 to 148.92
MHz on the four seeds, rgmii_rxc 144.13 to 160.72 MHz on seeds 1, 3 and 4.
Every seed is free of hold violations. The image ships seed 1, whose
bitstream is 1,517,134 bytes. The frozen LPF is unchanged in run AH's tree:

```
$ git diff 5719c0b f32baac -- constraints/fls.lpf
$
```

The placement of seed 1 is drawn in placement_run_ah.png. Run AG's placement
is the same, since its bitstream bytes are equal.
