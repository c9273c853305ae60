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
                   for it, the RTL of 7e1daf0 with the testbenches and flow
                   of the run that section 2 names.
Partial            The named tests pass, but leave part of the failing case
                   undriven (section 3).
Bound only         A figure from one run, with no check that fails on it.
================== ===========================================================

The following table lists the findings on the first plan.

==== ======== ======================================== ======================================== ================================================== ==============
ID   Severity Failing case                             Fix                                      Test or run                                        Status
==== ======== ======================================== ======================================== ================================================== ==============
R1   High     Sync cleared the board counters but not  Sync restarts the divider and the        test-model (test_required_divider_phase.py, phases Partial
              the divide-by-4 ADC dividers. A board    counter on a named reference rising      0 to 3). test-link-tb, four boards at phases 0 to
              one reference edge late samples 100 to   edge, is one reference period wide and   3 with sync cable skews up to 27 ns, a lane fault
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
              with old delays, a sector-5 bearing      (Specification, 4.7 and 5.2).            105 with the second commit taken at hop 87. The
              error of 1.46 beam spacings, unflagged.                                           comparison fails when the model takes the new R
                                                                                                two hops early (its row of top-faults is caught).
R3   High     Shadow and active swapped at every       Swap latched into a token at ping start, make model, commit pipeline (WRITE_LOCK,           Partial
              commit, so a one-entry update after two  commit-busy until the token leaves line  COMMIT_LOCK and COPY_BACK variants fail as they
              full commits revived the older table. A  assembly and the copy-back is done,      must). test-unit-regs tests copy_back (full A,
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
R5   Medium   Bins from the three FFT units reach the  Each unit has its own FIFO of 512 words, test-unit-corner-turn case corner_turn, real FFT   Passes
              shading path at 94 % and 103 % of its    full at 511 entries (finding L1), and    units at 20 and 22 bins for nine hops, overflow
              rate in bursts and are lost.             the shading path reads the three in turn assertion and peak occupancy (27 at 20 bins, 48,
                                                       (Specification, 4.6 and case S5).        48 and 49 at 22 bins). full-rate case
                                                                                                top_full_ping, one ping at 22 bins (peaks 48, 48
                                                                                                and 49). test-top-all, the same peaks in every
                                                                                                case.
R6   Medium   Only the last sequence number was        Newer-than-last within half the number   make model, register protocol (WINDOW_RULE and     Passes
              suppressed, so a delayed request 41 ran  space, stored reply for an exact repeat, FIFO_RESET_BOTH variants fail as they must).
              again after 42. A receive reset          valid bit cleared by reset, both FIFO    test-unit-regs tests window_rule and
              mid-packet replayed stale requests.      pointers reset (Specification, 7.2 and   reset_mid_request. test-unit-eth, a receive reset
                                                       8).                                      mid-request with the next frame in the first cycle
                                                                                                after release, and a transmit reset mid-frame.
                                                                                                test-top case top_ci_stress and test-top-all case
                                                                                                top_reset_eth (receive reset alone, one reply to a
                                                                                                request sent inside it and at its release).
R7   Low      One sin/cos ROM shared by two lanes      One quarter-wave ROM per lane, cos on    Synthesis of the whole image (120 DP16KD of 208,   Passes
              needs 72 bits per cycle from two 18-bit  one port and sin on the other            15 of them lane ROMs). model-accept, bearing and
              ports.                                   (Specification, 4.7).                    sidelobes with 18-bit weights (worst 0.114 beam
                                                                                                spacing and 0.04 dB at 22 bins, 0.117 at 20 bins).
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
L6   High     A host table read issued two cycles      A read whose entry the copy-back writes  make model, commit model on the fixed design       Partial
              after the copy-back issued the same      in its aux cycle waits one cycle and     (264,408 states) and the old rule as a fault
              entry meets the copy write of that entry returns the copied entry. The test looks variant (a counterexample of 24 steps).
              on the RAM port in one cycle. The sigma  one cycle ahead from registers, for      test-unit-beam-copy-read (fails on the old RTL
              and shading RAMs have no read-write      every owner (Specification, 5.5, and     with one read meeting its write, passes on the
              check, so the answer is undefined. The   Ports and Registers, 8.1).               release RTL). test-unit-table-bank, the meeting
              commit-pipeline model found it in 24                                              driven in the controller for every owner (20 of 20
              steps once it carried the sigma hold.                                             planted faults caught).
L7   Medium   Back-to-back minimum frames at line rate The parser reads the first six bytes of  test-top-all case top_min_frame_flood, 464 frames  Passes
              take 66 clk_proc cycles each in the      a frame while the previous one is still  of 60 bytes at the 12-byte gap during a ping,
              receive parser against 67.2 cycles on    checked, and an ARP reply waiting for    counters equal to the frames sent, every request
              the wire, and an ARP reply waiting       the transmitter no longer holds it, so a answered (the old parser drops 40 frames where
              behind a line holds the parser, so a     minimum frame takes 60 cycles (Ports and only the 28 sent to another address must be
              flood drops frames for the head.         Registers, 3).                           dropped). test-unit-eth, 60 cycles per minimum
                                                                                                frame.
L8   Low      The Ethernet receive and transmit reset  Bits 1 and 2 of PHY control request each test-top-all case top_reset_eth_host, each reset   Passes
              requests of the I/O shell are tied low,  reset alone, for one cycle (Ports and    requested alone in mid-traffic with a frame in the
              so each reset is asserted alone only by  Registers, 5.7).                         first cycle after it. test-unit-regs, each request
              the PLL losing lock, and the crossing                                             one cycle wide.
              that the clock and reset plan lists for
              them carries nothing.
L9   Low      The delay table's copy writes reach its  The specification gives the outcome that test-unit-delay-copy-read, one read of entry 9 in  Passes
              LUT RAM a cycle after the controller's   the design has. A delay read during the  each of 18 commits from 10 cycles before its copy
              copy_write, so the hold of a read that   copy-back returns the entry from before  write to 8 after, the answer switching once from
              meets the copy of its entry falls a      the copy or the copied entry, switching  the previous to the copied entry (between offsets
              cycle early. The read two cycles before  once (Specification, 5.5, rule 3, and    -2 and -1). The delay collision checker counts
              the copy write meets the landing write   Ports and Registers, 8.1). The RTL is    that meeting as allowed. Copies whose copy writes
              and returns the entry from before the    unchanged.                               write zero or whose reads take the active bank
              copy, while the specification gave the                                            fail it.
              copied entry.
==== ======== ======================================== ======================================== ================================================== ==============

The move from 20 to 22 kept bins was reviewed the same way, from the
requirements, the specification, the Ports and Registers document and the RTL
sizes of release 1.0. No fault was found that appears at 22 bins and not at
20. The packet queueing ahead of a line was wrong at both widths (N10), and so
were two figures that the recomputation of the review showed, the hop start
spacing (N1) and one hop of the latency budget (N8). The following table lists
every area that depends on the number of bins, with its figure at 22 bins and
the test or run that covers it. The measured figures are those of the 22-bin
image.

==== ====================== ================================================== ================================================== ========
ID   Area                   Figure at 22 bins                                  Test or run                                        Status
==== ====================== ================================================== ================================================== ========
N1   Lane cycles per hop    6 x 16 x 22 = 2112 items, 82.5 % of the 2560       test-top-all, every case, and full-rate (2112 busy Passes
                            cycles of a hop. Hops start at least 2158 cycles   cycles in every hop, hops 2560 cycles apart).
                            apart, the 45-cycle gap after the last item and    test-unit-beam, hops started from the pending
                            the start in the cycle after it. The specification registers at 20 and 22 bins, each on its exact
                            of release 1.0 gave 96 NB + 43. The review counted cycle, 96 NB + 46 after the one before.
                            96 NB + 45, and the register stage that the lane
                            products gained since makes it 96 NB + 46
                            (Specification, 4.7).
N2   Lane buffer half reuse With hop h retired in cycle R, lane k reads its    test-top-all, every case, and full-rate (at least  Partial
                            last value of hop h in cycle R + 2134 + k, and the 1017 cycles in lane 0 over every reuse, no read of
                            earliest write of hop h + 2 into the same half     an entry written outside its hop).
                            reaches it in cycle R + 2571 + k. The margin is
                            437 cycles, or 629 at 20 bins (Specification,
                            4.7).
N3   Shading path           1980 of 2560 cycles on average, and 132 values per test-unit-corner-turn case corner_turn, real FFT   Passes
                            128 cycles (103 %) while the three units           units at 22 bins for nine hops (peaks 48, 48 and
                            transform. The backlog peaks at about 48 entries   49). test-top-all, every case, and full-rate (1980
                            per FIFO against 511 (Specification, 4.6 and 9.1). values in every hop, at most 132 in 128 cycles,
                                                                               FIFO peaks 48, 48 and 49).
N4   Sizes and widths       Lane buffer 264 of 512 words, highest address 131  test-unit-corner-turn at 22 bins. test-top-all,    Passes
                            in each half, bin index j 0 to 21 in 5 bits,       every case at 22 bins, with 132 lane buffer writes
                            separation read step 0 to 43 in 6 bits             in every fill.
                            (Specification, 4.5 and 4.6).
N5   First kept bin         1 to 42, so the highest kept bin is 63. FFT unit 0 test-top-all cases top_first_bin_low (first kept   Passes
                            answers a write of 43 with status 3 and the lanes  bin 1) and top_first_bin_high (42), each with 43
                            do not copy it, so the two range checks agree      and 0 rejected, 50 lines equal to the model in
                            (Specification, 4.5, and Ports and Registers, 6).  each. test-model, range at 20 and 22 bins.
N6   Power sum              At most 22 x 2^35, below 2^40, in the 41-bit       test-model, largest power sum at 22 bins.          Passes
                            accumulator. The detection shift and the clip are  test-unit-beam, full-scale bins with 8 saturated
                            unchanged (Specification, 4.8).                    lines at 22 bins.
N7   Line datagram          1112-byte payload and 1158-byte frame with four    test-model, layout at 20 and 22 bins. Every        Passes
                            complex beams, 368 Mb/s on the wire with preamble  top-level case decodes every datagram at 22 bins.
                            and gap (Specification, 6 and 9.1).                full-rate (64 line frames of 1112-byte datagrams,
                                                                               364.4 Mb/s, 368.1 Mb/s with preamble and gap).
N8   Latency                About 89 us from sample 64h + 63 with an echo      full-rate (73.7 to 75.3 us for the 64 lines of the Passes
                            reply ahead and about 73 us without. With the      ping). test-top-all (worst 85.3 us in
                            smallest coarse delay added, about 190 us against  top_arp_icmp, behind the echo reply, and 70.6 to
                            500 us. The first estimate of the review, about    78.2 us in the other 23 cases).
                            113 us (215 us), counted a hop of waiting before
                            the lanes start, but the chain starts in the cycle
                            after ct_hop_ready (Specification, 9.2).
N9   Commit, copy and ping  None depends on NB. Copy-back and clear lengths,   test-top-all cases top_commit_busy and             Passes
     windows                the R computation, the arming rule and the token   top_sound_speed at 22 bins. make model, commit
                            path are the same at both widths (Specification,   pipeline. test-model.
                            5).
N10  Packet queueing ahead  Wrong at both widths. The specification allowed 35 test-top-all case top_arp_icmp, in which the line  Partial
     of a line              us, but a 1514-byte echo reply whose write has     behind the 1472-byte echo leaves 85.3 us after its
                            just begun delays the line by 36.8 us (36.3 us at  last sample, 11.6 us later than a line with
                            20 bins). The budget now names that case with its  nothing ahead. full-rate.
                            arithmetic, and the total holds (Specification,
                            9.2).
N11  Bearing and sidelobes  Worst bearing error 0.114 beam spacing, peak       model-accept at 22 bins.                           Passes
                            sidelobes within 0.04 dB of the floating-point
                            model, 18 targets across every sector (Model
                            Acceptance Run, section 4).
==== ====================== ================================================== ================================================== ========

Release 2.1 adds field servicing (flash map, flash engine, stored settings,
build identity) and reworks the lanes for closure. The plan was reviewed the
same way before its RTL was written, and the closure changes twice more, each
time by a reader with no part in them: the lane RAM binding from the run W and
run X placements and heatmaps (C rows), and the lane wiring that the first of
those reviews proposed (W rows). The following table lists the findings.

==== ======== ======================================== ======================================== ================================================== ==============
ID   Severity Failing case                             Fix                                      Test or run                                        Status
==== ======== ======================================== ======================================== ================================================== ==============
F1   High     A page program needs 66 operations, but  Requests carry up to 72 operations.      top_flash: pages sent right after the previous     Passes
              requests of more than 64 were dropped,   Page-buffer writes are refused while the reply (about 77 us against the 170 us of a page)
              so an update stalled at page 0 after the engine is busy, and a program is refused are refused whole with status 1 and resent, and
              primary was erased. The next request's   unless all 64 words were written since   the CRC of the written block matches; requests of
              buffer writes arrive 20 to 100 us after  the last accepted program (Ports and     65 and 72 operations executed, 73 dropped. test-
              the reply, inside the 166 us shift of    Registers, 5.8 and 8.5).                 unit-flash: 63 words and a word written twice
              the page in flight.                                                               refused with result 5. test-unit-regs: 72
                                                                                                executed, 73 dropped. test-host: busy engine
                                                                                                retried.
F2   High     The settings kept the ping period and    The whole control word and the complex   top_settings: power-up with two valid copies and   Passes
              line enable but not the ping sources, so beam selection are stored, and the load  no host request, the newer taken, the first ping
              after a power-up without a host no ping  writes the control word after its commit after the load, lines equal to the model. make
              started and unflagged noise lines went   (Ports and Registers, 9.2 and 9.3).      model (settings load, CONTROL_LAST and PING_BLOCK
              out.                                                                              variants). test-unit-flash: the last two load
                                                                                                writes are the commit and the control word.
F3   Medium   A processing reset during a block erase  The engine polls write-in-progress       top_flash_reset: processing reset during a block   Passes
              left the flash busy, so the load read    before every command and before the load erase and during a page program, chip select
              0xFF and the head started unconfigured   (limit 4 s). Host writes of stored       released, the load waits for the flash and takes
              although a valid copy existed.           registers are refused during the load    the valid copy. test-unit-flash: reset during a
                                                       (Ports and Registers, 5.8 and 9.3).      block erase. test-unit-regs: stored writes refused
                                                                                                during the load.
F4   Medium   Both copies lay in one 64 KB block, so   Copies at 0x800000 and 0x810000 in       test-host: both copies empty, one copy erased and  Passes
              one erase destroyed both, and "the copy  blocks of their own. A new block goes    the other valid (both ways, the tool writes the
              with the older sequence number" could    into a copy that is not valid, or into   empty one), both valid (the older is written), a
              pick the only valid copy.                the older only when both are valid       block erase of one copy with the other still
                                                       (Ports and Registers, 9.1 and 9.2).      loaded.
F5   Medium   An identity passed to synthesis changes  The identity lives in one block RAM      test-identity-patch: one RAM patched, the netlist  Passes
              the netlist on every commit, and a       filled with a placeholder, patched after MD5 equal under two commits, 16 bad factory files
              golden build with its own bit is a       routing with ecpbram and set as the      rejected. make flash-image on the routed committed
              second netlist that no closure run       USERCODE. The golden image is the same   seed, both identities read back. Netlist MD5 equal
              covers.                                  routed design with its bit patched       across a document-only commit (place-and-route
                                                       (specification, 7.6).                    record).
C1   High     The heatmap points at the top band (x 40 Choose the change from what the hot      Run Y (binding alone) routed all four seeds, and   Passes
              to 55, y 0 to 23), not at block RAM row  block holds: the R tables and the        run Z (binding and lane wiring) did too, with
              22. That block holds the R tables of     product-to-sum routes (W rows).          57,000 fewer wires (place-and-route record,
              lanes 1 and 9 and the sums of lanes 6 to                                          sections 23 and 24).
              9.
C2   High     Binding the lane RAMs does not keep the  Make the lane wiring local (W rows).     Run Y routed every seed with the binding alone,    Passes
              lane logic beside its multipliers: on                                             against the expectation. Run Z with the lane
              seed 1 the sums of lanes 6 to 9 sat 55                                            wiring has no worst endpoint in the beam unit on
              to 83 tiles from them.                                                            any seed.
C3   Medium   The row 46 sites of lanes 0 to 6 lie     Leave those RAMs to the placer, or bind  Runs Y, Z and AA: link clocks 114.31 to 150.44     Passes
              among the link receivers, the Ethernet   them only after the lane wiring.         MHz, and clk_eth_tx and rgmii_rxc met on every
              core and the registers, about 6,000                                               routed seed. The binding was kept.
              cells over the free room of rows 34 to
              45.
C4   Medium   flow/floorplan.py bound no RAM and       Stop the run when the lanes whose        test-floorplan: release names bind 30 RAMs,        Passes
              reported nothing when no lane RAM name   multipliers are bound do not each show   renamed RAMs stop the run, a design without lanes
              matched.                                 their two RAMs.                          binds none (seen to fail on the first hook).
C5   Low      The floorplan document still said every  Floorplan document, sections 1 to 4,     Reading of the floorplan document against          Passes
              block RAM was placed by the placer.      describe the binding and its cause.      floorplan.csv of run AA.
W1   Medium   (k - 7) sigma written as a product maps  Each constant as shifts and one adder or Synthesis: 110 MULT18X18D in runs Z to AC.         Passes
              to multipliers: 106 in the lanes instead subtractor.
              of 60, every multiplier of the device in
              all.
W2   Low      Lane 2 (k - 7 = -5) needs a negate and   None, the cost statement corrected.      test-unit-beam (a one-LSB error in lane 2 gives 33 Passes
              an adder.                                                                         failures); beam unit out of context 141.74 to
                                                                                                158.88 MHz.
W3   Medium   Five fault rows of the beam faults table Keep the 16-code loops, the declaration  faults-unit-beam: 42 caught, 0 missed.             Passes
              search for lines that the change would   and the read line, and skip codes 6, 7,
              rewrite.                                 14 and 15 in the write loop.
W4   Low      An R table of 11 bits behind a 12-bit    The lane port narrowed to 11 bits.       lint-beam.                                         Passes
              port fails lint.
W5   Low      A [2][6] table adds a multiply-by-six    The flat 4-bit code into the 16-deep     test-unit-beam.                                    Passes
              address, and a [12] table loses codes 12 declaration.
              and 13.
==== ======== ======================================== ======================================== ================================================== ==============

Release 2.2 mends one design fault and two checks that were weaker than the
documents claimed, all found in verification of release 2.1, and the timer
faults found while the endpoint timer was mended. The following table lists
them.

==== ======== ======================================== ======================================== ================================================== ==============
ID   Severity Failing case                             Fix                                      Test or run                                        Status
==== ======== ======================================== ======================================== ================================================== ==============
V1   High     A board whose frames end more than about One DP16KD and writer per lane, so the   top_late_board: board 1 ends its frames 14.925     Passes
              14.7 sample periods after conversion     four lanes are written in parallel and   periods after conversion and locks, fails on
              never locks, against the 15 of the       the pointer follows by eight writes.     78861ae. top-late-sweep: ends of 14.9 to 15.4
              specification. One writer put the four   Read lead 7 (design specification,       periods at four bit-grid starts, every end up to
              lanes into the buffer one after another, section 3.4).                            15.0 read. Run AI: read up to 15.175, not at 15.2.
              so the pointer came about 48 cycles
              after the last bit, where 32 were left.
V2   Medium   flow/sta.py gave the port-B address pins Each DP16KD pin is mapped to its port    test-floorplan (tests/flow/test_sta_ports.py): a   Passes
              of a DP16KD the clock of CLKA, so the    by name, the 36-bit mode by its data     dual-clock RAM whose read address is the worst
              read address of every dual-clock RAM     widths, which the routed graph now       endpoint, the 36-bit mode, both width encodings
              dropped out and the reported slack was   carries. A pin of neither port or a      and every refusal; 18 of its 23 tests fail on
              too high (1.105 against nextpnr's 0.967  dual-clock RAM without widths stops the  78861ae. Run AH: slack figures from the mended
              ns on seed 3 of run AC).                 timer.                                   timer.
V3   Medium   flow/crossings.py held no bound and      The script holds the bound of every row  test-floorplan (tests/flow/test_crossings.py):     Passes
              exited 0, and nothing ran it, so a       of the clock and reset plan and fails on over-bound, unlisted and absent pairs, and logs
              crossing over its bound passed make pnr, a pair over its bound, a pair in no row  it cannot read; 25 of its 27 tests fail on
              make results and CI.                     or an absent expected pair. pnr.sh runs  78861ae. Run AH: every seed checked.
                                                       it on every routed seed and fails the
                                                       seed as a missed clock does.
V4   Low      flow/sta.py timed every MULT18X18D and   Control pins CEn and RSTn take CLKn;     test-floorplan (tests/flow/test_sta_ports.py):     Passes
              ALU54B pin on CLK0 and matched DP16KD    data pins stop the timer when the block  control pins on their own clock and a data pin of
              outputs by a prefix.                     has more than one clock net. Outputs     a two-clock block refused, both failing on
                                                       matched by name.                         78861ae. The design has no DSP block on two
                                                                                                clocks.
==== ======== ======================================== ======================================== ================================================== ==============

2 Test Results
==============

The full-size results come from run V, ``make -k -j10 results`` on a fresh
clone of 3ac3a4b into an empty build folder. Its RTL is that of 7e1daf0, the
tree of place-and-route run T, and later commits change testbenches, checks,
flow settings and documents only. Run W, the same command on a fresh clone of
c62ed36, gave the result of every row with tree 3ac3a4b again, apart from the
checker count and the counterexample length that the rows give for each run. The unit testbenches, the three CI cases and
the other targets of the test command come from ``.ci/run`` on fresh clones
(tree CI in the table, the commit named in the README). The following table
gives the results.

================================== ========== ======================================================================================
Target and case                    Tree       Result
================================== ========== ======================================================================================
make test (CI)                     CI         Pass, all 27 targets (README, Status).
test-model                         CI         Pass, 144 tests, the model tests at 22 bins and those that depend on the width at 20
                                              and 22 bins.
test-delay-schedule                CI         Pass, 32 collision checkers clean.
test-unit-gain-delay               CI         Pass on both cases (300,693 checks each), 68 collision checkers clean.
test-unit-corner-turn              CI         Pass on both cases (123,498 and 73,701 checks), FIFO peaks 27, 27 and 27 at 20 bins
                                              and 48, 48 and 49 at 22 bins, 15 collision checkers clean.
test-unit-corner-turn-uneven       CI         Pass on both cases (72,783 and 73,701 checks).
test-unit-regs                     CI         Pass, 1653 checks, the collision checker of the reply RAM clean.
test-unit-eth                      CI         Pass, 437 checks.
test-unit-fft                      CI         Pass, 122,550 checks, 12 collision checkers clean.
test-unit-beam                     CI         Pass, 7018 checks, two hops started from the pending registers at each width, sigma
                                              reads meeting a clear write at each width, 36 collision checkers clean.
test-unit-beam-copy-read           3ac3a4b    Pass, 7032 checks, 36 collision checkers clean: the sigma read that meets the copy
                                              write of its entry is held one cycle and returns the copied entry. On the RTL before
                                              the hold it fails at both widths with one sigma read meeting the copy write.
test-unit-delay-copy-read          42ea88c    Pass, 2722 checks, 68 collision checkers clean. One read of delay entry 9 in each of
                                              18 commits, from 10 cycles before the copy write of the entry to 8 after, returns the
                                              entry from before the copy up to offset -2 and the copied entry from offset -1 on.
                                              Copies whose copy writes write zero or whose reads take the active bank fail.
test-unit-table-bank               CI         Pass, six parameter sets (R sums, delay, gain, wide, shading, sigma with random
                                              holds), 958,577 checks.
test-link-tb                       CI         Pass, 26 checks. Power-up lock in 1.856 ms, relock in 1.848 ms after a clock loss and
                                              a lane fault, and in 1.906 and 1.882 ms after four bad tags and a forced relock.
test-oddrx1f                       CI         Pass, 400 periods, at most two edges in a period, no zero-width pulse, 791 data
                                              samples right.
check-bram-paths                   3ac3a4b    Pass. None of the 163 read ports on clk_proc of the 120 block RAMs reaches logic
                                              without its output register or a register first.
test-top, three CI cases           CI         Pass, every line equal to the model, 98 collision checkers clean.
test-top-all, 24 cases             3ac3a4b    Pass, 1,723 lines, every one compared with the model, none differs. Worst latency 85.3
                                              us (top_arp_icmp), 70.6 to 78.2 us in the other cases. The figures equal those of the
                                              same cases on 80dc6e9 line for line (Top-Level Testbench Runs, sections 12 and 13).
top_link_loss                      3ac3a4b    Pass, 146 lines equal to the model, 80 of them flagged. Board 1 is lost on four bad
                                              tags and board 2 by a forced relock in mid-ping. They relock in 1.891 and 1.863 ms
                                              with the full tap scan, no other domain is reset, and the alignment buffer is written
                                              from the first clk_link cycle after each link reset.
top_min_frame_flood                3ac3a4b    Pass, 40 lines equal to the model. Minimum frames at the 12-byte gap with the host 125
                                              ppm fast leave the counters equal to the frames sent (437 received, and the 28 for
                                              another MAC address dropped). The 28 ARP requests for the head and every register
                                              request are answered, worst latency 73.9 us.
top_reset_eth_host                 3ac3a4b    Pass, 36 lines equal to the model. The host requests the receive reset and the
                                              transmit reset, each alone in mid-traffic. The frame presented in the first cycle
                                              after the receive reset is answered once. The transmit reset cuts one line frame,
                                              which is excused, and the next frame starts 2 cycles after the release. No other
                                              domain is reset.
top_first_bin_low                  3ac3a4b    Pass, 50 lines equal to the model at first kept bin 1, writes of 43 and 0 rejected.
top_first_bin_high                 3ac3a4b    Pass, 50 lines equal to the model at first kept bin 42, writes of 43 and 0 rejected.
Flagged-line compare               3ac3a4b    236 lines with a blank or CRC flag compared with the model, which takes each board's
                                              blank and CRC bits from the alignment readers (top_ci_stress 36, top_relock 38,
                                              top_relock_fullscan 82, top_link_loss 80). None differs.
Top-level monitors                 3ac3a4b    Pass in every case. The lanes are busy 2112 cycles in every hop and hops start 2560
                                              cycles apart. Every hop has 1980 shading values, at most 132 in 128 cycles. The lane
                                              buffer reuse margin is at least 1017 cycles (lane 0) with no bad read, and the
                                              corner-turn FIFO peaks are 48, 48 and 49.
top-monitor-plant                  3ac3a4b    Caught, all four. A lost hop, a read of the wrong buffer half, a hop busy for 2561
                                              cycles and one busy for 2111 cycles, each planted in the monitor's view of the second
                                              lane hop of top_sectors, stop the run with that monitor's message.
Collision checkers                 3ac3a4b    62 at top level in every case in run V and 98 in run W, which binds the gain and delay
                                              table checkers of the unit testbench as well. No read meets a write of its address.
top-faults                         3ac3a4b    Pass, 53 planted result faults caught, none missed, none without a verdict.
make coverage                      3ac3a4b    94.5 % of the RTL lines (3,762 of 3,980) by 22 top-level cases, each passing its
                                              comparison, 96.5 % reached in part. The two full tap-scan cases are left out, because
                                              the coverage build has the shortened scan.
make unit-coverage                 3ac3a4b    96.5 % of the lines of the units (2,901 of 3,006) by the unit testbenches, 98.6 %
                                              reached in part.
full-rate, top_full_ping           3ac3a4b    Pass, 104 lines equal to the model, all 64 lines of the ping present, line period
                                              25.600 us, latency 73.7 to 75.3 us, lines 364.4 Mb/s and replies 50.4 Mb/s at the PHY,
                                              lanes busy 2112 of 2560 cycles (82.5 %), shading path 77.3 % on average and 103.1 %
                                              at its peak, FIFO peaks 48, 48 and 49 (Full-Length Rate Run).
full-rate-plant                    3ac3a4b    All four planted faults rejected (a missing line, and a missing FIFO peak, reuse
                                              margin and lane busy line).
netlist-smoke                      3ac3a4b    Pass, 12 lines of the synthesized netlist equal to the model.
netlist-smoke-plant                3ac3a4b    Caught. With one LUT of the energy path tied high, all 12 lines of the netlist differ
                                              from the model.
four-state                         3ac3a4b    Pass, 41 control signals known after reset, none unknown, the line of hop 3 out at
                                              165.14 us.
four-state-plant                   3ac3a4b    Caught. With the reset of the timebase sync register removed, fe_sync_p is unknown
                                              after reset.
Unit planted faults                3ac3a4b    Front end 32 caught, Ethernet 24, registers 28, beam 41, table_bank 20. None missed
                                              and none without a verdict.
faults-bram, faults-bram-harness   3ac3a4b    All three wrapper and model faults caught by the testbench's tally of wrong reads. A
                                              copy that does not compile is reported as an error of the script, not as caught.
test-plant                         CI         Pass, 11 live rows caught (RTL, LPF and flow settings) and the four harness
                                              self-checks as expected. 14 rows are left as equivalent, line gone or not built
                                              (Planted Faults).
make model                         3ac3a4b    Pass. The register model passes in 1,250,799 states and the commit model in 264,408,
                                              and each of the 11 fault variants gives its counterexample (READ_COPY_HOLD off in 24
                                              steps in run V and 36 in run W, because rumur searches with several threads and the
                                              trace it reports can differ).
model-accept                       3ac3a4b    Pass at 22 bins, 18 targets, worst bearing error 0.114 beam spacing, sidelobes within
                                              0.04 dB. At 20 bins the model of 581e1be gives 0.117 beam spacing and 0.04 dB, the
                                              figures of release 1.0 (Model Acceptance Run).
Synthesis of the whole image       3ac3a4b    32,177 LUT4, 6,405 CCU2C, 51,347 flip-flops, 120 DP16KD of 208 and 110 MULT18X18D of
                                              156, every ABC step completed and proven equivalent.
depth                              3ac3a4b    317 clk_proc endpoints at six LUT levels or more, worst 7.00.
pnr, runs V and W                  3ac3a4b    Seeds 2 to 4 meet every clock, setup and hold, with clk_proc at 107.81 MHz on the
                                              shipped seed 2 (0.72 ns of slack) and 100.85 and 101.42 MHz on seeds 3 and 4, the
                                              figures and bitstream sizes of run T. Seed 1 did not finish routing in run V or
                                              run W (Place and Route of the Whole Image, sections 20 and 21).
ooc-beam                           3ac3a4b    Fails on seed 1 at 128.88 MHz against 133 MHz. Seeds 2 and 3, run on the same tree in
                                              another build folder, give 142.67 MHz (pass) and 128.44 MHz (fail). On seeds 1 and 3
                                              the worst path (7.76 and 7.79 ns) runs from the chain's beam_first or beam_valid
                                              register to the detection shift bank.
Other ooc-* runs                   3ac3a4b    Pass on seed 1, every unit above its target of 133 MHz (166 MHz for the Ethernet
                                              clocks). In MHz, FFT 158.83, gain 182.65, delay-and-sum 161.24, corner turn 158.00,
                                              link receiver 151.77 (clk_proc) and 159.49 (clk_link), reader with receiver 148.50 and
                                              165.45, link manager 208.25, register engine 167.06, table controller 346.14, ping
                                              sequencer 196.50, Ethernet core 160.33 (clk_proc), 176.90 (clk_eth_rx) and 207.56
                                              (clk_eth_tx), MDIO sequencer 166.06 and flash 360.62. Every synthesis ran the image's
                                              ABC script and passed the ABC log check.
prim-netlist                       3ac3a4b    Pass, 12 Yosys-mapped RAMs, ROMs and multipliers (8 DP16KD, 8 MULT18X18D) equal to
                                              their source in every compared cycle on the project's models. The three planted model
                                              faults were caught on 2372132, whose models are those of the release (ECP5 Primitive
                                              Models, section 3).
prim-check                         bd858ee    Fails, because Yosys 0.69 ships DP16KD and MULT18X18D as black boxes only, so the unit
                                              and top-level runs on its models are never reached.
pnr-io-shell with the hook         5c1a64d    0.15 ns routed-wire bound for board 3 (I/O Shell Place and Route).
================================== ========== ======================================================================================

The release 2.1 rows come from run AC (``make -k -j10 results`` on a fresh
clone of 26b9bd7), run AF (the top-level cases on a fresh clone of 9f39654,
same RTL) and ``.ci/run`` on a fresh clone of 1753a6b, as the following table
gives.

================================== ========== ======================================================================================
Target and case                    Tree       Result
================================== ========== ======================================================================================
make test (CI)                     1753a6b    Pass, all 31 targets in 16 min 41 s (README, Status).
test-unit-flash                    1753a6b    Pass, 8,759 checks (F1, F3).
test-unit-regs                     1753a6b    Pass, 2,066 checks, among them the settings-load cases of the protocol models (F1,
                                              F3).
test-host                          1753a6b    Pass, 45 tests (F4).
test-identity-patch                1753a6b    Pass, one identity RAM patched, netlist MD5 equal under two commits, 16 bad factory
                                              files rejected (F5).
test-floorplan                     1753a6b    Pass, 3 floorplan tests and 5 flow check tests (C4).
make model                         26b9bd7    Pass in run AC, three models, 23 fault variants each with its counterexample (F2, F3).
faults-unit-flash                  26b9bd7    39 of 39 caught in run AC.
faults-unit-beam                   26b9bd7    42 of 42 caught in run AC (W3).
test-top-all                       9f39654    Pass in run AF, 27 cases, 2,093 lines equal to the model, top_link_loss on 30e5663 (F1
                                              to F3).
make flash-image                   26b9bd7    Pass on seed 3 of run AC, identity 26b9bd73 in both images (F5).
make pnr                           26b9bd7    Every clock met on seeds 1 to 4 in run AC and on seeds 5 to 8 in run AD (C1 to C3).
================================== ========== ======================================================================================

The release 2.2 rows come from run AH (``make -k -j10 results`` on a fresh
clone of f32baac), run AI (the late-board sweeps on c271c9d) and ``.ci/run``
on a fresh clone of 56d7044, as the following table gives.

================================== ========== ======================================================================================
Target and case                    Tree       Result
================================== ========== ======================================================================================
make test (CI)                     56d7044    Pass, all 31 targets (README, Status).
test-floorplan                     56d7044    Pass, among them 23 endpoint timer tests and 27 crossing check tests (V2 to V4).
top_late_board                     f32baac    Pass in run AH, board 1 locked and read, 25 lines equal to the model; fails on 78861ae
                                              (V1).
top-late-sweep                     f32baac    Pass in run AH, every end up to 15.0 periods read at four starts, 15.2 and 15.4 read
                                              at none (V1).
late_sweep.py, run AI              c271c9d    Every end up to 15.175 periods read, 15.2 and 15.3 at none (V1).
make pnr                           f32baac    Seeds 1, 3 and 4 meet every clock in run AH, seed 2 misses rgmii_rxc; the crossing
                                              check passes on all four, with the slack lists of the mended timer (V2, V3).
================================== ========== ======================================================================================

3 Cases Not Driven
==================

The following parts of the failing cases have no test.

* R1. A dropout of the sampling reference alone is not driven. The top-level
  cases cut the power of a board or stop its link, and the link testbench
  stops a lane or the forwarded clock, so the reference always reaches every
  powered board.
* R3. A commit in the cycle after a ping start is not driven. The register
  testbench places commits on exact cycles before the ping start only, and the
  host of the top-level cases cannot place a request on a given cycle.
* L2. The saturation flag is never set at the top level, because no port input
  reaches the clip.
* L3. The phase between the two edge clocks of board 3 is not timed by the
  tools and has not been measured on a board.
* N2. The lane buffer reuse is never driven near its bound of 437 cycles. The
  corner turn writes hop h + 2 later than the earliest cycle it allows, so the
  smallest margin measured is 1017 cycles (lane 0).
* N10. The worst case of the budget, an echo reply whose write begins one
  cycle before the line is ready, is not placed. top_arp_icmp delays its line
  by 11.6 us against the 36.8 us of that case.
