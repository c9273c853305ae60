==============================================
anhydrite-fls Beamformer: Ports and Registers
==============================================

1 Design
========

The image connects to four front-end boards, an RGMII gigabit PHY, the
configuration flash and the sonar transmitter. A host reaches the image only
through Ethernet. It reads and writes registers with the register request
protocol on UDP port 6000, and receives one line datagram per hop. Every
register is read and written in clk_proc. The timing of each external interface is budgeted
in the I/O Timing Budgets document, and the sites, banks and pairs are given
in the pin and bank plan.

2 Device Ports
==============

2.1 Functions
-------------

The image has the ports listed in the following table. Board b (0 to 3) uses
bit b of the per-board ports and bits 4b to 4b + 3 of fe_lane_p, lane l at
index 4b + l.

=============== ===== ===== ============================================================
Port            Width Dir   Function
=============== ===== ===== ============================================================
clk_25m         1     In    25 MHz oscillator, PLL reference
reset_n         1     In    Device reset, active low
trigger_out     1     Out   Transmitter trigger, high for one sample period at ping start
ping_sync_in    1     In    External ping request, rising edge
fe_clk_p        4     In    Forwarded 200 MHz clock of board b
fe_lane_p       16    In    Data lanes, 400 Mb/s DDR, 8b/10b
fe_ref_p        4     Out   10 MHz sampling reference to board b
fe_sync_p       4     Out   Sync to board b
rgmii_rxc       1     In    RGMII receive clock, 125 MHz, delayed inside the PHY
rgmii_rxd       4     In    RGMII receive data, DDR, bits 3:0 on the rising edge
rgmii_rx_ctl    1     In    RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
rgmii_txc       1     Out   RGMII transmit clock, 125 MHz, edge-aligned with the data
rgmii_txd       4     Out   RGMII transmit data, DDR, bits 3:0 on the rising edge
rgmii_tx_ctl    1     Out   TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
mdc             1     Out   MDIO clock, 2.5 MHz
mdio            1     InOut MDIO data, clause 22
phy_reset_n     1     Out   PHY reset, active low
phy_int_n       1     In    PHY interrupt, active low, synchronized and not used
flash_cs_n      1     Out   Configuration flash chip select
flash_mosi      1     Out   Configuration flash data out
flash_miso      1     In    Configuration flash data in
=============== ===== ===== ============================================================

The flash clock is the dedicated CCLK ball, driven through USRMCLK, and has
no port. Only the P ball of each LVDS pair is a port.

2.2 Standards, Clocks and Reset States
--------------------------------------

The I/O type, the clock that launches or captures each port, and its state
while the logic behind it is in reset are given in the following table. The
domains and their resets are defined in the clock and reset plan, section 2.

=============== ========== ===================== ===============================================
Port            I/O type   Clock                 State in reset
=============== ========== ===================== ===============================================
clk_25m         LVCMOS33   PLL reference         Not affected, the PLL has no reset
reset_n         LVCMOS33   Asynchronous          Pulled up
trigger_out     LVCMOS33   clk_proc, PIO         Low
                           register
ping_sync_in    LVCMOS33   Asynchronous, into    Ignored in rst_proc. Pulled down
                           clk_proc
fe_clk_p        LVDS,      Clock of eclk_link b  Stopped at ECLKSYNCB in the I/O reset step
                100 ohm                          of a relock
fe_lane_p       LVDS,      eclk_link b, DELAYF   Ignored while the link of the board is reset
                100 ohm    and IDDRX2F
fe_ref_p        LVDS       clk_proc, PIO         High for the whole of rst_proc, so boards see
                           register              no reference edge
fe_sync_p       LVDS       clk_proc, PIO         Low
                           register
rgmii_rxc       LVCMOS33   clk_eth_rx            Stops while the PHY is held in reset
rgmii_rxd,      LVCMOS33   clk_eth_rx, IDDRX1F   Ignored in rst_eth_rx
rgmii_rx_ctl
rgmii_txc       LVCMOS33   clk_eth_tx, ODDRX1F   Runs whenever clk_eth_tx runs
rgmii_txd,      LVCMOS33   clk_eth_tx, ODDRX1F   Low in rst_eth_tx
rgmii_tx_ctl
mdc             LVCMOS33   clk_proc              Low
mdio            LVCMOS33   clk_proc out, four    Not driven, pulled up
                           flip-flops in
