<!--
============================================================================
README.md
Top-level testbench runs against the bit-exact model
============================================================================
-->

# Top-Level Testbench Runs

## 1 Run

Every case drives the image (fls_top) in Verilator with four board models and the RGMII PHY model, and the host script in the PHY model loads and commits the tables over UDP. compare.py decodes every line datagram and reply and runs the bit-exact model, aligned on the hops at which the table identity steps and on the ping hops that the head reported. Every line without a blank or CRC flag is compared byte for byte. The tables and flags around each commit, the reply statuses, the missing lines and the line latency are checked in every case, and the relock, bit error, bearing and PHY checks in the cases that declare them.

| Item       | Value                                                             |
|------------|-------------------------------------------------------------------|
| Commands   | `make test-top` (CI), `make test-top-all`, `make top-faults`      |
| Cases      | tests/cases/top_*.json                                            |
| Simulator  | Verilator 5.046 (`--binary --timing`), Python 3.11, NumPy         |
| Parameters | PHY_CHECK_CYCLES 50,000 (0.5 ms), LINK_OBSERVE_CYCLES 320, LINK_PASS_FRAMES 6 |
| Wall time  | 1.5 to 4.5 min per case, depending on load, 8 cases in parallel under `make -j8` |

The cases were last run with `make -j4 test-top-all` on the RTL of commit
bffba85, which carries the timing changes of the whole image (DSP and block RAM
registers, per-lane and per-bank copies, the two-stage 8b/10b decoder, the
registered alignment reads and the corner-turn hop retirement). All eight
pass, and the figures below are from that run. Every line count, comparison,
flag window, relock time and bearing equals that of the earlier runs on
commits 50347c5 and feb466b, apart from the hop numbers, which are one hop
later since the table bus was registered. Sections 2.1 to 2.4 quote the hops
of the run on commit 50347c5.

A case that failed its comparison used to leave its result.json behind, so the next `make` took it as done. The rule now removes the file when the comparison fails.

## 2 Results

The following table gives the figures of the last run of every case. Latency is measured from the conversion of the last sample of a hop to the end of its datagram at the PHY.

| Case               | Lines | Compared | Flagged | Mismatched | Commits at hop | Worst latency | Result |
|--------------------|------:|---------:|--------:|-----------:|----------------|--------------:|--------|
| top_sectors        |    50 |       50 |       0 |          0 | 59             |       67.0 us | pass   |
| top_delay_extremes |    45 |       45 |       0 |          0 | 59             |       67.0 us | pass   |
| top_board_phases   |    30 |       30 |       0 |          0 | 59             |       69.9 us | pass   |
| top_relock         |    72 |       34 |      38 |          0 | 59             |       69.9 us | pass   |
| top_sound_speed    |    60 |       60 |       0 |          0 | 59, 87         |       69.9 us | pass   |
| top_commit_busy    |    66 |       66 |       0 |          0 | 59, 87, 111    |       69.9 us | pass   |
| top_reset          |    44 |       44 |       0 |          0 | 59; 57         |       69.9 us | pass   |
| top_phy_reset      |    48 |       48 |       0 |          0 | 59             |       69.9 us | pass   |

Flagged lines carry a blank or CRC flag and are checked for their flags only. The two commits of top_reset lie on either side of the reset, 14 lines before it and 30 after it.

### 2.1 Board Phases

Boards 0 to 3 start at divider phases 3, 0, 2 and 1, with cable delays of 1.0, 9.0, 4.5 and 16.0 ns, lane skews between 0 and 6.1 ns and board latencies of 1.0, 1.5, 1.0 and 3.5 us. All four lock at 629 us and every line equals the model. The eight targets (hops 66 to 80, one per sector and both fan edges) are located within 0.076 beam spacings on the captured powers.

### 2.2 Relock and Bit Error

Board 2 loses power at 1910.0 us (hop 74, mid-ping) and returns at 1960.0 us with the next divider phase. It is declared lost 0.33 us after the loss and locked again 0.615 ms after it returns. The blanked window runs from processing sample 4753 to 6415, so the blank flag of board 2 must be set on hops 74 to 105. The captured lines carry it on hops 74 to 105 and on no other line. Note that the relock time was measured with the shortened tap observation of the testbench (320 cycles per tap instead of 32 frames), which scales the tap scan from 1.64 ms to 0.41 ms.

The bit error on board 0, lane 1, at 1721 us falls into character 14 (CRC) of sample 4294, in element block 67. Lines 67 to 72 carry the CRC flag of board 0 and no other line does. Those lines also carry the blank flag of board 0, because an entry whose CRC-good bit is clear is invalid and reads as zero (Design Specification, section 3.4). The targets at hops 110, 114 and 118, after the relock, are located within 0.013 beam spacings.

### 2.3 Sound Speed

Tables for 1500 m/s are committed at hop 58. The 272 delays and 96 sigma entries that differ at 1450 m/s are then written and committed, and the commit is taken by the ping at hop 86. Sector-5 targets lie on every hop from 74 to 105. The identity steps from 1 to 2 at hop 86, the transition flag is set on hops 58 to 62 and 86 to 90 and on no other line, and all 60 lines equal the model with the second load and commit replayed one hop before hop 86. When the model is made to take the new R two hops early (hops 84 and 85), both lines differ from the captured ones, so this case covers the fault of design review finding R2.

### 2.4 Commit-Busy

A gain write and a second commit sent while commit-busy are answered with operation status 1 (request status 4), and a later read returns the committed gain (16306), not the rejected value. After full commits of the 1500 and 1450 m/s tables (hops 58 and 86) a single gain write and commit is taken at hop 110, and the lines equal the model of the 1450 m/s tables with that one entry changed. The identity rises to 1, 2 and 3 at those three hops and nowhere else.

### 2.5 Processing Reset

The reset is asserted at 1812.4 us for 2 us. The PHY is reset with it, its delays are restored at 1905.4 us and traffic is enabled at 1931.3 us. A register request sent at that moment, the first that the head can receive, is answered with status 2. The session is then reopened and the tables are reloaded and committed, and the commit is taken at hop 56 of the new timebase. Lines 53 to 55 carry the tables-invalid flag, no trigger is raised before line 56 has left, and all 30 lines of the second epoch equal a model restarted at the reset. All four boards relock 629 us after the reset, before line output is enabled again.

### 2.6 PHY Reset

The PHY model clears its delay register at 1658.8 us. The sequencer finds the mismatch at its next check, disables traffic at 1695.8 us, rewrites the settings (back at 1746.8 us) and enables traffic again at 1772.7 us. Three lines (hops 63 to 65) are lost while traffic is disabled, which the check allows only between the loss of the delays and the return of traffic. A request sent 20 us after traffic returns (received at 1794.4 us) reads PHY status with init done set and the identity register, both with status 0, and every captured line equals the model. Ping hops are recovered from the range cells of later lines as well, because a lost line may be the one that carried the ping flag.

## 3 Lane Skew in the Board Model

The first run of top_board_phases delayed some data lanes by 2.5 to 2.8 ns against the forwarded clock, and boards 2 and 3 never locked. Every line carried their blank flags, so no line was compared. Single-board runs narrowed it down: with lane 1 of board 2 at 1.2, 2.0 or 2.4 ns the board locked at 629 us, and at 2.6, 3.2 or 5.0 ns it never locked, even in 3 ms and even with all four lanes at 2.6 ns. The limit was therefore one bit period (2.5 ns) of delay, not skew between lanes.

