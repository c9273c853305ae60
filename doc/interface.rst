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
carry TTL 64, DF set and an identification that increments with every IPv4
frame that the packet engine builds, frames discarded while traffic is
disabled included.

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
                  runs. MDIO command while the previous one runs. Flash command
                  or page-buffer write while the flash engine is busy. Write of
                  a stored register or table, or a commit, while the settings
                  load runs (section 9.3)
2      No address No register at the address, a write of a read-only register,
                  a read of a write-only register
3      Bad value  A value outside its range, an operation code other than 1
                  or 2, or a flash command that the engine refuses (section 5.8)
====== ========== ==============================================================

An operation with status other than 0 has no effect and returns its data
field as sent, except that a refused flash command sets the result field and
the command register (section 5.8). The request status is 0 when every operation is done and 4
otherwise. Status 1 (stale) and 2 (no session) of a whole request and the
dropped requests are defined by the design specification, section 7.2.

4.2 Register Map
----------------

The plain registers are listed in the following table. The reset column gives
the value after a processing reset. Bits outside a register's fields read as
zero and are ignored on write, except that the ping period and the flash
command are checked on all 32 bits.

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
0x0030         RW     0x00000000    Flash command
0x0031         RW     0x00000000    Flash address, bits 23:0
0x0032         RW     0x00000000    Flash CRC length in bytes, bits 24:0
0x0033         R      Section 5.8   Flash status
0x0034         R      0x00000000    Flash read data
0x0035         R      0x00000000    Flash CRC
0x0036         R      Section 5.9   Build identity
0x0037         R      Section 5.9   Image flags
0x0100-0x013F  W      --            Page buffer, word w at 0x0100 + w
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

Bits 31:16 count the frames that the receive MAC passed to the receive FIFO,
and bits 15:0 the frames dropped by the receive MAC (design specification,
section 7.1). Both are 16-bit counts that wrap, kept in clk_eth_rx and cleared
only by a receive reset (section 7), so a processing reset alone leaves them.
A count includes the frame of the request that reads it.

5.6 MDIO Command (0x0020)
-------------------------

A write with bit 31 set queues one clause 22 frame. A write with bit 31 clear
has no effect and gets status 0, or status 1 while a host command is pending
(bit 31 reads 1). The fields are given in the following table.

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
9      R       Init failed, the last readback did not match. Traffic is
               disabled while it is set, so a host reads it as 0
====== ======= ===========================================================

5.8 Flash Engine (0x0030 to 0x0035, 0x0100 to 0x013F)
------------------------------------------------------

The flash engine owns the SPI master of the configuration flash. The host
sets the address (0x0031) and, for a CRC, the length (0x0032), and then writes
a command code to 0x0030. The write is accepted with status 0 and starts the
command, gets status 1 while the engine is busy or the settings load runs, or
gets status 3 when the engine refuses the command. A refused command sets the
result field to its reason and sends nothing to the flash. The command
register reads back the last code written. The codes are given in the
following table.

==== =============== ============================================================
Code Command         Action
==== =============== ============================================================
1    Sector erase    Erases the 4 KB sector that holds the address (20h)
2    Block erase     Erases the 64 KB block that holds the address (D8h)
3    Page program    Programs the 256 bytes of the page buffer into the page at
                     the address (02h). The address must be a multiple of 256
4    Read word       Reads the 4 bytes from the address on into the read data
                     register, the first byte in bits 31:24 (03h)
5    CRC             Computes the CRC-32 of IEEE 802.3 over the length bytes
                     from the address on into the CRC register (03h)
==== =============== ============================================================

Every erase and program is preceded by write enable (06h). Before every
command the engine reads the flash status register (05h) until
write-in-progress is clear, for at most 4 s, and after an erase or a program
it polls again until write-in-progress clears, for at most 6 ms after a page,
800 ms after a sector and 4 s after a block. A poll that reaches its limit
ends the command with result 2, and a first poll that reaches it issues
nothing.

The status register holds the fields in the following table. It reads
0x00010001 from the processing reset until the settings load ends.

====== ===================================================================
Bits   Field
====== ===================================================================
0      Busy, from an accepted command until its result is set, and while
       the settings load runs
7:4    Result of the last command: 0 none since the reset, 1 done, 2
       time-out, 3 to 7 refused (following table)
14:8   Page-buffer words written since the last accepted page program,
       each word counted once, 0 to 64
16     Settings load running
17     No valid settings copy found by the last load
18     Settings copy loaded, 0 for A and 1 for B, valid while bit 19 is set
19     Settings loaded and committed
20     Settings rejected, a write of the chosen copy got a status other
       than 0
====== ===================================================================