phy_reset_n     LVCMOS33   clk_proc              Low in rst_proc and for 10 ms after
phy_int_n       LVCMOS33   Two flip-flops into   Pulled up
                           clk_proc
flash_cs_n      LVCMOS33   clk_proc              High
flash_mosi      LVCMOS33   clk_proc              Low
flash_miso      LVCMOS33   Two flip-flops into   Pulled up
                           clk_proc
=============== ========== ===================== ===============================================

Every LVCMOS33 output carries DRIVE and SLEWRATE, and every LVCMOS33 input a
PULLMODE, as the pin and bank plan, section 6, gives them. Output states in
reset are reached within four edges of the launching clock.

3 Datagrams
===========

Every frame is Ethernet II. The receive MAC passes frames to the head MAC and
to group addresses, and the engine takes IPv4 addressed to the head IP. The
datagrams are listed in the following table.

================== ======================== ==============================================
Datagram           Addressing               Format
================== ======================== ==============================================
Register request   To the head IP, UDP      Design specification, section 7.2
                   port 6000, any source
Register reply     From port 6000 to the    Design specification, section 7.2, with a UDP
                   requester's MAC, IP and  checksum
                   port
Line               From port 6000 to the    Design specification, section 6, UDP checksum
                   line destination MAC,    0, one per hop
                   IP and port
ARP reply          To the requester         For an ARP request for the head IP
ICMP echo reply    To the requester         For an echo request of up to 1472 bytes of
                                            payload
================== ======================== ==============================================

The acceptance rules for received frames (length, FCS, address, IP options,
UDP checksum) are those of the design specification, section 7.1. Frames sent
carry TTL 64, DF set and an identification that increments per frame.

Received frames wait in a receive FIFO of 4,096 bytes and are read at one byte
per clk_proc cycle. The first six bytes of a frame are read while the previous
frame is still being checked, so a 60-byte frame takes 60 cycles of the reader
against 67.2 cycles on the wire when minimum frames arrive back to back, a
margin of 10.7 %. An ARP request for the head leaves the reader free while its
reply waits for the transmit side. A register request or an echo request holds
the reader until its reply is queued, which takes up to about 12 us while a
line is being queued, and the frames behind it wait in the FIFO. A frame that
finds the FIFO full is dropped and counted (section 5.5).

4 Register Access
=================

4.1 Requests and Status
-----------------------

Registers are reached only through the register request protocol of the
design specification, section 7.2. The operations of one request are executed
in their order in the request, and one request is completed and answered
before the next is taken. Addresses are 16-bit word addresses of 32-bit
registers. Plain registers lie below 0x0040 and are decoded by the register
engine. Addresses from 0x1000 up go over the table bus to the table owners,
and an address that no owner answers within 18 cycles gets status 2.

Every operation returns one of the status values in the following table.

====== ========== ==============================================================
Status Name       Cause
====== ========== ==============================================================
0      Done       The operation took effect, or the read data is valid
1      Busy       Table write or commit while commit-busy or while the clear
                  runs. MDIO command or flash write while the previous one runs
2      No address No register at the address, a write of a read-only register,
                  a read of a write-only register
3      Bad value  A value outside its range, or an operation code other than 1
                  or 2
====== ========== ==============================================================

An operation with status other than 0 has no effect and returns its data
field as sent. The request status is 0 when every operation is done and 4
otherwise. Status 1 (stale) and 2 (no session) of a whole request and the
dropped requests are defined by the design specification, section 7.2.

4.2 Register Map
----------------

The plain registers are listed in the following table. The reset column gives
the value after a processing reset. Bits outside a register's fields read as
zero and are ignored on write, except that the ping period is checked on all
32 bits.

