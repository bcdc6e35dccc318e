Correlator interface
====================

This document gives what you see at the board ports and at the registers of
the soft-muon b-tag correlator, fully enough to verify the design from it.
Frame formats, matching rules and timing are in the Specification.

Board ports
-----------

All lanes are LVDS at 2.5 V on the left and right banks. Only the positive
pin of a pair is named in the RTL and the constraints, and the I/O buffer
takes its partner. The pin and bank plan gives every site.

================= ===== ========= ========== ==========================================================
Port              Width Direction Standard   Meaning
================= ===== ========= ========== ==========================================================
clk_bx            1     in        LVDS       40 MHz crossing clock
lane_in           30    in        LVDS       input lanes, 480 Mb/s: 0 to 23 tracks, 24 to 27 muons, 28, 29 jets
lane_out          4     out       LVDS       output lanes, 480 Mb/s
lane_out_clock    1     out       LVDS       forwarded clock, 240 MHz, edge-aligned with lane_out bits
osc_25mhz         1     in        LVCMOS33   free-running management clock
phy_clk125        1     in        LVCMOS33   125 MHz reference from the PHY (clk_eth)
rgmii_rxc         1     in        LVCMOS33   receive clock (clk_rx)
rgmii_rxd         4     in        LVCMOS33   receive data, DDR
rgmii_rx_ctl      1     in        LVCMOS33   RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
rgmii_txc         1     out       LVCMOS33   transmit clock, clk_eth forwarded
rgmii_txd         4     out       LVCMOS33   transmit data, DDR
rgmii_tx_ctl      1     out       LVCMOS33   TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
phy_mdc           1     out       LVCMOS33   MDIO clock, 25 MHz / 12 (2.083 MHz), free-running
phy_mdio          1     inout     LVCMOS33   MDIO data, driven or released by the board, pulled up
phy_reset_n       1     out       LVCMOS33   PHY reset, low after power-up and during a PHY reset sequence
led               4     out       LVCMOS33   status LEDs, high is lit (see Status LEDs)
================= ===== ========= ========== ==========================================================

On RGMII the low nibble of a byte is carried on the rising edge and the high
nibble on the falling edge. The link runs at 1000 Mb/s only.

PHY
---

The PHY is taken to add the RGMII internal delay of 1.5 to 2.0 ns to both
clocks (*assumed*). The board samples rgmii_rxd and rgmii_rx_ctl on
both edges of rgmii_rxc with no delay of its own, and it sends rgmii_txc
edge-aligned with rgmii_txd, from an output register of the same kind as the
data. A PHY without internal delays needs a 90° shift of rgmii_txc and a
delay on the receive inputs, which the board does not provide.

At power-up the PHY works from its strap settings, and you can read and
change its registers through the MDIO master (see MDIO). The board sets no
speed, so the link partner must run at 1000 Mb/s, or no control frame gets
through.

phy_reset_n is held low for PHY_RESET_CYCLES clk_mgmt cycles after power-up
(250,000, 10 ms). The control and receive domains are then held in reset
for a further PHY_SETTLE_CYCLES (25,000, 1 ms, *assumed* long enough for the
PHY clocks and its MDIO port to settle), so the first control frame is
answered about 11 ms after power-up. A write to PHY_CONTROL repeats the same
sequence later (see MDIO).

Network addresses
-----------------

The board has one IPv4 address, set by the top-level build parameter
IP_ADDRESS (default 192.168.10.1). Its MAC address follows from it as 02:00
and then the four bytes of the IP address, so the default MAC address is
02:00:C0:A8:0A:01. The first byte marks the address as locally administered
and unicast. Both addresses are constants of the bitstream, and nothing at
run time changes them.

Every board in a crate is built with its own IP_ADDRESS, and its MAC address
then differs as well. The second board, for example, is built with
192.168.10.2 and answers to 02:00:C0:A8:0A:02. The IP_ADDRESS register reads
the address back, so you can check which bitstream a board carries. The host
needs an interface on the same network, such as 192.168.10.100/24.

The board keeps no ARP table and no routes. It sends every answer to the
Ethernet and IP source addresses of the request it answers, so a host behind
a router is answered through that router.

Frames
------

A frame is received when it has at least one preamble byte 0x55 before the
start delimiter 0xD5. Its length counts the bytes from the destination
address to the end of the frame check sequence. Every received frame is
either accepted or dropped, and a dropped frame increments exactly one drop
counter (see Dropped frames). Every multi-byte field is big-endian. The
board accepts three kinds of frame:

