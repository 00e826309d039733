=============
bfc interface
=============

The block has one port group on each edge. Antenna vectors and the slot strobe
enter on the west edge, the FFT reads finished symbols on the east edge, the
configuration ring passes along the north edge, and clock, reset and scan come
in on the south edge. Every port except ``ring_clk`` and the ring ports is
synchronous to ``clk``, sampled at its rising edge, and every output is driven
from a register. The ring ports are synchronous to ``ring_clk`` in the same way.

Edges are rising edges of the port's clock. A port is said to be sampled at an
edge when the block uses its value just before that edge.

Ports
=====

The module header lists the ports in the order ``clk``, ``rst_n``,
``ring_clk``, ``ring_rst_n``, ``ant_*``, ``slot_*``, ``fft_*``, ``ring_in_*``,
``ring_out_*``, ``scan_*``. The top has one parameter, ``NUM_LANES`` (2 to 4,
default 3). The four-lane derivative ``bfc4``, released from release 1.5 with
views of its own, has no parameter and the same ports, in the same order, as
``bfc`` with ``NUM_LANES`` = 4. Three widths follow the lane count:

============= ================== ================== ====================================
``NUM_LANES`` ``fft_rd_lane``    ``fft_sym_ready``  ``scan_in``, ``scan_out``
============= ================== ================== ====================================
2             2, status code 3   2                  11: core chains 0 to 9, ring chain 10
3 (``bfc``)   2, status code 3   3                  11: core chains 0 to 9, ring chain 10
4 (``bfc4``)  3, status code 4   4                  13: core chains 0 to 11, ring chain 12
============= ================== ================== ====================================

===== ================== === ============= ============ ===================================================================
edge  port               dir width         clock        function
===== ================== === ============= ============ ===================================================================
west  ``ant_valid``      in  1             ``clk``      one antenna vector per cycle in which it is high
west  ``ant_data``       in  256           ``clk``      antenna a in bits [32a+31:32a], I low, Q high
west  ``slot_strobe``    in  1             ``clk``      start of a half subframe (0.5 ms)
west  ``slot_subframe``  in  1             ``clk``      with ``slot_strobe``, the half subframe also starts a 1 ms subframe
east  ``fft_rd_en``      in  1             ``clk``      read request
east  ``fft_rd_lane``    in  2 or 3        ``clk``      lane of the request, or the status code for a status word
east  ``fft_rd_addr``    in  9             ``clk``      word of the request, 0 to 511
east  ``fft_rd_valid``   out 1             ``clk``      response qualifier
east  ``fft_rd_data``    out 256           ``clk``      response word
east  ``fft_sym_ready``  out ``NUM_LANES`` ``clk``      one level per lane, a finished symbol can be read
north ``ring_clk``       in  1                          ring clock, 10 ns, asynchronous to ``clk``
north ``ring_rst_n``     in  1             ``ring_clk`` ring reset, active low
north ``ring_in_valid``  in  1             ``ring_clk`` incoming frame
north ``ring_in_resp``   in  2             ``ring_clk``
north ``ring_in_hop``    in  4             ``ring_clk``
north ``ring_in_write``  in  1             ``ring_clk``
north ``ring_in_addr``   in  10            ``ring_clk``
north ``ring_in_data``   in  32            ``ring_clk``
north ``ring_out_valid`` out 1             ``ring_clk`` outgoing frame, same fields
north ``ring_out_resp``  out 2             ``ring_clk``
north ``ring_out_hop``   out 4             ``ring_clk``
north ``ring_out_write`` out 1             ``ring_clk``
north ``ring_out_addr``  out 10            ``ring_clk``
north ``ring_out_data``  out 32            ``ring_clk``
south ``clk``            in  1                          core clock, 1.0 ns
south ``rst_n``          in  1             ``clk``      core reset, active low
south ``scan_en``        in  1                          scan shift enable, held low in function
south ``scan_in``        in  11 or 13                   core chains on ``clk``, the last chain on ``ring_clk``
south ``scan_out``       out 11 or 13                   chain outputs, tied low until the chains are stitched
===== ================== === ============= ============ ===================================================================

