<!--
=============================================================================
README.md
Out-of-context timing of the Ethernet side
=============================================================================
-->

# Ethernet Side: Out-of-Context Runs

## 1 Runs

The Ethernet core (eth_core: receive and transmit MACs, both packet FIFOs and
the packet engine), the PHY management sequencer (mdio_phy_init) and the flash
master (spi_flash) are placed and routed out of context with `make ooc-eth`.
clk_proc is timed at 133 MHz, the unit target of the project. clk_eth_rx and
clk_eth_tx are timed at 166 MHz, a third above their 125 MHz. The clock targets
are set by clocks.py, which nextpnr runs before packing. The committed seed is
2, and report.json is the nextpnr report of eth_core on that seed.

## 2 Results

The following table gives the figures of the netlist of commit 53d77d7 on
seeds 1 to 3. Seed 2 is the committed result. mdio_phy_init and spi_flash were
run on seed 2 only.

| Unit          | Clock      | Target  | Seed 1     | Seed 2     | Seed 3     |
|---------------|------------|---------|------------|------------|------------|
| eth_core      | clk_proc   | 133 MHz | 142.82 MHz | 133.39 MHz | 134.50 MHz |
| eth_core      | clk_eth_rx | 166 MHz | 167.39 MHz | 178.48 MHz | 166.72 MHz |
| eth_core      | clk_eth_tx | 166 MHz | 172.29 MHz | 184.95 MHz | 183.82 MHz |
| mdio_phy_init | clk        | 133 MHz |            | 349.16 MHz |            |
| spi_flash     | clk        | 133 MHz |            | 360.62 MHz |            |

Every clock passes on every seed. The margins of clk_proc on seed 2 (0.4 MHz)
and of clk_eth_rx on seeds 1 and 3 (1.4 and 0.7 MHz) are thin. The routed
delays of the crossings in eth_core are all below 1.4 ns, against 8 ns for the
Gray pointers and a sampling period of two destination cycles for the
handshaked commit pointer.

    Info: Max delay posedge clk_eth_rx -> posedge clk_proc  : 1.36 ns
    Info: Max delay posedge clk_eth_tx -> posedge clk_proc  : 1.09 ns
    Info: Max delay posedge clk_proc   -> posedge clk_eth_rx: 1.29 ns
    Info: Max delay posedge clk_proc   -> posedge clk_eth_tx: 1.11 ns

The following table gives the resources of eth_core from synthesis.

| Cell       | Count |
|------------|-------|
| LUT4       | 3057  |
| CCU2C      | 592   |
| TRELLIS_FF | 2451  |
| DP16KD     | 5     |

## 3 Closure

The following table gives seed 1 of the first run, of the previous netlist
(commit 77629d2) and of the current one.

| Clock      | First run  | 77629d2    | 53d77d7    |
|------------|------------|------------|------------|
| clk_proc   | 96.71 MHz  | 130.14 MHz | 142.82 MHz |
| clk_eth_rx | 100.41 MHz | 179.28 MHz | 167.39 MHz |
| clk_eth_tx | 123.33 MHz | 155.71 MHz | 172.29 MHz |

The transmit path started at the block RAM of the FIFO. A DP16KD inferred by
Yosys has no output register and shows 5.05 ns from clock to data. The five
Ethernet RAMs are now instances of bram_sdp, which sets REGMODE OUTREG on the
read port, so the data leaves the block 0.86 ns after the clock. The RAM's own
register takes the place of the fabric register that followed it, so the
cycle timing of the unit is unchanged and its testbench log is identical. With
that change alone clk_eth_tx reached 165.7 to 167.7 MHz. The remaining path
ran through two 11-bit compares of count + 1 against the minimum frame length
in the transmit MAC, which now compare count against the length minus one.
The worst transmit path now starts at the pop logic of the transmit FIFO, and
the worst clk_proc path at the checksum words of the packet engine, mostly
routing.

The receive path ran from the synchronized read pointer through the Gray
decode and the room comparison into the commit of the frame. The room flag is
registered, with two entries kept spare, the FCS and length checks are
registered in an end-of-frame state, and the Gray decode is a set of parallel
reductions instead of a ripple.

In clk_proc the payload buffer was written from a multiplexer fed by the
reply stream, and the header checksums chained a word select, two folds and
an accumulator. The buffer write port is registered, the fold of the reply
sum is registered, the checksum words pass a register, and each fold takes
its own cycle. The parser adds its pseudo header in two steps and registers
its byte ranges one byte ahead. The line length check is registered in a
start state, and the transmit FIFO writes its RAM one cycle after it accepts a
byte, so no engine decision reaches a block RAM enable.

## 4 Not Checked

