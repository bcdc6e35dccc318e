Soft-muon b-tag correlator specification
=========================================

The correlator receives one event for its region every 18 bunch crossings
(450 ns) on 30 input lanes, matches each of up to eight muons to the nearest
track and to the jet cone that contains it, computes the muon's momentum
transverse to the jet axis (pTrel) and the matched track's impact
significance, scores each muon with a boosted-tree forest and sends the eight
candidates, ranked per jet, on four output lanes. The first bit of every
output frame leaves a fixed 286 to 287 UI (at most 597.9 ns, within the
600 ns of 72 words) after the last bit of the earliest lane's frame of the
same event, the same to the UI after every restart. The device is an
LFE5U-85F in the CABGA554 package at speed grade 8 or 7.

Everything that the RTL, the bit-exact model in ``model/`` and the tests must
agree on is stated here once. Ports and registers are in the Interface
document. Figures that come from the experiment rather than from this design
are marked *external*. Figures that nobody has measured yet are marked
*assumed*.

Clocks
------

All lane, processing and output clocks are frequency-locked to the crossing
clock, but the tools know no phase between them, so every crossing between
them is a synchronized asynchronous crossing.

============ ========== =================================== ==========================================
Clock        Frequency  Source                              Contents
============ ========== =================================== ==========================================
clk_bx       40 MHz     LVDS input, PLL input pair, bank 7  PLL reference, clock-presence monitor
eclk_left    240 MHz    left PLL CLKOS through ECLKSYNCB    IDDRX2F edge clock, banks 6 and 7
eclk_right   240 MHz    right PLL through ECLKSYNCB         IDDRX2F and ODDRX2F edge clock, banks 2, 3
sclk_left    120 MHz    CLKDIVF of eclk_left                left link receivers
sclk_right   120 MHz    CLKDIVF of eclk_right               right link receivers, output serializers
clk_proc     see below  core PLL                            event assembly to output buffer, scorer
clk_eth      125 MHz    PHY reference output                MAC, register bus master
clk_rx       125 MHz    PHY receive clock (RGMII)           receive capture
clk_mgmt     25 MHz     free-running oscillator             reset sequencing, clock loss, forest bank
============ ========== =================================== ==========================================

The processing clock is locked to clk_bx at a ratio chosen per grade, so that
an event takes a whole number of cycles. The ratio is the build parameter
``PROC_RATIO``.

=========== ============== ======================== ================== ==================
PROC_RATIO  clk_proc       Core PLL (CLKI, FB, OP)  VCO                Cycles per event
=========== ============== ======================== ================== ==================
5/2         100.0 MHz      2, 5, 6                  600 MHz            45
7/3         93.33 MHz      3, 7, 6                  560 MHz            42
=========== ============== ======================== ================== ==================

Grade 8 is built with 5/2 and grade 7 with 7/3. The event rate and the
latency in UI are the same at both ratios, and the latency budget below
keeps 0.3 ns spare at 7/3. Build the grade 7 netlist with
``PROC_RATIO_NUM=7 PROC_RATIO_DEN=3``; ``make release`` routes each grade
with its own ratio. The lane PLLs use CLKI 1, FB 6 and OP 2 (VCO 480 MHz,
240 MHz out). The left lane PLL drives eclk_left from CLKOS with the same
divider, so that its phase can be stepped (see Left lane PLL phase), and
its CLKOP closes the loop and drives nothing else. No legal VCO frequency
serves both 240 MHz and 100 MHz, so the processing clock has its own PLL.

Lane frames
-----------

Every lane, input or output, carries one 216-bit frame per event, back to
back with no idle bits. At 480 Mb/s one event period of 450 ns carries exactly
216 bits. A frame is written here as a 216-bit number whose bit 215 is sent
first.

========= ========= ===============================================
Bits      Width     Contents
========= ========= ===============================================
215:208   8         sync pattern, 0xB2
207:200   8         event tag, the event number modulo 256
199:16    184       payload
15:0      16        CRC
========= ========= ===============================================

The CRC is CRC-16 with polynomial 0x1021 (x^16 + x^12 + x^5 + 1) and initial
value 0xFFFF, computed over bits 215 to 16 in the order they are sent, with no
bit reflection and no final inversion (the parameters of CRC-16/CCITT-FALSE).
The check value of the ASCII string ``123456789`` is 0x29B1.

The deserializers deliver 4-bit words at 120 MHz, so a frame is 54 words and
a crossing is 3 words. Word ``w`` of a frame holds bits ``215-4w`` down to
``212-4w``, and the earliest bit is the word's most significant bit. On an
IDDRX2F the earliest bit is output Q0, so the word is ``{Q0, Q1, Q2, Q3}``.
On an ODDRX2F input D0 leaves first.

The sender increments the event tag by one for every event, on every lane,
and sends a frame in every event period, with all valid bits clear when it has
nothing to send.

Payload objects
---------------

Objects follow each other from the top of the payload (bit 199) down, and the
fields of an object follow each other in the order of the tables, the first
field in the most significant bits. Reserved bits are sent as zero and are
ignored by the receiver. Angles use one least significant bit of 2π/2048 rad
(0.00307 rad), so η and φ share a scale and ΔR² needs no scaling. φ is
unsigned, 0 to 2047, and wraps. η is two's complement.

Track record, 46 bits, four per lane, on lanes 0 to 23:

======== ===== ================================================
Field    Bits  Meaning
======== ===== ================================================
valid    1
pt       8     transverse momentum, 0.5 GeV per count
eta      11    signed
phi      11
d0       9     signed transverse impact parameter, 10 µm per count
sigma    4     code s, resolution of d0 = (s + 1) × 10 µm
reserved 2
======== ===== ================================================

Muon record, 92 bits, two per lane, on lanes 24 to 27. Muon ``2m + k`` is
object k of lane ``24 + m``.

======== ===== ================================================
Field    Bits  Meaning
======== ===== ================================================
valid    1
pt       9     0.5 GeV per count
eta      11    signed
phi      11
charge   1     1 for negative
quality  4     muon system quality code
reserved 55
======== ===== ================================================

Jet record, 30 bits, six per lane, on lanes 28 and 29, followed by four
reserved bits. Jet ``6m + k`` is object k of lane ``28 + m``.