============== ====== ============= ==========================================
Address        Access Reset         Register
============== ====== ============= ==========================================
0x0000         R      0x464C5301    Identity
0x0001         R      Section 5.1   Status
0x0002         RW     0x00000000    Control
0x0003         RW     0x00000040    Ping period in hops, 8 to 65535
0x0004         W      --            Commit, write 1
0x0005         RW     0xFFFFFFFF    Complex beam selection
0x0006         R      0x00000000    Ping number, ping starts since the reset
0x0007         R      0x00000000    Hop number h = n[31:6] of the latest hop
                                    boundary
0x0008         RW     0x00000000    Link control
0x0009-0x000C  R      Section 5.4   Status of board b at 0x0009 + b
0x0010         RW     0x00000200    Head MAC address, bits 47:32
0x0011         RW     0x00464C53    Head MAC address, bits 31:0
0x0012         RW     0xC0A80132    Head IPv4 address (192.168.1.50)
0x0013         RW     0x0000FFFF    Line destination MAC, bits 47:32
0x0014         RW     0xFFFFFFFF    Line destination MAC, bits 31:0
0x0015         RW     0xC0A801FF    Line destination IPv4 (192.168.1.255)
0x0016         RW     0x00001771    Line destination UDP port (6001)
0x0018         R      Section 5.5   Frame counts
0x0019         R      0x00000000    Lines sent, 32 bits, wraps
0x0020         RW     0x00000000    MDIO command
0x0021         RW     0x00000000    PHY control and status
0x0030         RW     0x00000000    Flash SPI
============== ====== ============= ==========================================

Every other address below 0x1000 gets status 2. A write of the ping period
outside 8 to 65535, or of a selection byte from 96 to 254, gets status 3.
A commit write other than 1 gets status 3, and otherwise status 1 while
commit-busy or the clear is set.

5 Register Fields
=================

5.1 Status (0x0001)
-------------------

The status register holds the fields in the following table. After a
processing reset it reads 0x00000008 while the clear runs, and bits 7:4 then
follow the links as they lock.

====== ===================================================================
Bits   Field
====== ===================================================================
0      Commit-busy, from an accepted commit until every stage has copied
       back after hop P
1      Tables valid, set when the line of hop P of the first commit has
       left line assembly
2      Commit armed, from the last R value until the token is latched
3      Clear running
7:4    Board b locked, bit 4 + b
31:16  Table identity, count of taken commits
====== ===================================================================

5.2 Control (0x0002)
--------------------

The control register holds the bits in the following table.

====== ===================================================================
Bit    Field
====== ===================================================================
0      Internal ping source. A 0-to-1 change makes a ping due at the first
       permitted hop boundary and restarts the period count
1      External ping source, rising edges of ping_sync_in
2      Line output enable. Lines formed while it is clear are consumed and
       dropped
====== ===================================================================

5.3 Complex Beam Selection (0x0005)
-----------------------------------

Bits 31:24 are selection slot 0 (datagram offset 20) and bits 7:0 slot 3.
A slot holds a beam from 0 to 95, or 0xFF when unused. A beam named in two
slots is sent twice. Line assembly samples the register once per line, with
the first beam value of the hop.

5.4 Link Control (0x0008) and Board Status (0x0009 to 0x000C)
-------------------------------------------------------------

Bit b of link control forces a relock of board b on its 0-to-1 change. The bit
stays as written, and a change that comes while the board is not locked is
ignored. The board status register holds the fields in the following table.

====== ===================================================================
Bits   Field
====== ===================================================================
0      Locked
1      Lost, set from the reset or a loss until the board locks again
15:8   Relock count, losses while locked, saturates at 255
31:16  CRC error count, frames with a bad CRC while locked, saturates at
       65535
====== ===================================================================

A processing reset clears both counts and starts every link from its tap
scan, so a board reads 0x00000002 until it locks.

5.5 Frame Counts (0x0018)
-------------------------

Bits 31:16 count the frames received and bits 15:0 the frames dropped by the
receive MAC (design specification, section 7.1). Both are 16-bit counts that
wrap, kept in clk_eth_rx and cleared only by a receive reset (section 7), so a
processing reset alone leaves them. A count includes the frame of the request
that reads it.