The cause was the board model, not the receiver. It applied the lane skew with an intra-assignment delay (`lane_out <= #(skew) lane_bit`), and Verilator drops a pending update of that kind when the next one is scheduled, so every bit edge that came less than the skew after the previous one was lost. The model of DELAYF already works around the same behaviour. The skew is now applied by one forked process per edge, as in DELAYF, and top_board_phases was put back to its first skews, with one lane of board 1 at 6.1 ns (more than two bit periods).

The following table compares the case before and after the fix.

| Run of top_board_phases        | Boards locked | Lines compared | Result |
|--------------------------------|---------------|---------------:|--------|
| Skews up to 2.8 ns, before fix | 0011          |        0 of 30 | fail   |
| Skews up to 6.1 ns, after fix  | 1111          |       30 of 30 | pass   |

The first run also showed that compare.py skipped lines with a blank flag without complaint, so a board that never locked only reduced the count of compared lines. A blank flag that no board loss or bad CRC explains is now a failure in every case.

## 4 PHY Script Race

In the first runs of top_phy_reset the host script waited for the delays to return in the same time step as it cleared them. The wait read rx_delay_on, which is assigned from the register and had not yet changed, so it returned at once and the request meant for after the restore was sent 20 us after the clear, before the head had noticed the loss. On commit 50347c5 it happened to be received, and the case passed without testing anything after the restore. With the registered table bus the clear fell later, the head had disabled traffic by then, the request was ignored and the case failed with `phy: 20 of 21 replies`. The wait now reads the delay register itself, and compare.py requires a reply captured after traffic has returned. That new check fails on the first run of commit 50347c5 with `no register reply after the PHY delays were restored`.

## 5 Planted Faults

`make top-faults` copies the results of six cases, plants one fault in each copy and runs compare.py on it. Every fault must make the comparison fail with its own message. The faults are: a blank flag without a board loss, a wrong second table set, R taken two hops early, a wrong commit count, an identity jump, a transition flag on P + 5, a tables-invalid flag after the commit, a ping flag before it, an unused selection, busy rejections expected as done, a read-back of the rejected value, a one-entry update on the wrong table, a status-2 reply expected as done, a trigger while the tables are invalid, an undeclared reset, the loss and the relock moved by 300 us, the relock moved by 10 ms, a blank flag on a locked board, a power loss without a relock check, the bit error moved by two blocks, a CRC flag without a bit error, a target moved by half a beam, traffic that never returns, a corrupt frame after the PHY restore, no reply after it and init failed expected. All 27 were caught.

## 6 Not Checked

The commits in the cycle of a ping start, one cycle after it and 20 us after it (design review finding R3) are not driven, because the host cannot place a request on an exact cycle. The external ping input is covered in section 8, and power saturation cannot be reached from the ports (section 8.3). Section 9 covers the resets of one domain alone. Lines with a blank or CRC flag are checked for their flags but not against the model. Ping hops are taken from the lines that the head sent, so a ping at the wrong hop shows only through the ping period of the case. The relock times of sections 2.2 and 2.5 were measured with the shortened tap observation. Section 9.4 gives the relock with the full 32 frames per tap.

## 7 Repeat on the Final RTL

All eight cases were run again with `make -j8 test-top-all` on the tree of
commit eaa340a, which adds the registered table bus, the reset fan-out and the
per-board reference and sync registers. The following table gives the result.

| Case               | Compared | Mismatched | Worst latency | Result |
|--------------------|---------:|-----------:|--------------:|--------|
| top_sectors        |       50 |          0 |       67.0 us | pass   |
| top_delay_extremes |       45 |          0 |       67.0 us | pass   |
| top_board_phases   |       30 |          0 |       69.9 us | pass   |
| top_relock         |       34 |          0 |       69.9 us | pass   |
| top_sound_speed    |       60 |          0 |       69.9 us | pass   |
| top_commit_busy    |       66 |          0 |       69.9 us | pass   |
| top_reset          |       44 |          0 |       69.9 us | pass   |
| top_phy_reset      |       48 |          0 |       69.9 us | pass   |

In all, 377 lines were compared with the model and none differed.

## 8 Host Interfaces, External Ping and Complex Bins

Six cases drive the ports that the earlier cases left idle. They ran on the RTL
of base commit 5c1a64d with the testbench of this section, which adds a flash
model, ping sync edges from a list and an MDIO frame log, and no RTL change.
Every case also loads and commits the tables and compares every line with the
bit-exact model, as in section 1.

The host script sends ARP requests and ICMP echo requests as raw frames. The
flash is reached one byte per register request, and each request also reads
back the byte that the previous one shifted in. The flash model (spi_flash_model)
takes its clock from the USRMCLK net, answers 9Fh, 03h, 05h, 06h and 02h in
mode 0 and holds an address pattern that the case generator computes as well.
Its identity 5A 40 18 is a value of the model, not of a named part. Host MDIO
commands are checked against the frame log of the PHY model and the cycles in
which the register engine issued them.

### 8.1 Checks

The following table lists what each case drives and checks.

| Case              | Driven                                                              | Checked |
|-------------------|---------------------------------------------------------------------|---------|
| top_arp_icmp      | ARP for 192.168.1.50 and 192.168.1.77, ICMP echo of 32, 1472 and 1 payload bytes to the head and of 32 bytes to 192.168.1.99 | One ARP reply (operation 2, head MAC and IP as sender, host as target). Three echo replies (type 0, same identifier, sequence and payload, IP and ICMP checksums, TTL 64, DF, addresses swapped). No answer to the other two |
| top_flash         | Identity read, 256-byte read from 0x012300, write enable, status, 16-byte page program at 0x000040, status, 24-byte read from 0x00003C | Every byte shifted in, the select bit while selected and after release, and status 0 of every flash operation |
| top_mdio          | Reads of PHY registers 2 and 3, write and read-back of register 4, two commands sent at the start of a sequencer check frame | Read data, the frame of each command on the wire (PHY, register, direction, data), each frame after its command and, where a sequencer frame was running, after that frame's end. Traffic stays enabled |
| top_ping_external | External source only, edges at 1000.3, 1750.3, 1900.7 and 2090.1 us | The edge before the first commit starts nothing. Each later edge gives exactly one trigger, at the first hop boundary 40 ns or more after it, and the ping flag on that hop only |
| top_power_strong  | Gain 131071 and shading 131071 everywhere, 2047-count pulses of 2 kHz bandwidth on hops 66, 72 and 78, shift 0 | Power words and saturation flags equal to the model, largest word at least 2^30 |
| top_complex_bins  | Selection 0x00305F10, then 0x2FFF0730 with a skipped byte, and a rejected 0x2F600730 | Every complex value against the model, the selections on the lines in the order written, status 3 for the rejected write |

### 8.2 Results

The cases were run three at a time as make targets of the form
`build/top/<case>/result.json`. The following table gives the figures.

| Case              | Lines | Compared | Mismatched | Interface figures                                              | Result |
|-------------------|------:|---------:|-----------:|----------------------------------------------------------------|--------|
| top_arp_icmp      |    80 |       80 |          0 | 1 ARP reply of 2 requests, 3 echo replies of 4 requests, 1505 payload bytes echoed | pass |
| top_flash         |   166 |      166 |          0 | 317 bytes read back (3 identity, 256 page, 2 status and 24 read-back bytes, and 32 bytes shifted in during command, address and program bytes, which read as 0) | pass |
| top_mdio          |    57 |       57 |          0 | 7 host frames, 8 sequencer frames, 3 host commands waited for a sequencer frame | pass |
| top_ping_external |    92 |       92 |          0 | 1 edge dropped, pings at hops 69, 74 and 82, nearest edge 1.08 us from a boundary, triggers 0.025 samples before the boundary | pass |
| top_power_strong  |    90 |       90 |          0 | Largest word 1,647,929,058 in the RTL and the model, no saturated line in either | pass |
| top_complex_bins  |   104 |      104 |          0 | 15,240 complex values compared (4 or 3 beams by 20 bins by 2 parts per line), none differ | pass |