======== ===== ================================================
Field    Bits  Meaning
======== ===== ================================================
valid    1
et       7     transverse energy, 2 GeV per count
eta      11    signed
phi      11
======== ===== ================================================

Track order and sector lists
----------------------------

The sender sorts the event's tracks by φ, lowest first, and gives track
``i`` (its φ rank, 0 to 95) to lane ``i mod 24`` as object ``i div 24``.
Unused positions carry invalid records. Dealing round-robin spreads the four
tracks of one lane over the whole φ range, so an emptied lane loses no
contiguous φ interval.

Six consecutive ranks form a sector: sector ``a`` (0 to 15) holds tracks
``6a`` to ``6a + 5``. The board stores the tracks in six interleaved lists:
list ``j`` holds the tracks whose rank is ``j mod 6``, so one read address
returns a whole sector from the six lists at once. Each list is replicated
four times for read ports, each replica serving two matcher slots, and both
event parities share every replica at different addresses. A list word is 36
bits: valid, eta, phi, d0 and sigma, in that order. Because a DP16KD has two
ports of at most 18 bits, a replica is a pair of DP16KD in 1024 × 18 mode
holding the upper and lower half of every word, which makes 48 block RAMs.
Muons and jets are held in registers, because each matcher slot needs only
its own muon and all jets.

======================= ==============================================
Quantity                Definition
======================= ==============================================
list, address           list ``j = i mod 6``, address
                        ``{event parity, a}``
present(a)              sector ``a`` holds at least one valid track
b(a)                    φ of the valid track of sector ``a`` with the
                        lowest list index, 0 for an empty sector
G                       one more than the highest present sector, 0 if
                        no track is valid
======================= ==============================================

Tracks of an emptied lane are invalid and take no part in b(a), present(a)
or G. A sector with no valid track keeps its place in the scan.

Matching
--------

Matcher slot ``k`` handles muon ``k``. A slot whose muon is invalid produces
an invalid candidate. For a muon (η_μ, φ_μ) and an object (η, φ):

* ``deta = η_μ − η`` and ``dphi = (φ_μ − φ) mod 2048``, read as a signed
  11-bit number (−1024 to 1023), so that φ wraps across 0;
* each delta saturates to the range −255 to 255;
* ``dr2 = deta² + dphi²`` (0 to 130050).

Jet match. A valid jet is inside the cone when ``dr2 < JET_CONE²``. The
muon's jet is the one with the smallest ``(dr2, jet index)``. With no jet in
the cone the jet index is 15.

Track scan. The scan starts at the lower edge of the window, the angle
``φ_low = (φ_μ − TRACK_WINDOW) mod 2048``. The start sector ``g`` is the
present sector below G with the largest b(a) not above φ_low, that is the
largest such ``a``. If no present sector qualifies, φ_low lies below every
boundary and ``g`` is the highest present sector, so the ranges close
cyclically. An angle equal to b(a) belongs to sector ``a``. The slot then
scans:

* all sectors 0 to G − 1 once when G ≤ 8;
* otherwise the eight sectors ``(g + c) mod G`` for c = 0 to 7.

Every track with φ from b(g) upwards through the next 47 ranks is scanned,
so every track inside the window is compared whenever at most 42 valid
tracks lie within ``TRACK_WINDOW`` of the muon in φ, and every track of an
event with 48 tracks or fewer is compared. A track inside the window beyond
that is never compared. The model applies exactly this rule, so a difference
between them is a fault.

A valid scanned track is inside the window when ``dr2 < TRACK_WINDOW²``. The
matched track has the smallest ``(dr2, track index)``. With none the track
index is 127. ``n_window`` is the number of scanned tracks inside the window
(0 to 48). Because a saturated delta gives ``dr2 ≥ 65025`` and both registers
hold at most 255, the strict comparison never accepts a saturated pair.

Dense events. Because the scan reads at most 48 ranks, a track inside the
window can lie beyond its end, and then the match may miss a better track.
Each slot therefore sets a flag, ``scan_cut``, when its scan stops inside
the muon's φ window. The slot's last scanned track is the valid track that
the scan reads last. It is the valid track with the highest list index in
the last scanned sector ``(g + 7) mod G`` or, when that sector holds no
valid track, in the nearest sector before it in scan order that holds one.
``scan_cut`` is set when the muon is valid, G > 8 and the last scanned track
has ``|dphi| < TRACK_WINDOW``, with dphi wrapped and saturated as above and
TRACK_WINDOW the value that the event uses. A scan that covers every sector
(G ≤ 8) never sets it, and neither does a window of 0. η plays no part, so
the flag is set even when every track beyond the scan lies outside the
window in η. The flag changes neither the match, nor ``n_window``, nor any
feature.

An event is dense when ``scan_cut`` is set in at least one slot, and it
counts once however many slots set it. The DENSE_EVENTS register counts the
dense events, and the spy keeps the dense flag of every event with its
output record. The output frame does not carry the flag.

TRACK_WINDOW and JET_CONE are 8-bit registers. A write of a larger value
stores 255. A change takes effect at the next event boundary.

Kinematics
----------

pTrel is the muon momentum transverse to the jet axis in the form it takes
for a central muon, ``pt_μ × sin(ΔR)``. With a matched jet:

* ``index = dr2_jet >> 6`` (0 to 1015, because ``dr2_jet < 65025``);
* ``S[index] = min(511, round(512 × sin(θ)))`` with
  ``θ = (2π/2048) × sqrt(64 × index + 32)``, rounding halves up;
* ``ptrel = (pt_μ × S[index]) >> 9`` (0.5 GeV per count, 0 to 360).

Without a jet ``ptrel = 0``. The table is generated by ``model/tables.py`` and
read by the RTL from the generated file ``rtl/match/sine_table.hex``. It has
1024 entries, and entries 1016 to 1023, which no cone can reach, follow the
same formula.

The impact significance is counted in quarters of σ and saturates at 63.75σ.
With a matched track of impact parameter ``d0`` and code ``s``:

``ips = min(255, (4 × min(|d0|, 255)) div (s + 1))``.