============================================ ============= ===================
Request                                      EtherType     Answer
============================================ ============= ===================
ARP request for the board's IP address       0x0806        ARP reply
ICMP echo request to the board's IP address  0x0800        ICMP echo reply
UDP request to port 50200                    0x0800        UDP answer
============================================ ============= ===================

The board checks only the fields named in the drop rules. It ignores every
other field of a request, among them the source addresses, DSCP and ECN,
the identification, the DF flag, the TTL and the UDP checksum. Bytes after
the IPv4 total length, such as padding, are ignored too.

Every answer goes to the Ethernet source address of its request and comes
from the board's MAC address. It starts with seven preamble bytes and the
start delimiter, is padded with zero bytes to the 64-byte minimum, and is
followed by at least 12 idle bytes. The IPv4 header of an echo reply or a
UDP answer holds these fields:

=========================== ====================================================
Field                       Value sent
=========================== ====================================================
Version and IHL             0x45
DSCP and ECN                0
Total length                20 plus the length of the ICMP message or UDP datagram
Identification              0
Flags and fragment offset   0x4000, DF set
TTL                         64
Protocol                    1 for ICMP, 17 for UDP
Header checksum             computed over the header
Source address              the board's IP address
Destination address         the request's IPv4 source address
=========================== ====================================================

An identification of zero is allowed because DF is set and no answer is ever
fragmented.

ARP
~~~

The board answers an ARP request (hardware type 1, protocol type 0x0800,
sizes 6 and 4, operation 1) whose target protocol address is its own IP
address. This includes a probe whose sender protocol address is 0.0.0.0.
The reply has operation 2 and the same type and size fields. Its sender
addresses are the board's MAC and IP addresses, and its target addresses are
the request's sender hardware and protocol addresses. The reply is sent to
the request's Ethernet source address, never broadcast. The board sends no
ARP request of its own and no gratuitous ARP.

ICMP echo
~~~~~~~~~

An echo request (type 8, code 0) is answered with an echo reply (type 0,
code 0) that carries the request's identifier, sequence number and data
unchanged. The board checks the ICMP checksum of the request and computes
that of the reply over the reply. The data can be up to 1,472 bytes long,
which is all that a 1,518-byte frame holds. A host sends a longer echo
request as IPv4 fragments, which are dropped.

UDP requests
~~~~~~~~~~~~

The board listens on UDP port 50200 (0xC418). It answers from port 50200 to
the request's source address and port, so an ordinary socket bound to any
local port receives the answer. The board sends a UDP checksum of zero, which
means no checksum in IPv4, and it does not check the checksum of a request.
The frame check sequence protects both.

The UDP payload of a request is a 16-bit sequence number, a 16-bit request
count N (1 to 64) and N requests of eight bytes, 4 + 8N bytes in all.

====== ===== ==================================================
Byte   Width Request field
====== ===== ==================================================
0      1     operation, 0x01 read, 0x02 write
1      1     zero, ignored
2      2     word address
4      4     write data, zero for a read
====== ===== ==================================================

The answer carries the same sequence number and count, then N responses of
eight bytes. Each holds the operation ORed with 0x80, a status byte (0 for
success, 1 for bus_error), the address and the read data (the written data
for a write). A request whose operation is neither 0x01 nor 0x02 is not
executed and is answered with status 1 and its own data field. A read that
ends with bus_error returns zero data. The largest answer, to 64 requests,
is a frame of 562 bytes.

Frames of all three kinds are executed one at a time in the order they
arrive, and the answer to a frame is sent before the next frame is executed.
Because every request holds an absolute address, a frame executed twice
leaves the same state as one executed once. You must resend a request that
gets no answer.

Receive buffer
~~~~~~~~~~~~~~

Accepted frames wait for execution in a receive buffer of 2,046 bytes. A UDP
request takes 18 + 8N bytes of it, an echo request 20 bytes plus its data and
an ARP request 18 bytes. The space is freed when the frame's answer has been
sent in full. A frame is kept if it fits in the space that is free when its
first byte arrives, and it is dropped as an overflow if it does not fit in
the space that is free when its last byte arrives. Between the two, either
can happen. For example, an empty buffer takes three UDP requests of 64
requests each (1,590 bytes), and a fourth that ends before the first answer
has been sent is dropped.

Dropped frames
--------------