The eight earlier cases were run again with this testbench, in which the
flash pin is driven by the flash model instead of a constant 0. All eight pass
with the same line counts as in section 2. `python3 tb/top/check_faults.py`
on the fourteen results reports 44 faults caught and none missed.

The worst line latency, 77.3 us, is that of hop 57 in top_arp_icmp, which
left behind the 1514-byte echo reply. It is within the 500 us limit.

The case top_flash first polled for each reply every 10 us, as the other
cases do, and needed about 20 us per byte, so its 331 flash requests would
have outrun the 16,384 samples of the board models. Flash requests now wait
with a 100 ns poll (wait_replies_fast) and take 12.3 us each (median), 4.2 ms
in all.

### 8.3 Power Saturation Not Reached

No input reaches the power clip. With every element clipped at full scale by
gain 131071, every shading entry at 131071 (twice unity) and a continuous tone
on a beam, the largest word is 1,647,929,058, which is 0.38 of 2^32 - 1
(4.2 dB below the clip). The model test of the saturation flag notes the same
limit for a nominal full-scale tone (about 2^27) and forces the clip. The case
therefore shows only that the RTL equals the model at the top of the reachable
range with the flag clear. The clip can be reached only from the inputs of
the beam unit, where the beam unit testbench drives full-scale bins and
reports its count of saturated lines. That count was not looked at for this
record.

### 8.4 Trigger Glitches in the ODDRX1F Model

Every trigger pulse logs three rising edges at the pin (at t, t + 5 ns and
t + 405 ns). The ODDRX1F model updates d1_hold at the falling clock edge after
it has already selected it for the pad, so the pad shows zero-width pulses
when D1 changes. The ping check merges rising edges less than 1 us apart. The
earlier trigger check (no trigger while the tables are invalid) is not
affected, because it only counts triggers.

### 8.5 Planted Faults

Each check was seen to fail on faults planted in a scratch copy of rtl/,
built and run as a separate Verilator image on the same six cases. The
following table lists the faults and what reported them.

| Fault in the scratch copy                                         | Case              | Reported |
|-------------------------------------------------------------------|-------------------|----------|
| pkt_parse answers ARP for every target address                    | top_arp_icmp      | 2 ARP replies, 1 requests for the head's address |
| pkt_parse adds 1 to the ICMP reply checksum                        | top_arp_icmp      | ICMP echo reply 1 wrong: ICMP checksum (and replies 2 and 4) |
| spi_flash shifts the byte in least significant bit first          | top_flash         | request 124 operation 0 read 0x00000102, expected 0x00000140, and 260 more |
| mdio_phy_init clears a pending host command at a sequencer frame's end | top_mdio     | 4 host MDIO frames and 7 commands for 7 requested, three read-backs wrong |
| ping_seq keeps an edge seen while pings are blocked               | top_ping_external | triggers at hops [63, 69, 74, 82], edges call for [69, 74, 82] |
| detect sets the clip flag at 2^30                                 | top_power_strong  | 22 lines carry the saturation flag, model 0 |
| line_assembly takes selection bytes in reverse slot order         | top_complex_bins  | 13010 of 15240 complex values differ from the model |

The checks that these faults cannot reach are planted in copies of the
finished results by `make top-faults`, which now takes the five cases other
than top_flash as well. The flash read-backs use the reply check that the
existing rows already cover. The following table lists the 17 new rows, and
all 17 were caught when run on the results of section 8.2.

| Edit of the copied results                                       | Reported |
|------------------------------------------------------------------|----------|
| ARP reply with operation 1                                       | ARP reply wrong: operation 1 |
| ARP reply to the wrong target IP                                 | ARP reply wrong: target IP |
| ARP request for another address declared as answered             | 1 ARP replies, 2 requests for the head's address |
| ICMP payload byte changed, checksum resealed                     | ICMP echo reply 2 wrong: payload of 1472 bytes differs, sent 1472 |
| ICMP reply with TTL 63, header checksum resealed                 | ICMP echo reply 1 wrong: TTL 63 flags 2 |
| Echo to another address declared as answered                     | ICMP echo 3 answered 0 times, expected 1 |
| Host expectation file removed                                    | expected_host.json missing |
| Host MDIO frame moved 3 us into the sequencer frame before it    | MDIO command 2 overlapped a sequencer frame |
| A plain MDIO command declared to meet the sequencer              | MDIO command 0 was meant to meet a sequencer frame |
| Traffic disabled during host MDIO access                         | traffic disabled at 2000000 ns |
| MDIO write data changed on the wire                              | MDIO command 2: PHY 0 register 4 write 1 data 0x0de0, expected ... data 0x0de1 |
| Second external ping one hop late                                | triggers at hops [69, 75, 82] |
| Trigger 3 samples off its hop boundary                           | trigger at 1776050 ns is 3.0 samples from a hop boundary |
| Saturation flag set on one strong line                           | 1 lines carry the saturation flag, model 0 |
| Power check declared on the weak MDIO case                       | largest power word 2190988 is below 2^30, the drive is not strong |
| One complex value changed                                        | 1 of 15240 complex values differ from the model |
| A selection change that was never written                        | selections seen in the order ..., written ... (47, 255, 7, 49) |

### 8.6 Not Checked

An edge seen in the cycle of a hop boundary is not driven, because the edge
time can only be placed to about a cycle. Two external edges in one hop and an
external edge with the internal source enabled are not driven. The ARP cache
behaviour of a host, ICMP with IP options or fragments and a bad ICMP checksum
are not sent. Sector erase and the flash busy status are not modelled, because
the host builds every command and the RTL only shifts bytes. The host MDIO
write to the PHY delay register, which the sequencer would then find changed,
is not driven.

The flash model takes its clock from the net inside the USRMCLK model, so the
path to the configuration clock ball is not simulated.

## 9 Domain Resets, Drifting Clocks and the Full Tap Scan

The runs of this section were made on commit 5c1a64d with the testbench changes that add them, and the RTL of that commit unchanged. Each case was run with `make BUILD=build build/top/<case>/result.json`, three at a time on a shared machine.

### 9.1 Testbench

A reset of one domain alone is applied by forcing the asynchronous input of that domain's synchronizer in the I/O shell (`+proc_reset_ns`, `+eth_rx_reset_ns`, `+eth_tx_reset_ns`, held for `+reset_length_ns`, 2 us unless the case sets it). The PHY reset is requested by the host through the PHY control register, and a link reset comes from the link manager after a board power loss. Every assertion and every release is written to the timeline. A release is logged at the clock edge of the first cycle in which the domain's logic sees its reset low.

The port checks in the following table run on every clock edge of every case. A hit fails the simulation and is also a failure in compare.py.

| Port                            | Check                                                            |
|---------------------------------|------------------------------------------------------------------|
| Register engine request         | No req_valid and req_ready while the register engine is in reset |
| Line input of the packet engine | No line_valid and line_ready while the packet engine is in reset |
| Transmit FIFO write (clk_proc)  | No write while rst_eth_tx is asserted                            |
| Receive FIFO read (clk_proc)    | No read while rst_eth_rx is asserted                             |
| Receive FIFO write (clk_eth_rx) | No write while rst_eth_rx or the packet engine reset is asserted |
| RGMII transmit                  | No TX_CTL while rst_eth_tx is asserted or phy_reset_n is low     |
| MDIO                            | Not driven by the head while phy_reset_n is low                  |
| Alignment buffer write          | No write while the board's link reset is asserted                |