Without a track ``ips = 0``. The RTL looks ``ips`` up in a 4096-entry table
addressed by ``{s, min(|d0|, 255)}``, generated by the same script into
``rtl/match/ips_table.hex``.

Scorer features
---------------

Every feature is an unsigned 8-bit number.

=== ===================== ==========================================================
#   Name                  Value
=== ===================== ==========================================================
0   muon pt               ``min(255, pt_μ >> 1)`` (1 GeV per count)
1   ptrel                 ``min(255, ptrel)``
2   ips                   ``ips``
3   jet distance          ``min(255, dr2_jet >> 8)``, 255 without a jet
4   track distance        ``min(255, dr2_track >> 4)``, 255 without a track
5   jet et                jet ``et``, 0 without a jet
6   window tracks         ``n_window``
7   muon abs eta          ``min(255, |η_μ| >> 2)``
8   quality               muon ``quality``, 0 to 15 (third release only)
=== ===================== ==========================================================

The number of features ``NF`` is 8 in the first two releases and 9 in the
third. The scorer takes the value of a feature index of ``NF`` or above as 0,
so a split on it never goes right. The index itself is stored and read back
as written, like every other table bit (Interface document, Forest tables).

``NF`` is the parameter ``NF`` of the top level ``slt_top``, set with the make
variable ``NF`` (8 by default, ``make synth NF=9``). This one parameter
reaches the kinematics, the scorer and BUILD bits 3:0, so BUILD always shows
the count that the scorer was built with, and the scorer stops elaboration
for any value other than 8 or 9. The third release is built with ``NF`` 9 at
both grades and must meet the clock targets of both ratios. The top-level
testbench passes its own parameter ``NF`` to ``slt_top``, 8 unless it is
built with ``TB_FLAGS=-GNF=9`` as ``make tb-nf9`` does, and a case file gives
the count that its vectors are written for with a ``features`` line, 8 by
default (Verification document, Nine-feature build).

The change from 8 to 9 features is confined to the scorer's feature select
and the forest files:

* Feature 8 is the ``quality`` field of the muon in the same slot, as the
  muon frame carries it, zero-extended to 8 bits. It reaches the scorer with
  the other features of its candidate, and the scorer keeps its pipeline
  depth, so the latency does not change.
* A split with index 8 goes right when ``quality > threshold``, compared with
  the whole 8-bit threshold. With a threshold of 15 or above it never goes
  right, and with threshold 14 only quality 15 does.
* The table keeps the threshold of a quality split as written, so a read
  returns the written word and an 8-bit threshold loads unchanged on either
  build. The scorer may compare only the four quality bits, provided that a
  threshold with any of bits 7:4 set never sends the split right. Clamping
  such a threshold to 15 meets this, and taking its bits 3:0 does not
  (quality 3 against threshold 0x20 must go left).
* With ``NF`` 8, index 8 takes the value 0 like every index of ``NF`` or
  above, so a quality split always goes left.
* Every eight-feature forest that loads (see Forest files) gives the same
  score for every candidate on both builds.
* The feature index stays a 4-bit field and the register map keeps its
  addresses.

Any comparison of the board with the model must run the model with the
board's ``NF``. The host tool's spy comparison reads BUILD bits 3:0 and runs
the model with that ``NF`` and with the tables of the bank that was active
for the spied events. The model in ``model/`` takes ``NF`` as a parameter.

The nine-feature scorer may be at most 1.10 times the size of the
eight-feature scorer. Both are the same RTL in the whole design's synthesis
with the release flags, once with ``NF`` 8 and once with ``NF`` 9, so the
baseline is the scorer that the eight-feature build ships. Size is counted in
LUT4 positions, that is every LUT4 cell, two per CCU2C and six per
TRELLIS_DPR16X4 (the three slices of a 16 × 4 dual-port RAM). The scorer's
count at ``NF`` 9 is its count at ``NF`` 8 plus the growth of the whole
design, so cells that the ninth feature adds outside the scorer, such as the
registers that carry the quality code to it, count as scorer growth. The
flip-flops are counted in the same way and held to the same ratio. The
out-of-context synthesis of the scorer alone is reported beside these
figures, and the ``NF`` 8 count is kept with each release so that growth of
the eight-feature build also shows.

Forest
------

The forest holds 32 trees of depth 4. Node ``n`` of a tree is numbered from 1
at the root, with children ``2n`` (left) and ``2n + 1`` (right). Nodes 1 to 15
are splits, each with a 4-bit feature index and an 8-bit threshold. A
candidate goes right when ``feature[index] > threshold`` and left otherwise.
After four splits it reaches node 16 to 31, whose leaf value is a signed
12-bit number. The score is the sum of the 32 leaf values saturated to the
signed 10-bit range, −512 to 511. A tree trained shallower is padded: a split
with threshold 255 always goes left, and the leaves below it repeat the leaf
value.

Every split and leaf exists in two banks. The host loads the inactive bank and
then selects it. The active bank number lives in the management domain, so no
processing reset and no loss of the crossing clock changes it. The processing
domain applies a new selection at the next event boundary, and the write to
FOREST_SELECT is acknowledged only after that. A write to a table entry of the
active bank, or of the bank being selected, is answered with an error and
changes nothing. Because a request is acknowledged before the next one starts,
a write that follows a select always sees the new active bank.

Forest files
------------

A forest file is a JSON object that the trainer writes and the host tool and
the vector writer load. Its tables go to the board through the register map
unchanged, one word per split or leaf.

============ ================================================================
Key          Value
============ ================================================================
``trees``    a list of exactly 32 objects, each with ``feature`` and
             ``threshold``, lists of 15 integers for splits 1 to 15, and
             ``leaf``, a list of 16 integers for leaves 16 to 31
``features`` 8 or 9, the number of features that the forest was trained on.
             A file without the key is an eight-feature forest
other keys   a description of the training (``name``, ``scale``, ``depth``,
             ``seed``), ignored on loading
============ ================================================================

A file is refused on loading when:

* ``trees`` does not hold 32 trees, or a tree lacks a ``feature`` or
  ``threshold`` list of 15 integers or a ``leaf`` list of 16 integers;
* a feature index is outside 0 to 15, a threshold outside 0 to 255 or a leaf
  outside the signed 12-bit range;