Antenna samples are signed 16-bit values. Antenna a has I in bits
[32a+15:32a] and Q in bits [32a+31:32a+16].

Antenna port
============

Acceptance
----------

A vector is sampled at every edge at which ``ant_valid`` is high and the core
is out of reset. It is accepted if no vector was accepted at the seven edges
before it, so accepted vectors are at least 8 cycles apart. Otherwise it is
dropped and ``OVERRUN_COUNT`` increments. Every lane processes every accepted
vector.

Slot strobe
-----------

``slot_strobe`` is sampled at every edge out of reset, whether or not
``ant_valid`` is high and whether or not a vector is accepted. When it is high
it sets a pending strobe, and ``slot_subframe`` at the same edge sets a pending
subframe flag. ``slot_subframe`` without ``slot_strobe`` is ignored. The next
accepted vector, including one accepted at the same edge, carries the slot tag
and the subframe flag, and both pending bits clear. Several strobes before the
next accepted vector give one tag, with the subframe flag set if any of them
had it.

The strobe is meant as a one-cycle pulse at the start of each half subframe.
A strobe that is high at two edges counts as two strobes. If a vector is
accepted at the first edge, the next accepted vector carries a second tag, and
the lane restarts there (see Outcomes).

The tagged vector starts a half subframe in every lane. The lane's samples,
prefixes and symbols are then counted as the specification describes under
Symbol timing, and an armed lane may apply its new settings (see Configuration
rules).

Symbol ready
============

For each lane, ``fft_sym_ready`` rises at edge e + 24, where e is the edge at
which the vector was captured whose output sample is the last useful sample of
a symbol. It stays high until one cycle after the next symbol's first word is
written, until one cycle after a broken-symbol restart, or until reset.

Word w of a symbol holds its useful samples 8w to 8w + 7, with sample 8w + s in
bits [32s+31:32s] (I low, Q high). A word is written at edge e + 23, where e is
the capture edge of the vector whose output sample fills its last slot. The
first word of the next symbol therefore ends the readable window of the
finished symbol.

Read port
=========

A request is sampled at edge t when ``fft_rd_en`` is high and the core is out
of reset. It gives ``fft_rd_valid`` at edge t + 5, at every lane count and in
both ``bfc`` and ``bfc4``, for data and for status words alike. Requests may be made at
every edge. Words 0 to 255 of a lane come from its first SRAM, and words 256 to
511 from its second.

``fft_rd_valid`` is 1 at edge t + 5 exactly when all of these hold:

1. ``fft_rd_lane`` is less than ``NUM_LANES``.
2. The lane's finished symbol is readable at edge t + 2, which is when
   ``fft_sym_ready`` for that lane is high between edges t + 2 and t + 3.
3. No word is written to the same SRAM at edge t + 2.
4. ``fft_rd_addr`` is less than the grid size in words that was active for the
   finished symbol.

With ``fft_rd_valid`` high, ``fft_rd_data`` is word ``fft_rd_addr`` of that
lane's finished symbol. With ``fft_rd_valid`` low, ``fft_rd_data`` keeps its
last value (0 after reset). Every request that fails condition 2, 3 or 4 (and
meets condition 1) increments ``READ_DROP_COUNT``. A data request for a lane that
does not exist returns ``fft_rd_valid`` low and is not counted. A late read
therefore returns valid low and never the next symbol's data.

Symbol status
-------------

The status code is 3 where ``fft_rd_lane`` has two bits (``NUM_LANES`` at 2
or 3) and 4 where it has three (``NUM_LANES`` = 4). A request with ``fft_rd_lane`` equal to
the status code reads a status word instead of data. A request sampled at edge
t with the status code and ``fft_rd_addr`` = w gives:

* for w below ``NUM_LANES``: ``fft_rd_valid`` 1 at edge t + 5 and, in
  ``fft_rd_data``, lane w's status word in bits [15:0], with bits [255:16] at
  0;
* for w at or above ``NUM_LANES``: ``fft_rd_valid`` low at edge t + 5, and
  ``fft_rd_data`` keeps its last value.