compare.py checks that each reset named by the case is asserted and released after start-up, and that no other domain starts a reset between its assertion and 50 us after its release. A processing reset may reset the PHY and the four link domains, because the management sequencer and the link managers run in clk_proc. A link reset may reset nothing else. The access in the first cycle after a reset is made as follows.

* Processing reset. A register request in the host's session is held on the register engine's request port from inside the reset into the first cycle after it, because the packet engine leaves reset with the register engine and the host cannot place a frame on one cycle. The reply is taken from the reply port, since the PHY is held in reset after a processing reset and the reply never reaches the wire. It must carry status 2 (no session).
* Ethernet receive reset. A register request frame is driven on the MAC input once inside the reset and again from the first cycle after it. Both copies carry the host's session and sequence number, so the head must answer exactly once. A copy taken inside the reset would show as a second reply.

Each front-end board model now takes a frequency offset that swings about zero (`+b<b>_ppm`, `+b<b>_ppm_period_ns`), offset(t) = ppm cos(2 pi t / T), as the tracking error of a board PLL locked to the reference. The phase it builds up is ppm T / 2 pi, which must stay under 2 bit periods (5 ns), the most by which the board model keeps its frames back to back. A lasting offset would slip the one-frame-per-sample schedule by whole bits. The existing wander of 200 ps and jitter of 40 ps remain.

The full tap scan needs its own image, because the observation per tap is a parameter of fls_top. `make` builds build/top/obj_full with LINK_OBSERVE_CYCLES 1280 and LINK_PASS_FRAMES 30, the values of the link manager, for the cases listed in TOP_CASES_FULLSCAN.

### 9.2 Results

The following table gives the figures of the new cases. Wall time is Verilator's own figure for the simulation, with three simulations running at once on a shared machine.

| Case                | Lines | Compared | Flagged | Mismatched | Worst latency |   Relock | Wall time | Result |
|---------------------|------:|---------:|--------:|-----------:|--------------:|---------:|----------:|--------|
| top_ci_stress       |    58 |       22 |      36 |          0 |       75.3 us | 0.622 ms |     213 s | pass   |
| top_reset_proc      |    42 |       42 |       0 |          0 |       69.9 us | 0.629 ms |     272 s | pass   |
| top_reset_eth       |    56 |       56 |       0 |          0 |       74.8 us |          |     197 s | pass   |
| top_relock_fullscan |   140 |       58 |      82 |          0 |       69.9 us | 1.887 ms |     377 s | pass   |

top_ci_stress runs in CI with top_sectors and top_board_phases. Its four boards drift by 45, -70, 90 and -110 ppm with periods of 300, 170, 130 and 150 us (peak phases of 2.1, 1.9, 1.9 and 2.6 ns). Board 1 takes a bit error on lane 2 at 1700 us, which hits character 5 of sample 4242, and lines 66 to 71 carry its CRC flag and no others do. Board 3 loses power from 1800 to 1850 us, is declared lost 0.36 us after the loss and locks again 0.622 ms after power returns. Its blank flag is set on hops 70 to 101 and on no other line. Six requests of 64 reads each (replies of 520 bytes) are sent while lines flow, and all 27 replies are as expected. The three targets after the relock are located within 0.013 beam spacings. In top_reset_proc all four boards relock 0.629 ms after the processing reset, as the link managers restart with it. top_reset_eth holds its transmit and receive resets for 15 us each, so that the transmit reset both cuts a line on the wire and blocks the write of the next one.

The following table gives the reset and access times of the new cases. Times are simulation times at the device, the release is the first cycle out of reset, and the first frame is the end of the first frame that the PHY captured after the release.

| Case                | Reset  |    Asserted | Released (first cycle) | Access presented | Access result                                                                        | First frame after |
|---------------------|--------|------------:|-----------------------:|-----------------:|--------------------------------------------------------------------------------------|------------------:|
| top_ci_stress       | link3  | 1800.360 us |            1850.018 us |                  | lines of boards 0 to 2 equal the model                                               |       1863.546 us |
| top_ci_stress       | eth_rx | 2550.000 us |            2552.030 us |      2552.030 us | copy at 2550.014 us lost, copy at release answered with status 0                     |       2554.746 us |
| top_reset_proc      | proc   | 1900.000 us |            1902.050 us |      1902.050 us | accepted at 1902.060 us, status 2                                                    |       2089.746 us |
| top_reset_eth       | eth_tx | 1859.000 us |            1874.028 us |                  | line of hop 69 cut (FCS error), line of hop 70 held until release                    |       1894.010 us |
| top_reset_eth       | eth_rx | 2100.000 us |            2115.030 us |      2115.030 us | copy at 2100.014 us lost, copy at release answered with status 0                     |       2119.546 us |
| top_reset_eth       | phy    | 2275.130 us |            2295.130 us |                  | delays back at 2366.2 us, traffic at 2392.0 us, request answered, hops 86 to 89 lost |       2401.146 us |
| top_relock_fullscan | link1  | 3300.360 us |            3350.020 us |                  | lines of boards 0, 2 and 3 equal the model                                           |       3373.946 us |

The request after the processing reset is accepted one cycle after it is presented, because the register engine raises req_ready from a register that leaves reset with it. The interface allows this, since the request is held until it is accepted. The receive frame of the first cycle is counted as frame 1 of the cleared receive counters. No other domain started a reset inside any of these windows, and no port check fired.

### 9.3 First Runs

The first run of top_ci_stress (84 lines, loss at 1960 us) read 64 registers from 0x2300, past the end of the delay table, and got status 4 for them. The case now reads from 0x2280. The same run failed the access check, which expected the receive frame one clock period after the logged release, while the release is itself logged at the first cycle out of reset. The check now requires the two times to be equal.

The second run (76 lines, loss at 1800 us) failed with `hop 69 lacks the blank flag of board 3`. Board 3 lost power at 1800.002 us, and the check started the blanked window at the sample in conversion at that time less the alignment latency, sample 4478, whose hop is 69. The head declares the board lost when its clock watchdog runs out, 0.36 us later, and by then every read of sample 4479 had been issued, so the first blanked sample was 4480 and hop 69 was correctly left unflagged. The window now starts at the first sample read after the loss is declared (the LOCKED record), and the loss must be declared within 1 us of the power loss or the case fails. The captured data of the second run passes the corrected check, and top_relock gives the same window and flags as before (hops 74 to 105).

The first run of top_reset_eth failed with `phy: 22 of 23 replies`. The host sent the PHY reset request, and its wait for the PHY delays returned at once, because the head had not yet acted on the request and the delays were still set. The next request was sent while traffic was disabled and was ignored. This is the race of section 4 again, and the case now waits 30 us after the request. The first run also placed the transmit reset between two lines, so it cut nothing, and the reset was moved to 1859 us, inside the line of hop 69.

The following table compares the failing and the passing runs.

| Run                                            | Lines | Compared | Mismatched | Failures                              | Result |
|------------------------------------------------|------:|---------:|-----------:|---------------------------------------|--------|
| top_ci_stress 1, reads from 0x2300             |    84 |       44 |          0 | status 4 on one request, access check | fail   |
| top_ci_stress 2, window from the power loss    |    76 |       40 |          0 | hop 69 blank flag                     | fail   |
| top_ci_stress 2, window from the detection     |    76 |       40 |          0 | none                                  | pass   |
| top_ci_stress 3, final case                    |    58 |       22 |          0 | none                                  | pass   |
| top_reset_eth 1, no wait after the PHY request |       |          |            | 22 of 23 replies, simulation stopped  | fail   |
| top_reset_eth 2, 30 us wait                    |    56 |       56 |          0 | none                                  | pass   |