* ``features`` is neither 8 nor 9;
* ``features`` is 8 and a split has index 8 with a threshold below 15.

A refused file writes no table word. The tables have no reset value and are
not cleared before a load, so a partial load would leave words of the
earlier forest in place.

The last rule is as narrow as the hazard. Index 8 of an eight-feature
forest takes the value 0 on an eight-feature scorer and the quality code on a
nine-feature one, and the two agree only when the threshold is 15 or above.
Indices 9 to 15 take the value 0 on both builds, so they load in a file of
either count, as they did before the quality code was added. A split with
index 8 and threshold 255, for example, loads in an eight-feature file and
never goes right. The loader does not try to recognise a padded split. The
trainer writes every split with an index below the file's ``features``
count and pads with index 0 and threshold 255, and ``model/forest.py``
refuses to save a split whose index is that count or above. A file from
elsewhere is held only to the rules above.

The tables on the board hold no feature count. A forest of ``features`` F
loads only into a scorer whose ``NF`` is F or more. The host tool reads BUILD
and refuses a nine-feature forest on an eight-feature build before it writes
any table word. The vector writer applies the same rule with the ``NF`` of
the case, so it refuses a nine-feature forest for a case of eight features.

Ranking and output frame
------------------------

The eight candidates are sorted by the key (valid, highest first; jet index,
lowest first, so candidates without a jet come last among the valid ones;
score, highest first; muon slot, lowest first). The slot makes every key
distinct, so the order is fully defined. Rank ``r`` goes to output lane
``r div 2`` as object ``r mod 2``.

Candidate record, 92 bits:

========== ===== =========================================
Field      Bits  Meaning
========== ===== =========================================
valid      1
slot       3     muon slot
jet        4     jet index, 15 for none
score      10    signed
pt         9     muon pt
eta        11    muon eta
phi        11    muon phi
quality    4     muon quality
charge     1     muon charge
ptrel      9     0.5 GeV per count
ips        8     quarters of σ
track      7     matched track rank, 127 for none
n_window   6
reserved   8
========== ===== =========================================

An invalid candidate is sent as 92 zero bits. The output frame has the sync
pattern, the event's tag and a valid CRC. While the processing domain is in
reset, and until the processing timeline first locks, every output frame
carries an all-zero payload and a tag one above the previous frame's.

Lane flags and emptying
-----------------------

For every event and input lane the board decides four flags.

============ ========================================================================
Flag         Set when
============ ========================================================================
unaligned    the lane has not completed 16 clean frames at its current sampling point
late         no frame with the expected tag had arrived at the read position, so a
             frame with another tag sets late as well as tag
tag          the frame's tag differs from the expected tag
crc          the frame's CRC does not match
============ ========================================================================

A lane with any flag is emptied for that event: every valid bit of its objects
is cleared before the matcher sees them. The expected tag is the reference
lane's tag when the processing timeline locks and then counts one per event.
A frame whose sync pattern is missing but whose CRC matches counts as a CRC
error. A frame that arrives after the read position of its own event is
never read, and its lane is emptied in that event.

A receiver rescans on its own whenever it loses frame lock, which happens
after four consecutive frames without a sync pattern at the frame boundary or
with a failed CRC. It declares the lane aligned after 16 consecutive clean
frames at the chosen sampling point. During a scan each tap is judged on the
frames after the one following the delay move that the receiver takes at a
frame boundary it holds, and any bad frame at a held boundary fails the tap.
A tap passes after four such frames. The sampling point is the middle of the
widest passing window, the lower window winning a tie. A passing tap at which
the frame has moved by a bit against the passing tap before it starts a new
window, because a lane edge lies between the two. An edge without jitter need
not fail any tap, and a window across it could place the sampling point on
the edge. A receiver also rescans when no lock follows within eight frame
periods at the chosen tap, when no tap passes, and when any tap of the pass
saw no bit change at all, because a lane that was absent for part of the
pass would otherwise be sampled near an edge.

The receiver must find the frame boundary again at tap 0 and after each lane
edge that the sampling point passes, because the edge moves the frame by one
bit against the word clock. It takes the first sync pattern it sees, at any
of the four bit offsets, as the candidate boundary. The candidate is held
once a frame at it has a good CRC, or once a frame with a failed CRC is
followed one frame later by the sync pattern and a tag one above its own. The
tag is needed because the last two sync bits and a tag from 0xC8 to 0xCB
repeat the sync pattern six bits late. Otherwise the search starts again
after that header. A held boundary is kept from tap to tap until a bad frame
is followed by a header that does not fit it. A bad frame fails the tap at
once when the tap has already taken a good frame, and otherwise only when the
next header fits. The search fails a tap only through the time-out, so a
false sync pattern in the payload costs a frame and not the tap.

After each delay move the receiver counts the ends of its free-running
216-bit period, and a tap that has not passed by the 16th fails, so a tap
lasts at most 16 frame periods. A clean tap needs at most six of them: the
frame in progress at the move, the frame in which the boundary is found
again, and four judged frames. Each false sync pattern found ahead of the
true one adds about one period, so the time-out leaves room for at least
nine. On a lane whose frames all fail the CRC a tap with a held boundary
fails within three frames, and a tap that sees no sync pattern fails at the
time-out.

Every step of a rescan ends at the latest at a time-out that counts the
free-running frame period, so the time a receiver takes to realign does not
depend on the payload. On a lane that stays clean from the start of the scan
the receiver declares the lane aligned within the realignment time of 2,084
frame periods (937.8 µs). This covers a receiver reset while the sender runs,
timed from the release of the reset, and a loss of frame lock on a lane that
is clean again, timed from the loss.

================================================== ============= ========
Step                                               Frame periods µs
================================================== ============= ========
Scan pass, 128 taps of at most 16 periods          2,048         921.6
Delay moves, 127 steps in the pass and at most     12            5.4
127 from tap 0 to the centre (637 sclk cycles)
Boundary held at the chosen tap                    8             3.6
Clean frames before the lane is declared aligned   16            7.2
Realignment time                                   2,084         937.8
================================================== ============= ========