5.6 MDIO Command (0x0020)
-------------------------

A write with bit 31 set queues one clause 22 frame, and a write with bit 31
clear has no effect. The fields are given in the following table.

====== ======= ===========================================================
Bits   Access  Field
====== ======= ===========================================================
31     W       Go
31     R       Busy, from the write until the frame has ended
30     W       Write (1) or read (0)
25:21  W       PHY address
20:16  W       Register address
15:0   W       Write data
15:0   R       Data of the last host read that has completed
====== ======= ===========================================================

A frame takes 64 MDC periods (25.6 us) once it starts. No indication is given
when the PHY does not drive the bus, and such a read returns 0xFFFF from the
pull-up.

5.7 PHY Control (0x0021)
------------------------

The PHY control register holds the bits in the following table.

====== ======= ===========================================================
Bit    Access  Field
====== ======= ===========================================================
0      W       Reset request. Writing 1 holds the PHY in reset for 10 ms,
               disables traffic and restarts the management sequence.
               Reads as 0
1      W       Receive reset request. Writing 1 resets the receive MAC and
               the receive FIFO (section 7). Reads as 0
2      W       Transmit reset request. Writing 1 resets the transmit MAC and
               the transmit FIFO (section 7). Reads as 0
8      R       Init done, the delay settings read back correctly
9      R       Init failed, the last readback did not match
====== ======= ===========================================================

5.8 Flash SPI (0x0030)
----------------------

A write with bit 8 set drives flash_cs_n low and shifts bits 7:0 out, most
significant bit first, while the byte that the flash returns is shifted in. A
write with bit 8 clear drives flash_cs_n high. A byte takes 0.64 us. The read
fields are given in the following table.

====== ===================================================================
Bits   Field
====== ===================================================================
7:0    Byte shifted in by the last completed transfer
8      Chip select asserted
31:9   Zero
====== ===================================================================

No busy bit is readable. A write while a byte is still shifting gets status
1, so a host sends one byte per request, or spaces its writes by at least
0.64 us.

6 Tables
========

Table registers reach the shadow bank of their owner (design specification,
section 5). The following table lists them.

============= ======================= ====== ======== ===================================
Address       Entry                   Bits   Read     Write check
============= ======================= ====== ======== ===================================
0x1000-0x107F Gain g(e) at 0x1000 + e 18     Signed   Low 18 bits kept
0x2000-0x22FF Delay D(e, s) at        8      Unsigned 255 and above, as an unsigned
              0x2000 + 128s + e                       32-bit value, get status 3
0x3000-0x305F Sigma(beta)             24     Signed   Low 24 bits kept
0x3100-0x3159 Shading S(k, s) at      18     Signed   Low 18 bits kept
              0x3100 + 15s + k
0x3200        First kept bin b0       6      Unsigned Outside 1 to 64 - NB, which is 1 to
                                                      42 at 22 bins (1 to 44 in release
                                                      1.0), gets status 3
0x3201        Detection shift         4      Unsigned Above 15 gets status 3
============= ======================= ====== ======== ===================================

Signed entries are sign-extended to 32 bits on read and unsigned ones
zero-extended. Table reads return the shadow bank, which equals the active
bank whenever commit-busy is clear. During the clear after a processing reset
a read returns zero or the entry's value from before the reset.

7 Resets Seen at the Ports
==========================

Each domain reset and what the host and the boards see of it are given in the
following table. reset_n asserts the processing and both Ethernet resets
together. The host asserts either Ethernet reset alone with bit 1 or 2 of PHY
control (0x0021). The register write gives a one-cycle request, and the domain
stays in reset until the third edge of its own clock after it. Neither the PHY
nor the processing chain is touched, so the host can restart the Ethernet side
without losing the tables, the board links or the PHY link.