A status read enables no SRAM, is answered whatever the lane's
``fft_sym_ready`` and writes, and is never counted in ``READ_DROP_COUNT``.
Reads of lanes 0 to ``NUM_LANES`` - 1 are answered exactly as before, and
requests for data and for status may follow each other at every edge. With
``NUM_LANES`` = 4, code 3 is lane 3, which is read as data, and codes 5 to 7
name no lane: a request with one of them returns ``fft_rd_valid`` low at
t + 5, enables no SRAM and is not counted, whatever its address.

The status read came with release 1.2, as an ECO on release 1.1's layout, and
from release 1.3 it is part of the RTL in ``rtl/``. Release 1.1 answers a
request with lane code 3 as a request for a lane that does not exist:
``fft_rd_valid`` low at t + 5, not counted. Before the four-lane derivative a
four-lane build had two-bit lane codes and no status read.

A lane's status word describes its finished symbol, the one that
``fft_sym_ready`` announces:

======= ============= ===============================================================
bits    field         value
======= ============= ===============================================================
[4:0]   ``SYMBOL``    index of the symbol within its half subframe, 0 to M - 1 (M is
                      at most 31)
[5]     ``NUM_15KHZ`` 1 if the symbol was received at 15 kHz, 0 at 30 kHz
[6]     ``SECOND``    0 if the tag that began the symbol's half subframe carried
                      the subframe flag, 1 if it did not (see Half subframe bit)
[7]                   0
[11:8]  ``TAGS``      tags taken by the lane from reset up to the symbol, modulo 16:
                      the count of the half subframe in which it was received
[14:12] ``BROKEN``    symbols discarded as broken since the previous rise of the
                      lane's ``fft_sym_ready`` (or since reset), saturating at 7
[15]    ``SEEN``      1 once a symbol of the lane has become ready since reset
======= ============= ===============================================================

The word is taken at the edge at which the lane's ``fft_sym_ready`` rises, and
held until its next rise, also after the ready falls. Before the first rise
after a core reset every bit is 0. ``NUM_15KHZ`` is the numerology of the set
that the lane's symbol timing used for the symbol. A set applied at a tag
reaches symbol timing, and ``LANE_STATUS`` bit 0, at edge e + 21, where e is
the capture edge of the tagged vector. The ready of the symbol before that tag
rises at edge e + 16 or earlier, so its word keeps the old numerology.

A tag is counted by the lane at edge e + 21 of the tagged vector, and a broken
symbol at edge e + 22 of the tagged vector that breaks it. ``BROKEN`` restarts
at 0 at each rise, ``TAGS`` only in reset, so the first tag after a reset gives
``TAGS`` = 1. ``TAGS`` counts the tags that the lane takes, one for each tagged
vector. A strobe held high at two edges can therefore add two, and several
strobes merged into one tag add one (see Outcomes). With one strobe for each
half subframe, two ready symbols with equal ``TAGS`` lie in one half subframe
(within 16 of them), and ``TAGS`` two apart show that a whole half subframe
between them gave no ready symbol. A core reset restarts the count, so the FFT
learns of a core reset from the ring (``NODE_STATUS`` bit 1), not from
``TAGS``. The word gives the symbol's place within its half subframe and, from
release 1.3.1, the half subframe's place within its subframe (``SECOND``).

With ``GRID_WORDS`` = 1 a symbol's first word is also its last, so
``complete`` stays set from one symbol to the next and ``fft_sym_ready`` rises
only for the first symbol after a reset or a broken-symbol restart. The word
then keeps that symbol's fields while later symbols complete.

A status read sampled at edge t returns the word as it stands after edge
t + 3. If ``fft_sym_ready`` rises at edge r, a read sampled at edge r - 3 or
later returns the new symbol's word, a read sampled at edge r itself among
them, and a read sampled at edge r - 4 or earlier returns the previous one. A
status read thus shows the new word one edge before a data read of the symbol
becomes valid (from r - 2). An FFT that reads status after it has seen the
ready high always gets the word of the symbol that the ready announces.

Core reset acts on status reads as on data reads. A request sampled from edge
m - 3 up to the release gets no response, and one sampled at edge n + 2 or
later is answered, with the reset word (all 0) until the lane's first rise.
The word becomes 0 at edge m + 2. The reset empties every lane's pipeline at
edge m + 2 as well, so no vector still in a lane at that edge, and no tag that
it carries, reaches symbol timing or the counts after it.