After a drop, or when its sender restarts, a lane that returns in the
middle of a pass may first wait for the rest of that pass, at most 2,056
frame periods (925.2 µs) with its delay moves, because the pass is then
spoiled. With a scan of fewer taps or judged frames, as the build parameters
SCAN_TAPS and SCAN_FRAMES allow for simulation, the tap time-out is
SCAN_FRAMES + 12 periods and the first line becomes SCAN_TAPS ×
(SCAN_FRAMES + 12) periods. The other lines stay as they are, because the
delay line is walked just as far.

With every frame it publishes, a receiver gives two numbers that time the
frame to the UI.

============ ===== =============================================================
Output       Bits  Value
============ ===== =============================================================
frame_offset 2     bits between the frame's last bit and the end of the
                   deserializer word that holds it
delay_bits   2     UI by which the chosen sampling point delays the frame
                   against the first passing scan point of the same pass, 0 to 3
============ ===== =============================================================

The receiver takes the frame's bit position within a free-running 216-bit
period at the first passing scan point and again at the chosen one, and
reports the difference as delay_bits, or 0 if it is 4 or more. Each lane edge
that the sampling point passes on its way along the delay line adds one. The
frame-done toggle then follows the frame's last bit at the pin by
11 + frame_offset + delay_bits UI, counted as if the lane were sampled at the
first passing scan point, whatever the tap of the chosen one. Without
delay_bits a sampling point past the first lane edge of the delay line would
send the output one UI late.

Event timeline and latency
--------------------------

Each clock domain counts its own cycles per event. The processing timeline
takes its phase from the reference lane, the aligned lane whose frame of the
event arrives first, counted in clk_proc cycles, with the lowest lane winning
a tie. A lane's frame arrives with its frame-done toggle, which follows the
frame's last bit at the pin by 11 + frame_offset + delay_bits UI. The first
synchronizer stage takes the toggle at the next clk_proc edge. The read
position R, where the assembler starts to read the elastic buffers, comes
three cycles after the timeline sees the reference lane's arrival. R reads
every lane whose toggle the first stage takes at the same edge as the
reference lane's or at one of the next two edges.

The skew of a lane is the time from the reference lane's arrival to its own.
It is judged in whole clk_proc cycles, and where the reference lane's toggle
falls within a cycle depends on the ratio and on the phase in which the core
PLL locks. The core PLL locks on one of PROC_RATIO_DEN clk_bx edges (two at
5/2, three at 7/3), and the edge can change at every restart. The accepted
skew is therefore given as a window that holds at both ratios and every lock
phase:

- a lane arriving up to 8 UI (two words, 16.7 ns, the accepted lane skew,
  *external*) after the reference lane is read in every event;
- a lane arriving 18 UI (37.5 ns) or more after the reference lane is
  flagged late and emptied in every event;
- between the two the verdict depends on the ratio, the lock phase and the
  crossing, and it can change from one restart to the next.

The window follows from the clk_proc period T, the 1.1 ns that the timeline
allows the first stage to settle, and the 2.2 ns skew limit of the
frame-done toggle routes (Clock crossings document). The reference lane's
toggle is taken 0 to T + 1.1 ns after it arrives, so a lane is always read
when its skew is at most 2T − 3.3 ns and always flagged late when its skew
exceeds 3T + 3.3 ns.

===== ======== ====================== ===========================
Ratio T (ns)   Always read up to      Always flagged late beyond
===== ======== ====================== ===========================
5/2   10.00    16.7 ns (8.02 UI)      33.3 ns (15.98 UI)
7/3   10.71    18.1 ns (8.70 UI)      35.4 ns (17.01 UI)
===== ======== ====================== ===========================

The 5/2 ratio sets the read edge of the window and the 7/3 ratio its late
edge, which is why a lane four words behind can still be read at 7/3.
Toggles of one side change on the same word clock, so a lane on the
reference lane's side arrives a whole number of words after it. It is read
at 8 UI, can go either way at 12 UI, is flagged late at 16 UI at 5/2 but can
be read there at 7/3, and is flagged late from 20 UI at both ratios. A lane
of the other side can arrive at any fraction of a word.

At the pins the skew differs from the arrival skew by the difference of
frame_offset + delay_bits between the lane and the reference lane, which is
at most 6 UI either way. For a lane on the reference lane's side whose
delay_bits equal the reference lane's, a last bit up to 8 UI after the
reference lane's at the pin is always read and one 20 UI or more after it
is always flagged late. In general a lane whose last bit leaves the pin up to
two words after the reference lane's can arrive up to 14 UI after it, where
its verdict depends on the lock phase, so the external two-word figure is
met at the pins only by lanes whose frame_offset + delay_bits is no larger
than the reference lane's.

The timeline's own position counter holds the phase. After a processing
reset alone, a re-measured phase within two words of the stored one is taken
as the stored one. Every restart of the clock-loss sequence drops the stored
phase, because the core PLL comes back at an unrelated phase, and the
timeline then takes the re-measured phase as it is.

Lanes align one at a time after a restart, so the first lane to align need
not be the earliest. The timeline therefore compares, in every event, the
arrival of the reference lane with that of the other aligned lanes carrying
the event's tag. When in eight consecutive events some lane arrives at least
one cycle before the reference lane, the timeline gives up the reference after
R of the eighth event and locks onto the lane that arrives first in the next
event. An event in which the reference lane brings no frame with the event's
tag ends the count, and a lane arriving in the same cycle as the reference
never counts. Such a relock is not a phase loss. It skips two events, and
output frames carry empty payloads until the output timeline has its new
launch, where one frame can be cut short.

A processing reset, and so every restart, clears the timeline's tag register
to 0. The timeline learns the lanes' tag from its first aligned arrival by
comparing it with 32 consecutive tags in each event, from the register's
value on, and the register moves on by 32 in each event while the lanes' tag
moves on by one. If the first aligned arrival carries tag X, the sweep finds
it in its k-th event, k = (X div 32) + 1, and the timeline locks on the
arrival k events after the first one. The lock time is therefore at most
eight events (3.6 µs) after the first aligned arrival and nine events
(4.05 µs) after the first lane is declared aligned, because the lane's next
frame arrives within an event. The same holds at both ratios, and the
clock-loss budget allows 0.1 ms for it.