The board tests a frame in the order of the following table and drops it at
the first test that it fails. That test names the one counter that
increments. The A rows apply to EtherType 0x0806, the I rows to 0x0800, the
C rows to protocol 1 and the U rows to protocol 17. A frame that passes
every test of its kind is accepted, unless the receive buffer has no room
for it.

===== ====================================================================== ================
Step  Frame is dropped when                                                  Counter
===== ====================================================================== ================
1     RX_ER is asserted between the start delimiter and the end of RX_DV,    DROP_FCS
      or the frame check sequence is wrong
2     the frame is shorter than 64 bytes or longer than 1,518 bytes          DROP_LENGTH
3     the destination address is neither the board's MAC address             DROP_DESTINATION
      nor ff:ff:ff:ff:ff:ff
4     the EtherType is neither 0x0806 nor 0x0800 (this includes 0x88B5 and   DROP_PROTOCOL
      a VLAN tag)
A1    the hardware type, protocol type, sizes or operation differ from 1,    DROP_PROTOCOL
      0x0800, 6, 4 and 1
A2    the target protocol address is not the board's IP address              DROP_DESTINATION
I1    the IPv4 version is not 4                                              DROP_PROTOCOL
I2    IHL is not 5, so the header has options or is too short                DROP_OPTIONS
I3    the header checksum is wrong                                           DROP_CHECKSUM
I4    the total length is below 28 or above the frame length minus 18        DROP_LENGTH
I5    MF is set or the fragment offset is not zero                           DROP_FRAGMENT
I6    the destination address is not the board's IP address                  DROP_DESTINATION
I7    the protocol is neither 1 (ICMP) nor 17 (UDP)                          DROP_PROTOCOL
C1    ICMP: the type is not 8 or the code is not 0                           DROP_PROTOCOL
C2    ICMP: the ICMP checksum is wrong                                       DROP_CHECKSUM
U1    UDP: the UDP length is not the total length minus 20                   DROP_LENGTH
U2    UDP: the destination port is not 50200                                 DROP_PORT
U3    UDP: the count is 0 or above 64, or the UDP length is not 12 + 8N      DROP_LENGTH
5     the receive buffer has no room for the frame                           DROP_OVERFLOW
===== ====================================================================== ================

Several causes share a counter. DROP_FCS counts receive errors and wrong
frame check sequences. DROP_DESTINATION counts another MAC address, another
IPv4 destination (a subnet broadcast too) and ARP requests for another
address. DROP_PROTOCOL counts unknown EtherTypes, IPv4 versions and
protocols, ICMP messages other than echo requests and ARP packets other than
Ethernet and IPv4 requests. DROP_LENGTH counts frame, IPv4, UDP and payload
lengths that do not fit, and DROP_CHECKSUM both IPv4 header and ICMP
checksums.

A drop is counted no later than 1 µs after RX_DV falls at the end of the
frame. A frame cut short by a receive reset, or one that ends while the
control or receive domain is in reset, may go uncounted.

Raw Ethernet frames of EtherType 0x88B5, which earlier builds answered, are
no longer a way in. They count as DROP_PROTOCOL, so every host tool uses
UDP.

Register bus
------------

The core has one register bus port on clk_eth. The Ethernet control path
drives it in the finished board. A request carries an absolute word address
and, for a write, the data, so a repeated request has the same effect as one.

=============== ===== ========= ==================================================
Signal          Width Direction Meaning
=============== ===== ========= ==================================================
bus_request     1     in        held high until bus_ack
bus_write       1     in        1 for a write, stable while bus_request is high
bus_address     16    in        word address, stable while bus_request is high
bus_write_data  32    in        stable while bus_request is high
bus_ack         1     out       one cycle, ends the request
bus_error       1     out       valid with bus_ack
bus_read_data   32    out       valid with bus_ack on a read
=============== ===== ========= ==================================================

The master registers the answer before it reads it and drives the bus from
copies of its own request registers, so it drops bus_request three cycles
after bus_ack and starts the next request no earlier than the cycle after
that. The decoder serves a request once and waits for
bus_request to fall before it takes another, so only one request is ever in
flight. A request whose target domain is in reset, or whose target clock has
stopped for 256 clk_eth cycles, ends with bus_error. A read of an unmapped
address returns zero with bus_error, and a write to one changes nothing and
returns bus_error. A write to a read-only register also changes nothing and
returns bus_error.

