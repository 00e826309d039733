=========================
bfc receive beam combiner
=========================

The bfc block combines the eight antenna streams of an 8T8R radio unit into
receive beams. Each beam is requantized to 16 bits, brought to the sample rate
of its numerology, stripped of its cyclic prefixes and stored one symbol at a
time for the FFT. One instance serves one 100 MHz carrier. The block is
hardened flat on ASAP7 as a single level named ``bfc``, with its core clock
``clk`` at 1.0 GHz and a configuration ring on its own clock ``ring_clk``.

Antenna vectors enter at the west edge. Every lane takes the same antenna in
the same cycle, so only one 32-bit sample is carried across the die rather than
the 256-bit vector. Each lane holds a complex MAC, a requantizer, a resampler,
symbol timing, word assembly and a pair of SRAMs. The FFT reads finished symbols
at the east edge, and the register ring runs along the north edge.

What is seen at the ports and registers is given in the interface description
(bfc interface). This document gives the structure, the arithmetic and the
derived sizes and margins of the released design, release 1.4. Its status
read (the unit ``bfc_symbol_status`` and the read path's status select) came
with release 1.2 as an ECO on release 1.1's routed layout, and is part of
``rtl/`` from release 1.3, whose layout is built whole with spare cells (see
Floorplan, Spare cells, and RTL freeze). Release 1.3.1 added the half subframe
bit of the status word as a metal-only ECO on release 1.3's layout, made with
those spares (see Metal-only ECO). Release 1.4 folds that bit into ``rtl/`` and
builds a new base layout, with the scan chains in the clock trees' order and a
tenth of release 1.3.1's hold buffers (see Scan and Hold repair).

Parameters and clocks
=====================

============= ================================ =====================
item          value                            note
============= ================================ =====================
``NUM_LANES`` 2 to 4, default 3                floorplans drawn for 3 and 4
``clk``       1.0 ns                           core
``ring_clk``  10 ns, asynchronous to ``clk``   ring node
``func``      both clocks at the periods above functional mode
``shift``     both clocks at 10 ns             scan shift mode
============= ================================ =====================

Synthesis of 2, 3 and 4 lanes gives 31,878, 47,633 and 61,490 cells (``make
counts`` at commit 7996f44, record runs/synth_lanes.rst). Only 3 lanes come
near the planned 47,000 cells, so the floorplan and outline are drawn for 3
lanes. Another lane count needs a new floorplan and a new review.

Four-lane derivative
--------------------

The four-lane derivative is its own level, ``bfc4``, for a radio unit that
forms four beams. Its top module ``bfc4`` only sets ``NUM_LANES`` = 4 on
``bfc``, and has its own design description, floorplan, outline and sign-off
configuration. Clocks, modes, resets, port prefixes and pin edges are those of
``bfc``, and the three-lane build is unchanged by it. Three things follow the
lane count inside ``bfc``:

================================ ================================ ================================
item                             2 or 3 lanes                     4 lanes
================================ ================================ ================================
``fft_rd_lane``                  2 bits                           3 bits
status code (see Read path)      3                                4
scan chains (see Scan)           10 core chains and the ring      12 core chains and the ring
                                 chain                            chain
================================ ================================ ================================

Everything else, the status word and its rules among them, is that of two and
three lanes. The read latency is 5 cycles in both levels, for data and status
words (see Sizes and margins, Latencies). The floorplan of ``bfc4`` is its own
(see Floorplan, Four-lane floorplan).

Units
=====

================== ===================== ============ =============================================
unit               module                clock        function
================== ===================== ============ =============================================
input              ``bfc_input``         ``clk``      vector capture, acceptance, strobe, sequencer
reset              ``bfc_reset``         ``clk``      pin register and region copies of ``rst_n``
lane               ``bfc_lane``          ``clk``      one beam, from lane copy to SRAM pair
MAC                ``bfc_mac``           ``clk``      complex multiply and accumulate
requantizer        ``bfc_requant``       ``clk``      reciprocal scale, round, saturate
resampler          ``bfc_resampler``     ``clk``      NCO, half-band decimator, bypass
symbol timing      ``bfc_symbol_timing`` ``clk``      prefix removal, symbol and slot counting
word assembly      ``bfc_word_assembly`` ``clk``      eight samples to one 256-bit word
SRAM               ``bfc_sram``          ``clk``      ``fakeram7_256x256`` and its clock gate
read path          ``bfc_read_path``     ``clk``      FFT read requests and responses
symbol status      ``bfc_symbol_status`` ``clk``      one lane's status word for the FFT
control            ``bfc_control``       both         ring node, register block, lane sets
ring node          ``bfc_ring_node``     ``ring_clk`` frame decode, pass and response
core registers     ``bfc_core_regs``     ``clk``      counters, status, register decode
lane configuration ``bfc_lane_config``   ``clk``      shadow, armed and pending sets
clock gate         ``bfc_clock_gate``    ``clk``      wrapper of ``ICGx1_ASAP7_75t_R``
synchronizer       ``bfc_sync``          either       two-flop synchronizer, ``WIDTH`` bits
================== ===================== ============ =============================================

The SRAM, the clock gate cell and the synchronizer flops are instantiated only
inside their wrappers. The package ``bfc_pkg`` holds the ring field widths, the
response codes, the scan chain count and the lane configuration type
``lane_config_t`` with its reset value ``LANE_CONFIG_RESET``.

Data path
=========

Edges are rising edges of ``clk``, counted from edge 0 at which the vector is
captured. Antenna k (0 to 7) is handled at the edges shown.

====== ================= ================================= =============================================
edge   unit              register                          content
====== ================= ================================= =============================================
0      input             ``ant_vec`` (256 bits)            the accepted vector
k+1    input (sequencer) shared sample (32 bits)           antenna k
k+2    lane              lane copy (32 bits)               antenna k, one copy per lane
k+3    MAC               product, first stage              partial products
k+4    MAC               product, second stage             27-bit I and Q
k+5    MAC               accumulator                       30-bit I and Q, cleared by k = 0, final at 12
13, 14 requantizer       multiply, two stages              46-bit products
15     requantizer       round and saturate                16-bit I and Q
16     resampler         NCO table                         sine and cosine
17     resampler         rotate products                   products of sample and table
18     resampler         rotate sum and round              17-bit I and Q
19     resampler         half-band tap sums                partial sums
20     resampler         half-band sum, round and saturate 16-bit I and Q
21     symbol timing     tagged sample                     sample, useful flag, word and slot index
22     word assembly     word register                     sample in its slot of the 256-bit word
23     SRAM              SRAM write                        the SRAM samples a completed word
24     read path         ``fft_sym_ready``                 east-edge register, after the last word
====== ================= ================================= =============================================

In bypass (30 kHz) the resampler output register at edge 20 takes the sample
unchanged from the rotator's input register, which was loaded at edge 16. The
sample is still there because vectors are at least 8 cycles apart, so the
bypass needs no delay line and its delay equals that of the 15 kHz path. A
sample therefore enters word assembly 22 cycles after the capture of its vector
in both numerologies. The decimator's group delay of five input samples is
counted in samples, not in these cycles.

A valid bit, a tag bit and an apply bit travel with the sample through every
stage. The accumulate (30-bit add and its clear mux) is a single-cycle loop.

Number formats
==============

Signed quantities are two's complement integers. A 32-bit sample holds I in
bits [15:0] and Q in bits [31:16].

======================= ==== ====== =======================
quantity                bits signed note
======================= ==== ====== =======================
antenna sample, I and Q 16   yes
weight, I and Q         10   yes    ``WEIGHT_W``
MAC product, I and Q    27   yes    exact
beam sum, I and Q       30   yes    exact, no wrap possible
scale r                 16   no     gain r / 2^24
requantized sample      16   yes
NCO phase and increment 16   no     a full turn is 2^16
sine table entry        16   yes    full scale 32767
rotated sample          17   yes    largest magnitude 46,341
half-band tap           17   yes    Q16, 32768 is one half
lane output sample      16   yes    written to the word
======================= ==== ====== =======================

Input and sequencer
===================

The input unit captures an accepted vector into ``ant_vec`` and presents
antennas 0 to 7 on the shared sample register in the next eight cycles. A
vector is accepted only if no vector was accepted in the seven cycles before
it, so the sequencer never restarts mid-vector. Vectors arrive on average every
8.138 cycles (384 vectors every 3,125 cycles) against the 8 that a lane needs,
which keeps the lanes busy 98% of the time. A slot strobe is held in a pending
bit until it rides the next accepted vector as its tag. The pending subframe
bit is set only by ``slot_subframe`` together with ``slot_strobe`` in the same
cycle. The acceptance and strobe rules seen at the port are in the interface
description, section Antenna port.

A dropped vector raises a registered overrun event, so ``OVERRUN_COUNT``
increments one cycle after the edge at which the vector was sampled. A clearing
write that meets the event in that later cycle keeps it (the count restarts at
1).

The tag reaches the shared sample register with antenna 0, between edges 1 and
2. In that cycle the control unit decides for each lane whether its armed set
applies (see Configuration).

MAC
===

Each lane has eight weights w_k = (wI, wQ). The product of the lane copy x and
the weight is exact:

* pI = xI * wI - xQ * wQ
* pQ = xI * wQ + xQ * wI

The product takes two stages. The accumulator adds the eight products in 30
bits and is cleared by the product of antenna 0. The MAC loads its active
weights from the shadow weights at edge 2 when the tagged sample of antenna 0
carries the apply bit, so the tagged vector is the first one weighted with the
new set.

Requantizer
===========

The requantizer follows the method of the beamlet_scale section of the
LOFAR2.0 beamlet header notes, in which the beam sum is multiplied by a stored
unsigned reciprocal of the scale, rounded and clipped. Here the reciprocal is
16 bits and the shift is 24, for I and Q separately::

    y = sat16((s * r + 2^23) >>> 24)

Here s is the 30-bit sum and r the ``SCALE`` register. The product is 46 bits
signed, ``>>>`` is an arithmetic (floor) shift and sat16 clamps to [-32768,
32767]. The gain runs from 2^-24 to about 2^-8.

======================== =========== ======================
beam                     largest sum r that maps it to 2^15
======================== =========== ======================
coherent, eight antennas 2^28        2048
single antenna           2^25        16384
======================== =========== ======================

Resampler
=========

A lane at 30 kHz (``numerology_15khz`` = 0) bypasses the NCO and half-band.
Every input gives an output, unchanged, five cycles later.

A lane at 15 kHz shifts the beam by the NCO, so that its bandwidth part is
centred at zero, and decimates it by two to 61.44 Msps with an 11-tap half-band
filter.

NCO
---

The phase accumulator is 16 bits. The tagged input uses phase 0, and each later
valid input uses the previous phase plus ``NCO_INCREMENT`` modulo 2^16, so input
n after the tag uses n * inc mod 2^16.

The table address is a = phase[15:6]. A quarter-wave table of 256 entries is
defined as::

    S[i] = round(32767 * sin(2 * pi * (i + 0.5) / 1024)),  i = 0..255

with rounding half away from zero (S[0] = 101, S[255] = 32767). The signed sine
is taken by quadrant a[9:8] with i = a[7:0]:

====== ===========
a[9:8] sinv(a)
====== ===========
0      S[i]
1      S[255 - i]
2      -S[i]
3      -S[255 - i]
====== ===========

Then s = sinv(a) and c = sinv((a + 256) mod 1024), and the rotation is::

    uI = (xI * c - xQ * s + 2^14) >>> 15
    uQ = (xI * s + xQ * c + 2^14) >>> 15

The result cannot overflow 17 bits signed, because a full-scale sample at 45
degrees gives at most 46,341, and the rotator and half-band history carry 17
bits. The rotation multiplies by exp(+j 2 pi phase / 2^16), so
a tone at frequency f leaves at f + inc x 1,875 Hz, modulo 122.88 MHz. A
bandwidth part centred at fc is brought to zero with inc = (-fc / 1,875 Hz) mod
2^16. A 15 kHz subcarrier is 8 steps of the increment, so every subcarrier
offset is exact.

Half-band decimator
-------------------

The taps are, in Q16::

    h = [1320, 0, -4920, 0, 19984, 32768, 19984, 0, -4920, 0, 1320]

They sum to 65536. With u[n] the newest rotated sample::

    acc = sum(h[j] * u[n - j], j = 0..10)
    y   = sat16((acc + 2^15) >>> 16)

The history starts at zero after reset and is not cleared by a tag, so it runs
across slot boundaries. It shifts only with a valid input at 15 kHz and holds
while the lane runs at 30 kHz. The first outputs after a change from 30 to 15
kHz therefore use the samples held from the lane's last 15 kHz period, or zeros
if the lane has not run at 15 kHz since reset. The tagged input always produces
an output, and after it every second input does (inputs 0, 2, 4 and so on after
the tag). The output rate at 15 kHz is therefore one sample per two accepted
vectors. Before the first tag after reset, the decimation phase is undefined.

The response below is computed from the taps at 122.88 Msps. For an occupied
bandwidth B centred at zero, the passband runs to B/2 and the band that aliases
onto it after decimation starts at 61.44 MHz - B/2. The supported 15 kHz
bandwidth part is up to 39 MHz, where the rejection stays at 40 dB or more.

=============== ==================== =================== ==============
bandwidth (MHz) passband ripple (dB) stopband from (MHz) rejection (dB)
=============== ==================== =================== ==============
20              -0.08 to 0.00        51.44               40.5
30              -0.08 to 0.07        46.44               40.5
39              -0.08 to 0.08        41.94               40.3
40              -0.15 to 0.08        41.44               35.5
48.6            -1.29 to 0.08        37.14               17.2
=============== ==================== =================== ==============

Rounding and saturation
=======================

Every point at which a value is rounded or saturated is listed here. All other
arithmetic is exact.

=========== ================== =================== ==============
unit        operation          rounding            saturation
=========== ================== =================== ==============
MAC         products and sum   none                none
requantizer s * r, shift 24    add 2^23, floor     16 bits
NCO table   S[i]               half away from zero none
rotator     products, shift 15 add 2^14, floor     none (17 bits)
half-band   tap sum, shift 16  add 2^15, floor     16 bits
bypass      none               none                none
=========== ================== =================== ==============

Symbol timing
=============

Symbol timing counts the lane's output samples using the lane's active
settings:

======= ================= =======================================
setting register          meaning
======= ================= =======================================
G       ``GRID_WORDS``    words per symbol, N = 8G useful samples
P1      ``PREFIX_FIRST``  prefix samples of the first symbol
P2      ``PREFIX_NORMAL`` prefix samples of every later symbol
M       ``SYMBOLS``       symbols per half subframe
======= ================= =======================================

A tagged output sample restarts the lane as sample 0 of the half subframe. The
lane then discards P1 prefix samples (the tagged sample is the first of them
unless P1 = 0) and keeps N useful samples of symbol 0. P2 prefix samples and N
useful samples follow for each later symbol, up to M symbols. Samples after
symbol M - 1 and before the next tag are discarded, as are all samples before
the first tag after reset.

The settings for a full 4,096-point grid fill each half subframe (0.5 ms)
exactly:

========== =========== ==== === === == ===================================
numerology rate (Msps) N    P1  P2  M  samples per 0.5 ms
========== =========== ==== === === == ===================================
15 kHz     61.44       4096 320 288 7  7 x 4096 + 320 + 6 x 288 = 30,720
30 kHz     122.88      4096 352 288 14 14 x 4096 + 352 + 13 x 288 = 61,440
========== =========== ==== === === == ===================================

The reset values of the lane settings are those of the 30 kHz row, with
G = 512.

Broken symbol
-------------

A tag that arrives while a symbol has received at least one but fewer than N
useful samples ends that symbol. The partial word and symbol are discarded, the
counters, write pointer and word assembly restart from the tagged sample, the
lane's ``SHORT_SYMBOLS`` counter increments and the symbol never becomes ready.
A tag during a prefix or after the last symbol restarts the lane silently. A
broken symbol arises, for example, when a vector dropped for overrun leaves a
half subframe one sample short.

NCO phase at symbol start
-------------------------

Output sample m after the tag comes from input 2m, so the NCO phase used for it
is (2 * m * inc) mod 2^16. The first useful sample of symbol j has
m = P1 + j * (N + P2). The FFT side can correct each symbol's phase from this.

Word assembly and storage
=========================

Useful sample j of a symbol (j = 0 to N - 1) goes to word j / 8 (integer
division), slot j mod 8. Slot 0 is bits [31:0] of the word. Words 0 to 255 are
written to the lane's SRAM 0 at address w, and words 256 to 511 to SRAM 1 at
address w - 256. The word register's last slot is filled at edge 22, the word
drives the SRAM pins, and the SRAM samples the write at edge 23.

Each lane keeps a ``complete`` flag. It is set at the edge at which the last
word of a symbol is written, and cleared at the edge at which the first word of
the next symbol is written, at a broken-symbol restart (edge 22 of the tagged
sample) and in reset. ``fft_sym_ready`` is ``complete`` delayed by one cycle in
the east-edge register. The write pointer ``wr_count`` counts the words of the
current symbol written so far and returns to 0 when a symbol completes or
restarts.

The SRAM (``fakeram7_256x256``) reads before it writes. Its output is unknown
after a cycle in which its chip enable was low, so the read path uses only data
from an enabled read. The kit's simulation model ORs a write into the old word,
and sign-off corrects it.

Read path
=========

==== ================================================== =================
edge register                                           location
==== ================================================== =================
t    request capture                                    east edge
t+1  lane address and chip enables                      lane channel
t+2  SRAM address sampled, data out about 0.22 ns later SRAM
t+3  lane read data, 2:1 by SRAM                        lane channel
t+4  N:1 by lane                                        east output stage
t+5  ``fft_rd_valid``, ``fft_rd_data``                  east edge
==== ================================================== =================

Only the addressed SRAM is enabled. A lane's SRAM pins are driven from a mux in
which a write from word assembly wins over a read. The conditions under which a
read is valid are given in the interface description, section Read port. The
request decode has one select per existing lane, so a request for a lane at or
above ``NUM_LANES`` enables no SRAM and raises no drop event. It returns
``fft_rd_valid`` low and is not counted in ``READ_DROP_COUNT``.

A request with the status code is a status read (interface description,
section Symbol status). The status code is 3 with two-bit lane codes (2 or 3
lanes) and 4 with three-bit codes (4 lanes), where codes 5 to 7 match neither
a lane select nor the status select and so act as a lane at or above
``NUM_LANES``. The decode selects the status
word ``fft_rd_addr`` where that is below ``NUM_LANES``, and the select travels in a
three-stage pipeline beside the lane selects. At edge t + 4 the east output
stage takes the selected word into bits [15:0] of its register, with the upper
bits 0, and sets its valid flag, so the word leaves at edge t + 5 like a data
word. No SRAM is enabled and no drop event is raised.

Each lane's status word is held by a ``bfc_symbol_status`` at the east edge.
It counts the tagged samples that the lane's symbol timing takes (at edge
e + 21) and the broken symbols that it reports (at edge e + 22), and at the
edge at which the lane's ``fft_sym_ready`` rises (``complete`` high,
``fft_sym_ready`` low) takes the finished symbol's index, the lane's active
numerology and both counts, and restarts the broken count. Symbol timing's
symbol counter has then already moved past the finished symbol, which is
why the index is the counter less one, and neither it, the numerology nor the
counts can change in the three cycles from the symbol's last useful sample
(edge e + 21) to the rise (edge e + 24): the lane's next sample comes with a
vector captured at least 8 cycles after e, and so reaches symbol timing at
e + 29 or later.