A command is refused for the reasons in the following table, checked in
this order. The writable regions are given in section 9.1.

====== ===================================================================
Result Reason
====== ===================================================================
7      Code other than 1 to 5
3      Erase of a sector or block, or program of a page, outside the
       writable regions
4      Page program at an address that is not a multiple of 256, which
       would cross a page boundary
5      Page program with fewer than 64 page-buffer words written since the
       last accepted program
6      Read word at an address above 0xFFFFFC, or a CRC whose length is 0
       or reaches past address 0xFFFFFF
====== ===================================================================

Word w of the page buffer (0 to 63) holds page bytes 4w to 4w + 3, byte 4w in
bits 31:24. A buffer write while the engine is busy gets status 1 and is not
stored. The buffer keeps its words after a program, but the count of words
written restarts, so a page is programmed again only after all 64 words are
written again. The read data and CRC registers keep the result of the last
read word and CRC command until the next one ends.

The SPI clock runs at 12.5 MHz in mode 0, most significant bit first, so a
byte takes 0.64 us. The following table gives the time of each command in
the engine, before the flash's own program or erase time (design
specification, section 7.5). Every command starts with a status poll.

================ ========================================================
Command          Time
================ ========================================================
Read word        8 bytes after a status poll, about 7 us
Page program     Status poll, write enable, then 260 bytes (166.4 us)
Erase            Status poll, write enable, then 4 bytes (2.6 us)
CRC of n bytes   Status poll, then 4 + n bytes, 0.64 (4 + n) us
Status poll      2 bytes per poll, 1.3 us, and 160 ns with chip select
                 high between frames
================ ========================================================

5.9 Build Identity and Image Flags (0x0036, 0x0037)
---------------------------------------------------

The build identity is the first 32 bits of the source commit of the image,
the eight hexadecimal digits that the flow also sets as the JTAG USERCODE.
Bit 0 of the image flags is set in the golden image and clear in the primary
image, and bits 31:1 are zero. Both come from the identity block RAM, which
the flow patches after routing (design specification, section 7.6), and are
read from it after every processing reset. An image that was not patched
reads an identity and flags of 0.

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
0x3200        First kept bin b0       6      Unsigned Outside 1 to 64 - NB, as an unsigned
                                                      32-bit value, gets status 3. The
                                                      range is 1 to 42 at 22 bins (1 to
                                                      44 in release 1.0)
0x3201        Detection shift         4      Unsigned Above 15, as an unsigned 32-bit
                                                      value, gets status 3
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
                                                     hops since the last ping start. A period at or below
                                                     that count starts a ping at the next permitted
                                                     boundary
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
Line destination changed between lines               Each of the four registers (0x0013 to 0x0016)
                                                     applies to the first line whose header is built
                                                     after its own write, so a line built while one
                                                     request writes them can carry a mixture of old and
                                                     new values. Line output can be disabled around such
                                                     a change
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

8.5 Flash Engine and Settings Load
----------------------------------

The outcome of requests that meet the flash engine or the settings load is
given in the following table.

==================================================== =====================================================
Case                                                 Outcome
==================================================== =====================================================
Command written while the engine is busy             Status 1. The running command and its result are
                                                     unchanged
Page-buffer write while the engine is busy           Status 1. The word and the count are unchanged
Request of 64 buffer writes, the address and a       Every buffer write and the program get status 1, the
program while the engine is busy                     request status is 4 and nothing is programmed. The
                                                     host sends the request again under a new number
Address or length written while the engine is busy   Taken. The running command keeps the values it
                                                     latched when it was accepted
Status, read data or CRC read while busy             Executed. Read data and CRC hold the last completed
                                                     result
Exact repeat of a request that started a command     Stored reply sent again, the command is not started
                                                     again
Older request that carries a command (reordered)     Status 1 (stale), the command is not started
Processing reset during an erase or program          flash_cs_n goes high within three cycles, and the
                                                     flash goes on with the erase or program. The load
                                                     polls write-in-progress first, for up to 4 s, and
                                                     then reads both copies
Host request during the settings load                Executed between two writes of the load, never
                                                     inside one. Writes of stored registers and tables,
                                                     commits, buffer writes and commands get status 1,
                                                     and every other operation is executed
Load write and host request ready in one cycle       The load write goes first, so a load write waits at
                                                     most for the request already running
Load ends while a host request runs                  The request keeps the outcome of its start. Every
                                                     operation of a request that started during the load
                                                     is refused as during the load
Head MAC or IP loaded while the host sends requests  A request executed between the load's writes of the
                                                     two MAC halves is answered from a mixed address and
                                                     its reply is lost. The host sends it again
