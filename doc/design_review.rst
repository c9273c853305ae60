==========================================
anhydrite-fls Beamformer: Design Review
==========================================

1 Findings
==========

The plan was worked through with concrete cases before the RTL was written:
rates, buffer depths, clock crossings, resources, pins and mode changes. Every
fault that could be shown with a failing case is listed below with the fix
that the specification now carries and the test or run that covers it. Tests
are named by their make target and case. Section 2 gives the result of each
test and the tree it ran on.

The status column takes the following values.

================== ===========================================================
Status             Meaning
================== ===========================================================
Passes             Every named test passes on the tree that section 2 gives
                   for it, the release tree (RTL of 9ea73e5) unless another
                   is named. The Murphi models are the files of their last
                   run.
Partial            The named tests pass, but leave part of the failing case
                   undriven (section 3).
Bound only         A figure from one run, with no check that fails on it.
Derived            The figure is derived in the specification. The named runs
                   of the 22-bin image are still to be made, and tests that
                   have run are named with their result.
================== ===========================================================

The following table lists the findings on the first plan.

==== ======== ======================================== ======================================== ================================================== ==============
ID   Severity Failing case                             Fix                                      Test or run                                        Status
==== ======== ======================================== ======================================== ================================================== ==============
R1   High     Sync cleared the board counters but not  Sync restarts the divider and the        test-model (test_required_divider_phase.py, phases Partial
              the divide-by-4 ADC dividers. A board    counter on a named reference rising      0 to 3). test-link-tb, four boards at phases 0 to
              one reference edge late samples 100 to   edge, is one reference period wide and   3 with sync cable skews up to 27 ns, a lane fault  partial
              300 ns off with matching counters. At    is launched on the falling edge. Relock  on board 2 and a forwarded-clock loss on board 1,
              300 ns the bearing moves by 0.6 beam     ends with a sync after the link clock is each relocked. With the sync launched on a rising
              spacing. A sync launched on a rising     stable (Specification, 3.2 and 3.5).     edge it fails, because boards 1 and 3 (the shorter
              edge can be caught one edge apart by                                              sync cables) deliver wrong samples. test-top cases
              boards with different cable delays.                                               top_board_phases (phases 0 to 3, cables 1 to 16
                                                                                                ns) and top_ci_stress (board 3 power loss
                                                                                                mid-ping). test-top-all cases top_relock and
                                                                                                top_relock_fullscan (power loss mid-ping, targets
                                                                                                after relock within 0.013 beam spacing).
R2   High     R read from the delay stage's active     R computed at commit from the shadow     test-model (test_required_sound_speed_commit.py).  Passes
              bank while the lanes run two hops        delays into the lanes' own               test-unit-regs, R checked against the delay
              behind. After a 1500 to 1450 m/s commit  double-buffered R table, swapped with    version of every hop. test-top-all case
              the last lines of the old ping use new R sigma at the lanes' token                top_sound_speed, sector-5 targets on hops 74 to
              with old delays, a sector-5 bearing      (Specification, 4.7 and 5.2).            105 with the commit taken at hop 86. The
              error of 1.46 beam spacings, unflagged.                                           comparison fails when the model takes the new R
                                                                                                two hops early (top-faults).