Requests to clk_proc and clk_mgmt registers cross a request and acknowledge
bridge. Besides the two cases above, a bridged request ends with bus_error
when its target gives no answer within 256 cycles of the target clock, or
when no answer reaches clk_eth within 2,048 clk_eth cycles. A request that
ends in one of these two ways may still complete at its target after
bus_error, and the bridge then holds the next request to that domain until
it has.

A bridged request that ends with bus_error because its target clock stopped
never takes effect after that clock returns. The bridge withdraws it before
it answers. An asynchronous clear, which needs no target clock, removes the
request from the target side of the bridge and from any target that holds a
request while it waits (a lane monitor request waiting for the end of a
counting pass). The clear is released in step with the target clock once
that clock runs again. Until the release a request to the domain ends with
bus_error at once, as it does while the clock is stopped. A write that was
already done when the clock stopped stays done.

A request abandoned by a control reset is still passed on to its target,
and the next request to that domain waits at the bridge until the abandoned
one has been answered. The late answer only ends the wait. The waiting
request is then passed on and gets its own answer. If the target clock of
the abandoned request has stopped, the wait lasts until the clock returns.
Once the clock has been stopped for 256 clk_eth cycles the waiting request
ends with bus_error, and the abandoned request is withdrawn like any other
and never takes effect.

Registers
---------

Addresses are word addresses. Bits not listed read as zero and ignore writes.
The reset column gives the value after power-up and the resets that restore
it. A register with no entry there is a constant or shows its source as it
stands.

======== ================= ====== ======== ==================== ==================================================
Address  Name              Access Domain   Reset                Contents
======== ================= ====== ======== ==================== ==================================================
0x0000   BOARD_ID          R      clk_eth                       0x534C5431
0x0001   BUILD             R      clk_eth                       bits 3:0 NF (scorer features, 8 or 9, from the
                                                                top-level parameter NF that also builds the
                                                                scorer), bits 7:4 cycles per event minus 40,
                                                                bit 8 grade 7
0x0002   SCRATCH           RW     clk_eth  0, control reset     32 bits, for bus tests
0x0003   STATUS            R      clk_mgmt                      bit 0 clk_bx present, bit 1 lane PLLs locked,
                                                                bit 2 core PLL locked, bit 3 processing timeline
                                                                locked, bit 4 left PLL unsteered
0x0004   IP_ADDRESS        R      clk_eth                       the board's IPv4 address, 0xC0A80A01 by default
0x0010   TRACK_WINDOW      RW     clk_proc 32, power-up only    bits 7:0, a write above 255 stores 255
0x0011   JET_CONE          RW     clk_proc 128, power-up only   bits 7:0, a write above 255 stores 255
0x0012   FOREST_SELECT     RW     clk_mgmt 0, power-up only     write bit 0: bank to make active, acknowledged
                                                                after the switch; read bit 0: active bank
0x0020   LANE_ALIGNED      R      clk_proc                      bits 29:0, lane aligned
0x0021   LANE_EMPTIED      R      clk_proc                      bits 29:0, lanes emptied in the last event
0x0022   EVENT_COUNT       R      clk_proc                      events processed since the timeline locked
0x0023   TIMELINE          R      clk_proc                      bit 0 locked, bits 8:4 reference lane,
                                                                bits 23:16 expected tag
0x0024   DENSE_EVENTS      RW     clk_proc 0, processing reset   32 bits, dense events (Specification, Matching)
0x0030   DROP_FCS          RW     clk_eth  0, control reset     bits 15:0, frames dropped at step 1
0x0031   DROP_DESTINATION  RW     clk_eth  0, control reset     bits 15:0, frames dropped at steps 3, A2 and I6
0x0032   DROP_CHECKSUM     RW     clk_eth  0, control reset     bits 15:0, frames dropped at steps I3 and C2
0x0033   DROP_FRAGMENT     RW     clk_eth  0, control reset     bits 15:0, frames dropped at step I5
0x0034   DROP_OPTIONS      RW     clk_eth  0, control reset     bits 15:0, frames dropped at step I2
0x0035   DROP_PORT         RW     clk_eth  0, control reset     bits 15:0, frames dropped at step U2
0x0036   DROP_PROTOCOL     RW     clk_eth  0, control reset     bits 15:0, frames dropped at steps 4, A1, I1,
                                                                I7 and C1
0x0037   DROP_LENGTH       RW     clk_eth  0, control reset     bits 15:0, frames dropped at steps 2, I4, U1
                                                                and U3