If clk_proc stops for whole events, the lanes still arrive on the stored
phase but carry a later tag than the timeline expects, so every lane is
flagged with a tag error and emptied. The timeline recovers from this by
itself. Once locked, it counts the events in which lanes are aligned but none
arrives near the stored phase (within two clk_proc cycles of it) with the
event's tag. Any other event clears the count. At a counted event in which
some aligned lane did arrive near the phase, and which follows at least seven
counted events in a row, the timeline unlocks after R. It then learns the
lanes' tag with the sweep described above, starting from the tag register's
value (the tag of the last lock), and locks again within nine events with the
stored phase, so the output timeline keeps its launch. No phase loss is
reported. A single lane with a wrong tag never starts the count, because the
other lanes still bring the event's tag. A phase loss, which starts the
clock-loss sequence, needs eight events in a row in which no aligned lane
arrives near the phase at all (see Clock loss).

Positions below are clk_proc cycles after R. Each unit has the fixed latency
shown, and the top level checks at elaboration that the chain fits.

============================================= ========== ================
Stage                                         Cycles     Position at end
============================================= ========== ================
Elastic read, unpack, list writes             8          8
Sector choice, track scan, compare, best      16         24
Impact significance table                     2          26
Scorer, candidates on 8 consecutive cycles    7 + 9      42
Ranking into the output buffer                3          45
============================================= ========== ================

A register added inside a unit is paid for inside the same unit, because the
93.3 MHz column below has 0.3 ns to spare, less than a cycle. The matcher
registers the squares once more in the fabric, so that the route from the
multipliers has a cycle of its own, and wins it back at the end of the scan:
its final reduction is no longer registered, and the kinematics unit takes
the track result straight into the address register of the impact
significance table, which until then only repeated the matcher's result
register. The scorer registers the entering candidate beside its select and
adds the 32 leaves in three stages instead of four. The ranker copies the
scores beside its compares before ranking them, and wins the cycle back at
the output buffer: its payload registers are the output buffer, and the
output handshake toggles at the edge that loads them, where the output
framer once copied them a cycle later.

The link receivers' stages on sclk are outside this chain. Each receiver
registers its scan verdict at the frame's last word, a cycle before the
frame verdict, which leaves the frame path and the 6 sclk of the latency
table below unchanged.

The latency is counted in ns from the last bit of the reference lane at the
input pins to the first bit of the output frame at the output pins.

=================================================================== ========= ==============
Step                                                                100 MHz   93.3 MHz
=================================================================== ========= ==============
Deserializer, capture, alignment, CRC, elastic write (6 sclk)       50.0      50.0
Accepted skew after the reference lane (2 words)                    16.7      16.7
Arrival crossing and read margin (3 clk_proc)                       30.0      32.1
Processing chain (45 clk_proc)                                      450.0     482.1
Output buffer crossing and margin (3 sclk)                          25.0      25.0
Output serializer and ODDRX2F to the pin (3 sclk)                   25.0      25.0
Header lead, the first candidate bit leaves 4 words after the frame −33.3     −33.3
Sum                                                                 563.4     597.6
Launch, 287 UI (one UI inside 72 words)                             597.9     597.9
Spare                                                               34.5      0.3
=================================================================== ========= ==============

The output timeline on sclk_right launches every frame 287 UI after the
frame end of the earliest lane, one UI inside the 72 words, whatever the
processing ratio, so the latency is the same on both grades. The UI given up
is the margin for the phase of the left lane PLL (see Left lane PLL phase),
and it leaves 0.3 ns of the budget above at 93.3 MHz, where 2.4 ns were left
with the launch at 72 words. The top level checks at elaboration that the
chain fits the earlier launch. The latency runs from the end of the earliest
lane's last input bit to the start of the first output bit. The output
timeline takes its first launch from the processing timeline's reference
lane, which is ordered only to the clk_proc cycle. It then probes every lane
in turn, one frame each, and moves the launch earlier whenever a lane would
launch 1 to 12 UI earlier, so that it follows the earliest lane to the bit
within a round of 30 probes (about 16 µs). It never moves the launch later,
because a lane that arrives later is never the earliest. A move cuts the
frame in flight short, as a relock does, and in steady running no lane is
earlier than the launch, so the launch does not move. The launch is
measured again after every output-path reset and whenever the processing
timeline takes a new phase. Because the earliest lane is seen in the same
clk_proc cycle as the reference lane or in none before it, the table above
holds from the earliest lane as well.

The launch of a lane is computed to the UI from the receiver's numbers and
the side of the lane, and set by the word position at the lock edge and a
shift of 0 to 3 UI in the serializers.

=================================================================== ================
Step                                                                UI
=================================================================== ================
Last bit at the pin to the frame-done toggle                        11 + frame_offset
                                                                    + delay_bits
Toggle into sclk_right, right lane                                  4
Toggle into sclk_right, left lane                                   12 − d
Synchronizer, lane select and lock edge                             16
Timeline position to the first bit at the pin                       12
Word position and shift, the rest of 287                            244 − offset − bits
                                                                    − side
=================================================================== ================

Here side is 0 for a right lane and 8 − d for a left one, where d is the
delay of sclk_left behind sclk_right modulo a word, rounded to the UI and
taken as 4 when it rounds to 0. It is measured from the
divide-by-two beats of both sides, and of sclk_right's beat half a word
later, sampled on clk_eth, which is not locked to clk_bx: over 512 samples
the fraction in which two beats differ is their distance over a word, and the
two fractions place sclk_left on the circle of a word. After an output-path
reset the output timeline waits for the second result, because the first may
hold samples from before the side clocks restarted, and then follows every
new one. Left frame ends are retimed on sclk_left
and then captured on the falling sclk_right edge when d is 3 or 4 and on the
rising edge when d is 1 or 2, at least two UI after sclk_left in either
case. The capture edge follows every new d, like the launch of a left lane,
because the phase steering of the left lane PLL can move sclk_left after the
output timeline has locked on a right lane. A lock or a probe during which d
changes starts again, so that no left toggle is taken on the edge of one d
and timed with the other.