=============== ===================== =====================================================
Reset           Asserted by           Seen at the ports and registers
=============== ===================== =====================================================
Processing      reset_n low, PLL not  Registers return to their reset values and the
                locked                tables are cleared. The session number is kept and
                                      its valid bit cleared. The reference is held high,
                                      so boards lose their clocks and every link relocks.
                                      The PHY is held in reset for 10 ms and traffic
                                      starts about 60 ms after the release. Line output
                                      is disabled until the host enables it. The first
                                      line formed is that of hop 1, flagged tables
                                      invalid
Receive         reset_n low, PHY      A frame already on the wire at the release is
                control bit 1         ignored, and one whose preamble starts after the
                                      release is taken. Both pointers of the receive
                                      packet FIFO are reset, frames queued in it are
                                      lost and a partial request is discarded. The
                                      frame counts are cleared
Transmit        reset_n low, PLL not  TXD and TX_CTL go low, a frame on the wire is cut
                locked, PHY control   and fails its FCS, and queued frames are lost,
                bit 2                 lines included
Link of board b Link manager, on loss The board reads as lost and its elements are blanked
                or forced relock      until it relocks. Lines that contain its blanked
                                      samples carry its blank flag
=============== ===================== =====================================================

8 Where Requests Meet
=====================

8.1 Tables and Commit
---------------------

The outcome wherever requests meet on the tables, the commit or the ping
start is given in the following table. A ping start is decided in the cycle in
which the alignment reader starts sample n_P.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
Commit written in the cycle of a ping start          R computation starts. The commit is armed up to 256
                                                     cycles later and is taken by the first ping start
                                                     after that, never by the ping of the same cycle
R computation ends (r_done) in the cycle of a ping   Armed at the end of that cycle, so not taken by that
start                                                ping. Taken by the following one
Commit armed before the cycle of a ping start        Taken by that ping. The token travels with hop P
Commit while commit-busy or while the clear runs     Status 1, no effect
Shadow table write while commit-busy or while the    Status 1, the shadow bank is unchanged
clear runs
Table read while commit-busy                         Returns the shadow bank, which holds the previous
                                                     tables between a stage's swap and its copy-back
Sigma read that meets the lanes' sigma fetch or the  The fetch keeps the RAM port and the read waits one
copy-back on the sigma RAM                           cycle. The read goes ahead of the copy-back, which
                                                     waits. The answer is the shadow entry either way
Table read of a shadow entry in the cycle in which   The read is held one cycle and returns the copied
the copy-back writes that entry (gain, shading,      entry, and its answer comes one cycle later. A sigma
sigma, first bin, detection shift)                   read is answered 5 to 7 cycles after cfg_req
Delay table read during the copy-back of its entry   Returns the entry from before the copy or the copied
                                                     entry. Of reads of one entry issued in successive
                                                     cycles, the answer changes once, from the first to
                                                     the second
Write and read of one address in one request         Executed in request order, so the read returns the
                                                     written value
Commit while the tables are invalid                  Once armed, taken at the next hop boundary without a
                                                     trigger, and no ping is counted
Ping due while the tables are invalid                Blocked, no trigger and no ping count
Selection written while a line is in flight          The line keeps the selection sampled with its first
                                                     beam value. The new one applies from the next line
                                                     whose first beam value follows the write
Ping period written                                  Compared at every following hop boundary against the
                                                     hops since the last ping start
==================================================== =====================================================

8.2 Ping Sources
----------------

The outcome of the two ping sources meeting is given in the following table.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
External edge and internal period in one hop         One ping starts, and the period counts from it
External edge seen in a hop-boundary cycle           Starts a ping at the following boundary, never dropped
Several external edges within one hop                One ping
External edge while the external source is disabled  Held until the next hop boundary, which starts a
or pings are blocked                                 ping only if the source is enabled and pings are
                                                     permitted by then. The edge is dropped there
Internal source enabled                              A ping starts at the first permitted hop boundary,
                                                     and the period counts from there
ping_sync_in held high through a processing reset    Seen as a rising edge after the reset. Pings are
                                                     blocked then, so it starts no ping
==================================================== =====================================================

8.3 Register Protocol and Packets
---------------------------------