0x0038   DROP_OVERFLOW     RW     clk_eth  0, control reset     bits 15:0, frames dropped at step 5
0x0040   MDIO_COMMAND      RW     clk_mgmt 0, power-up only     write starts an MDIO frame (see MDIO)
0x0041   MDIO_STATUS       R      clk_mgmt 0, power-up only     busy, read done, PHY answer and read data
0x0042   PHY_CONTROL       RW     clk_mgmt 0, power-up only     write bit 0 starts a PHY reset sequence; read
                                                                bit 0 sequence pending or running
0x4000   FOREST            RW     clk_proc none                 0x4000 + 0x400 × bank + 0x20 × tree + node
======== ================= ====== ======== ==================== ==================================================

No read has a side effect. A drop counter saturates at 0xFFFF, and a write
of any data zeroes it. A processing reset keeps TRACK_WINDOW, JET_CONE
and the forest tables, and no reset but power-up changes FOREST_SELECT. The
matcher takes TRACK_WINDOW and JET_CONE at each event boundary, so a write
changes the windows from the next event on. STATUS bit 0 is set after clk_bx
has toggled for 100 µs and cleared 1 µs after its last toggle, and bits 1
and 2 show the PLL lock outputs. Bit 4 is set when the phase steering of the
left lane PLL after a lock ends at its step or time bound without bringing
sclk_left onto the right UI grid, and cleared when a later steering aligns
it (Specification, Left lane PLL phase). The receivers start either way, so
with bit 4 set the latency from a left earliest lane can differ by one UI
between restarts, while staying within 600 ns. The bit is 0 after
configuration. The clk_proc status registers are read
through the bridge as they stand when the request reaches the processing
domain.

DENSE_EVENTS counts an event in the cycle of its matcher result, 24 clk_proc
cycles after the event boundary, so a read that reaches the processing
domain after an event's output frame has left includes that event. The
counter saturates at 0xFFFFFFFF, and a write of any data zeroes it. A
processing reset also zeroes it.

Forest tables. Node 0 of each tree is unmapped. Nodes 1 to 15 are splits and
nodes 16 to 31 are leaves.

========= ====== =================================================================
Node      Bits   Contents
========= ====== =================================================================
1 to 15   11:8   feature index, read back as written. Index 0 to 7 selects a
                 feature of the Specification and 8 the muon quality code when
                 BUILD bits 3:0 read 9. The scorer takes the feature of an index
                 of NF or above as 0 (Specification, Scorer features)
1 to 15   7:0    threshold, read back as written, on a quality split as well
16 to 31  11:0   signed leaf value, read back sign-extended to 32 bits
========= ====== =================================================================

No table word is altered on writing. Bits 11:0 are stored as they come and
read back, a leaf sign-extended. A write to the active bank, or to the bank of
a select in progress, returns bus_error and changes nothing. A read of either
bank is always allowed. The tables have no reset value. They hold no feature
count, so the host tool compares a forest file's count with BUILD before it
loads the file (Specification, Forest files).

Forest bank selection
---------------------

A write to FOREST_SELECT stores the requested bank in the management domain,
and the processing domain takes it at the next event boundary. The write is
acknowledged only when the processing domain reports that it has switched.
Every event that starts after the acknowledge is scored with the new bank,
and every event that started before the write was issued with the old one.
Selecting the bank that is already active is acknowledged without a switch.
Because a later request starts only after the acknowledge, a table write that
follows a select always sees the new active bank.

A select ends with bus_error, and the requested bank is kept, when the
processing domain enters reset before the switch, or when no switch is seen
within 5.12 µs. The processing domain then takes the requested bank when its
reset ends or at its next event boundary. Until that switch, table writes to
both banks return bus_error and FOREST_SELECT reads the requested bank. You
can repeat the select to learn when the switch has been made.

MDIO
----

The MDIO master runs on clk_mgmt, so it keeps working through control
resets and while the PHY's clocks are stopped. phy_mdc runs all the time at
25 MHz / 12 (2.083 MHz). It is high for six clk_mgmt cycles and low for six,
which keeps it below the 2.5 MHz of IEEE 802.3, clause 22, even with a fast
oscillator. A write to MDIO_COMMAND starts one clause 22 frame of 64 bits.