From release 1.3.1 the word also carries ``SECOND``. Two flags in the read path
serve every lane: ``tag_subframe`` takes the subframe flag of each tag as the
input stage gives the tag out (edge e + 2), and ``lane_subframe`` takes
``tag_subframe`` with lane 0's tag event (edge e + 21). Each status unit takes
the inverse of ``lane_subframe`` at its ready rise. One copy serves all lanes
because every lane takes a tag at the same edge: the lane pipelines are equal,
and the lanes' reset copies leave reset together. The symbols before a tag
have their readies at edge e + 16 or earlier, so they keep their own flag. A
tag that follows another within 18 cycles (at the next accepted vector or the
one after) overwrites ``tag_subframe`` before the first is taken. The first
tag's half subframe then holds at most two vectors, and a half subframe of
fewer than 8 accepted vectors (16 at 15 kHz) makes no ready symbol, because a
symbol has at least 8 useful samples. Neither
flag has a reset, since no symbol becomes ready before the first tag after a
reset, and that tag loads both.

The FFT reads a finished symbol during the next symbol's prefix. ``complete``
stays set until the next symbol's first word is written, which is P2 + 8 output
samples after the last useful sample. With the normal prefix of a full grid and
the minimum vector spacing of 8 cycles, this is at least 8 x (288 + 8) = 2,368
cycles at 30 kHz and twice that at 15 kHz, against the 512 cycles that a burst
of one request per cycle needs.