Half subframe bit
~~~~~~~~~~~~~~~~~

``SECOND`` came with release 1.3.1, a metal-only ECO on release 1.3's layout;
release 1.3 reads 0 in bit 6. It comes from the tag that began the symbol's
half subframe: 0 if that tag carried the subframe flag (``slot_subframe`` with
the strobe, see Slot strobe), 1 if it did not. With one strobe for each half
subframe and ``slot_subframe`` at each subframe start, it gives the half
subframe's place in its 1 ms subframe, which ``SYMBOL`` alone does not:

* at 15 kHz a slot is the 1 ms subframe and holds two half subframes: the
  symbol's index in the slot is ``SYMBOL`` + M ``SECOND``, where M is the
  lane's ``SYMBOLS`` (7 on the standard grid, so slot symbols 0 to 6 and 7 to
  13);
* at 30 kHz a slot is one half subframe: ``SECOND`` = 0 for slot 0 and 1 for
  slot 1 of the subframe.

The bit describes the same symbol as the rest of the word and is taken with it
at the rise of the lane's ``fft_sym_ready``. It carries no memory of earlier
tags. In each case:

* After a core reset the word is 0, ``SECOND`` included, until the lane's first
  rise. The first half subframe after the reset then reads as its tag says, so
  half subframes whose strobes came without ``slot_subframe`` read 1, also
  before the first ``slot_subframe`` after the reset. Such half subframes run
  at 30 kHz, since a lane leaves reset with the 30 kHz set and takes a 15 kHz
  set only at a tag with the subframe flag.
* A strobe without ``slot_subframe`` gives ``SECOND`` = 1 for every symbol of
  its half subframe, whatever the strobe before it carried.
* Several strobes merged into one tag (see Slot strobe) give the flag if any of
  them had ``slot_subframe``, so ``SECOND`` = 0 then.
* A strobe high at two edges with a vector accepted at the first gives two
  tags, and the lane restarts at the second (see Outcomes). Every ready symbol
  then belongs to the second tag's half subframe and takes its flag, which
  ``slot_subframe`` at the strobe's second edge sets (or at a later strobe
  before the next accepted vector). A strobe and subframe flag held for two
  edges thus give ``SECOND`` = 0, and a subframe flag at the first edge alone
  gives 1, although the half subframe starts a subframe. The first tag's half
  subframe makes no ready symbol.
* A core reset empties the lanes at edge m + 2 (see Core reset), so no tag of a
  vector captured before then, and no subframe flag that it carries, reaches a
  word after the reset.
* A numerology change applies at a tag, and a change to or from 15 kHz only at
  a tag with the subframe flag (see Configuration rules), so the first symbol
  received after a change to or from 15 kHz reads ``SECOND`` = 0. The symbol before the
  tag, whose ready rises at edge e + 16 or earlier, keeps the ``SECOND`` of its
  own half subframe, as it keeps ``NUM_15KHZ``.
* With ``GRID_WORDS`` = 1 the ready rises only for the first symbol after a
  reset or a broken-symbol restart, so the word keeps that symbol's
  ``SECOND`` while later half subframes pass.
* With ``NUM_LANES`` = 4 the bit is read at status code 4, with the same rule
  for each of the four lanes.

A broken symbol shows in the next ready symbol's word. After a vector lost in
symbol 13 of a 30 kHz half subframe, the next rise is symbol 0 of the next half
subframe, with ``SYMBOL`` = 0, ``TAGS`` one above the previous word's and
``BROKEN`` = 1. A change of numerology shows in ``NUM_15KHZ`` from the first
symbol received with the new set.

Resets
======

Both resets are active low and synchronous to their own clock, and each must
be held low for at least 4 cycles of that clock.

Core reset
----------

If ``rst_n`` is sampled low at edge m, inputs sampled at edge m + 2 and later
are ignored until the release, and from edge m + 2 the outputs hold these
values:

================= ==============
output            value in reset
================= ==============
``fft_rd_valid``  0
``fft_rd_data``   0
``fft_sym_ready`` 0
================= ==============