===== ================= ========================================= ==================
Bits  Field             Value                                     Driven by
===== ================= ========================================= ==================
0-31  preamble          32 ones                                   board
32-33 start             01                                        board
34-35 operation         10 read, 01 write                         board
36-40 PHY address       MDIO_COMMAND bits 25:21, MSB first        board
41-45 register address  MDIO_COMMAND bits 20:16, MSB first        board
46-47 turnaround        10 for a write, released and then 0       board for a write,
                        from the PHY for a read                   PHY in bit 47 of a read
48-63 data              MSB first                                 board for a write, PHY for a read
===== ================= ========================================= ==================

A bit period runs from one falling edge of phy_mdc to the next. The board
drives phy_mdio high or low during its own bits and releases it otherwise,
and the pull-up holds a released line high. It changes phy_mdio, or
releases it, on the clk_mgmt edge on which phy_mdc falls, so the PHY sees
240 ns of setup and hold around the rising edge in the middle of the bit.
In a read the board releases phy_mdio from the start of bit 46. The PHY
must drive each of bits 47 to 63 no later than 300 ns after the rising edge
of the bit before, and the board samples it at the rising edge of its own
bit. After bit 63 phy_mdio stays released, and at least one released bit
period separates two frames.

============ =========== ======================================================================
Register     Bits        Contents
============ =========== ======================================================================
MDIO_COMMAND 15:0        data to write, ignored by a read
             20:16       register address
             25:21       PHY address
             27:26       operation, 0b10 read, 0b01 write; 0b00 and 0b11 are refused with
                         bus_error and start nothing
MDIO_STATUS  15:0        data of the last read, valid when bit 17 is set, otherwise 0
             16          busy
             17          read done, set when a read frame ends
             18          PHY answered, phy_mdio was low in bit 47 of the last read
PHY_CONTROL  0           write 1 to start a PHY reset sequence, writing 0 does nothing; reads 1
                         while a sequence is pending or running
============ =========== ======================================================================

A read of MDIO_COMMAND returns bits 27:0 of the last accepted command. When a
command is accepted, busy is set and bits 15:0, 17 and 18 of MDIO_STATUS are
cleared. The frame starts within two MDC periods of the acknowledge. Busy is
cleared at the falling edge of phy_mdc that ends bit 63, at most 66 MDC
periods (31.7 µs) after the acknowledge, and for a read the data and bits 17
and 18 are set in the same clk_mgmt cycle. You therefore start a read, poll
MDIO_STATUS until bit 16 is clear, and then take bits 15:0 if bit 18 is set.
A PHY address with no PHY behind it reads as 0xFFFF with bit 18 clear.

A write of 1 to PHY_CONTROL starts a PHY reset sequence 1,024 clk_mgmt cycles
(41 µs) after its acknowledge, which gives the answer to its frame time to
leave. Put it last in its frame, because later requests of the same frame
may run into the reset. phy_reset_n is then low for PHY_RESET_CYCLES, and the
control and receive domains are held in reset from the start of the
sequence until PHY_SETTLE_CYCLES after phy_reset_n rises, as after power-up.
Frames that arrive during the sequence are lost, and the drop counters
return to zero. A write of 1 while a sequence is pending or running is
acknowledged and ignored. The MDIO master does not wait for the PHY reset,
so a frame started during it gets no answer from the PHY.

Status LEDs
-----------

A high level on a led pin lights its LED (*assumed* board wiring). After
configuration every LED is dark until its condition holds.

=== ================= ====================================================================
LED Name              Lit while
=== ================= ====================================================================
0   clock present     clk_bx is present (STATUS bit 0)
1   PLLs locked       both lane PLLs and the core PLL are locked (STATUS bits 1 and 2)
2   running           LEDs 0 and 1 are lit, every lane is aligned (all 30 bits of
                      LANE_ALIGNED), and the processing and output timelines are locked
3   control activity  fewer than ACTIVITY_CYCLES clk_mgmt cycles have passed since the end
                      of the last answer the board sent (ARP reply, echo reply or UDP
                      answer)
=== ================= ====================================================================

LEDs 0 to 2 follow their conditions within 50 clk_mgmt cycles (2 µs). LED 3
lights within 50 clk_mgmt cycles of the end of an answer's frame check
sequence on rgmii_txd, and it goes dark between ACTIVITY_CYCLES and
ACTIVITY_CYCLES + 50 clk_mgmt cycles after the last one, so steady traffic
keeps it lit. ACTIVITY_CYCLES is a top-level build parameter, 1,250,000
(50 ms) by default. The top-level testbench sets it lower, as it does the
other management times (see the Verification document). Because LED 2
includes LEDs 0 and 1, it is never lit while either of them is dark, even
when clk_proc has stopped.