Configuration
=============

Each lane keeps its settings in the shadow set, which only the ring writes, the
pending set, and the active copies in the stages that use them. The settings
are the eight weights and the fields of ``lane_config_t`` (scale, NCO
increment, numerology, grid words, both prefix lengths and symbol count).

A ``COMMIT`` write arms the lane. While the lane is armed its shadow set cannot
be written. In the cycle in which the tag is in the shared sample register,
each lane computes::

    eligible   = slot_subframe_tag | (pending.numerology_15khz == 0 & shadow.numerology_15khz == 0)
    lane_apply = armed & eligible

A 30 kHz lane that stays at 30 kHz applies at every strobe. A 15 kHz lane, and
a set that changes numerology in either direction, waits whole for a strobe
that starts a 1 ms subframe, where the slots of both numerologies align. At
edge 2, if ``lane_apply`` is set, the pending set is loaded from the shadow
set, the MAC's active weights from the shadow weights, and the arm bit clears.
The lane's apply count, an 8-bit counter read in ``LANE_STATUS``, increments at
the same edge and wraps from 255 to 0. It lets the ring tell whether a set was
applied where a ``COMMIT`` write and a tag meet, or where a ring reset cut off
the ``COMMIT`` response.

The apply bit travels with the tagged sample. Each stage loads its active copy
from the pending set at the edge where the tagged sample with the apply bit
enters the stage's input register, so the tagged sample is the first one
processed with the new set.

============= ======================================================================================
stage         settings loaded
============= ======================================================================================
MAC           weights, from the shadow set at edge 2
requantizer   ``scale``
resampler     ``nco_increment``, ``numerology_15khz``
symbol timing ``numerology_15khz``, ``grid_words``, ``prefix_first``, ``prefix_normal``, ``symbols``
============= ======================================================================================

A set is therefore applied whole, to whole slots, and no stage mixes settings
within one sample. The half-band history is the exception that the interface
description states under Configuration rules. The outcomes of ring writes that meet an armed lane or its apply
cycle are in the interface description, section Outcomes.

Ring node and register block
============================

The ring node decodes each frame on ``ring_clk`` and answers ``ID`` and
``NODE_STATUS`` itself. Every other request for the node becomes a core access
through the crossing below. A core-register request is refused with an
error in its own slot while the synchronized core reset indication
(``NODE_STATUS`` bit 0) is 1, and while the node is busy.
The node is busy while any of these holds:

* ``req`` is high.
* The response waits for an empty slot.
* The synchronized ``ack`` is still high.
* One of the two ring cycles after ``req`` falls has not yet passed.

The last two make sure that an ``ack`` still in the synchronizer is seen before
the next access starts. A request sampled at the edge after the response has
been sent can therefore still be refused, and one sampled two edges later finds
the node idle.

``NODE_STATUS`` bit 1 is a sticky flag in the ring domain. It is set in the ring
cycle after each one in which the synchronized core reset indication is 1, is
cleared by a read of ``NODE_STATUS`` in a cycle in which the indication is 0,
and is set by a ring reset.

Every error response carries the request's own ``data``, as does the ok
response to a write. Only an ok read returns register data. The core's return
register holds 26 bits, the widest field (``WEIGHT_k``), and the node extends
it with zeros.

The register block checks a value only in the bits of the register's field.
``GRID_WORDS`` is checked on bits [9:0] and ``SYMBOLS`` on bits [4:0], so a
write of 0x401 to ``GRID_WORDS`` stores 1, while 0x400 is refused as 0 and
0x20 written to ``SYMBOLS`` is refused.

Clock domain crossings
======================

=============================== ======================= =======================================================
signal                          direction               method
=============================== ======================= =======================================================
request ``req``                 ``ring_clk`` to ``clk`` ``bfc_sync``, two flops
address, write flag, write data ``ring_clk`` to ``clk`` held stable while ``req`` is high, captured by the core
acknowledge ``ack``             ``clk`` to ``ring_clk`` ``bfc_sync``, two flops
read data, error flag           ``clk`` to ``ring_clk`` held stable while ``ack`` is high, captured by the node
core in reset                   ``clk`` to ``ring_clk`` ``bfc_sync``, two flops
=============================== ======================= =======================================================

The node raises ``req`` only while ``ack`` is low, and an access is complete
when the node has seen ``ack`` return low. The core's read-data return register
is not reset and changes only when the core accepts a new request, because a
reset during a handshake would otherwise change the data while the node samples
it. All other signals stay in one domain.

A core reset clears ``ack`` and sets the core's reset indication at the same
core edge. The indication stays set for 32 core cycles after the reset ends,
which is more than three ring cycles, so the node's two-flop synchronizer takes
it for every reset however short. It stays set longer while the synchronized
``req`` is high, so the core does not take a cut-off request again, and the
core takes no request while it is set. The ring edge after the one
that sampled the request is the first that can see ``ack``. If the node's
synchronizers take ``ack`` at that edge, the access completes with the core's
response, and if they take the reset indication, the node gives the access up
with an error. The resulting windows at the ports are given in the interface
description, section Resets.

Resets
======