The final top_ci_stress is shorter (58 lines) to keep it near 4 minutes in CI, so fewer lines are compared. Runs 1 and 2 used an image with the same RTL and an earlier testbench.

### 9.4 Full Tap Scan

top_relock_fullscan runs the image with 1280 cycles (32 frames) of observation per tap and 30 passing frames, the values of the link manager. All four boards lock 1.858 ms after the reset at start-up. Board 1 loses power from 3300.0 to 3350.0 us, is declared lost 0.35 us after the loss, and locks again 1.887 ms after power returns, under the limit of 10 ms and close to the 1.8 ms of the Design Specification, section 3.5. The only reset in the run after start-up is that of link domain 1 (asserted 3300.360 us, released 3350.020 us when the link clock returned). The blank flag of board 1 is set on hops 128 to 209 and on no other line, the 58 unflagged lines equal the model, and the three targets after the relock are located within 0.013 beam spacings. The same relock took 0.615 ms with the shortened scan of the other cases (section 2.2).
### 9.5 Planted Faults

Four faults were planted in scratch copies of the RTL, outside the repository, and each copy was built and run on the case that should catch it. The committed RTL is unchanged. The following table gives the results.

| Fault in the scratch copy                                                           | Case           | Reported                                                                                    | Result               |
|-------------------------------------------------------------------------------------|----------------|---------------------------------------------------------------------------------------------|----------------------|
| Transmit reset synchronizer also driven by rst_eth_rx (fls_io_shell)                | top_ci_stress  | `1 frames from the head failed their FCS`, `missing lines for hops [96]`, no leak message   | caught, check missed |
| Same, after the fix of the assertion log                                            | top_ci_stress  | `reset of eth_rx at 2550000 ns also reset eth_tx at 2550000 ns`                             | caught               |
| Transmit FIFO reset by its write side only (pkt_fifo), first transmit reset of 2 us | top_reset_eth  | nothing, the reset fell between two writes into the FIFO                                    | missed               |
| Same, transmit reset of 15 us                                                       | top_reset_eth  | `tx_fifo_write accepted a transfer in reset at 1869350 ns (468 in all)`, simulation stopped | caught               |
| Registered RX_DV of the receive MAC resets to 1 (eth_mac_rx)                        | top_ci_stress  | `request 125 answered 0 times`, simulation time-out at 4 ms                                 | caught               |
| Session valid bit kept over a processing reset (reg_engine)                         | top_reset_proc | `request after the processing reset answered with status 0, expected 2`                     | caught               |

The first run of the leak copy was caught only through its side effects, and not by the leak check itself. The testbench logged a reset assertion only where it forced one, so a reset that reached another domain showed a release there without an assertion, and compare.py ignored it. Every assertion after start-up is now logged from the domain's own synchronized reset (rst_proc, rst_eth_rx, rst_eth_tx, phy_reset_n and the link resets), and the second run of the same copy reports the leak. The FIFO fault was missed at first because the 2 us transmit reset cut the line on the wire after the packet engine had finished writing it, so no write met the reset. The transmit reset of top_reset_eth now lasts 15 us and also covers the write of the next line. The first and valid faults were planted in one copy, because each acts only on its own case. The FIFO copy was built with the testbench before the fix of the assertion log, which does not change its port checks.

`make top-faults` now also plants eight faults in copies of the results of top_ci_stress and top_reset_proc: a transmit reset inside the receive reset, a link reset of board 0 inside that of board 3, the receive access one cycle late, a receive reset never released, a second reply to the frame sent inside the receive reset, a port check hit, the request after the processing reset expected as executed, and no such request. All eight were caught on the runs of section 9.2. The relock faults of section 5 were caught again with the changed blank window (top_relock and top_board_phases). `make BUILD=build top-faults` was then run in full on the final image and caught all 35 faults.

### 9.6 Not Checked

The following resets and accesses are not covered at the top level, or only in part.

* The access in the first cycle after a PHY reset is not made. The head holds MDIO and traffic off for the settle time after it releases phy_reset_n (Design Specification, section 7.4), so the checks are that the head neither drives MDIO nor transmits while phy_reset_n is low and that a request after traffic returns is answered. The PHY model keeps RXC running during its reset, so the wait of rst_eth_rx for a stopped receive clock is not exercised.
* The access in the first cycle after a transmit reset is not made. The transmit FIFO is empty at the release, so the first transfer is the next line, and the end of that frame is recorded instead.
* A link reset is only seen after a board power loss, where the link clock stops with it and releases the reset when it returns. The alignment buffer write check therefore never sees lane data inside a link reset, and a forced relock through the link control register, which resets a link whose clock keeps running, is not driven. The access in the first cycle of a link domain is the lane data itself, which arrives in every cycle.
* No host frame arrives during the processing reset, so the receive FIFO write check is exercised by the receive reset only.
* Each reset is run once, at one time in the hop. The transmit reset cuts a line datagram, not a reply, and the receive reset falls between frames from the host.

### 9.7 Existing Cases

The eight existing cases were run again on the final testbench image with the RTL of 5c1a64d (top_sectors on the image before the fix of the assertion log, which does not change its checks). All pass with the same figures as section 7: 415 lines, 377 compared, 0 mismatches, worst latency 69.9 us, and the relock of top_relock at 0.615 ms with its blank flags on hops 74 to 105. With the four new cases, 12 top-level cases give 711 lines, 555 compared and 0 mismatches.

## 10 Release Tree

Every case was run again with `make -j3 test-top-all` on commit f36593e, the
tree of the last place-and-route run (run N). The testbench there holds the
collision checkers of every no_rw_check memory (53 at top level), and the RTL
adds the narrowed lane products, the shared table controller, the registered
paths of runs L and M and the line stream slice. The following table gives
the results. Every case also passed its collision summary.

| Case                | Lines | Compared | Mismatched | Worst latency |
|---------------------|------:|---------:|-----------:|--------------:|
| top_arp_icmp        |    80 |       80 |          0 |       77.3 us |
| top_board_phases    |    30 |       30 |          0 |       69.9 us |
| top_ci_stress       |    58 |       22 |          0 |       75.3 us |
| top_commit_busy     |    66 |       66 |          0 |       69.9 us |
| top_complex_bins    |   104 |      104 |          0 |       69.9 us |
| top_delay_extremes  |    45 |       45 |          0 |       67.0 us |
| top_flash           |   166 |      166 |          0 |       67.0 us |
| top_full_ping       |   104 |      104 |          0 |       75.0 us |
| top_mdio            |    57 |       57 |          0 |       67.0 us |
| top_phy_reset       |    48 |       48 |          0 |       69.9 us |
| top_ping_external   |    92 |       92 |          0 |       67.0 us |
| top_power_strong    |    90 |       90 |          0 |       67.0 us |
| top_relock          |    72 |       34 |          0 |       69.9 us |
| top_relock_fullscan |   140 |       58 |          0 |       69.9 us |
| top_reset           |    44 |       44 |          0 |       69.9 us |
| top_reset_eth       |    56 |       56 |          0 |       74.8 us |
| top_reset_proc      |    42 |       42 |          0 |       69.9 us |
| top_sectors         |    50 |       50 |          0 |       67.0 us |
| top_sound_speed     |    60 |       60 |          0 |       69.9 us |

In all, 19 cases gave 1,404 lines, of which 1,248 were compared with the
bit-exact model and none differed. The lines that were not compared carry a
blank, CRC or transition flag and were checked for it.