R3   High     Shadow and active swapped at every       Swap latched into a token at ping start, make model, commit pipeline (WRITE_LOCK,           Partial
              commit, so a one-entry update after two  commit-busy until the token leaves line  COMMIT_LOCK and COPY_BACK variants fail as they
              full commits revived the older table. A  assembly and the copy-back is done,      must). test-unit-regs tests copy_back (full A,     partial
              commit while the token travelled left    writes and commits rejected while busy   full B, one entry), write_lock (writes in the
              stages on different commits.             (Specification, 5.2).                    commit's own request and 20 us after it),
                                                                                                commit_lock and arm_after_r (commits 0, 1 and 10
                                                                                                cycles before a ping start). test-top-all case
                                                                                                top_commit_busy.
R4   Medium   No slot schedule serves both delay 0 and Writes in cycles 0 to 31, reads in 32 to test-model (test_required_delay_extremes.py,       Passes
              delay 255 in a 256-sample bank.          55, delays 0 to 254, 255 rejected        delays 0 and 254 with ramp data).
                                                       (Specification, 4.3).                    test-delay-schedule. test-unit-gain-delay cases
                                                                                                gain_delay and gain_delay_age (tables written
                                                                                                before the restart, so delays meet the bank age).
                                                                                                test-top-all case top_delay_extremes (elements 0,
                                                                                                31, 96 and 127, sectors 0 and 5, 255 rejected).
R5   Medium   Bins from the three FFT units reach the  Each unit has its own FIFO of 512 words, test-unit-corner-turn case corner_turn, real FFT   Partial
              shading path at 94 % and 103 % of its    full at 511 entries (finding L1), and    units at 20 and 22 bins for nine hops, overflow
              rate in bursts and are lost.             the shading path reads the three in turn assertion and peak occupancy (27 at 20 bins, 48,
                                                       (Specification, 4.6 and case S5).        48 and 49 at 22 bins). full-rate case
                                                                                                top_full_ping, one ping at 20 bins (peaks 27).
R6   Medium   Only the last sequence number was        Newer-than-last within half the number   make model, register protocol (WINDOW_RULE and     Passes
              suppressed, so a delayed request 41 ran  space, stored reply for an exact repeat, FIFO_RESET_BOTH variants fail as they must).
              again after 42. A receive reset          valid bit cleared by reset, both FIFO    test-unit-regs tests window_rule and
              mid-packet replayed stale requests.      pointers reset (Specification, 7.2 and   reset_mid_request. test-unit-eth, a receive reset
                                                       8).                                      mid-request with the next frame in the first cycle
                                                                                                after release, and a transmit reset mid-frame.
                                                                                                test-top case top_ci_stress and test-top-all case
                                                                                                top_reset_eth (receive reset alone, one reply to a
                                                                                                request sent inside it and at its release).
R7   Low      One sin/cos ROM shared by two lanes      One quarter-wave ROM per lane, cos on    Synthesis cell count of the netlist smoke test run Passes
              needs 72 bits per cycle from two 18-bit  one port and sin on the other            (120 DP16KD of 208, 15 of them lane ROMs).
              ports.                                   (Specification, 4.7).                    model-accept, bearing and sidelobes with 18-bit
                                                                                                weights (worst 0.114 beam spacing and 0.04 dB at
                                                                                                22 bins, 0.117 at 20 bins).
==== ======== ======================================== ======================================== ================================================== ==============

The following table lists the further cases worked through the plan. Each
held, and each changed the specification.

==== ======== ======================================== ======================================== ================================================== ==============
ID   Severity Failing case                             Fix                                      Test or run                                        Status
==== ======== ======================================== ======================================== ================================================== ==============
S1   High     A commit 10 cycles before a ping start   A commit is armed only after the last R  make model, commit pipeline (ARM_AFTER_R variant   Passes
              let the banks swap while R was still     value is written and is taken by the     fails as it must). test-unit-regs test
              being computed, so the lanes used a      first ping start after arming            arm_after_r, commits 0, 1 and 10 cycles before a
              mixed R table without a flag.            (Specification, 5.2).                    ping start and R done in and one cycle before the
                                                                                                ping-start cycle.
S2   High     The PHY clock delays could be set only   A management sequencer writes and reads  Every top-level case, because the PHY model starts Passes
              over the Ethernet link that needs them.  back the delay settings after every PHY  with its delays off and corrupts data until they
              A PHY leaving reset with its delays off  reset before traffic is enabled, and     are set. test-top-all cases top_phy_reset (delays
              locked the head out.                     rechecks them every 100 ms               lost) and top_reset_eth (PHY reset requested by
                                                       (Specification, 7.4).                    the host).
S3   High     A host that restarted its numbering had  Open-session requests, sessions drawn by make model, register protocol with host restarts   Passes
              requests rejected, or a new request 1    the head, requests of another session    (FRESH_OPEN_SEQ variant fails as it must).
              answered with the stored reply of the    rejected (Specification, 7.2).           test-unit-regs, two opens and requests of the
              old request 1 without executing it.                                               earlier session.
S4   Medium   A processing reset returned the bank     A processing reset clears every table,   make model, commit pipeline. test-unit-regs, reset Passes
              selects to bank 0 and activated a        blocks pings and flags lines until the   with a partial update in the shadow banks.
              half-written delay table with an R table first commit takes effect                test-top-all cases top_reset and top_reset_proc
              not computed from it.                    (Specification, 5.4).                    (tables-invalid flag until the new commit, request
                                                                                                at the release answered with status 2).
S5   Medium   One corner-turn FIFO accepts one value   One FIFO per FFT unit behind its         test-unit-corner-turn cases corner_turn (20 and 22 Passes
              per cycle, so 22 bins (1980 values in    separation, 44 values per 128 cycles     bins with the real FFT units) and
              1920 cycles) overflow it at any depth.   each (Specification, 4.6).               corner_turn_queue (three hop ends in one unit's
                                                                                                queue). test-unit-corner-turn-uneven (one unit
                                                                                                delivers a short hop).
S6   Medium   The first kept bin changed mid-ping put  The first kept bin is a double-buffered  test-unit-fft and test-unit-beam (the new bin      Passes
              the FFT and the lanes on different       table swapped at the FFT units and at    applies from hop P in both). make model, commit
              bands, about 0.9 cycle of phase error    the lanes with the token (Specification, pipeline.
              across the array at a sector edge.       5.1 and 5.2).
==== ======== ======================================== ======================================== ================================================== ==============

Later changes to the RTL and the place-and-route flow were reviewed the same
way. The following table lists the faults that they showed.

==== ======== ======================================== ======================================== ================================================== ==============
ID   Severity Failing case                             Fix                                      Test or run                                        Status
==== ======== ======================================== ======================================== ================================================== ==============
L1   Medium   A corner-turn FIFO full at 512 entries   The FIFO is full at 511 entries          test-unit-corner-turn case corner_turn, overflow   Passes
              accepts a write into the slot popped in  (Specification, 4.6).                    hop 100, with a collision checker on every FIFO
              the cycle before, and that write meets                                            RAM (peak 511, no collision). With the full flag
              the read of the same slot on the RAM                                              moved back to 512 entries the checkers report 78
              port, which the memory leaves undefined.                                          collisions per FIFO and the case fails on its peak
              The overflow hop of case corner_turn                                              of 512.
              gives 78 such collisions in each FIFO.
L2   Low      The power clip cannot be reached from    None. The clip and the flag stay as      test-top-all case top_power_strong (every word and Partial
              the ports. With gain and shading at      specified (Specification, 4.8). The clip flag equal to the model at the top of the
              131071 everywhere and a full-scale tone  is one compare, and the flag keeps its   reachable range). test-unit-beam, full-scale bins
              the largest power word is 1,647,929,058, place in the line format. The clip is    with 7 saturated lines at 20 bins and 8 at 22 bins
              which is 0.38 of 2^32 - 1 (4.2 dB below  driven from the inputs of the beam unit. against the model.
              the clip), so no top-level case can set
              the saturation flag.
L3   Medium   nextpnr-ecp5 0.11 gives both right-side  The split stays, with one STOP signal    pnr-io-shell, seed 1, rerun with the clock pin     Bound only
              boards ECLK0, and a single ECLKSYNCB for for both ECLKSYNCB cells of board 3. The delay hook (flow/demo/clock_pin_delays.py). The
              board 3 on ECLK1 stops in packing        routed wires put the CLKDIVF input of    bound excludes the ECLKSYNCB and CLKDIVF cell
              (failed to route bank 2 ECLK0 to         board 3 0.15 ns later against its edge   delays, and no check compares a later run with it.
              X126/Y46/CLKDIV0.CLKI). Board 3          clock than that of board 2, which is 3 %
              therefore feeds CLKDIVF from a second    of the 5 ns edge clock period (Pin and
              ECLKSYNCB on ECLK1 while its IDDRX2F     Bank Plan, 2.2).
              cells run on ECLK0, and the tools do not
              time the phase between the two.
L4   High     With the sigma table on the shared table A host read or copy read due in the      test-unit-table-bank, sigma parameter set with     Passes
              bank controller, a host read or copy     cycle before a head fetch waits. The     aux_hold at random (reads waiting for the port and
              read issued in the cycle before a head   chain raises aux_hold a cycle ahead of   copy reads held in every run), faults
              fetch takes the RAM port in the fetch    every fetch and the controller issues    hold_does_not_stop_copy_read, held_read_dropped,
              cycle. The fetch has priority, so the    nothing in a held cycle (Specification,  held_read_takes_new_index and
              host gets sigma(beta) of the active      5.5, rule 8).                            read_issued_under_hold caught. test-unit-beam with
              bank, or the copy-back writes it into                                             the collision checker on the sigma RAM, fault
              the wrong shadow entry.                                                           chain_fetch_hold_ignored caught.
L5   Medium   The R table on the shared controller     The R controller has its tbl_lock input  test-unit-beam, R written with tbl_lock high as    Passes
              with the bus's tbl_lock rejects every R  tied low. No swap, copy-back or clear    the table controller holds it, and one commit that
              write, because tbl_lock is high for the  falls within an R computation            rewrites three sums only, so that the others come
              whole R computation, and the lanes keep  (Specification, 5.2 and 5.5).            from the lanes' copy-back. Faults
              the R of the previous commit.                                                     chain_r_write_rejected_by_lock,
                                                                                                chain_r_copy_ignored and lane_rsum_no_copy_back
                                                                                                caught.
L6   High     A host table read issued two cycles      A read whose entry the copy-back writes  make model, commit model on the fixed design       Passes
              after the copy-back issued the same      in its aux cycle waits one cycle and     (264,408 states) and the old rule as a fault
              entry meets the copy write of that entry returns the copied entry. The test looks variant (24-step counterexample).
              on the RAM port in one cycle. The sigma  one cycle ahead from registers, for      test-unit-beam-copy-read (fails on the old RTL
              and shading RAMs have no read-write      every owner (Specification, 5.5, and     with one read meeting its write).
              check, so the answer is undefined. The   Ports and Registers, 8.1).               test-unit-table-bank, the meeting driven for every
              commit-pipeline model found it in 24                                              owner (20 of 20 planted faults caught).
              steps once it carried the sigma hold.
L7   Medium   Back-to-back minimum frames at line      The parser reads the first six bytes of  test-top-all case top_min_frame_flood, 464 frames  Passes
              rate take 66 clk_proc cycles each in the a frame while the previous one is still  of 60 bytes at the 12-byte gap during a ping,
              receive parser against 67.2 cycles on    checked, and an ARP reply waiting for    counters equal to the frames sent, every request
              the wire, and an ARP reply waiting       the transmitter no longer holds it, so a answered (fails on the old parser with 40 frames
              behind a line holds the parser, so a     minimum frame takes 60 cycles (Ports and dropped against 28 sent). test-unit-eth, 60
              flood drops frames for the head.         Registers, 3).                           cycles per minimum frame.
L8   Low      The Ethernet receive and transmit reset  Bits 1 and 2 of PHY control request each test-top-all case top_reset_eth_host, each reset   Passes
              requests of the I/O shell are tied low,  reset alone, for one cycle (Ports and    requested alone in mid-traffic with a frame in the
              so each reset is asserted alone only by  Registers, 5.7).                         first cycle after it. test-unit-regs, each request
              the PLL losing lock, and the crossing                                             one cycle wide.
              that the clock and reset plan lists for
              them carries nothing.
==== ======== ======================================== ======================================== ================================================== ==============

The move from 20 to 22 kept bins was reviewed the same way, from the
requirements, the specification, the Ports and Registers document and the RTL
sizes of release 1.0. No fault was found that appears at 22 bins and not at
20. The packet queueing ahead of a line was wrong at both widths (N10), and so
were two figures that the recomputation of the review showed, the hop start
spacing (N1) and one hop of the latency budget (N8). The following table lists
every area that depends on the number of bins, with its figure at 22 bins and
the test or run that covers it.

==== ====================== ================================================== ================================================== ========
ID   Area                   Figure at 22 bins                                  Test or run                                        Status
==== ====================== ================================================== ================================================== ========
N1   Lane cycles per hop    6 x 16 x 22 = 2112 items, 82.5 % of the 2560       full-rate case top_full_ping at 22 bins (lane busy Derived
                            cycles of a hop. Hops start at least 2157 cycles   cycles per hop). test-unit-beam, hops started from
                            apart, the 44-cycle gap and the start cycle after  the pending registers at 20 and 22 bins.
                            the last item. The specification gave 96 NB + 43
                            and now gives 96 NB + 45 (Specification, 4.7).
N2   Lane buffer half reuse With hop h retired in cycle R, lane k reads its    full-rate (reuse margin). test-top-all, every case Derived
                            last value of hop h in cycle R + 2134 + k, and the (reuse margin per case).
                            earliest write of hop h + 2 into the same half
                            reaches it in cycle R + 2571 + k. The margin is
                            437 cycles, or 629 at 20 bins (Specification,
                            4.7).
N3   Shading path           1980 of 2560 cycles on average, and 132 values per test-unit-corner-turn case corner_turn, real FFT   Derived
                            128 cycles (103 %) while the three units           units at 22 bins for nine hops (peaks 48, 48 and
                            transform. The backlog peaks at about 48 entries   49). full-rate (shading-path load and FIFO peaks).
                            per FIFO against 511 (Specification, 4.6 and 9.1). test-top-all (FIFO peaks per case).
N4   Sizes and widths       Lane buffer 264 of 512 words, highest address 131  test-unit-corner-turn at 22 bins. test-top-all,    Derived
                            in each half, bin index j 0 to 21 in 5 bits,       every case at 22 bins.
                            separation read step 0 to 43 in 6 bits
                            (Specification, 4.5 and 4.6).
N5   First kept bin         1 to 42, so the highest kept bin is 63. FFT unit 0 test-top-all cases top_first_bin_low (first kept   Derived
                            answers a write of 43 with status 3 and the lanes  bin 1) and top_first_bin_high (42, and 43
                            do not copy it, so the two range checks agree      rejected). test-model, range at 20 and 22 bins.
                            (Specification, 4.5, and Ports and Registers, 6).
N6   Power sum              At most 22 x 2^35, below 2^40, in the 41-bit       test-model, largest power sum at 22 bins.          Passes
                            accumulator. The detection shift and the clip are  test-unit-beam, full-scale bins with 8 saturated
                            unchanged (Specification, 4.8).                    lines at 22 bins.
N7   Line datagram          1112-byte payload and 1158-byte frame with four    test-model, layout at 20 and 22 bins. full-rate    Derived
                            complex beams, 368 Mb/s on the wire with preamble  (line traffic at the PHY).
                            and gap (Specification, 6 and 9.1).
N8   Latency                About 89 us from sample 64h + 63 with an echo      full-rate (latency of every line). test-top-all    Derived
                            reply ahead and about 73 us without. With the      (worst latency per case).
                            smallest coarse delay added, about 190 us against
                            500 us. The first estimate of the review, about
                            113 us (215 us), counted a hop of waiting before
                            the lanes start, but the chain starts in the cycle
                            after ct_hop_ready (Specification, 9.2).
N9   Commit, copy and ping  None depends on NB. Copy-back and clear lengths,   test-top-all cases top_commit_busy and             Derived
     windows                the R computation, the arming rule and the token   top_sound_speed at 22 bins. make model, commit
                            path are the same at both widths (Specification,   pipeline. test-model.
                            5).
N10  Packet queueing ahead  Wrong at both widths. The specification allowed 35 test-top-all case top_arp_icmp (worst latency,     Derived
     of a line              us, but a 1514-byte echo reply whose write has     behind the echo reply). full-rate.
                            just begun delays the line by 36.8 us (36.3 us at
                            20 bins). The budget now names that case with its
                            arithmetic, and the total holds (Specification,
                            9.2).
N11  Bearing and sidelobes  Worst bearing error 0.114 beam spacing, peak       model-accept at 22 bins.                           Passes
                            sidelobes within 0.04 dB of the floating-point
                            model, 18 targets across every sector (Model
                            Acceptance Run, section 4).
==== ====================== ================================================== ================================================== ========

2 Test Results
==============

The results were measured on the release tree, the RTL of 9ea73e5 with the
testbenches and flow of the release commit, except where the table names
another tree.

================================== ========== ======================================================================================
Target and case                    Tree       Result
================================== ========== ======================================================================================
test-model                         9ea73e5    Pass, 134 tests.
test-model at 22 bins              f5d576e    Pass, 144 tests, with the model tests at 22 bins and those that depend on the
                                              width at 20 and 22 bins.
test-delay-schedule                9ea73e5    Pass, 32 collision checkers clean.
test-unit-gain-delay               9ea73e5    Pass on both cases (300,693 checks each).
test-unit-corner-turn              9ea73e5    Pass on both cases (123,500 and 73,701 checks), FIFO peaks 27 and 49 of 511.
test-unit-corner-turn-uneven       9ea73e5    Pass on both cases (72,783 and 73,701 checks).
test-unit-regs                     9ea73e5    Pass, 1608 checks.
test-unit-eth                      9ea73e5    Pass, 382 checks.
test-unit-fft                      9ea73e5    Pass, 122,598 checks.
test-unit-beam                     9ea73e5    Pass, 6858 checks, two hops started from the pending registers at each width, 32
                                              collision checkers clean.
test-unit-table-bank               9ea73e5    Pass, six parameter sets (gain, delay, shading, wide, sigma with random holds, R sums).
test-link-tb                       9ea73e5    Pass, 18 checks, power-up lock in 1.856 ms, relock in 1.848 ms after a clock loss and
                                              after a lane fault.
test-top, three CI cases           9ea73e5    Pass, every compared line equal to the model, 53 collision checkers clean.
Top-level cases in coverage build  9ea73e5    18 cases pass their comparison with the model (Line Coverage run).
test-top-all, 19 cases             9ea73e5    1,402 lines, 1,246 compared with the model, none differs, worst latency 74.8 us, 53
                                              collision checkers clean (Top-Level Testbench Runs, section 11).
top-faults                         9ea73e5    52 planted result faults caught, none missed.
full-rate, top_full_ping           9ea73e5    Pass, 64 lines in one ping, latency 69.9 to 70.3 us, FIFO peaks 27 (Full-Length Rate
                                              Run).
Unit planted faults                9ea73e5    Front end 32 caught, Ethernet 24, registers 28, beam 40, table_bank 17; none missed.
make model                         8d4d6d5    Pass, every variant gives its counterexample (Murphi Model Runs). The models have not
                                              changed since.
model-accept                       f5d576e    Pass at 22 bins, 18 targets, worst bearing error 0.114 beam spacing, sidelobes within
                                              0.04 dB. At 20 bins the same tree gives 0.117 beam spacing and 0.04 dB, the figures of
                                              release 1.0 (Model Acceptance Run).
Netlist synthesis                  9ea73e5    120 DP16KD (synthesis of the whole image, run Q).
pnr-io-shell with the hook         5c1a64d    0.15 ns routed-wire bound for board 3 (I/O Shell Place and Route).
================================== ========== ======================================================================================

3 Cases Not Driven
==================

The following parts of the failing cases have no test.

* R1. A dropout of the sampling reference alone is not driven. The top-level
  cases cut the power of a board, and the link testbench stops a lane or the
  forwarded clock, so the reference always reaches every powered board.
* R3. A commit in the cycle after a ping start is not driven. The register
  testbench places commits on exact cycles before the ping start only, and the
  host of the top-level cases cannot place a request on a given cycle.
* R5. No full-length run at 22 bins exists, because no image or top-level case
  uses 22 bins. The corner-turn testbench covers nine hops per chain at 22 bins
  and the full-rate run one ping at 20 bins.
* N1 to N10. The full-rate run, the top-level cases and the corner-turn
  testbench have not yet been run on the 22-bin image, so the figures of rows
  marked Derived come from the specification.
* L2. The saturation flag is never set at the top level, because no port input
  reaches the clip.
* L3. The phase between the two edge clocks of board 3 is not timed by the
  tools and has not been measured on a board.