Responses due at edge m + 2 or later are not given, so a read request sampled
at edge m - 3 or later gets none. Counters, shadow, pending and active sets
return to their reset values and every arm bit clears. If ``rst_n`` is sampled
high at edge n and stays high, a vector or request sampled at edge n + 1 is
ignored and one sampled at edge n + 2 is accepted. The reset clears the
acceptance history and the pending strobe, so the vector sampled at edge n + 2
is accepted whatever was accepted before the reset, and it carries a tag only
if ``slot_strobe`` is high at that edge. A vector dropped at edge m + 1 is not
counted. After reset no lane has a readable symbol until its first symbol
completes, and samples are discarded until the first tag.

A core reset alone leaves the ring node passing frames. The core holds its
reset indication to the node for 32 core cycles after the reset ends, and
longer if the reset cut off a core access, until the node has ended that
access. ``NODE_STATUS`` bit 0 follows the indication within three ring cycles,
so every core reset, however short, shows in it for at least one ring cycle.
While the bit reads 1, a request for a core register gets an error response in
its own slot. ``NODE_STATUS`` bit 1 is set in the ring cycle after each one in
which bit 0 reads 1, so the first read that returns bit 0 = 1 may return
bit 1 = 0, and a read clears it only when it returns bit 0 = 0. A core reset
returns every lane's set to its reset values, so a controller that reads bit 1
as 1 must write the lane sets again.

A core access that the reset meets ends with an error or an ok response. Which
one comes is set by t, the time from the ``ring_clk`` edge at which the node
sampled the request to edge m + 2, at which the reset takes effect:

=========== ==============================================================
t (ns)      response
=========== ==============================================================
0 <= t < 8  error, with the request's own data
8 <= t < 11 either response
t >= 11     ok, which for a read carries the value read before the reset
=========== ==============================================================

The two clocks have no fixed phase, and either response may come in the 3 ns
window. A request that the node samples after the reset has taken effect but
before bit 0 reads 1 also gets an error, as the response of a core access, not
in its own slot, because the core takes no request while it holds its reset
indication. The registers hold their reset values after the reset, whichever
response came, and a write that the reset met must be repeated.

Ring reset
----------

If ``ring_rst_n`` is sampled low at edge m of ``ring_clk``, frames sampled at
edge m + 2 and later are lost, and ``ring_out_valid`` is 0 from edge m + 2
until the release. If it is sampled high at edge n, a frame sampled at edge
n + 2 is handled and one at edge n + 1 is not. A ring reset alone leaves the
core running on its shadow, pending and active sets. A core access in progress
when the ring reset takes effect gives no response, and a write may or may not
have taken effect, so it must be read back. ``NODE_STATUS`` bit 1 reads 1
after a ring reset, because the node cannot tell whether the core was reset
while the ring was.

Configuration ring
==================

Frames
------

One frame is sampled from ``ring_in_*`` at every edge of ``ring_clk``, and one
is driven on ``ring_out_*`` after every edge. A frame with ``valid`` low is an
empty slot, and the other fields of an empty slot are not defined.

========= ==== =============================================
field     bits meaning
========= ==== =============================================
``valid`` 1    the slot holds a frame
``resp``  2    00 request, 01 ok response, 10 error response
``hop``   4    nodes still to pass before the addressed one
``write`` 1    1 for a write, 0 for a read
``addr``  10   register address
``data``  32   write data, read data or echoed write data
========= ==== =============================================

Node behaviour
--------------

Each incoming frame leaves on ``ring_out_*`` one ring cycle later, changed as
shown. The node is busy from the edge at which it takes a core-register request
until it has sent that request's response and its handshake with the core has
returned to idle. A request sampled two or more edges after the edge that sent
the response finds the node idle, and one sampled at the next edge may still be
refused.

========================================================================== ===================================================================
incoming frame                                                             outgoing frame one cycle later
========================================================================== ===================================================================
empty                                                                      the node's finished response if one waits, else empty
response (``resp`` not 00)                                                 the same frame
request, ``hop`` not 0                                                     the same frame with ``hop`` - 1
request, ``hop`` 0, ``ID`` or ``NODE_STATUS``                              ok response for a read, error response for a write, also while busy
request, ``hop`` 0, other address, node busy or ``NODE_STATUS`` bit 0 at 1 error response
request, ``hop`` 0, other address                                          empty, and the node starts a core access
========================================================================== ===================================================================