## 11 Release RTL

Every case was run again with `make test-top-all` on the RTL of 9ea73e5, the
tree of run Q, with the testbench of the release commit. Against section 10 it
adds the one-hot link manager, the register engine, Ethernet core, line
assembly, detection and lanes without deep logic, and the lane sigma and R
tables on table_bank. The following table gives the results. Every case also
passed its collision summary (53 checkers).

| Case                | Lines | Compared | Mismatched | Worst latency |
|---------------------|------:|---------:|-----------:|--------------:|
| top_arp_icmp        |    80 |       80 |          0 |       69.1 us |
| top_board_phases    |    30 |       30 |          0 |       69.9 us |
| top_ci_stress       |    58 |       22 |          0 |       74.5 us |
| top_commit_busy     |    66 |       66 |          0 |       72.7 us |
| top_complex_bins    |   104 |      104 |          0 |       69.9 us |
| top_delay_extremes  |    45 |       45 |          0 |       67.0 us |
| top_flash           |   165 |      165 |          0 |       67.0 us |
| top_full_ping       |   104 |      104 |          0 |       73.5 us |
| top_mdio            |    56 |       56 |          0 |       67.0 us |
| top_phy_reset       |    48 |       48 |          0 |       69.9 us |
| top_ping_external   |    92 |       92 |          0 |       67.0 us |
| top_power_strong    |    90 |       90 |          0 |       67.0 us |
| top_relock          |    72 |       34 |          0 |       69.9 us |
| top_relock_fullscan |   140 |       58 |          0 |       69.9 us |
| top_reset           |    44 |       44 |          0 |       69.9 us |
| top_reset_eth       |    56 |       56 |          0 |       74.8 us |
| top_reset_proc      |    42 |       42 |          0 |       69.9 us |
| top_sectors         |    50 |       50 |          0 |       67.0 us |
| top_sound_speed     |    60 |       60 |          0 |       71.4 us |

In all, 19 cases gave 1,402 lines, of which 1,246 were compared with the
bit-exact model and none differed. The worst latency is 74.8 us (77.3 us in
section 10, then in top_arp_icmp). top_flash and top_mdio each gave one line
fewer than in section 10 within the same simulated length; the cause was not
investigated. The full tap-scan relock of top_relock_fullscan took 1.887 ms.

top_phy_reset first failed its target check. The PHY outage now takes the
lines of hops 84 to 86 instead of 83 to 85, and the case places a target at
hop 86, so only 9 of its 10 targets appeared in a delivered line while all 48
delivered lines equalled the model. The check now expects a target only at a
hop whose line was not lost in the outage, and it still fails when a target
is added at a delivered hop without signal. The planted result faults of
`make top-faults` gave 52 caught and none missed.


## 12 Release 2.0

Every case in tests/cases/top_*.json was run with `make -k -j5 test-top-all`
on the tree of commit 80dc6e9, whose RTL is that of commit 7e1daf0, the 22-bin
release (release 2.0). Against section 11 the image keeps 22 bins and carries
the timing and table changes made since release 1.0, and five cases were
added: top_first_bin_low and top_first_bin_high (first kept bin 1 and 42 with
targets in the band), top_link_loss (four bad tags on board 1 and a forced
relock of board 2 with the full tap scan), top_min_frame_flood (back-to-back
minimum frames at line rate) and top_reset_eth_host (receive and transmit
resets requested by the host). compare.py now also compares the flagged lines
with the model, with each board's blank and CRC bits taken from the alignment
reader, so every line is compared. The run took about 50 minutes on a machine
shared with the other release runs, and Verilator's wall time per case was
192 s (top_board_phases) to 976 s (top_flash).

### 12.1 Lines

The following table gives the figures of every case. Latency is measured as
in section 2.

| Case                | Lines | Compared | Of them flagged | Mismatched | Worst latency | Result |
|---------------------|------:|---------:|----------------:|-----------:|--------------:|--------|
| top_arp_icmp        |    80 |       80 |               0 |          0 |       85.3 us | pass   |
| top_board_phases    |    30 |       30 |               0 |          0 |       73.7 us | pass   |
| top_ci_stress       |    58 |       58 |              36 |          0 |       78.2 us | pass   |
| top_commit_busy     |    66 |       66 |               0 |          0 |       77.6 us | pass   |
| top_complex_bins    |   104 |      104 |               0 |          0 |       73.7 us | pass   |
| top_delay_extremes  |    45 |       45 |               0 |          0 |       70.6 us | pass   |
| top_first_bin_high  |    50 |       50 |               0 |          0 |       70.6 us | pass   |
| top_first_bin_low   |    50 |       50 |               0 |          0 |       70.6 us | pass   |
| top_flash           |   164 |      164 |               0 |          0 |       70.6 us | pass   |
| top_full_ping       |   104 |      104 |               0 |          0 |       75.3 us | pass   |
| top_link_loss       |   146 |      146 |              80 |          0 |       73.7 us | pass   |
| top_mdio            |    56 |       56 |               0 |          0 |       70.6 us | pass   |
| top_min_frame_flood |    40 |       40 |               0 |          0 |       73.9 us | pass   |
| top_phy_reset       |    48 |       48 |               0 |          0 |       73.7 us | pass   |
| top_ping_external   |    92 |       92 |               0 |          0 |       70.6 us | pass   |
| top_power_strong    |    90 |       90 |               0 |          0 |       70.6 us | pass   |
| top_relock          |    72 |       72 |              38 |          0 |       73.7 us | pass   |
| top_relock_fullscan |   140 |      140 |              82 |          0 |       73.7 us | pass   |
| top_reset           |    44 |       44 |               0 |          0 |       73.7 us | pass   |
| top_reset_eth       |    56 |       56 |               0 |          0 |       75.9 us | pass   |
| top_reset_eth_host  |    36 |       36 |               0 |          0 |       74.0 us | pass   |
| top_reset_proc      |    42 |       42 |               0 |          0 |       73.7 us | pass   |
| top_sectors         |    50 |       50 |               0 |          0 |       70.6 us | pass   |
| top_sound_speed     |    60 |       60 |               0 |          0 |       76.3 us | pass   |

In all, 24 cases gave 1,723 lines, every one of them compared with the
bit-exact model, 236 of them flagged, and none differed. The worst latency is
85.3 us, that of a line queued behind the 1514-byte echo reply of
top_arp_icmp. Without that case it is 78.2 us (top_ci_stress). The lines
leave 3.6 to 3.8 us later than in section 11, because each lane works 192 more
cycles per hop at 22 bins and the datagram is 64 bytes longer. Every case also
passed its collision summary:

```
rw_summary: 53 checkers, no read and write of one address in one cycle
```

### 12.2 Monitors

The monitors of the testbench (runs/full_rate, section 3) print their
summary at the end of every case. The following table gives them. Lane busy
counts the cycles in which the chain head issues items, against 2560 cycles
per hop. The reuse margin is the least number of cycles between the last
read of a lane buffer half and its next write, over the reuses counted, and
the FIFO peaks are the highest occupancies of the three corner-turn FIFOs
(511 entries each).