Processing reset during the settings load            The load starts again from its first poll
Processing reset while a command is shifted          The flash sees the command cut short and ignores
                                                     it, and busy and result are cleared. A cut on a byte
                                                     boundary of a page program can program part of the
                                                     page, which the host's CRC of the image finds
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
                                                     receive FIFO are lost (receive reset). A frame that
                                                     arrives before the reply to a receive reset request
                                                     may be lost or taken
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

9 Flash Map and Stored Settings
===============================

9.1 Flash Map
-------------

The flash is an assumed 128-Mbit SPI NOR part with 256-byte pages, 4 KB
sectors and 64 KB blocks (design specification, section 7.5). Its regions
are given in the following table. Each starts on a 64 KB boundary, so one
block erase never reaches two regions.

=================== ====================== ================================= =========
Region              Addresses              Contents                          Writable
=================== ====================== ================================= =========
Primary image       0x000000 to 0x3FFFFF   Image loaded at power-up          Yes
Golden image        0x400000 to 0x7FFFFF   Image loaded when the primary     No
                                           fails its CRC
Settings copy A     0x800000 to 0x80FFFF   One settings block                Yes
Settings copy B     0x810000 to 0x81FFFF   One settings block                Yes
Spare               0x820000 to 0xFEFFFF   Unused                            No
Jump table          0xFF0000 to 0xFFFFFF   Golden image address, written by  No
                                           the factory file
=================== ====================== ================================= =========

The engine refuses every erase and program outside the writable regions, so
no register request can change the golden image or the jump table.

9.2 Settings Block
------------------

A settings block lies at the start of its copy's region. Words are 32 bits,
big-endian. The block holds a header, 1094 body words and a CRC, 4396 bytes
in all, as the following table gives. A body word holds the value of the
register or table entry as a host write would carry it.

========== ====== ====================================================================
Offset     Words  Contents
========== ====== ====================================================================
0          1      Magic 0x464C5353
4          1      Format version, 1
8          1      Sequence number
12         1      Body word count, 1094
16         1      Control (0x0002)
20         1      Ping period (0x0003)
24         1      Complex beam selection (0x0005)
28         7      Head MAC, head IPv4, line destination MAC, IPv4 and UDP port
                  (0x0010 to 0x0016, in address order)
56         128    Gain g(e), e = 0 to 127 (0x1000 to 0x107F)
568        768    Delay D(e, s), in table address order (0x2000 to 0x22FF)
3640       96     Sigma (0x3000 to 0x305F)
4024       90     Shading S(k, s), in table address order (0x3100 to 0x3159)
4384       1      First kept bin (0x3200)
4388       1      Detection shift (0x3201)
4392       1      CRC-32 of IEEE 802.3 over bytes 0 to 4391
========== ====== ====================================================================

A copy is valid when its magic, format version, body word count and CRC are
as given. A new block is written into a copy that is not valid, or into the
older of two valid copies, so one valid copy remains while it is written.

9.3 Settings Load
-----------------

After every processing reset the flash engine loads the settings. It polls
write-in-progress until the flash is idle (at most 4 s), reads copy A and
then copy B whole and checks each, and then reads the valid copy with the
higher sequence number a second time, copy A when both numbers are equal.
Sequence numbers are compared as unsigned 32-bit values, without wrap. When
write-in-progress does not clear within 4 s, the load reads nothing and ends
with bit 17 set. On
that read it writes the body words from the ping period to the detection
shift to their registers and tables in block order, through the register
engine, then writes 1 to the commit register and last the control word. The
rule that blocks pings until the tables are valid then makes the first ping
follow the load. Table writes wait for the clear after the reset to end.

The load ends with status bit 19 set and bit 18 naming the copy. When neither
copy is valid, it writes nothing, sets bit 17 and leaves the image as the
processing reset left it, with cleared tables, no ping source and line output
disabled. When a write of the chosen copy gets a status other than 0, the
load writes neither the commit nor the control word and sets bit 20. Entries
already written stay in the shadow tables.

A read of a copy stops at the first header word (magic, version or count)
that is wrong, so a load from an erased flash ends about 15 us after the
reset. The three reads of a load with a valid copy take 13,200 bytes with
their commands, about 8.5 ms without write-in-progress,
and up to 4 s more when the reset met an erase in the flash. While the load
runs, host writes of the stored registers (0x0002 to 0x0005, 0x0010 to
0x0016), of the tables, of the page buffer and of the flash command get status
1, and writes of the flash address and length are taken (section 8.5). Every
write from 0x1000 up gets status 1 without reaching the table bus. A stored
register write with a value outside its range gets status 3, because the value
check comes before the busy rules.