The output can still move for up to 21 µs after LED 2 lights. The
processing timeline can relock onto an earlier lane within ten events
(4.5 µs, eight counted and two skipped), and the output timeline's probe
round then takes about 16 µs (Specification, Event timeline and latency).
After that, every frame leaves at its fixed latency with its event's
payload.

Where requests meet
-------------------

================================== ==========================================================================
Case                               Outcome
================================== ==========================================================================
Two requests                       Never in flight together. The requests of a frame run in order, and frames
                                   of every kind (ARP, echo and UDP) run in the order they arrive.
Select against an event boundary   Acknowledged after the boundary that switches the bank, as described above.
Window write against a boundary    An event that starts after the acknowledge uses the new value. An event
                                   that starts while the write is in flight uses either value.
Write to the active bank           bus_error, nothing changes. Reads of both banks are answered.
Request to a domain in reset       bus_error, nothing changes. This covers every clk_proc register, the
                                   lane monitors and the spy buffers included, and FOREST_SELECT writes
                                   during a processing reset. clk_eth registers and STATUS are answered.
Request during a receiver reset    Executed, because no register lives in the link receivers. LANE_ALIGNED
                                   shows the side's lanes unaligned, and the lane monitors and the spy
                                   buffers answer as usual.
Access in the first cycle after    Executed. LANE_ALIGNED shows the side's lanes unaligned until they
a receiver reset ends              align again, at least 16 frames later.
Output path reset                  Met by no request. No register lives in the output path, and only the
                                   power-up and clock-loss sequence asserts its reset, together with the
                                   processing reset, whose rows above apply.
Reset during a request             A processing reset ends the request with success or bus_error. After
                                   bus_error a write may or may not have taken effect.
Access in the first cycle after    Executed or ended with bus_error, and the order is free, for a clk_proc
a processing reset ends            register or a FOREST_SELECT write that starts in the first 64 clk_eth
                                   cycles after the reset ends, the first cycle included. A request that
                                   starts later is executed. A request that ends with bus_error changes
                                   nothing.
Target clock stopped               bus_error 256 clk_eth cycles after the clock stopped, at once for later
                                   requests. A write that starts after the clock stopped never takes effect,
                                   whether or not the clock returns and with or without a reset of its
                                   domain. A write in flight when the clock stopped has taken effect then or
                                   never does. A request that starts 512 clk_eth cycles or more after the
                                   clock returns is executed, unless its domain is in reset.
MDIO command while busy            bus_error, nothing changes, and the frame in progress goes on.
MDIO_STATUS read at a frame's end  Returns the state before or after the end. Busy, read done and the read
                                   data change in the same cycle, so read done never comes with old data.
PHY_CONTROL write during a         Acknowledged and ignored. The sequence in progress keeps its timing.
PHY reset sequence
Drop counter write against a drop  The counter reads 1 after both, so no drop is lost. Other counters are
                                   not affected.
Drop counter read against a drop   Returns the count before or after the drop.
DENSE_EVENTS write against a count The counter reads 1 after both, so no dense event is lost.
Frame against a full buffer        Kept or dropped by the rule under Receive buffer.
================================== ==========================================================================

The resets below act on whole frames or on the output rather than on single
requests.

================================== ==========================================================================
Reset                              Outcome
================================== ==========================================================================
Control (clk_eth)                  The frame being executed is dropped without an answer. Its earlier
                                   requests have taken effect, and the request in flight may or may not.
                                   An answer being sent is cut short, and the host drops it by its FCS.
                                   Frames waiting in the receive buffer are executed after the reset.
                                   SCRATCH and the drop counters return to 0. An MDIO frame in progress
                                   completes, and MDIO_STATUS keeps its result. Processing runs on.
First cycle after a control reset  A request is accepted. A bridged request first waits until a request
                                   that the reset abandoned has finished at its target.
Receive (clk_rx)                   The frame being received is dropped. Frames received before are kept.
First cycle after a receive reset  A frame whose RX_DV rises before the reset ends is dropped whole, and
                                   every frame whose RX_DV rises after it is received.
Management                         Power-up only. It runs the whole power-up sequence, and the control and
                                   receive domains stay in reset until PHY_SETTLE_CYCLES after phy_reset_n
                                   rises, so no request meets the first cycle after it. The active bank
                                   returns to 0, and the forest tables keep their contents. The MDIO
                                   master starts idle, with phy_mdio released.