| Case                | Lane busy per hop | Hops | Reuse margin | Reuses | Shading values per hop | Peak in 128 cycles | FIFO peaks |
|---------------------|------------------:|-----:|-------------:|-------:|-----------------------:|-------------------:|------------|
| top_arp_icmp        |              2112 |  137 |         1017 |   2040 |                   1980 |                132 | 48 48 49   |
| top_board_phases    |              2112 |   87 |         1017 |   1290 |                   1980 |                132 | 48 48 49   |
| top_ci_stress       |              2112 |  115 |         1017 |   1710 |                   1980 |                132 | 48 48 49   |
| top_commit_busy     |              2112 |  123 |         1017 |   1830 |                   1980 |                132 | 48 48 49   |
| top_complex_bins    |              2112 |  161 |         1017 |   2400 |                   1980 |                132 | 48 48 49   |
| top_delay_extremes  |              2112 |  102 |         1017 |   1515 |                   1980 |                132 | 48 48 49   |
| top_first_bin_high  |              2112 |  107 |         1017 |   1590 |                   1980 |                132 | 48 48 49   |
| top_first_bin_low   |              2112 |  107 |         1017 |   1590 |                   1980 |                132 | 48 48 49   |
| top_flash           |              2112 |  221 |         1017 |   3300 |                   1980 |                132 | 48 48 49   |
| top_full_ping       |              2112 |  161 |         1017 |   2400 |                   1980 |                132 | 48 48 49   |
| top_link_loss       |              2112 |  232 |         1017 |   3465 |                   1980 |                132 | 48 48 49   |
| top_mdio            |              2112 |  113 |         1017 |   1680 |                   1980 |                132 | 48 48 49   |
| top_min_frame_flood |              2112 |   97 |         1017 |   1440 |                   1980 |                132 | 48 48 49   |
| top_phy_reset       |              2112 |  108 |         1017 |   1605 |                   1980 |                132 | 48 48 49   |
| top_ping_external   |              2112 |  149 |         1017 |   2220 |                   1980 |                132 | 48 48 49   |
| top_power_strong    |              2112 |  147 |         1017 |   2190 |                   1980 |                132 | 48 48 49   |
| top_relock          |              2112 |  129 |         1017 |   1920 |                   1980 |                132 | 48 48 49   |
| top_relock_fullscan |              2112 |  226 |         1017 |   3375 |                   1980 |                132 | 48 48 49   |
| top_reset           |              2112 |  157 |         1017 |   2325 |                   1980 |                132 | 48 48 49   |
| top_reset_eth       |              2112 |  119 |         1017 |   1770 |                   1980 |                132 | 48 48 49   |
| top_reset_eth_host  |              2112 |   94 |         1017 |   1395 |                   1980 |                132 | 48 48 49   |
| top_reset_proc      |              2112 |  159 |         1017 |   2340 |                   1980 |                132 | 48 48 49   |
| top_sectors         |              2112 |  107 |         1017 |   1590 |                   1980 |                132 | 48 48 49   |
| top_sound_speed     |              2112 |  117 |         1017 |   1740 |                   1980 |                132 | 48 48 49   |

Apart from the counts of hops and reuses, every case reports the same figures.
The lanes are busy 2112 cycles in every hop (82.5 %), the shading path writes
1980 values in every hop with at most 132 in any 128 cycles, the least reuse
margin is 1017 cycles in lane 0 at cycle 6335 with no bad read, and the FIFO
peaks are 48, 48 and 49 entries. Board losses, relocks and domain resets leave
them unchanged.

### 12.3 Relock

The following table gives the relock times. Each is measured from the return
of the board's clock, or for top_link_loss from the loss, to the board's lock,
and the flagged hops are those whose line carries the board's blank flag.

| Case                | Board | Cause             | Tap observation | Relock   | Flagged hops |
|---------------------|------:|-------------------|-----------------|---------:|--------------|
| top_relock          |     2 | Power loss, 50 us | 320 cycles      | 0.615 ms | 74 to 105    |
| top_ci_stress       |     3 | Power loss, 50 us | 320 cycles      | 0.622 ms | 70 to 101    |
| top_relock_fullscan |     1 | Power loss, 50 us | 1280 cycles     | 1.887 ms | 128 to 209   |
| top_link_loss       |     1 | Four bad tags     | 1280 cycles     | 1.891 ms | 130 to 209   |
| top_link_loss       |     2 | Forced relock     | 1280 cycles     | 1.863 ms | 131 to 209   |

All four boards also lock again 0.629 ms after the processing reset of
top_reset_proc. Every relock with the full tap observation is within the
limit of 10 ms.

### 12.4 Planted Faults

`make top-faults` was run on the results of section 12.1. It caught 52 of its
53 faults and missed none, but it fails, because one fault gave no verdict:

```
top_arp_icmp     expected host file missing                       ERROR, stopped: FileNotFoundError(2, 'No such file or directory')
52 caught, 0 missed, 1 not judged
check_faults: ERROR, 1 faults gave no verdict
```

The fault deletes expected_host.json from a copy of top_arp_icmp.
check_host_interfaces reports the missing file, but check_receive_counts,
which came with the receive parser overlap, opens the same file without a
test and stops compare.py with the exception. compare.py run by hand on such
a copy stops in the same place:

```
  File "tb/top/compare.py", line 1099, in check_receive_counts
    with open(os.path.join(out_dir, "expected_host.json")) as handle:
FileNotFoundError: [Errno 2] No such file or directory
```

In section 11, before check_receive_counts existed, the same fault was caught
with `expected_host.json missing`. The fix is for check_receive_counts to
accept a missing file and leave the report to check_host_interfaces. That fix
is a4140b7, which changes compare.py only. tb/top/check_faults.py of a4140b7,
run by hand on the same results of section 12.1, caught all 53 faults:

```
top_arp_icmp     expected host file missing                       caught
53 caught, 0 missed, 0 not judged
```

### 12.5 Not Checked

The testbench of this tree binds 53 collision checkers. The FFT feedback delay
and spectrum buffer, the line-assembly RAMs and the register reply RAM carry
`no_rw_check` but have no checker in this run. Their checkers came with
cc2ef1e and ran in six cases on that tree, the three CI cases among them, and
in every case of section 13. Three monitor branches (a lost hop, a read from
the wrong half and busy above 2560 cycles) were not seen to fail in this run;
section 13 shows each failing. The monitors read internal names of the RTL and are absent from the
netlist run. A line flagged by a reader fault that zeroes a valid entry is
compared against the probed bits of the same reader, so such a fault is caught
only by the flag-window checks. top_link_loss passes here with the full tap
scan, but its coverage run, which uses the shortened observation, fails
(runs/coverage). The coverage target leaves it out from d9fb41f on.

## 13 Release 2.0 From a Fresh Clone (Run V)

Run V is `make -k -j10 results` on a fresh clone of 3ac3a4b into an empty
build folder. Its RTL is that of 7e1daf0, and its testbench adds to that of
section 12 the collision checkers of cc2ef1e, the compare fix of a4140b7 and
the monitor plants of 8d1c438, which change nothing unless a plant is named.
Every one of the 24 cases passed and gave the figures of section 12.1 and
12.2 line for line: 1,723 lines, all compared with the bit-exact model, 236
of them flagged, none different, worst latency 85.3 us (top_arp_icmp). Each
case bound the 62 collision checkers and passed its summary:

```
rw_summary: 62 checkers, no read and write of one address in one cycle
```

`make top-faults` on these results caught every planted fault:

```
53 caught, 0 missed, 0 not judged
```

`make top-monitor-plant` (8d1c438 on) corrupts one monitor's view in the
second lane hop of top_sectors and must stop the run with that monitor's
message. All four plants were caught:

```
lost_hop: caught (tb_top: 58230 ns lane hop 0 lost, a hop was still pending)
wrong_half: caught (tb_top: 53750 ns lane 0 read half 0, hop 67108863)
busy_long: caught (tb_top: 79350 ns lane hop 0 busy 2561 cycles, longer than the 2560 cycles of a hop)
busy_short: caught (tb_top: 79350 ns lane hop 0 busy 2111 cycles, 2112 items expected)
```