``rst_n`` is registered at the pin (flop 1) and once more in each region (flop
2): the input unit, each lane, the read path and the register block. The flop 2
output is the region's active-high synchronous reset ``rst``. ``ring_rst_n`` is
registered twice in the same way inside ``bfc_control``. No reset has to reach
every flop in one cycle.

A ring reset alone stops the ring node and leaves the core running on its
shadow, pending and active sets. A core reset alone leaves the ring node
passing frames and answering core-register requests with an error. The timing
of each reset at the ports is in the interface description, section Resets.

Clock tree
==========

``clk`` has two trees from its port. Each SRAM is clocked through a clock gate
of its own inside ``bfc_sram`` (see Clock gating), and the flow places that
gate in the lane channel, 1.5 um from the SRAM's clock pin, so that the gated
clock runs about 2 um. The register tree is built first, with the six SRAM
clock gates taken off the net. The gates then get a branch of their own, made
of two trunk buffers up the middle of the core and one buffer in each lane
channel, which drives that lane's two gates. Because the SRAMs sit at the north
edge, far from the register tree's mean sink, this branch alone is not early
enough. Delay buffers (BUFx4) are therefore put ahead of the register tree's
root, one at a time, until the SRAM advance at FF reaches 75 ps on estimated
wires, at most eight. The flow sizes each SRAM gate up to a four-finger cell
(ICGx4), which drives the 25 fF clock pin within the clock slew limit and keeps
the branch short, so release 1.1 needs four, as release 1.0 did. The delay is
common to every register path, so
it costs no register-to-register slack, and port budgets count from the
registers' mean arrival. ``ring_clk`` has a tree of its own for the 136
ring-domain registers.

The advance on routed wires is measured by ``make check-clock``. Its limit and
the resulting budgets are given under Sizes and margins, SRAM clock advance.

``bfc4``'s branch has four lane buffers and takes BUFx16f for them, with an
aim of 48 ps, which five delay buffers meet (49.7 ps estimated). On its
routed layout (run bfc4-final-5, ``make check-clock LEVEL=bfc4``) the advance
is 68.7 to 75.8 ps at FF (41.5 to 49.0 ps with the variation) and 143.1 to
151.0 ps at SS. With the three-lane aim of 75 ps its advance at FF came out at
104.6 to 111.5 ps, and each of its 1,024 read data bits needed a hold buffer
at SS, where the SRAM's typical-only view gives its read data no more delay
than at TT (run record, Four-lane derivative, closure and release 1.5).

Clock gating
============

Clock gates are ``bfc_clock_gate`` instances. Every enable of a gate in front
of registers includes the local reset, so reset reaches every gated flop, and
``scan_en`` drives every gate's SE pin, so every gate is open in shift.

======================================================================== ========================================
gated registers                                                          enable, besides reset
======================================================================== ========================================
NCO phase, sine table output, rotator and half-band products and history valid input at 15 kHz
resampler input sample, which the bypass also reads                      any valid input
word-assembly data register                                              a useful sample arrives
read data registers (lane channel and east)                              a read is in flight
MAC active weights                                                       the weight load (antenna 0 of the
                                                                         applied tag)
requantizer scale parts, rounded sum, saturated output (one gate each)   the stage's valid: the beam sum's valid,
                                                                         then its first and second delay
symbol timing active set                                                 the swap (a valid tagged sample with
                                                                         apply)
symbol timing counters and sample, word and slot registers               a valid input sample
lane shadow set (weights and the configuration registers)                a write to the lane that is accepted
lane pending set                                                         the apply
======================================================================== ========================================

Each SRAM's clock pin has a gate of its own, whose enable is the macro's chip
enable, the same net as ``ce_in``: a read or a write of that macro in that
cycle. The macro is clocked only in those cycles. Its view charges the same
energy on every clock edge whether ``ce_in`` is high or not, and a macro is
accessed in a few percent of cycles: a lane writes one word in about 65 cycles
at 30 kHz and 130 at 15 kHz, and the FFT reads 512 words a symbol. The macro
holds no state that a reset clears, so this enable leaves out the reset. The
macro's behaviour is unchanged, since it acts only on an edge with ``ce_in``
high. Without an edge its ``rd_out`` holds the last word read, where a free
clock with ``ce_in`` low gives an undefined word in the kit's model; the lane
takes ``rd_out`` only in the cycle after a read.

The gate's latch takes the enable while its clock is low and passes the next
rising edge. The enable comes from registers on the register tree, and the gate
sits on the early SRAM branch, so the enable must settle within the period less
the SRAM clock advance, at SS, and hold past the advanced edge, at FF, where
the later register clock gives it the advance as margin.

Valid, tag, apply, ready and armed flags and the status counters stay on the
free clock, and so do all registers from which a gate's enable is made, so no
flag can freeze and every enable changes on the free clock. A gated register
loads only in the cycles that its enable selects and holds otherwise, which is
what it did on the free clock except for the requantizer stages, the symbol
timing's sample, word and slot registers and the SRAM's ``rd_out``: between
their valid cycles these now hold their last value where they followed their
inputs before, and nothing reads them in those cycles. Behind the gates added
in release 1.1, the registers do not test their load condition again, since
their clock passes only when it holds, so they need no load multiplexer. A
30 kHz lane gates its NCO and half-band, and the bypass still passes data and
tag.

Scan
====

Every flop is on a scan chain. The core domain has ten chains up to three lanes
and twelve at four lanes, and the ring domain one more, the last
(``scan_chains`` in ``bfc_pkg``). ``bfc`` thus has 11 chains, chains 0 to 9 in
the core domain and chain 10 in the ring domain, and ``bfc4`` has 13, chains 0
to 11 and chain 12. Each chain holds at most 1,000 flops. Release 1.4 has 8,799
core flops, spare flops included, so 880 a chain, and ``bfc4`` has 11,473
after its clock tree, 957 a chain at most, which leaves 43 a chain for later
change. No chain crosses domains, and no chain ends on the first flop of a
synchronizer. ``scan_in`` and ``scan_out`` are declared in the RTL with
``scan_out`` tied to 0. The flow swaps in scan flops after the floorplan and
stitches the chains by location after global placement, so that placement sees
short chain wires. Once the clock trees stand, the chains are stitched again in
the order of the trees. A walk from each clock port takes the loads of every
net nearest first from where it stands, descends through every buffer and
clock gate, and lists the flops as it reaches them. The core domain's list is
cut into one part for each core chain (C of them), C - 1 of ``ceil(N / C)``
flops and the last with the rest, and the parts go to chains 0 to C - 1 in the
order of their mean place from west to east, as the chains' pins stand on the
south edge. The flow takes C from the design's ``scan_in`` ports. Each part is turned to begin
at its flop nearest the chain's ``scan_in`` pin, and so ends at that flop's
neighbour on the walk. The ring domain's list is the last chain. A synchronizer's
first stage or a spare flop is never a chain's last flop. Buffers that fed only
scan inputs or the old chain ends are removed.

Neighbours on a chain then share a leaf buffer wherever they can, and a chain
steps to another leaf or gate only where the walk leaves a branch, or once at
the turn. A chain of odd length inverts from pin to pin. The chains' contents
and order follow the layout, so they change with every layout, and the views
list them (``bfc_chains.csv``). In ``shift`` mode both
clocks run at 10 ns. The flow's constraints leave ``scan_en`` free so that
shift paths get hold repair, and bound every path from ``scan_en`` to 10 ns,
one shift period, so the flow times its fall at every SE pin, the clock gates'
among them, before the first functional edge. Sign-off holds ``scan_en`` in
each mode by case analysis and does not time that fall.

Floorplan
=========

The outline is a 2:1 rectangle with its long side west to east. The SRAMs
(33.25 x 84 um, pins on one long edge on M4) stand upright in one row along
the north edge, flush with it and with the east edge, as three facing pairs.
Each pair has a 15 um channel between its SRAMs that holds the lane's address,
chip-enable and read data registers. SRAM 0 of a pair (words 0 to 255) is
mirrored so that its pins face east into the channel, and SRAM 1 faces west.
The pairs stand back to back, ordered lane 0 to lane 2 from west to east.

The west part holds the input register along the west pins, the sequencer, the
three MAC and requantizer bands, and the ring node under the ring pins in the
north-west. The south band holds each lane's resampler, symbol timing and word
assembly under that lane's SRAM pair, and the east output stage in the
south-east corner beside the east pins. The east pins sit below the SRAM row.