Output path                        Power-up and clock loss only. While it is held, the output lanes stay
                                   low. After it, frames with empty payloads leave on a free-running
                                   timeline until the output timeline has its launch again, and every frame
                                   then leaves at the latency it had before, to the UI. The launch waits
                                   for the second side-delay result after the reset (4.1 to 8.2 µs, one
                                   per 512 clk_eth cycles) and then for the next frame of the reference
                                   lane.
PHY reset sequence                 The control and receive resets above, both held from the start of the
                                   sequence until PHY_SETTLE_CYCLES after phy_reset_n rises.
================================== ==========================================================================

Lane monitors and spy buffers
-----------------------------

The lane monitors and the spy buffers are clk_proc registers. Their requests
cross the processing bridge like those of the other clk_proc registers, so
every outcome of Where requests meet holds for them too. A request while the
processing domain is in reset ends with bus_error and changes nothing.

Lane monitor counters sit at ``0x0100 + 8 × lane + field`` and are read-only.
A write there, and a read of fields 6 and 7, returns bus_error.

===== ================= ===== ============================================================
Field Counter           Bits  Counts
===== ================= ===== ============================================================
0     frames            32    events in which the lane delivered a frame, on time or with
                              another tag
1     CRC errors        16    events with the crc flag
2     tag errors        16    events with the tag flag
3     late frames       16    events with the late flag
4     alignment losses  16    losses of frame lock, shown after the next counting pass
5     scan width        7     last scan width, copied in events where the lane is aligned
===== ================= ===== ============================================================

The scan width shown is the one the receiver chose in the scan that led to
its latest alignment. Every counter saturates at its largest value. A write
of any data to MONITOR_CLEAR (0x01F0) zeroes every field of every lane at
once, and a read of it returns 0. Addresses 0x01F1 to 0x01FF return
bus_error. The counters are updated in one read-modify-write pass per event.
A request that arrives during a pass waits until the pass ends, so a read
always sees whole events, and a clear sent during a pass lands after that
event has been counted. A processing reset keeps the counters and any
pending loss or clear.

================= ======= ====== =====================================================================
Register          Address Access Contents
================= ======= ====== =====================================================================
SPY_CONTROL       0x2000  RW     write bit 0 freezes, bit 1 re-arms (re-arm first, so 3 re-arms and
                                 freezes again); read bit 0 armed, bit 1 frozen, bits 15:8 tag of the
                                 frozen event; armed and frozen both 0 means a freeze is in progress
SPY_TRIGGER_MASK  0x2001  RW     bits 3:0 freeze on a crc, tag, late or unaligned flag of any lane
SPY_LAST_INDEX    0x2002  R      bits 5:0 slot of the frozen event (the latest slot while armed),
                                 bits 13:8 events recorded since re-arm, up to 48
================= ======= ====== =====================================================================

A freeze completes the first event whose bundle arrives after the cycle of
the request, so a command in the cycle of event N's bundle freezes event
N + 1. Because a lane flag comes seven cycles before its bundle, a freeze
command and an error trigger in the same cycle freeze the same event.
If that event's output frames never arrive, the output side stops at the next
bundle and keeps an older tag. A freeze request while no events arrive stays
pending until an event completes or you re-arm, a freeze command while frozen
or freezing is ignored, and the spy state survives a processing reset.

The spy memories are read through windows. Reads while armed return the
current contents, and their order against the writes is free. Other
addresses from 0x8000 to 0xFFFF, and every write there, return bus_error.
The output tag of a record is the bundle tag at the time the ranked payloads
reach the output framer, which is the tag the framer sends them with, so both
tags of a record are equal.
The dense flag of a record belongs to the event whose candidates the record
holds, so it travels with the payloads and not with the bundle tag.

=============== ================================ ============================================================
Window          Address                          Contents
=============== ================================ ============================================================
Input frames    0x8000 + 0x200 × slot + 0x10 ×   bits 17:0 of an elastic-buffer word, half 0 holding word
                lane + 2 × word + half           bits 35:18
Output records  0xE000 + 0x40 × slot + k         k 0 to 43: 11 words per output lane, forming the payload
                                                 zero-extended to 198 bits; k 44: dense flag in bit 16,
                                                 bundle tag in bits 15:8, output tag in bits 7:0; k 45
                                                 and 46: emptied mask
=============== ================================ ============================================================
