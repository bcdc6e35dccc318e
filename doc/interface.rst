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
phy_mdc           1     out       LVCMOS33   management clock, 2.5 MHz
phy_mdio          1     inout     LVCMOS33   management data
phy_reset_n       1     out       LVCMOS33   PHY reset, low for 10 ms after power-up
led               4     out       LVCMOS33   0 clk_bx present, 1 all lanes aligned, 2 timeline locked, 3 control traffic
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

phy_reset_n is held low for 10 ms after power-up. The control path is then
held in reset for a further 1 ms (*assumed*) while the PHY clocks settle, so
the first control frame is answered about 11 ms after power-up. No MDIO master
is built. phy_mdc runs at 2.5 MHz, phy_mdio is never driven and rests on its
pull-up, and the PHY works from its strap settings.

Control frames
--------------

Until the IPv4 and UDP layers are built, the host reaches the register bus
with raw Ethernet II frames of EtherType 0x88B5. The board accepts frames
addressed to its MAC address (02:00:00:00:00:01) or to the broadcast address,
with a correct frame check sequence, and drops every other frame. The payload
of a request is a 16-bit sequence number, a 16-bit request count N (1 to 64)
and N requests of eight bytes. Every multi-byte field is big-endian.

====== ===== ==================================================
Byte   Width Request field
====== ===== ==================================================
0      1     operation, 0x01 read, 0x02 write
1      1     zero
2      2     word address
4      4     write data, zero for a read
====== ===== ==================================================

The board executes the requests in order and answers with one frame to the
sender's MAC address: the same sequence number and count, then N responses of
eight bytes, each with the operation ORed with 0x80, a status byte (0 for
success, 1 for bus_error), the address and the read data (the written data
for a write). A frame whose count is 0 or above 64, or whose length does not
hold N requests, is dropped without an answer. Frames are padded to the
64-byte minimum.

A frame is received when it has at least one preamble byte 0x55 before the
start delimiter 0xD5 and no receive error (RX_ER) anywhere between the
delimiter and the end of RX_DV. Bytes after the N-th request, such as
padding, are ignored, and so is byte 1 of a request. A request whose
operation is neither 0x01 nor 0x02 is not executed and is answered with
status 1 and its own data field. A read that ends with bus_error returns
zero data.

Frames are executed one at a time in the order they arrive, and the answer
to a frame is sent before the next frame is executed. A frame that arrives
while another is executed waits in a receive buffer of 2,048 bytes, in which
a frame takes 10 + 8N bytes. A frame that finds too little room is dropped
without an answer, so you must resend a request that gets no answer. Because
every request holds an absolute address, a frame that is executed twice
leaves the same state as one executed once.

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

The master drops bus_request in the cycle after bus_ack and starts the next
request no earlier than the cycle after that, so only one request is ever in
flight. A request whose target domain is in reset, or whose target clock has
stopped for 256 clk_eth cycles, ends with bus_error. A read of an unmapped
address returns zero with bus_error, and a write to one changes nothing and
returns bus_error. A write to a read-only register also changes nothing and
returns bus_error.

Requests to clk_proc and clk_mgmt registers cross a request and acknowledge
bridge. Besides the two cases above, a bridged request ends with bus_error
when its target gives no answer within 256 cycles of the target clock, or
when no answer reaches clk_eth within 2,048 clk_eth cycles. A request that
has reached its target may still complete there after bus_error, and the
bridge then holds the next request to that domain until it has.

Registers
---------

Addresses are word addresses. Bits not listed read as zero and ignore writes.
The reset column gives the value after power-up and the resets that restore
it. A register with no entry there is a constant or shows its source as it
stands.

======== ================= ====== ======== ================== ==================================================
Address  Name              Access Domain   Reset              Contents
======== ================= ====== ======== ================== ==================================================
0x0000   BOARD_ID          R      clk_eth                     0x534C5431
0x0001   BUILD             R      clk_eth                     bits 3:0 NF, bits 7:4 cycles per event minus 40,
                                                              bit 8 grade 7
0x0002   SCRATCH           RW     clk_eth  0, control reset   32 bits, for bus tests
0x0003   STATUS            R      clk_mgmt                    bit 0 clk_bx present, bit 1 lane PLLs locked,
                                                              bit 2 core PLL locked, bit 3 processing timeline
                                                              locked