The output leaves on the UI grid of eclk_right, so the first output bit
leaves 286 to 287 UI (595.8 to 597.9 ns) after the last bit of a right
earliest lane. The fraction is the phase of that lane against eclk_right,
which the board fixes, so the launch is the same to the UI after every
restart, against the earliest lane and against clk_bx. The exception is a
lane whose edges meet the edge clock of its side at tap 0. Its launch is
counted from the first passing scan point (see Lane flags and emptying),
and whether tap 0 passes, and with which bit, can then change from one scan
to the next, so the launch from that lane can take either end of the range
and differ by one UI between restarts. Lanes other than the
earliest may arrive up to two words later, so the latency from the latest
lane is 278 to 287 UI (579.2 to 597.9 ns).

A left lane is timed exactly as a right one while the two lane PLLs differ by
a whole number of UI. If they differ by a further fraction f of a UI, with f
between −0.5 and 0.5 after the rounding of d and positive when sclk_left is
late, the launch from a left earliest lane moves by f and the latency from it
is 286 − f to 287 − f UI. Near half a UI the rounding of d could differ from
one restart to the next and move the latency by one UI, so the left lane PLL
is steered after every lock until f is small (see Left lane PLL phase). A
left lane whose edges lie f after the UI grid of eclk_right meets eclk_left
at tap 0, which is the exception above, whatever f is.

Left lane PLL phase
-------------------

After every lock the management sequence steers the phase of eclk_left onto
the UI grid of eclk_right before it releases the receivers (see Clock
loss). The left lane PLL drives eclk_left from CLKOS and steps its phase
through the dynamic phase ports of the EHXPLLL. The feedback stays on CLKOP,
which is never stepped, because the loop pulls a step of its feedback output
back. The PLL is built with ``DPHASE_SOURCE "ENABLED"``, and CLKOS has the
divider and static phase of CLKOP (CLKOS_DIV 2, CLKOS_CPHASE 1,
CLKOS_FPHASE 0).

=============== ===============================================================
Port            Use
=============== ===============================================================
PHASESEL1:0     tied to 00, which selects CLKOS (01 CLKOS2, 10 CLKOS3, 11 CLKOP)
PHASEDIR        1 advances the selected output, 0 delays it; it must be stable
                5 ns before the step is applied
PHASESTEP       high for at least 5 ns, and the falling edge applies one step
                of an eighth of a VCO period, 0.125 UI at the VCO's 480 MHz
PHASELOADREG    tied low; a falling edge after 10 ns high reloads the static
                phase
=============== ===============================================================

The port behaviour is taken from the ECP5 and ECP5-5G sysCLOCK PLL/DLL
Design and Usage Guide, in its description of the dynamic phase adjustment
ports, as Project Trellis restates it in the port comments of its ``ecppll``
tool. The figures have not been checked against a board.

The steering runs on clk_mgmt and drives PHASEDIR from a flip-flop one
cycle before a one-cycle (40 ns) PHASESTEP pulse, so both minimum times are
met many times over. It judges each result of the side phase detector, which
arrives every 512 clk_eth samples (4.1 µs). The detector gives the delay of
sclk_left behind sclk_right in samples, 128 to a UI. sclk_left is aligned
when that delay lies within 16 samples (an eighth of a UI, one step) of a
whole UI, and late when it lies less than half a UI beyond one. The first
result after the start or after a step may hold samples from before it, so
only the second is judged. If it is aligned the search ends. Otherwise the
steering takes one step, an advance when sclk_left is late and a delay when
it is early.

The tolerance follows from the detector's own error. clk_eth at 125 MHz and
the 60 MHz beats are nearly commensurate (125 to 60 is 25 to 12), so the
samples fall on 25 phases of the beat, and the two intervals that a count
covers interleave them to phases 0.16 UI apart. A count can be off by less
than one such phase, so a reading errs by less than 0.16 UI. A search that
stops within an eighth of a UI leaves sclk_left within 0.125 + 0.16 =
0.285 UI of the grid, and a later reading of that phase lies within 0.445 UI,
so the rounding of d at half a UI never changes once the search has ended.
A tolerance of 3/16 UI would allow a later reading of 0.51 UI. The window of
±1/8 UI holds two steps, so one step of the search is always within 1/16 UI
of the grid and reads as aligned unless the detector errs by more than
1/16 UI against it. The sample phases slide with the frequency difference
between clk_eth and clk_bx, so such a reading is not repeated forever, and
the bounds below end a search that keeps missing.

============================================= =============================
Bound                                         Value
============================================= =============================
Steps                                         16 (2 UI)
Judged result after the start or a step       at most 2 × 4.1 µs + 3
                                              clk_mgmt cycles, 8.3 µs
Search of 16 steps and 17 judged results      at most 144 µs
Time from the start of the search             6,250 clk_mgmt cycles (250 µs)
============================================= =============================

Any phase lies within half a UI (four steps) of the grid, so 16 steps allow
for twelve steps lost to readings near the edge of the window. The time bound
covers the longest search with 106 µs to spare, and it also ends a search
that receives no result at all, as when clk_eth is absent. A search that ends
at either bound releases the receivers all the same and sets the
``left PLL unsteered`` bit of STATUS (Interface document), which the next
search that aligns clears.

The residue at the pins adds the difference between the detector's two
sample routes, which the detector reads as part of the phase. The crossing
list bounds the spread of the routed delays from the beat copies, their
launch clocks included, to their clk_eth stages at 0.5 ns (Clock crossings
and hold, side_beats_sampled), and the routed designs show 0.150 to
0.178 ns.

======================================================= ==========
Residue                                                 UI
======================================================= ==========
Search tolerance                                        0.125
Detector error                                          0.16
Route difference of the two sample paths, 0.5 ns        0.24
Worst f at the pins after a search that aligns          0.525
Latency from a left earliest lane, 287 + 0.525          287.525
Margin against 600 ns (288 UI)                          0.475
======================================================= ==========