Datapath registers are placed by a script before global placement, in
bit-ordered slices running west to east, one bit per row and the least
significant bit to the south. The slices cover the input vector register, each
lane's product, accumulator and requantizer registers and the word-assembly
registers. The 256-bit word-assembly register is folded into eight sample
columns of 32 rows (8.64 um), so it fits under its SRAM pair. The fold stands
14 um below the SRAM row, because the rows just beneath the SRAMs carry the
read data of lanes 0 and 1 east to the output stage, some 400 horizontal
tracks. Each bit of a lane's read data register is placed in its channel beside
the two ``rd_out`` pins that feed it, so that the SRAM outputs end inside the
channel, and the channel's soft placement blockage starts above those pins. The
slices are locked, and a script reports each register's distance from its slot
after every later stage, which must be at most 1 um.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, sparse M7 straps to join M6 to M8 (both horizontal), and an M8 and M9
mesh with the block's supply pins on M9. The SRAMs get M5 straps over their M4
supply pins. SLVT cells are used only where timing needs them, at most 35% of
cells.

Four-lane floorplan
-------------------

``bfc4`` keeps the outline's shape, the pin edges, the SRAM row and the west
to east flow of ``bfc``, and moves the MAC and requantizer bands, for which
the row leaves no west part. Its eight SRAMs stand upright in one row along
the north edge, flush with it and with the east edge, as four facing pairs
with 15 um channels, lane 0 to lane 3 from west to east. The row is 8 x 33.25
+ 4 x 15 = 326 um wide, so the core width of 342.41 um leaves a west part of
16.4 um (against 53.3 um at three lanes). It holds the input register along
the west pins over the whole core height, the sequencer, and the ring node
under the ring pins in the north-west corner, which take the north edge west
of the row (12.4 um for 102 ring pins). A placement region holds the ring
node's cells to the west part north of the row's south edge, from 6 um off
the core's west edge. No other cell may enter the region, so it leaves the
input register's column and the clock leaves that drive it outside. Both
stages of each of the three
synchronizers stand in abutting rows of one column there, locked like the
slices. The lanes' shadow and pending sets in the register block are placed
by the placer, near their lanes in the south band.

The south band under the row is 173.88 - 84 = 89.88 um high. Each lane's
share of it is the 81.5 um under its SRAM pair. A lane's MAC and requantizer
band of 48 rows stands at the south edge of that share, its registers in
pipeline order from west to east over the share's width. At its west end
stand the lane's active weights (eight antennas of 20 bits, folded into four
columns of 40 rows) and its copies of the shared sample and of the antenna's
weight, so that the multiplier's inputs stay in the lane's share. The
resampler and symbol
timing are placed between the band and the word-assembly fold, and the fold
stands 14 um below the row under the lane's channel, as at three lanes. The
shared sample thus runs east along the south band from the sequencer to each
lane's copy register, about 300 um to lane 3 in one cycle, where at three
lanes it ran about 50 um north to three stacked bands. The east output stage
is placed by the placer between the lanes' channels and the pins, below lane
2's channel, and the read port's output registers stand beside their pins on
the east edge, which stand below the row.

The power grid, the SRAM straps, the taps, the slices' rules and the spare
cells' rules are those of ``bfc``. The spare grid's first column falls east
of the row's west edge at four lanes, so the west part gets a column of its
own at the dense grid's spacing, whose clusters beside the row give two of
their flops each to ``ring_clk`` (63 clusters in all, six of them with ring
flops).

Spare cells
-----------

Spare cells let a late functional fix be made by changing metal only, once the
base layers are frozen. They are not in the RTL. ``flow/spares.tcl`` places 37
clusters after the slices and ahead of global placement, fixes them, and
connects them, so that placement, clock repair, routing repair and later ECOs
never move them. Every cluster holds the same cells:

============ ======================= ===== ====================================
kind         cell                    count inputs tied to
============ ======================= ===== ====================================
``flop``     ``SDFHx1_ASAP7_75t_L``  4     D to the cluster's TIELO
``and2``     ``AND2x2_ASAP7_75t_R``  3     TIELO
``or2``      ``OR2x2_ASAP7_75t_R``   3     TIEHI
``nor2``     ``NOR2x1_ASAP7_75t_R``  3     TIEHI
``nand2``    ``NAND2x1_ASAP7_75t_R`` 1     TIELO
``inv``      ``INVx1_ASAP7_75t_R``   3     TIELO
``buf``      ``BUFx2_ASAP7_75t_R``   2     TIELO
``aoi21``    ``AOI21x1_ASAP7_75t_R`` 1     TIELO
``oai21``    ``OAI21x1_ASAP7_75t_R`` 1     TIEHI
``xor2``     ``XOR2x2_ASAP7_75t_R``  1     TIELO
``xnor2``    ``XNOR2x2_ASAP7_75t_R`` 1     TIELO
``tiehi``    ``TIEHIx1_ASAP7_75t_R`` 1
``tielo``    ``TIELOx1_ASAP7_75t_R`` 1
============ ======================= ===== ====================================

Cells are named ``spare_NN_KIND_INDEX`` (``spare_07_and2_1``), and the ties
``spare_NN_tiehi`` and ``spare_NN_tielo`` with the nets ``spare_NN_high`` and
``spare_NN_low``. Gate outputs are open. AND-like inputs are tied low and
OR-like ones high, so that the off transistors stand in series and leak least.
Gates, ties and tie nets are held from repair (dont-touch), so the tie nets are
never buffered. The gates are those that the design uses most, in the R flavor
of most of its logic, and the flop is the design's own scan flop in its L
flavor.

Spare flops are ordinary sinks of the free core clock's tree, balanced with the
other flops at clock tree synthesis, with SE on ``scan_en`` and SI and QN
stitched into the scan chains like every flop (see Scan), never as a chain's
last flop. They are held from repair once the
tree is built, since the tree builder refuses a sink under dont-touch. In the
two clusters of the upper west part, beside the ring node, two of the four
flops are on ``ring_clk`` instead (kind ``ringflop``) and are stitched into the
ring's chain, so that a fix in the ring node takes no flop from the core
clock's tree. A metal-only change that uses a spare flop therefore rewires
only its D and QN and changes no clock load. The alternative, a spare flop
with its clock pin tied off, costs no clock power, but each use would add a
load to a leaf of a frozen tree, which moves that leaf's skew and hold. Release 1.2 showed that
cost (hold at FF from +6.5 to +3.6 ps when its new flops joined existing
leaves), so the flops stay clocked. Their cost is given below.

Amount and mix
~~~~~~~~~~~~~~

The mix is derived from two patches, each mapped onto the spare kinds
(AND3 as two AND2, AO32 as three AND2 and an OR2, OA332 as five OR2 and two
AND2, OAI22 as two OR2 and a NAND2, AO21 as an AOI21 and an inverter, and so
on). Release 1.2's patch (the status read, 317 cells, its patch report) is an
example of a whole new function. A trial of design review row S5 is the size
of change that the spares are held for: each lane takes ``slot_subframe`` with
the slot tag through its pipeline (12 flags) and shows, in status bit 6,
whether its half subframe is the second of its 1 ms subframe (2 flops in the
status unit). It was synthesized and computed as a patch against the base
netlist, which gave 106 cells (42 flops, 64 gates, 2 gates removed) on 45
touched nets. The run record of the spare cells holds the trial.

============ =============== ================== ============= =====================
kind         release 1.2     S5 trial           spares        spares per S5 use
============ =============== ================== ============= =====================
flop         72              42                 148           3.5
and2         254             32                 111           3.5
or2          240             31                 111           3.6
nor2         11              24                 111           4.6
inv          104             14                 111           7.9
nand2        11              4                  37            9.3
aoi21        21              1                  37            37
oai21        3               0                  37
buf          0               0                  74
xor2, xnor2  0               0                  37 each
all          716             148                851           5.8
============ =============== ================== ============= =====================

Four of the 148 flops are on ``ring_clk``.

The S5 change thus takes about 28% of the flops, AND2 and OR2 gates. The
margin is needed because a change takes its cells from the clusters near
its own logic, not from the whole block. S5's flags sit in three places in each
lane (MAC and requantizer in the west part, resampler in the south band,
status in the read path), and the 9 clusters of the west part hold 32 core
flops against the 21 that S5 needs there. NAND2 and NOR2 can stand in for any
gate that runs short. A change of release 1.2's size (716 cells in spare kinds) is
beyond the spares and needs new cells.

The patch counts no repeaters. S5's flag runs from the requantizer in the
west part to the resampler under its lane's SRAM pair and from there to the
status unit at the east end, up to about 220 um for one hop. With a buffer
every 40 um or so that takes about 30 buffers or inverter pairs for the three
lanes, which the 74 BUFx2 and the inverters cover. A spare flop that replaces a
register with a synchronous reset needs a reset gate on D, since no scan flop
has a reset pin, and one that replaces a gated register needs a hold
multiplexer from its QN (AND2, NOR2 and OR2), because the spare is clocked
every cycle. A cluster can therefore serve three gated bits with its own gates.
S5's flags are on the free clock and need only the reset gates, which the
trial's patch contains.