The outcome of requests meeting in the register protocol and the packet
engine is given in the following table.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
Exact repeat of the last executed request            Stored reply sent again, nothing executed
Repeat of an open-session request                    Executed again, so a new session is drawn
Older or far-newer request (reordered)               Status 1 (stale), nothing executed
Request of another session or without valid bit      Status 2 (no session), nothing executed
Open-session request while a session is open         Accepted. A new session replaces the old one
Line and reply ready in the same cycle               The line is sent first. Both wait for the end of the
                                                     frame in progress
Request that changes the head MAC or IP              Its reply already carries the new address. The
                                                     receive MAC takes a new head MAC once two successive
                                                     samples agree, so the high and low halves should be
                                                     written in one request
Line destination changed between lines               Applies to the first line whose header is built
                                                     after the write
==================================================== =====================================================

8.4 PHY Management
------------------

The host's MDIO commands and the management sequencer share one MDIO master,
with the outcomes given in the following table.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
Host command while a sequencer frame runs            Waits for the end of that frame
Host command and sequencer step ready in one cycle   The sequencer goes first, the host command after it
Host command during a read-modify-write step         Never placed between the read and the write. It may
                                                     run between two steps
MDIO command written while busy                      Status 1, the pending command is unchanged
Host command during the PHY reset and settle time    Executed at once against a PHY in reset, so a read
                                                     returns the pulled-up line, 0xFFFF
Host write that changes the delay bits of register   Undone by the next check (every 100 ms), which
20                                                   disables traffic, rewrites the bits and re-enables
                                                     traffic
Request that sets PHY control bit 0                  Traffic is disabled at once, so its reply can be
                                                     lost. A retransmission gets the stored reply and does
                                                     not reset the PHY again
==================================================== =====================================================

8.5 Flash
---------

The flash has one requester, and its cases are given in the following table.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
Flash write while a byte is shifting                 Status 1, the byte is not sent and chip select does
                                                     not change
Flash read while a byte is shifting                  Returns the byte of the previous transfer
Processing reset while chip select is asserted       flash_cs_n goes high within three cycles and the
                                                     flash command is cut
==================================================== =====================================================

8.6 Resets and Relock
---------------------

The outcome of requests that meet a reset or a relock is given in the
following table.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
Receive reset in the middle of a packet              Both FIFO pointers reset. The partial request is
                                                     discarded and never executed
Processing reset in the middle of a packet           Both packet FIFO pointers reset. The session valid bit
                                                     clears, so the next request other than an open gets
                                                     status 2
Transmit reset in the middle of a frame              The frame on the wire is cut short and fails its FCS.
                                                     Frames not yet started are discarded
Register request in the first cycle after a          The valid bit is clear, so only an open-session
processing reset                                     request is executed. Table writes get status 1 until
                                                     the clear of 256 cycles has ended
Frame in the first cycle after a receive reset       Taken if its preamble starts after the reset is
                                                     released, otherwise dropped
Receive or transmit reset requested by the host      The request is executed and its reply is sent
                                                     after the reset. Requests queued behind it in the
                                                     receive FIFO are lost (receive reset)
Frame ready at the transmit FIFO read side in the    Started two cycles after the first cycle out of
first cycle after a transmit reset                   reset, when the read side of the FIFO leaves its
                                                     own reset
Frame sent while traffic is disabled after a PHY     Ignored and not counted
reset
Frame after traffic is enabled again                 Taken if its preamble reaches the receive MAC no
                                                     earlier than the first cycle in which the MAC sees
                                                     the enable through its two synchronizer stages
Management sequencer after a PHY reset               Its first MDIO frame starts in the first cycle
                                                     after the settle time, counted from the cycle in
                                                     which phy_reset_n is released
Forced relock while the board relocks                Ignored, the relock in progress goes on
Frame whose comma reaches the gearing outputs in the Written to the alignment buffer at its own slot.
first clk_link cycle after a link reset              With the writer idle, its first entry is written on
                                                     clk_link edge 48, where edge 1 takes the comma's
                                                     first nibble
Frame whose comma starts in the last clk_link cycle  Dropped. The nibble taken in reset is lost, and the
of a link reset                                      lane finds no comma in the rest of the frame
==================================================== =====================================================