The latency from a left earliest lane is therefore at most 599.0 ns, and its
fraction can differ from one restart to the next by the residue, never by a
whole UI. After a search that ends at a bound the rounding keeps the
measured f within half a UI, so f at the pins stays within 0.5 + 0.16 +
0.24 = 0.90 UI and the latency at most 287.9 UI (599.8 ns), still within
600 ns. Near half a UI, though, the rounding of d can change from one result
to the next, and a probe of a left lane can then move the launch one UI
earlier, so the latency can differ by one UI between restarts. The
clock path from each lane PLL through its ECLKSYNCB and CLKDIVF to the
global network is the same chain of cells at mirrored sites on the two
sides, and its difference is not in this budget. In simulation the route
difference is zero, and the testbench allows 0.29 UI of residue.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously to its clock. No port accepts a transfer while the logic behind
it is in reset: a register bus request to a domain in reset is answered with
an error.

================= ============================================================================
Domain reset      Effect
================= ============================================================================
Left or right     the side's receivers lose alignment and rescan, their lanes are flagged
receivers         unaligned and emptied until the receivers realign within the realignment
                  time, events keep leaving on time
Processing        timeline unlocks, output frames carry empty payloads until it relocks, the
                  forest tables and the active bank keep their contents, registers keep theirs
Output path       only at power-up and after clock loss: framer, ODDRX2F cells, forwarded
                  clock and output timeline restart and take their stored phase again
Control           the register bus aborts the request in flight, processing runs on
Management        power-up only, the active forest bank returns to 0
================= ============================================================================

The output path leaves reset with its edge clock stopped. The edge clock is
held through ECLKSYNCB while the CLKDIVF and ODDRX2F resets are released and
then restarted, so that all five ODDRX2F cells begin their transfer phase on
the same edge. A routed reset that reached the cells on different edges would
skew the lanes by 2 UI.

Clock loss
----------

The management domain sees clk_bx stop through a toggle synchronizer (no
toggle in 1 µs). It holds the lane and core PLLs in reset until clk_bx has
been present for 100 µs, releases them and waits for lock. It then restarts
both word clocks under stopped edge clocks, which also aligns the output
words, releases the processing domain, steers the phase of the left lane PLL
and releases the receivers of both sides. The receivers scan in parallel and
rescan whenever they lose frame lock. The same sequence
starts when any PLL loses lock, and when for eight consecutive events every
aligned lane arrives more than two words away from the stored phase, which
covers a dropout too short for the toggle monitor.

Each step after the lock lasts 16 clk_mgmt cycles (640 ns), except the
steering, which ends when the search ends.

=================== ==================================================== ==============
Step                Action                                               Time
=================== ==================================================== ==============
STOP_CLOCKS         ECLKSYNCB STOP set on both sides                     640 ns
START_CLOCKS        output-path reset and both CLKDIVF released          640 ns
                    while the edge clocks are stopped
RUN_CLOCKS          STOP cleared, sclk_left, sclk_right and the output   640 ns
                    path start
START_PROCESSING    processing domain released                           640 ns
STEER_LEFT          left lane PLL steered onto the right UI grid         at most 250 µs
RUNNING             left and right receivers released
=================== ==================================================== ==============

The output words are therefore aligned, by the restart of the right CLKDIVF
under its stopped edge clock, before any right receiver counts on
sclk_right, so no right lane loses word lock to it. The right receivers wait
for the steering as well, so that both sides start together. The side phase
detector runs on clk_eth, so the search starts only once the PHY reset and
its settling time have passed (11 ms from power-up). After a clock loss the
PHY runs throughout and the search starts at once, and at power-up the
receivers wait for the PHY. The receivers start at most 252.6 µs after the
lock, and at most 10.9 µs after it when the first judged result is aligned.

================================================ ==========
Step                                             ms
================================================ ==========
Clock presence                                   0.1
Senders restart after the clock returns          15 (*assumed*)
Sequence after the lock, steering included       0.26
Two scan passes, one spoiled by a restart        2.0
Timeline lock                                    0.1
Sum, against the 20 ms of the requirement        17.46
================================================ ==========

A pass spoiled by the senders' return takes at most 925.2 µs, when every tap
runs to its time-out as on a lane without sync patterns, and the realignment
time that follows is 937.8 µs (see Lane flags and emptying), 1.86 ms in all
against the 2.0 ms of the table. The timeline lock takes at most nine
events (4.05 µs) after the first lane is aligned, as the section on the event
timeline derives. The sequence after the lock is counted in full although
it normally runs while the senders are still silent.

The processing domain is held in reset from the moment the restart begins
until the PLLs have locked again. A FOREST_SELECT write that reaches the
board in that time is answered with bus_error, and the active bank stays as
it was.

Spy buffers
-----------

The spy buffers hold the last 48 events: the raw frames of all 30 input lanes
(header and CRC included, before any emptying), the four output frames, and
for every event the assembler's 30-bit emptied mask and the event's dense
flag (see Matching). The host model applies that mask, because neither a
late frame nor a lane still qualifying after relock can be recognised from
frame contents. On a host command or a selected lane error in event N, the
input spy completes event N and the output spy stops once event N's output
frames are written, so both hold the same 48 events ending at N. Input frames take 30 × 216 × 48 = 311,040 bits (17 block
RAMs), output frames 41,472 bits (3), the masks 1,440 bits and the dense
flags 48 bits.

The host tool compares spied output frames with the model run on the spied
input frames and masks, and counts mismatches per output bit position, so a
stuck or late bit shows at once. It counts the events whose spied dense flag
differs from the model's in the same way.

Control protocol
----------------

The board is controlled over UDP on IPv4 through the RGMII PHY. It answers
ARP requests for its address and ICMP echo requests, and it takes register
requests on UDP port 50200. A request holds absolute-address reads and writes
only, so a repeated request has the same effect as one. The Interface
document gives the frames, the drop rules and the registers. Raw Ethernet
frames, which earlier builds used, are no longer answered.

Tag efficiency
--------------

The working point is a mistag rate of 1% (the fraction of muons in light jets
that pass the score cut), measured on the project's generated events. The tag
efficiency is the fraction of muons from b decays that pass the same cut. The
quantized forest may lose at most 0.02 in tag efficiency against the
floating-point forest at the same mistag rate. The nine-feature forest is
held to the same bound, and its efficiency is reported beside that of the
eight-feature forest trained on the same muons, at the same mistag rate,
floating-point and quantized. ``runs/forest/`` holds the figures and the
command that produced them.