The 851 spare cells and 74 ties are 925 of the 52,821 placed cells of
signoff-12 (1.8%), with 120.3 um^2 of area, 0.27% of the core.

Grid and distance
~~~~~~~~~~~~~~~~~

Clusters stand on a grid over the standard-cell area whose pitches, about
40 x 30 um, are stretched to divide the core (7 columns of 42.54 um and 5 rows
of 30.02 um), starting half a pitch inside its south-west corner. No point of
the core, edges included, is then more than 21.3 + 15.0 = 36.3 um (Manhattan)
from a grid point. A second grid, offset by half a pitch, doubles the density in the west part
(ring node, core registers, the lanes' tag and apply flags) and in the band
1.5 pitches below the SRAM row (symbol timing, word assembly, the lanes' read
paths and the east output stage). Each lane channel holds two narrow clusters
of six rows, a quarter and three quarters up the SRAM height, beside its read
data bits, because the channel's cells are otherwise farther from a cluster
than any other. A cluster goes to the free place nearest to its grid point,
clear of the SRAM halos and of each slice column grown by 0.5 um, so the
distance can exceed the grid's figure by that move. Of the 37 clusters, 9
stand in the west part, 22 in the south band and 6 in the channels.

The target is that every standard cell lies within 40 um (Manhattan, centre to
centre) of a spare of every kind, and every named cell of the ring node within
40 um of a spare flop on ``ring_clk``. ``make spares`` measures it on the
placed or final layout and fails above the target.

Sizes and margins
=================

Outline
-------

The starting utilization of 53% counts the standard cells and the SRAMs
against the core area. With A_cell the standard-cell area of the first
synthesis and A_sram = 6 x 33.25 x 84 = 16,758 um^2::

    A_core = (A_cell + A_sram) / 0.53
    height = sqrt(A_core / 2), rounded up to 2.16 n - 1.08 um
    width  = A_core / height, rounded up to whole sites of 0.054 um

The height rounding puts the tops of the SRAMs, flush with the north edge, on
the M4 tracks. The die adds a margin of 1.08 um on each side. The plan's
estimate for about 47,000 cells was 310 x 155 um (48,050 um^2), which
corresponds to an A_cell of about 8,700 um^2.

The outline was fixed from the three-lane netlist at the freeze, with an A_cell
of 6,936.0 um^2. That gives an A_core of 44,705 um^2 and a height of 149.5 um,
which rounds up to 150.12 um (n = 70).

============================================= ==============================================
figure                                        value
============================================= ==============================================
A_cell at the freeze                          6,936.0 um^2
A_cell at commit 8f204b5                      6,853.3 um^2, 47,633 cells (``make counts``)
core, width x height                          297.81 x 150.12 um, 44,707.2 um^2
die, width x height                           299.97 x 152.28 um, 45,679.4 um^2
starting utilization at commit 8f204b5        52.8% (``make check-layout``)
starting utilization with the spare cells     53.0% (52.7% without)
utilization of the signed-off layout          55.9% (signoff-12), 56.4% in release 1.3
============================================= ==============================================

The outline of ``bfc4`` follows the same rule from its own first synthesis
(commit 748a1a4), with the spare cells counted as well, so that the starting
utilization is 53% with them. The 62,304 standard cells of the four-lane
netlist take 9,044.9 um^2, and the placed spare cells 165.8 um^2. With A_sram = 8 x 33.25 x 84 = 22,344 um^2::

    A_core = (9,044.9 + 165.8 + 22,344.0) / 0.53 = 59,537 um^2
    height = sqrt(59,537 / 2) = 172.54 um, rounded up to 173.88 um (n = 81)
    width  = 59,537 / 173.88 = 342.40 um, rounded up to 342.414 um

============================================= ==============================================
figure (``bfc4``)                             value
============================================= ==============================================
A_cell at the first synthesis                 9,044.9 um^2 (layout sizes), 62,304 cells
core, width x height                          342.414 x 173.88 um, 59,538.9 um^2 (1.97:1)
die, width x height                           344.574 x 176.04 um, 60,658.8 um^2
============================================= ==============================================

SRAM row and south band
-----------------------

The SRAM row is 6 x 33.25 um of SRAMs plus three 15 um channels, 244.5 um in
all. The core width of 297.81 um leaves 53.3 um west of the row for the input
register, the MAC and requantizer bands and the ring node. At four lanes the
row would be 326 um, wider than the die, and at two lanes 163 um.

The south band under the row is 150.12 - 84 = 66.12 um high, 244 rows of
0.27 um before insets and halos. Each lane's share is 81.5 um wide (two SRAMs
and the channel). The folded word-assembly register needs 32 rows.

Latencies
---------

================================ ====== ===== ======
path                             cycles limit margin
================================ ====== ===== ======
capture to word assembly, 15 kHz 22     28    6
capture to word assembly, 30 kHz 22     28    6
read request to read data        5      6     1
================================ ====== ===== ======

The six spare cycles of the sample path are kept for wire and for deeper
multipliers. The read path keeps one spare cycle, which a further register
stage between the lane channels and the east edge could take if that wire
needs it.

``bfc4`` has the same read latency of 5 cycles, for data and status words.
Lane 0's channel register (edge t + 3) stands about 160 um west of the east
output stage (edge t + 4), against about 120 um at three lanes, and the lane
select fans out from the request pipeline to all 256 bits of that stage. On
the routed four-lane layout (run bfc4-final-4, the layout tool's timer with
its extracted parasitics), the worst paths into the east stage at SS have
245.7 ps of slack from the lane select, 268.5 ps from lane 0's data and 383.7
ps from lane 3's, with the stage placed below lane 2's channel (x of 217 to
256 um). The stage after it, to the output registers beside the east pins,
has 284.3 ps.

================================== ==================================
testbench figure                   measured in signoff-12
================================== ==================================
``sample_latency_15khz``           22 cycles (``+test=latency``)
``sample_latency_30khz``           22 cycles (``+test=latency``)
``read_latency``                   5 cycles (``+test=latency``)
``antenna_msps`` (at least 122.88) 122.88 Msps (``+test=workload``)
================================== ==================================

Port budgets
------------

The external delay is taken from the clock edge at the boundary. The internal
budget is what remains of the period after it and the 30 ps setup uncertainty,
before on-chip variation (5%) and the capture flop's setup. Every port is
registered at the pin, so the budget covers only the pin, the wire and one flop.

=============================================== ============ ====== ============== ===============
ports                                           clock        period external delay internal budget
=============================================== ============ ====== ============== ===============
west (``ant_*``, ``slot_*``)                    ``clk``      1 ns   400 ps         570 ps
east (``fft_*``), in and out                    ``clk``      1 ns   450 ps         520 ps
``rst_n``, ``scan_en``, core chains in ``func`` ``clk``      1 ns   500 ps         470 ps
ring chain, ``scan_en`` in ``func``             ``ring_clk`` 10 ns  500 ps         9,470 ps
ring (``ring_*``)                               ``ring_clk`` 10 ns  5 ns           4,970 ps
every port in ``shift``                         both         10 ns  5 ns           4,970 ps
=============================================== ============ ====== ============== ===============

The minimum external delay is 0 on every port, so hold at a port register rests
on the block's own clock insertion and data path.

SRAM clock advance
------------------

The SRAMs need 50 ps of input hold. Their clock pins hang on an early branch of
the ``clk`` tree (see Clock tree), which must be at least 60 ps ahead of the
register tree's mean arrival at the FF corner. This covers the hold time and
the 10 ps hold uncertainty even with no clock-to-output delay. The plan
expected about 110 ps at SS from the same branch. The advance is taken from the
SRAM inputs at SS and given to the read data:

=============================================== ===================== ======
path at SS, planned advance                     arithmetic (ps)       budget
=============================================== ===================== ======
address, data and enables to SRAM (setup 50 ps) 1000 - 110 - 50 - 30  810 ps
SRAM data out (218 ps) to lane read data        1000 + 110 - 218 - 30 862 ps
=============================================== ===================== ======

On the layout, the advance counts against each path at its worst end. Into
the SRAM the largest advance is worst, with the 5% variation adding to it, and
out of the SRAM the smallest, with the variation taken off. At SS in release 1.1
the advance is 150.7 to 157.7 ps, and with the variation 106.8 ps at the least
and about 201 ps at the most, so the budgets become 1000 - 201 - 50 - 30 = 719 ps
into the SRAM and 1000 + 106.8 - 218 - 30 = 858.8 ps out of it. The SRAM view is
typical only (0.7 V, 25 C), so these budgets are estimates.