The first hop that the lanes run after reset carries the number 2^26 - 1
(67108863), the hop before hop 0, so the second lane hop is hop 0. The plants
act on the testbench's view only, so they show that each branch fails and
reports, not that a design fault of that kind reaches it. Verilator's wall
time per case was 151 s (top_board_phases) to 436 s (top_flash) on a machine
running the four place-and-route seeds beside the cases.

## 14 Run W, 98 Collision Checkers

Run W is `make -k -j10 results` on a fresh clone of c62ed36 into an empty
build folder, on a machine without earlier results. Its RTL is that of
7e1daf0, and its top-level build binds the gain and delay table checkers of
the unit testbench as well (8ff45d3), 98 checkers in all. Every one of the 24
cases passed with the figures of run V: 1,723 lines, all compared with the
bit-exact model, 236 of them flagged, none different, worst latency 85.3 us
(top_arp_icmp). The lanes were busy 2112 of 2560 cycles in every hop, the
reuse margin was at least 1017 cycles, and the FIFO peaks were 48, 48 and 49
in every case. Each case passed its checker summary:

```
rw_summary: 98 checkers, no read and write of one address in one cycle
```

`make top-faults` caught 53 of 53 planted faults, none without a verdict, and
`make top-monitor-plant` caught all four plants with the messages of run V.

## 15 Release 2.1 (Run AF)

Run AF is `make -k -j10 test-top-all coverage top-faults top-reader-plant` on
a fresh clone of 9f39654, whose RTL is that of release 2.1 (26b9bd7). Every
one of the 27 cases passed, top_link_loss from a rerun on 30e5663, whose
forced relock request comes 25.6 us earlier.

| Figure | Value |
|--------|-------|
| Cases | 27 (the 24 of release 2.0, top_flash, top_flash_reset, top_settings_bad, and top_settings) |
| Lines compared with the model | 2,093, none differs, 236 of them flagged |
| Worst line latency | 83.6 us (top_arp_icmp) |
| Collision checkers | 98 in every case, clean |
| Planted faults in finished results | 53 caught, 0 missed, 0 without a verdict |
| Reader plant | caught by the line compare, top_ci_stress unplanted passes |

Run AC's own top-level cases, on 26b9bd7, failed four cases that the later
test-side commits fix: top_reset and top_reset_proc expected one settings
load where a processing reset makes two, top_relock had no model data for
its 72nd line, which the settings load moves one hop later, and
top_link_loss's forced relock landed two hops after the bad tags instead of
one for the same reason. Every line of those runs that was compared was equal
to the model.

The settings load takes 14.8 us from an erased flash, so the release 2.0
cases start as before apart from that shift. The stored-settings cases load
two valid copies in 8,452 us with the first ping 106 us later, and carry
targets in the lines after each load.

Line coverage of run AF (`make coverage`, 25 cases, every case passing its
comparison, the two full tap-scan cases left out) is 94.2 % (4,186 of 4,443
lines), 96.2 % reached at least in part. Run AF's make ended with an error
only because of the first top_link_loss run, which the rerun on 30e5663
replaced.

## 16 Late Boards (Run AI)

A board whose frames ended later than about 14.7 sample periods after its
conversion never locked on release 2.1, against the 15 periods of the design
specification, section 3.4. The single buffer writer of each receiver put the
four lanes into the alignment buffer one after another, so the complete
pointer reached the reader about 48 cycles after the last bit where 32 were
left. Release 2.2 gives every lane its own buffer and writer (c271c9d).

top_late_board has board 1 end its frames 14.925 periods after the reference
edge at the balls (3,500 ps of cable, 1,500 ps to its next bit edge, 2,226
slots of 2.5 ns and the 400 ns frame) with all four lanes in step, and board 3
end them at 14.45 periods. The board model places a board's bit grid with
+bN_clock_start_ps, which no other case sets. On the RTL of 78861ae the case
fails for the stated reason:

```
FAIL: request 121 operation 1 read 0x00000002, expected 0x00000001 under 0x0000ff03
FAIL: hop 57 blanks a board that was never lost, flags 0x0202
0 passed, 1 failed
```

Board 1 restarted its tap scan every 819.2 us and still read 0x00000002 at
10.37 ms in a 10 ms variant. On c271c9d the case passes with every board
locked at 629.2 us and all 25 lines equal to the model.

Run AI is tb/top/late_sweep.py on c271c9d, variants of the case whose board 1
ends its frames at the given time after conversion, at bit-grid starts 1.25 ns
(eight starts) or 2.5 ns (four starts) apart. The table gives the variants and
their result.

| Frame end (periods) | Bit-grid starts (ps) | Result |
|--------------------:|----------------------|--------|
| 15.000 | 2,500 to 11,250, eight | read at every start |
| 15.100 | 2,500, 3,750, 5,000, 7,500, 10,000 | read at every start |
| 15.125, 15.150, 15.175 | 2,500, 5,000, 7,500, 10,000 | read at every start |
| 15.200, 15.300 | 2,500, 5,000, 7,500, 10,000 | not read at any start |

The first read of sample n is issued in cycle 33 of the period with n_rt =
n + 15 and the conversion starts in cycle 2 of n_rt = n, so the receiver takes
23 to 24 cycles from the last bit to the complete pointer at the reader. The
link model takes 23 (model/flsmodel/link.py). Two variants of 15.1 periods were
stopped before they finished and are not in the table. make top-late-sweep
runs 14.9 to 15.4 periods at four starts and requires every end up to 15.0 to
be read; its result on the release is in the record of run AH.

## 17 Release 2.2 (Run AH)

Run AH is `make -k -j10 results` on a fresh clone of f32baac, whose RTL is
that of release 2.2 (c271c9d). 27 of its 28 cases passed. top_link_loss
stopped on its own first-cycle link probe:

```
tb_top: 3375375 ns alignment_write2_from_reset accepted a transfer in reset
tb_top: 1 transfers accepted in reset
```

The probe still decoded the single writer's 10-bit address, so a lane-0
write of the per-lane writers read as a lane 2 or 3 write. From 288c544 it
reads each lane's write enable, address and entry, and the first write of the
frame comes in cycle 47 instead of 48. top_link_loss on a fresh clone of
288c544 passes, with both relocks at 1.891 and 1.863 ms as in run AF and
links 1 and 2 writing 8, 8, 0 and 0 entries from cycle 47.

| Figure | Value |
|--------|-------|
| Cases | 28 (those of release 2.1 and top_late_board), top_link_loss from 288c544 |
| Lines compared with the model | 2,118, none differs, 236 of them flagged |
| Worst line latency | 83.6 us (top_arp_icmp) |
| Collision checkers | 98 in every case, clean |
| Planted faults in finished results | 53 caught, 0 missed, 0 without a verdict |
| Reader plant | caught by the line compare, top_ci_stress unplanted passes |
| Late-board sweep | every end of 14.9 and 15.0 periods read at four starts, none of 15.2 and 15.4 |
| Netlist smoke | 12 lines of the synthesized netlist equal to the model |

Line coverage of run AH (`make coverage`, 26 cases, every case passing its
comparison, the two full tap-scan cases left out) is 94.2 % (4,162 of 4,419
lines, against 4,443 counted lines in run AF), 96.1 % reached at least in
part. Run AH's make ended with an error because of top_link_loss, seed 2's
miss of rgmii_rxc (which `make pnr` reports and the release rule allows) and
netlist-smoke-plant, whose cell pattern no longer matched the renamed LUT of
the new netlist (below).