A response frame keeps the request's ``hop`` (0), ``write`` and ``addr``. Its
``data`` is the register's value for a read with an ok response, and the
request's own ``data`` otherwise, which echoes the write data of a write.

A core access moves the request to the core and back by a four-phase handshake
between the clock domains. It ends with an ok or error response from the core,
which the node sends in the first ring cycle after the access completes whose
incoming slot is empty. A frame that passes goes first. With empty incoming
slots the response is sent within 8 ring cycles of the edge at which the
request was sampled.

Registers
=========

Addresses are ``ring_in_addr`` values. ``ID`` and ``NODE_STATUS`` belong to
the ring node and answer in the request's own slot. All other addresses belong
to the core and are answered through a core access. A write uses only the bits
of the register's fields and ignores the rest. A read returns 0 in every bit
outside the fields. Counters saturate at 0xFFFF, and any write clears them.
``OVERRUN_COUNT`` counts a vector dropped at edge t at edge t + 1,
``READ_DROP_COUNT`` counts a request sampled at edge t at edge t + 5, and
``SHORT_SYMBOLS`` counts a broken symbol at edge e + 22 of the tagged vector
that breaks it, as ``BROKEN`` does (see Symbol status).

======= =================== ================== ============= =======================================
address name                access             reset         fields
======= =================== ================== ============= =======================================
0x000   ``ID``              read               0x42464331    [31:0] identifier
0x001   ``NODE_STATUS``     read, read clears                [0] core in reset, [1] core reset since the last read, 1 after a ring reset
0x010   ``OVERRUN_COUNT``   read, write clears 0             [15:0] dropped vectors
0x011   ``READ_DROP_COUNT`` read, write clears 0             [15:0] invalid read requests, all lanes
0x012   ``LANES``           read               ``NUM_LANES`` [2:0] number of lanes
======= =================== ================== ============= =======================================

Each lane L (0 to ``NUM_LANES`` - 1) has its registers at 0x100 + 0x20 x L plus
the offset below. The weights and configuration registers are the lane's shadow
set, and reading them returns the shadow set.

======== ========================= ================== ===== ========================================================
offset   name                      access             reset fields
======== ========================= ================== ===== ========================================================
0x00 + k ``WEIGHT_k`` (k = 0 to 7) read, write        0     [9:0] I, [25:16] Q, signed
0x08     ``SCALE``                 read, write        0     [15:0] unsigned reciprocal scale
0x09     ``NCO_INCREMENT``         read, write        0     [15:0] phase step per input sample
0x0A     ``NUMEROLOGY``            read, write        0     [0] 1 for 15 kHz, 0 for 30 kHz
0x0B     ``GRID_WORDS``            read, write        512   [9:0] words per symbol, 1 to 512
0x0C     ``PREFIX_FIRST``          read, write        352   [11:0] samples of the first prefix
0x0D     ``PREFIX_NORMAL``         read, write        288   [11:0] samples of every later prefix
0x0E     ``SYMBOLS``               read, write        14    [4:0] symbols per half subframe, 1 to 31
0x0F     ``COMMIT``                read, write        0     [0] write 1 to arm, 0 to disarm, reads armed
0x10     ``SHORT_SYMBOLS``         read, write clears 0     [15:0] broken symbols
0x11     ``LANE_STATUS``           read               0     [0] active numerology of symbol timing, [1] ``complete``, [15:8] applies, modulo 256
======== ========================= ================== ===== ========================================================

A request gets an error response, and changes nothing, in these cases:

* Its address is none of the above, or names a lane at or above ``NUM_LANES``.
* It writes a read-only register.
* It writes ``GRID_WORDS`` with bits [9:0] outside 1 to 512, or ``SYMBOLS``
  with bits [4:0] at 0. Higher data bits are not checked.
* It writes a shadow register (``WEIGHT_k`` to ``SYMBOLS``) of an armed lane.