Each SRAM's clock gate sits on the same branch, one gate delay ahead of its
SRAM's clock pin, and its latch closes at its own clock pin. Its enable is the
chip enable, one gate level after the word-assembly write flags and the
channel's read enables, so it has the budget into the SRAM less the gate's
delay and setup. A late enable would close the gate while ``ce_in`` is high
and lose the access unseen, so the enable is timed at the gate, as every
clock gate's enable is.

The tree holds the advance, so the delay cell per SRAM input (1,596 in all)
that was budgeted as a fallback was not put in. It stays the next step if a
layout leaves an SRAM input short of hold.

The advance below is the SRAM clock pin's lead over the mean arrival at the
registers, on the routed wires and parasitics of the signed-off layout,
measured by ``make check-clock`` on the layout of signoff-12 (release 1.4).
The figure in parentheses includes the 5% on-chip variation. The 60 ps at FF
is a nominal figure, the tree's lead without the variation, and ``make
check-clock`` holds it. Release 1.4 keeps 63.4 ps with the variation, where
release 1.3 had 62.9 ps and releases 1.1 and 1.2.1 had 59.9 ps. The advance alone does not carry the hold
of the SRAM inputs: sign-off judges the hold of every SRAM input with the
variation, and ``make sram-paths`` picks out the worst paths around the SRAMs
on the flow's own extraction. The flow's constraints time the SRAM inputs
against the period less 232 ps, the setup margin that the hand-off keeps
there, so that the repair does not leave a slow driver on them.

======================================== ==========================================
figure                                   signoff-12 (1.3.1: signoff-11)
======================================== ==========================================
SRAM clock advance at FF                 87.8 to 94.0 ps (63.4 to 69.9 ps)
                                         (1.3.1: 87.1 to 93.2 ps, 62.9 to 69.4 ps)
SRAM clock advance at SS                 155.7 to 162.6 ps (111.6 to 118.7 ps)
                                         (1.3.1: 152.3 to 159.1 ps)
worst hold into an SRAM input, FF        +74.6 ps (1.3.1: +68.3 ps)
worst setup into an SRAM input, SS       +378.2 ps (1.3.1: +379.8 ps)
worst setup of an SRAM gate enable, SS   +334.5 ps (1.3.1: +369.4 ps)
worst hold of an SRAM gate enable, FF    +195.7 ps (1.3.1: +188.3 ps)
worst hold out of ``rd_out``, SS and FF  +14.6 ps and +83.0 ps (1.3.1: +22.6 and +84.2 ps)
worst hold at FF                         +7.95 ps (1.3.1: +6.77 ps)
======================================== ==========================================

Release 1.2 hung the ECO's 72 flops on eleven leaves of the register tree,
which then arrived up to 17 ps later at SS. Lane 1's write flag, on
``clknet_leaf_158_clk``, lost 29 ps of setup into an SRAM input, and hold at
FF fell to +3.6 ps. From release 1.2.1 the ECO's flops have four leaf buffers
of their own, fed by one branch buffer from ``clknet_leaf_10_clk``. The worst hold
captured under that net was +8.3 ps in release 1.1, 1.8 ps above the design's
worst. Every start leaf carries release
1.1's load again and arrives within 1.3 ps of its release 1.1 time. Release
1.3 builds the whole tree again, with the status read's flops and the spare
flops as ordinary sinks (8,794 on ``clk`` and 141 on ``ring_clk``).

Hold repair
-----------

The hand-off keeps 6.5 ps of hold slack at FF in ``func`` and ``shift`` beyond
sign-off's 10 ps hold uncertainty. The flow repairs hold after the clock tree,
after global routing and on the routed wires. The first two repairs have a
margin of -0.1 ps against sign-off's uncertainty, so they mend the ends that
miss hold on estimated wires and pad no end that meets it. The routed repair
times hold with an uncertainty of 17.7 ps and the same margin::

    10 ps (sign-off) + 6.5 ps (hand-off) + 1.2 ps (flow against sign-off) = 17.7 ps

The last term is the largest amount by which sign-off's worst hold at FF has
read below the flow's on the same layout: 0.24 ps in release 1.3, 1.15 ps in
release 1.2.1 and 1.11 ps in release 1.4. The uncertainty applies at SS as
well, where sign-off asks only for 0 ps, and a few ends there take padding
that they do not need. A positive margin in place of the added uncertainty
would make the layout tool pad every end that meets hold narrowly, as
release 1.3's 2 ps did: 2,042 buffers on ends that already met the margin.

A shift path runs from a flop's QN straight to the next flop's SI, about 30 ps
at FF. Against it stand the 10 ps uncertainty, about 6 ps of hold time and the
5% derate on both clock branches below the point where they split. Where they
split near the root, the common-path credit leaves about 12 ps of derate, so
such a step needs padding, while two flops on one leaf share all but the leaf
net. The nominal skew between gated and free branches is about 1 ps, because
the tree builder counts the gates' delay when it balances them, so the tree
needs no change. Ordering the chains by the tree (see Scan) removes almost
every shift step between branches.

Every west input is captured at the pin with a minimum external delay of 0 at
the registers' mean clock arrival. The capture flops clock about 16 ps after
the mean, and with the derate these paths need up to 30 ps of delay at FF. A
BUFx2 gives about 13 ps there, so the repair put two or three on each west
input. The repair may use the kit's hold cell HB4xp67 as well, about 34 ps at
FF for 1.4 times the area of a BUFx2, which covers such a miss with one cell,
either added or in place of the port's own input buffer. The ``rd_out`` paths
meet hold at FF by 80 ps or more, but at SS after the clock tree, on estimated
wires, some fall short, because the SRAM clock advance is about twice as large
there, and they take one buffer each. On the routed layout they keep 6 ps or
more at SS without it, against a typical-only SRAM view, so they stay.

========================================= ============== ==============
hold buffers by the path that they pad    release 1.3.1  release 1.4
========================================= ============== ==============
shift, between leaves, gates or branches  1,973          20
shift, from ``scan_in``                   26             1
shift and functional ends together        22             0
functional, out of ``rd_out``             910            224
functional, between registers             141            89
functional, from input ports              812            130
all                                       3,884          464
========================================= ============== ==============

Release 1.4 also uses 150 HB4xp67 as west input buffers, sized by the hold
repair. The figures come from ``make hold-buffers`` on the final layouts of
signoff-11 and signoff-12.

Power
-----

Sign-off measures the block's power on the final netlist with extracted wires,
at the typical corner, with the activity of the ``+test=workload`` run. Each
SRAM counts with its Liberty view's power and, on top, the 3 mW per SRAM that
the requirements give. Release 1.1 holds the block to at most 38.0 mW on that
run, against 51.3 mW in release 1.0 (signoff-4), without giving up any other
target.

In release 1.0 the six SRAMs' views took 16.9 mW, almost all of it on the clock
pin, which the view charges on every edge whether ``ce_in`` is high or not.
Ungated registers took about 1.25 uW each on the clock pin alone, against
0.13 to 0.2 uW for gated ones. The recovery therefore gates, in this order:
each SRAM's clock with its access (see Clock gating), then the register groups
that the power report shows clocked every cycle while they load once in eight
cycles or less: the requantizer stages, the lane sets (shadow, pending, MAC
active weights, symbol timing active set) and the symbol timing counters and
sample registers. Registers that load in most cycles (the MAC's lane copy,
products and accumulator, the input vector) and the flags stay on the free
clock. Last, the registers behind the new gates stop repeating their load
condition, which removes their load multiplexers. The figures by group are in
the run records of the power recovery.

IR drop
-------

Static drop is held to 3% per rail, 21 mV of the nominal 0.70 V. Each SRAM was
planned at 3 mW, 18 mW for the six. A flat block keeps the whole 3%, because
sign-off feeds it at its own M9 supply pins. In a parent the drops add, so the
parent first finds the drop of its own grid at the block's pins with the
block's current, and the block is then held to 3% less that figure by
tightening its own limit.

Sign-off takes the SRAM power from the SRAM's Liberty view, which gives more
than planned. Since that view is typical only, the power and the drop below are
estimates. They were measured at the typical corner on the ``+test=workload``
run.

=========================== ================================= ================================= =========================
figure                      signoff-12 (1.4)                  signoff-10 (1.3)                  signoff-4 (1.0)
=========================== ================================= ================================= =========================
block power on the workload 31.2 mW                           31.0 mW                           51.3 mW
of which the six SRAMs      19.0 mW (0.96 mW from their view) 19.0 mW (0.96 mW from their view) 34.9 mW (16.9 mW)
of which registers          4.1 mW, 0.18 mW of it spare flops 4.1 mW, 0.18 mW of it spare flops 7.3 mW
of which clock buffers      2.3 mW                            2.2 mW                            3.0 mW
of which hold buffers       0.01 mW (464)                     not split                         not split
of which leakage            0.9 mW                            0.9 mW                            0.9 mW
worst static drop, VDD      5.89 mV (0.84%)                   5.91 mV (0.84%)                   6.45 mV (0.92%)
worst static drop, VSS      5.58 mV (0.80%)                   5.58 mV (0.80%)                   6.03 mV (0.86%)
=========================== ================================= ================================= =========================