0x0010   TRACK_WINDOW      RW     clk_proc 32, power-up only  bits 7:0, a write above 255 stores 255
0x0011   JET_CONE          RW     clk_proc 128, power-up only bits 7:0, a write above 255 stores 255
0x0012   FOREST_SELECT     RW     clk_mgmt 0, power-up only   write bit 0: bank to make active, acknowledged
                                                              after the switch; read bit 0: active bank
0x0020   LANE_ALIGNED      R      clk_proc                    bits 29:0, lane aligned
0x0021   LANE_EMPTIED      R      clk_proc                    bits 29:0, lanes emptied in the last event
0x0022   EVENT_COUNT       R      clk_proc                    events processed since the timeline locked
0x0023   TIMELINE          R      clk_proc                    bit 0 locked, bits 8:4 reference lane,
                                                              bits 23:16 expected tag
0x4000   FOREST            RW     clk_proc none               0x4000 + 0x400 × bank + 0x20 × tree + node
======== ================= ====== ======== ================== ==================================================

No read has a side effect. A processing reset keeps TRACK_WINDOW, JET_CONE
and the forest tables, and no reset but power-up changes FOREST_SELECT. The
matcher takes TRACK_WINDOW and JET_CONE at each event boundary, so a write
changes the windows from the next event on. STATUS bit 0 is set after clk_bx
has toggled for 100 µs and cleared 1 µs after its last toggle, and bits 1
and 2 show the PLL lock outputs. The clk_proc status registers are read
through the bridge as they stand when the request reaches the processing
domain.

Forest tables. Node 0 of each tree is unmapped. Nodes 1 to 15 are splits,
with the feature index in bits 11:8 and the threshold in bits 7:0. Nodes 16 to
31 are leaves, with the signed leaf value in bits 11:0; a read returns it sign
extended to 32 bits. A write to the active bank, or to the bank of a select in
progress, returns bus_error and changes nothing. A read of either bank is
always allowed. The tables have no reset value.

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

Where requests meet
-------------------

================================== ==========================================================================
Case                               Outcome
================================== ==========================================================================
Two requests                       Never in flight together. The requests of a frame run in order, and frames
                                   run in the order they arrive.
Select against an event boundary   Acknowledged after the boundary that switches the bank, as described above.
Window write against a boundary    An event that starts after the acknowledge uses the new value. An event
                                   that starts while the write is in flight uses either value.
Write to the active bank           bus_error, nothing changes. Reads of both banks are answered.
Request to a domain in reset       bus_error, nothing changes. This covers every clk_proc register and
                                   FOREST_SELECT writes during a processing reset.
Reset during a request             A processing reset ends the request with success or bus_error. After
                                   bus_error a write may or may not have taken effect.
Access in the first cycle after    bus_error for a clk_proc register or a FOREST_SELECT write that starts in
a processing reset ends            the first clk_eth cycle after the reset ends. A request that starts 64
                                   clk_eth cycles or more after it is executed. Between the two, either.
Target clock stopped               bus_error 256 clk_eth cycles after the clock stopped, at once for later
                                   requests. A bridged request abandoned this way may still take effect if
                                   the clock returns without a reset of its domain.
================================== ==========================================================================

The control and receive resets act on frames rather than on single requests.

================================== ==========================================================================
Reset                              Outcome
================================== ==========================================================================
Control (clk_eth)                  The frame being executed is dropped without an answer. Its earlier
                                   requests have taken effect, and the request in flight may or may not.
                                   An answer being sent is cut short, and the host drops it by its FCS.
                                   Frames waiting in the receive buffer are executed after the reset.
                                   SCRATCH returns to 0. Processing runs on.
First cycle after a control reset  A request is accepted. A bridged request first waits until a request
                                   that the reset abandoned has finished at its target.
Receive (clk_rx)                   The frame being received is dropped. Frames received before are kept.
First cycle after a receive reset  A frame whose RX_DV rises before the reset ends is dropped whole, and
                                   every frame whose RX_DV rises after it is received.
Management                         Power-up only, while the control path is still held in reset.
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

=============== ================================ ============================================================
Window          Address                          Contents
=============== ================================ ============================================================
Input frames    0x8000 + 0x200 × slot + 0x10 ×   bits 17:0 of an elastic-buffer word, half 0 holding word
                lane + 2 × word + half           bits 35:18
Output records  0xE000 + 0x40 × slot + k         k 0 to 43: 11 words per output lane, forming the payload
                                                 zero-extended to 198 bits; k 44: bundle tag in bits 15:8,
                                                 output tag in bits 7:0; k 45 and 46: emptied mask
=============== ================================ ============================================================