Only seeds 1 to 3 of eth_core were run, and mdio_phy_init and spi_flash on
seed 2 only. The output register of the low half in the 36-bit mode of
bram_sdp is clocked by the read clock in nextpnr's timing, which is not
checked against the device, and the Ethernet core does not use that mode.

## 5 Release Tree

`make ooc-eth` was run again on commit f36593e (the same eth_core RTL as
a6d98b0, which registers the line byte flag of the packet engine and the head
address compare of the receive MAC). The following table gives seed 2.

| Unit          | Clock      | Target  | Seed 2     | Result |
|---------------|------------|---------|------------|--------|
| eth_core      | clk_proc   | 133 MHz | 124.98 MHz | FAIL   |
| eth_core      | clk_eth_rx | 166 MHz | 171.23 MHz | PASS   |
| eth_core      | clk_eth_tx | 166 MHz | 188.93 MHz | PASS   |
| mdio_phy_init | clk        | 133 MHz | 349.16 MHz | PASS   |
| spi_flash     | clk        | 133 MHz | 360.62 MHz | PASS   |

The clk_proc path runs from the reply-valid register of the packet engine
through the header template (pkt_engine.sv, lines 429 and 308: the IP total
length and UDP length formed from the job length) into the header word
registers, 8.00 ns. The margin of 0.4 MHz that seed 2 had on 53d77d7 is gone.
Forming the lengths a cycle before the header is loaded is the fix; it was not
made. Seeds 1 and 3 were not run.

## 6 Logic Depth

`make ooc-eth` was run on the change that follows 138cd41, which removes the
deep control logic of the Ethernet core. report.json is now the nextpnr report
of eth_core on seed 2 of that change. The Ethernet RTL of 138cd41 is that of
f36593e, and its seed 2 gave the figures of section 5 again. The following
table gives them beside the figures of the change on seeds 1 to 3.

| Unit          | Clock      | Target  | 138cd41, seed 2 | Seed 1     | Seed 2     | Seed 3     |
|---------------|------------|---------|-----------------|------------|------------|------------|
| eth_core      | clk_proc   | 133 MHz | 124.98 MHz      | 164.80 MHz | 169.58 MHz | 162.21 MHz |
| eth_core      | clk_eth_rx | 166 MHz | 171.23 MHz      | 179.24 MHz | 185.05 MHz | 191.17 MHz |
| eth_core      | clk_eth_tx | 166 MHz | 188.93 MHz      | 219.88 MHz | 211.01 MHz | 205.09 MHz |
| mdio_phy_init | clk        | 133 MHz | 349.16 MHz      |            | 349.16 MHz |            |
| spi_flash     | clk        | 133 MHz | 360.62 MHz      |            | 360.62 MHz |            |

    Info: Max frequency for clock 'clk_eth_tx': 211.01 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'clk_eth_rx': 185.05 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock   'clk_proc': 169.58 MHz (PASS at 133.01 MHz)
    Info: Max delay posedge clk_proc   -> posedge clk_eth_rx: 1.39 ns
    Info: Max delay posedge clk_proc   -> posedge clk_eth_tx: 1.31 ns

The following table gives the LUT levels between registers that flow/depth.py
counts in the synthesized eth_core netlist of each commit.

| Clock      | 138cd41, at 6 or more | 138cd41, worst | Change, at 6 or more | Change, worst |
|------------|-----------------------|----------------|----------------------|---------------|
| clk_proc   | 249                   | 8.25           | 0                    | 5.00          |
| clk_eth_rx | 5                     | 7.00           | 0                    | 5.00          |
| clk_eth_tx | 36                    | 7.00           | 0                    | 5.00          |

The deepest clk_proc paths ran from the output multiplexer of the receive FIFO
into the three checksum adders of the parser, and from the parser's header
registers through whole-field compares into its accept decision. Both packet
FIFOs and the payload buffer now present a registered output word with the
4-entry queue behind it, and they issue RAM reads from registered counts only.
The Gray copy of the FIFO read pointer follows the pointer one cycle late, so
the write side sees less room, never more. The parser adds each byte to its
sums one cycle after it takes it, compares header fields in register stages of
at most 32 inputs and registers its accept decision, which costs two cycles per
frame.

In the packet engine the IP and UDP lengths were formed inside the header
template and the checksum words passed a 10-way select. The lengths are now
registered ahead of the header load, the words are copied into shift registers
when the sums start, the reply sum folds in two registered steps, and the
checksums are inverted a cycle before they enter the header. The pending-reply
decision is registered, which starts a reply one cycle later, and the last-byte
flag of a line comes from a down counter. The receive MAC compares each
destination byte with a shifted copy of the head address instead of selecting
it by the byte count, and the Gray decode of the frame counts takes two
registered steps. The synthesized core grows from 2504 to 3075 flip-flops and
from 2963 to 3005 LUTs.