The drop falls less than the power, because its worst points lie in the west
part, among the MAC's registers and the clock leaf buffers there, which still
switch every cycle.

RTL freeze
==========

The RTL was frozen at commit 8f204b5, and the outline with it, as a core of
297.81 x 150.12 um in a die of 299.97 x 152.28 um (see Sizes and margins,
Outline). A change to the RTL after the freeze needs a reason from a report, a
review or a failing test, and that reason is given with the change.

One change followed, at commit cf436ed. The review of the changed plan (design
review, section Review of the changed plan, rows C1, C2 and C8) found that a
short core reset could pass unseen by the ring and that the ring could not
tell whether a set had been applied. The core's reset indication is now held
32 cycles, ``NODE_STATUS`` has a sticky bit 1, and ``LANE_STATUS`` counts
applies. The change adds 30 registers and leaves the outline as it was.

The power recovery of release 1.1 changed the clocking only, at commits e329080,
a4c52b0 and 40da33d. The power report of signoff-4 gave 16.9 mW to the SRAMs' clock
pins, which their view charges on every edge, and about 1.25 uW to each free
register's clock pin, among them the requantizer stages, the lane sets and the
symbol timing registers, which load once in eight cycles or less. Each SRAM now
has its own clock gate, and those groups load through gates (see Clock
gating). Behind those gates the registers no longer repeat their load
condition, which removed 912 cells of load multiplexers. No register was added
or removed, the latencies are unchanged, and the outline stays as it was.

Release 1.2 adds the status read (design review, row C3): the FFT could not
tell which symbol a ready flag belonged to after a broken symbol. The change
adds ``bfc_symbol_status`` and the status select of the read path, and passes
each lane's symbol counter and tag event to the east edge. It was made as a
functional ECO on release 1.1's routed layout, so the outline, the pins and
every other cell's place stay as they were (release notes, section Release
1.2). The RTL freeze holds for it in this form: ``rtl/`` keeps release 1.1's
RTL, and the change is kept as patches in ``eco/`` (RTL, file list, model,
cases and the bench's case folder), which ``make eco-tree`` applies to a copy
of the tree. The released design's synthesis, bench and checks read that
copy. Release 1.2.1 changes no RTL: it moves the change into that form and
gives the ECO's flops their own clock leaves (release notes, section Release
1.2.1).

Release 1.3 folds the status read into ``rtl/``, so that the tree holds the
released function, and builds a new base layout from it with spare cells,
which are not in the RTL (see Floorplan, Spare cells). The outline, the pin
shapes and the pin order stay those of the freeze, and ``make
compare-abstract`` holds them to release 1.2.1's views. The next late fix is
to be made on this base in metal only.

Release 1.3.1 adds ``SECOND`` to the status word (design review, row S5) as a
metal-only ECO on release 1.3's routed layout. Its change was kept as patches
in ``eco/`` (RTL, model, cases and bench), which ``make eco-tree`` applied to a
copy of the tree, as release 1.2.1 kept its change (see Metal-only ECO).

Release 1.4 folds those patches into ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` and builds a new base layout, so ``eco/`` is empty again for
the next late fix. The outline, the pin shapes and the pin order stay those of
the freeze. ``make compare-abstract`` holds them to release 1.4's views as
``make release-1.4`` rebuilds them, or to release 1.3.1's views with
``ABSTRACT_REFERENCE``.

Four-lane derivative freeze
---------------------------

The RTL of ``bfc4`` was frozen at commit 748a1a4, after its first full pass
(run record runs/bfc4_first_pass.rst), which called for no RTL change. Its
outline is fixed with it, as a core of 342.414 x 173.88 um in a die of
344.574 x 176.04 um (60,658.8 um^2, see Sizes and margins, Outline), which
the sign-off configuration of ``bfc4`` holds as a goal on the die area. The
first pass changed the floorplan and placement scripts alone. A later change to the RTL of ``bfc4`` needs a
reason from a report, a review or a failing test.

Metal-only ECO
==============

Release 1.3.1 is made on release 1.3's final database as ``make final`` builds
it. Every cell keeps its master, place and orientation, the fill stays, and only
metal and via shapes change. No cell is added, removed, resized or moved.

Form of the change
------------------

Four forms were weighed. The counts are those of the patch against the start
netlist after mapping onto every spare kind (Floorplan, Spare cells):

========================================== ===== ===== ======================
form                                       flops gates exact for every symbol
========================================== ===== ===== ======================
flag carried with the tag through 12 lane  42    106   yes
stages (spare-cell trial of release 1.3)
subframe flag taken at the input, held     --    --    no, not synthesized
per lane to the ready rise
flag of the last tag, taken by each lane   7     29    yes
with its own tag event
flag of the last tag, one copy taken with  5     24    yes
lane 0's tag event (released; 31 gates on
the kinds that it keeps, below)
========================================== ===== ===== ======================

A flag taken at the input and read at the ready rise is wrong for the last
symbols of a half subframe whose readies come after the next tagged vector
has been captured (up to edge e + 16). The released form takes the flag at
the lanes' tag instead, after those readies, and needs one copy for all lanes
(see Read path). Its gate count is that of the patch after mapping onto the
spare kinds below.

Patch and spares
----------------

``flow/eco_patch.py`` compares the start's routed netlist with the changed
RTL's synthesis by simulation and copies the cones of the changed and new
sinks, reusing start nets that carry the same values. A start net routed above
M4 is taken only where no other net carries its value, because a new pin on it
would reroute its upper metals. ``flow/eco_spares.py`` writes the patch's gates
as one block of logic and maps it onto the spare kinds alone, twice: onto every
kind, and onto the kinds that each cluster holds three or more of (flop, AND2,
OR2, NOR2, INV, BUF). Each patch cell then goes to a spare by one rule: every
cell is pulled to the mean place of the pins on its nets, flops first, and
takes the free spare of its kind nearest to that place (Manhattan). The
mapping with the shorter estimated wiring is kept. A patch flop takes a spare
flop on ``clk``, which already stands on the tree and a chain; its D takes the
patch's reset and hold gates, and its QN net, which feeds the chain, gains the
patch's loads.

For release 1.3.1 the patch holds 19 cells before mapping (5 DFFHQN, 5 AO32, 6
INV, 2 OA332, 1 AOI21). Onto every kind it maps to 29 cells, with 8 OAI21 and
4 NAND2, which each cluster holds once, at an estimated 1,504 um of wiring;
onto the common kinds to 36 cells (5 flops, 9 AND2, 9 OR2, 9 NOR2, 4 INV) at
1,092 um, which is kept. Within 40 um of the 15 start cells that drive its
inputs or take its outputs stand 80 spare flops, 60 AND2, 60 OR2, 62 NOR2 and
66 INV, so it needs at most a third of each kind in reach. With the repeater
below it takes 37 spares in eight clusters of the south band.

The start gates whose outputs the change leaves without loads (the old select
of ``fft_rd_data`` bit 6, six cells) stay placed and driven, and are counted in
the patch report.

Routing and masks
-----------------

The used spares are rewired on the start database. Nets that gain a pin keep
their wires, and nets that lose one are taken up. Every other net is then held
as special wiring in a scratch layout, the router routes the new nets on M2 to
M4 and, for each net that kept its wire, a branch from its new pins to a
cut-back piece of its own wire on M2 to M4, and the wiring is spliced back into
the rewired layout. The router's rule and wiring checks run on the result.

A first trial rerouted the touched nets incrementally on the whole database:
it changed M1 to M7 and V1 to V6 (13 masks) and moved 9 nets that the patch
does not touch. Holding every other net and branching onto kept wires leaves
M5 to M9 and V4 to V8 as they were. The target is therefore that the change
touches at most 7 masks, M1 to M4 and V1 to V3. The flow holds it by routing
on M2 to M4 alone, ``scripts/wire_changes.py`` counts the changed nets and
layers against the start, and sign-off's frozen check compares M5 to M9 and V4
to V8 with release 1.3's layout.

Repair
------

Timing and hold are repaired only with spare buffers and inverters and by
routing. A trial pass is routed first, and the flow's timing at SS lists every
pin over the slew or capacitance limit. The patch's loads on each such net move
behind a spare BUFx2, which stands by the net's start pin nearest to them on a
start net and by the driver on a net of the patch, and the final pass rewires
and routes again from the start. In release 1.3.1 the branch of one start net,
lane 0's east select, ran 45 um to cluster 22 and took its 20 pins to 386 ps
against 320 at SS. Its one patch load moved behind a spare buffer beside its
own pins. No path needed repair for setup or hold.