The core carries out every core access at one core edge between the ring edge
that samples the request and the ring edge that sends its response, and a read
takes all fields of the register at that edge.

``COMMIT`` can be written at any time. A write sets the arm bit to data bit 0.

Configuration rules
===================

A committed set applies at the next tag for which the lane is eligible:

* A lane that runs at 30 kHz (by its last applied set) and whose committed set
  is also 30 kHz is eligible at every tag.
* Every other lane is eligible only at a tag with the subframe flag.

At the apply, the whole shadow set becomes the lane's set from the tagged
vector on, ``COMMIT`` reads 0 again and the apply count in ``LANE_STATUS``
increments. The tagged vector's samples are the first processed with the new
set, and no stage processes a sample with a mix of sets. The half-band history
is not cleared by a tag, so at 15 kHz the first five outputs after an apply
also draw on inputs from before the tag, which the previous set weighted and
rotated. With the prefixes of a full grid these outputs fall in the first
prefix, and with ``PREFIX_FIRST`` below 5 they reach symbol 0. An armed lane
that is not eligible stays armed, and keeps refusing shadow writes, until an
eligible tag.

A ``COMMIT`` write is carried out at the core edge given in Registers, so its
order against a tag is fixed only at a distance. A tag whose vector is
captured before the request is sampled never takes the committed set. A tag
whose vector is captured after the response has been sent takes it, if the
lane is eligible. For a tag in between the order is free. The apply count
shows which came first, here and where a ``COMMIT`` write of 0 meets the apply.

Outcomes
========

The table gives the outcome wherever two requests meet on one address or
resource, or a request meets a state that it does not normally see.

========================================================================== =====================================================================================================
what meets                                                                 outcome
========================================================================== =====================================================================================================
vector within 7 cycles of an accepted vector                               dropped, ``OVERRUN_COUNT`` + 1
strobe at the edge of a dropped vector, or with ``ant_valid`` low          tag held for the next accepted vector
strobe at the edge of an accepted vector                                   the vector carries the tag
several strobes before one accepted vector                                 one tag, subframe flag ORed
strobe high at two edges, a vector accepted at the first                   two tags, the second on the next accepted vector
tag while a symbol has 1 to N - 1 useful samples                           symbol discarded, ``SHORT_SYMBOLS`` + 1, no ready for it, lane restarts
tag during a prefix or after the last symbol                               lane restarts, nothing counted
read and word write on the same SRAM at edge t + 2                         write done, read valid low, ``READ_DROP_COUNT`` + 1
read after the next symbol's first word is written                         valid low, ``READ_DROP_COUNT`` + 1
read of a word at or above the finished symbol's grid                      valid low, ``READ_DROP_COUNT`` + 1
read of a lane code at or above ``NUM_LANES``, not the status code         valid low, not counted
status read of a word below ``NUM_LANES``                                  valid 1 at t + 5 with that lane's status word, not counted
status read of a word at or above ``NUM_LANES``                            valid low, not counted
status read sampled from edge r - 3 on, the lane's ready rising at r       the new symbol's status word
read before a lane's first symbol completes                                valid low, ``READ_DROP_COUNT`` + 1
counter event and a clearing write in the same core cycle                  the counter restarts at 1, so the event is kept
counter at 0xFFFF and an event                                             counter stays at 0xFFFF
shadow write to an armed lane                                              error response, nothing changes
``COMMIT`` write in the cycle of the lane's apply                          the apply takes the set first, then the arm bit takes the written value
``COMMIT`` write and a tag captured before its response                    order free, the apply count shows which came first
shadow write after the apply, while the tagged sample is still in the lane goes to the shadow set only, for the next commit
core-register request while the node is busy                               error response in its own slot
finished response and an incoming frame                                    the incoming frame passes first, the response waits for an empty slot
core-register request while ``NODE_STATUS`` bit 0 reads 1                  error response in its own slot
core reset and a read of ``NODE_STATUS`` in the same ring cycle            bit 1 stays set
core reset during a core access                                            error or ok response by the time from the request to the reset (see Resets, Core reset)
ring reset during a core access                                            no response, a write may or may not take effect
========================================================================== =====================================================================================================