The whole image was not placed and routed with this change, so the effect on
run N is not known. mdio_phy_init and spi_flash were run on seed 2 only.

## 7 Receive Parser Overlap

The receive parser now takes the first six bytes of a frame while the previous
frame is still being checked, and an ARP request for the head no longer holds
it while the reply waits for the transmit side. The host also gained two
Ethernet reset requests in the register engine. `make ooc-eth` was run on the
working tree of that change on top of commit f5d576e, and eth_core was placed
again on seeds 1 and 3. The release RTL of eth_core was synthesized and placed
with the same tools on seeds 1 to 3 for the comparison in the following table.

| Clock      | Target  | Release, seed 1 | Seed 2     | Seed 3     | Change, seed 1 | Seed 2     | Seed 3     |
|------------|---------|-----------------|------------|------------|----------------|------------|------------|
| clk_proc   | 133 MHz | 164.80 MHz      | 169.58 MHz | 162.21 MHz | 173.70 MHz     | 155.79 MHz | 162.60 MHz |
| clk_eth_rx | 166 MHz | 179.24 MHz      | 185.05 MHz | 191.17 MHz | 181.13 MHz     | 174.89 MHz | 184.06 MHz |
| clk_eth_tx | 166 MHz | 219.88 MHz      | 211.01 MHz | 205.09 MHz | 209.56 MHz     | 219.97 MHz | 190.73 MHz |

    Info: Max frequency for clock 'clk_eth_tx': 219.97 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'clk_eth_rx': 174.89 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock   'clk_proc': 155.79 MHz (PASS at 133.01 MHz)
    Info: Max delay posedge clk_eth_rx -> posedge clk_proc  : 1.31 ns

The first version of the change compared the byte position with 6 in the ready
term of the parser. On seed 3 that compare, as a carry chain, fed the pop of
the receive FIFO and set clk_proc to 143.53 MHz (6.97 ns). The compare is now
registered one byte ahead, and the worst clk_proc path of seed 2 runs from the
reply side of the packet engine, 1.79 ns of logic and 4.63 ns of routing.
mdio_phy_init and spi_flash gave 176.06 and 360.62 MHz on seed 2.

Synthesis gives 3024 LUT4, 598 CCU2C and 3088 flip-flops, against 3005, 583
and 3075 for the release RTL. flow/depth.py finds no path of six LUT levels or
more in any of the three clocks, worst 5.00, as before. report.json was not
replaced, and the whole image was not placed and routed with this change.

## 8 Release 2.0

`make ooc-eth` (seed 2) was run on the tree of commit 80dc6e9, whose RTL is
that of the 22-bin release commit 7e1daf0. Every clock of the three units
meets its target, as the following table shows beside seed 2 of the change of
section 7.

| Unit          | Clock      | Target  | Section 7, seed 2 | Release 2.0, seed 2 | Worst path, release                                     |
|---------------|------------|---------|-------------------|---------------------|---------------------------------------------------------|
| eth_core      | clk_proc   | 133 MHz | 155.79 MHz        | 160.33 MHz          | Packet engine build state into the reply path, 6.24 ns  |
| eth_core      | clk_eth_rx | 166 MHz | 174.89 MHz        | 176.90 MHz          | Receive MAC carry chain into fifo_last, 5.65 ns         |
| eth_core      | clk_eth_tx | 166 MHz | 219.97 MHz        | 207.56 MHz          | Transmit enable logic, 4.82 ns                          |
| mdio_phy_init | clk        | 133 MHz | 176.06 MHz        | 166.06 MHz          | Compare carry chain into the eth_enable logic, 6.02 ns  |
| spi_flash     | clk        | 133 MHz | 360.62 MHz        | 360.62 MHz          | Write strobe through the sck enable into wdata, 2.77 ns |

    Info: Max frequency for clock 'clk_eth_tx': 207.56 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'clk_eth_rx': 176.90 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock   'clk_proc': 160.33 MHz (PASS at 133.01 MHz)
    Info: Max delay posedge clk_eth_rx -> posedge clk_proc  : 1.43 ns
    Info: Max delay posedge clk_eth_tx -> posedge clk_proc  : 1.28 ns
    Info: Max delay posedge clk_proc   -> posedge clk_eth_rx: 1.09 ns
    Info: Max delay posedge clk_proc   -> posedge clk_eth_tx: 1.32 ns

The clk_proc path has 1.29 ns of logic and 4.95 ns of routing. Synthesis by
flow/synth.sh, now without `&mfs`, gives eth_core 3036 LUT4, 598 CCU2C and
3088 flip-flops (3024, 598 and 3088 in section 7), and every ABC run of the
three units completed and was verified equivalent. report.json beside this
record was not replaced. Seeds 1 and 3 were not run.
