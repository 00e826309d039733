=================
bfc design review
=================

The architecture plan was reviewed before design work. The review worked
concrete cases through the requirements and the plan in three readings, for
ordinary operation, for limits, errors and mode changes, and for budgets, and
kept only faults that it could show with a failing case. The plan was corrected
for each. A second review, of the detailed behaviour, found five more cases
(R1 to R5), which are fixed in the specification and the interface
description. A third review, of the changed text on configuration commit,
symbol timing, the ring node and resets, was made apart from the design work,
from the requirements and those sections alone, and found eight cases (C1 to
C8). Seven are fixed in the
specification, the interface description and the RTL, and one is left open.
A fourth review, of the changed clocking of release 1.1, was made the same way
and found five faults and one open question (P1 to P6), which are answered by
the layout's own figures, the specification and one change to the four-state
check.
A fifth review, of the status read that closes C3 in release 1.2, was made the
same way and found five serious faults and six minor points (S1 to S5, M1 to
M6). Three serious ones are fixed in the interface description, with the
design unchanged, and two are open.
A sixth review, of the spare cells of release 1.3, was made the same way from
the requirements, the plan and the specification's sections on scan, the
floorplan, the spare cells, the clock tree, power and drop. Its report ended
after five findings (SP1 to SP5) of the nine that it announced, and the other
four were not received. Three are fixed in the flow and the specification, one
is answered by the form of the release, and one is left to the next ECO.
A seventh review, of release 1.3.1's half subframe bit, read the interface
text, the RTL, model and case patches against the requirements and the S rows
before the layout work. It announced and gave thirteen findings (H1 to H13),
none of them serious. Ten led to changes, two needed none, and one (H10) is kept
with its reason.
An eighth review, of release 1.4's scan order and hold repair, read the
requirements, the specification's sections on scan, the clock tree, clock
gating, port budgets, the SRAM clock advance and hold repair, the integration
notes and the design review's rows on scan and clocking, before the layout
work. It announced and gave eleven findings (K1 to K11), one of them serious.
Ten led to changes in the flow, its checks or the documents, and one (K2) to
sign-off runs on each trial.
The plan of the four-lane derivative ``bfc4`` was reviewed in one reading of
the requirements, the plan's section on the derivative and both limits files,
and gave three serious and six minor findings (D1 to D9), which the plan
answers. A ninth review, of the four-lane change to the interface description,
the specification and the model, read those and rows C3 and S1 to S5 before
the RTL was written. It announced and gave nine findings (F1 to F9), none of
them serious. Eight led to changes in the documents, the RTL or the bench, and
one (F2's other code) was not taken, with its reason. A tenth review read the
four-lane floorplan on the placed layout after the clock tree and global route
(the specification's floorplan sections, the layout picture, the congestion
map and the worst paths), before detailed routing. It announced and gave seven
findings (L1 to L7), one of them serious. Six led to changes in the flow or
the specification, and one (L4's east stage) is kept with its reason.

The last column names the testbench run (``+test=NAME``) and the case in it
that covers each row, quoted from the labels of the case generator
(tests/cases/make_cases.py), or the check that covers the row. Every run
compares each read response, each ``fft_sym_ready`` level and each ring
response with the reference model, bit for bit. All nine passed in
signoff-2, and again with the cases added for the third review on the RTL of
commit cf436ed. Results are kept in runs/.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Eight weight writes take about 0.6 us over the ring. A strobe after the
       fourth runs a whole slot with antennas 0 to 3 on the new beam and 4 to 7
       on the old one, and a strobe between a weight and a scale write runs a
       slot 12 dB hot. Stages that read the registers at different cycles mix
       two slots.
     - serious
     - Per-lane commit. An armed shadow set is copied whole into a pending set
       at the lane's slot strobe, each stage takes it from the pending set as
       the tag passes, and the ring never writes the pending set.
     - ``+test=commit``: "update split by a strobe" (old set stays), "the
       rest of the update, armed" (new set whole, writes refused while armed)
       and "ring write while the tag is in flight". ``+test=ring``: "commit
       arms and disarms, writes refused while armed".
   * - 2
     - After a change from 30 to 15 kHz, the tagged input falls on the dropped
       decimation phase half the time. The prefix counters then never see the
       tag and keep the 30 kHz settings for good, since a slot is an even
       number of inputs.
     - serious
     - The NCO phase and the decimation phase restart on the tag, and the
       tagged input always produces an output.
     - ``+test=numerology``, first part: lanes 0 and 1 change between 30 and
       15 kHz in both directions, in slots of 110 to 121 vectors, odd and even,
       so tags fall on both decimation phases.
   * - 3
     - Gated flops see no edge during reset, so ``fft_rd_valid`` and
       ``fft_sym_ready`` stay unknown. The output gate closes with valid still
       high, and gating the resampler in bypass stops 30 kHz data and the tag.
     - serious
     - Every gate enable includes the local reset. Valid, ready, tag and
       configuration flops are never gated, and in the resampler only the NCO,
       table, multipliers and half-band history are gated.
     - ``make check-xprop`` (no unknown output after reset). Every run checks
       ``fft_rd_valid`` and the held ``fft_rd_data`` in every cycle between
       read bursts, and ``+test=workload`` runs lanes 0 and 2 at 30 kHz with
       their resamplers gated. Sign-off's gate simulation repeats the nine
       runs on the synthesis and final netlists from four starting states.
   * - 4
     - A 4.12 reciprocal cannot scale a 30-bit sum to 16 bits. A full-scale
       coherent sum of 2^28 gives 2^16 at the smallest non-zero reciprocal and
       saturates, so only reciprocals 1 to 8 are usable, in 6 dB steps.
     - serious
     - Round at bit 23 and shift right by 24, for a gain from 2^-24 to about
       2^-8.
     - ``+test=arith``, first five cases: full-scale coherent sums on the
       most negative and most positive vectors, a single-antenna sum, scales
       1, 2,047 to 2,049, 16,384, 0x8000 and 0xFFFF.
   * - 5
     - A vector dropped for a 7-cycle gap takes its strobe with it, and a
       strobe one cycle off ``ant_valid`` is lost. That slot is one sample
       short and its last symbol never completes.
     - moderate
     - Minimum spacing of 8 cycles stated. The strobe waits in a pending bit
       for the next accepted vector.
     - ``+test=strobe``: "overrun on the strobe's vector", "strobe a cycle
       before its vector, and a strobe held over idle cycles" and "strobe on a
       vector that is itself dropped".
   * - 6
     - A saturated sample rotated by -45 degrees gives 46,341, and the
       half-band's tap magnitudes sum to 1.3, so NCO and half-band outputs
       overflow 16 bits.
     - moderate
     - Wider I and Q through the NCO and half-band, with one saturation to 16
       bits at the half-band output. The plan gave 18 bits, and the RTL
       carries the 17 bits that are enough.
     - ``+test=arith``: "full scale at 45 degrees and alternating full scale
       through the half-band", and inputs that put both rotator sums on a
       rounding boundary.
   * - 7
     - A burst started 2,500 cycles after ``fft_sym_ready`` at 30 kHz reads
       words 0 and 1 already rewritten by the next symbol, with valid high.
     - moderate
     - Reads are checked against the lane's ``complete`` flag and write
       pointer. A rewritten word returns valid low and is counted.
     - ``+test=reads``: "late burst on lane 0 over the next symbol's first
       words, with collisions" and "back-to-back symbols with reads aimed at
       the SRAM edges of word writes", with ``READ_DROP_COUNT`` read back.
   * - 8
     - With lanes at 15 and 30 kHz the strobe comes every 0.5 ms, and a 15 kHz
       lane would apply new weights in the middle of its 1 ms slot.
     - moderate
     - ``slot_subframe`` marks strobes that start a 1 ms subframe. 15 kHz lanes
       apply only at those, and numerology changes only there.
     - ``+test=commit``: "15 kHz lane and a set that changes numerology wait
       for a subframe strobe", beside a 30 kHz lane. ``+test=numerology``,
       first part: both numerologies over six strobes, with and without the
       subframe flag, and a weight update on a 15 kHz lane.
   * - 9
     - The NCO phase starts anywhere after reset and moves by a fixed step per
       symbol, so the FFT cannot correct it.
     - moderate
     - The phase restarts on the tag, and the specification gives the phase at
       each symbol's first useful sample.
     - Not compared on its own. Every 15 kHz symbol is compared bit for bit
       with the model, whose phase restarts at the tag (``+test=numerology``,
       ``+test=workload``, ``+test=arith``), so a wrong phase shows in the
       data. The formula for the phase at a symbol start is not checked
       separately.
   * - 10
     - The band below the SRAMs is about 71 um, 244 to 262 rows after inset
       and halo, against 256 rows for a one-bit-per-row word-assembly slice.
     - moderate
     - The word-assembly slice is folded into 8 sample columns of 32 rows.
     - Slice displacement report after placement and every later stage. The
       layout of signoff-2 has 2,506 slice registers, the worst 0.000 um from
       its slot.
   * - 11
     - At four lanes the SRAM row (326 um) is wider than the die, and at two
       lanes the south band is too short.
     - moderate
     - The floorplan is redrawn and reviewed again if ``NUM_LANES`` is not 3
       before the outline is fixed.
     - ``make check`` (floorplan check, in CI) and ``make check-layout`` at 3
       lanes, the count chosen from ``make counts`` (runs/synth_lanes.rst).
       Four lanes have their own floorplan in the level ``bfc4``, reviewed
       on its placed layout (rows L1 to L7), with ``make check LEVEL=bfc4``
       in CI.
   * - 12
     - Buffers give about 27 ps of a 50 ps SS advance at FF, leaving about
       -8 ps of hold on 1,596 SRAM inputs.
     - moderate
     - An advance of at least 60 ps at FF, or else one delay cell per SRAM
       input, budgeted.
     - ``make check-clock``: SRAM advance at FF 98.6 to 105.2 ps on the
       routed layout of signoff-2. Sign-off's slack check holds at FF with
       +7.5 ps worst, an estimate on SRAM pins (typical SRAM view). The repair
       after the clock tree put in 1,567 hold buffers, and no delay cell per
       SRAM input was needed.
   * - 13
     - An 11-tap half-band rejects about 40 dB only up to about 39 MHz of
       bandwidth, well short of the 48.6 MHz of a 50 MHz carrier at 15 kHz.
     - moderate
     - The tap count is a requirement. The specification states the supported
       width of 39 MHz.
     - The frequency response in the specification (Resampler, Half-band
       decimator), computed from the taps by model/halfband_response.py.
   * - 14
     - With ``scan_en`` held at 1, a clock gate passes no edge in the timer,
       so shift paths get no hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free, and sign-off's modes set
       it.
     - Sign-off's slack check in the shift mode of signoff-2: hold +7.5 ps at
       FF, +20.1 ps at SS.
   * - 15
     - A 100-sample grid is 12.5 words, and a grid above 4,096 samples wraps
       into SRAM 0.
     - minor
     - The grid is loaded as a word count from 1 to 512.
     - ``+test=latency`` (1 word), ``+test=workload`` (512 words) and
       ``+test=reads`` (257 words, over both SRAMs). ``+test=ring``, "field
       limits": 0, 513 and 1,023 are refused, and 1 and 512 are taken.
   * - 16
     - M6 and M8 are both horizontal, so no via joins the M6 straps to the M8
       mesh.
     - minor
     - Sparse M7 straps, with M6 to M7, M7 to M8 and M8 to M9 connections at
       cut pitches of 0.078 and 0.114 um.
     - Sign-off's grid check (VDD and VSS fed, nothing cut off) and static
       drop check in signoff-2, 0.94% on VDD and 0.88% on VSS.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Prefix lengths and the symbol count were loaded outside the committed
       set. When a lane moves from 30 to 15 kHz, ``SYMBOLS`` = 7 written in
       mid half subframe stops the running 30 kHz half subframe after 7 of its
       14 symbols, and a first 15 kHz half subframe that still uses the
       352-sample prefix ends 32 samples short and breaks its last symbol.
     - serious
     - Both prefix lengths and the symbol count are part of the committed set
       and apply with it at the tag.
     - ``+test=numerology``, second part ("slots of exactly 199 vectors in
       every set"): sets that change numerology, first prefix, grid and symbol
       count are committed under traffic and apply at each tag. No symbol is
       broken and ``SHORT_SYMBOLS`` stays 0. The second prefix is 0 in all of
       these sets, and its change is covered in ``+test=commit`` instead.
   * - R2
     - A set that moves a lane from 30 to 15 kHz and is armed early in a
       subframe is applied at the next strobe, which starts only a half
       subframe. The
       lane's 15 kHz slots then run 0.5 ms off the subframe, and its next
       update changes the weights halfway through a 15 kHz slot.
     - moderate
     - A set that changes numerology waits, whole, for a strobe with
       ``slot_subframe``. A lane applies at every strobe only while both its
       current and its committed numerology are 30 kHz.
     - ``+test=commit``, "15 kHz lane and a set that changes numerology wait
       for a subframe strobe": lane 2 is armed to go from 30 to 15 kHz, stays
       armed and at 30 kHz through a half-subframe strobe (``COMMIT`` and
       ``LANE_STATUS`` read back), and applies at the next subframe strobe.
   * - R3
     - A dropped vector leaves a half subframe one sample short, so the next
       tag meets a symbol with N - 1 samples. With the counters restarted but
       the write pointer and word assembly kept, the next half subframe is
       packed one slot off at the old pointer, and the short symbol can be
       flagged ready with a stale last word.
     - serious
     - The tag restarts the counters, the write pointer and word assembly. The
       partial symbol is discarded, ``SHORT_SYMBOLS`` counts it, and it never
       becomes ready.
     - ``+test=strobe``, "a vector dropped in the slot breaks its last
       symbol": lane 0 counts one short symbol, that symbol never raises
       ``fft_sym_ready``, and the next half subframe is packed and read
       correctly.
   * - R4
     - Software arms a set and then writes the next beam's weights before the
       strobe. The strobe applies a set with some of the next beam's weights
       for a whole slot, which the commit was meant to prevent.
     - serious
     - While a lane is armed, writes to its shadow registers are refused with
       the error response and change nothing.
     - ``+test=commit``, "the rest of the update, armed": writes to
       ``SCALE``, a weight, ``GRID_WORDS`` and ``SYMBOLS`` after the commit are
       refused, ``SCALE`` and the weight read back unchanged, and the strobe
       applies the set as armed. ``+test=ring``, "commit arms and disarms, writes refused while
       armed".
   * - R5
     - A core reset arrives while the ring node waits for read data with
       ``ack`` high. Resetting the core's return register changes the data
       while the node samples it, so the read returns a mix of the register's
       value and zeros.
     - moderate
     - The return register is not reset and changes only when the core
       accepts a new request. A read whose access the reset meets gets an
       error response if the reset takes effect less than 8 ns after the node
       sampled the request, an ok response with the value read before the
       reset from 11 ns on, and either response between. Since the fix of C1
       the core takes no request while it holds its reset indication, so a
       request sampled after the reset has taken effect, before
       ``NODE_STATUS`` bit 0 reads 1, also gets an error, and a reset of the
       minimum length no longer lets a cut-off access run after it.
     - ``+test=reset``: "core reset while a ring read waits for the core"
       (reset before the node samples the read, error), "core reset before
       the core takes the read" (2.15 ns, error), "core reset after the core
       acknowledges, before the node sees it" (7.15 ns, error) and "core
       reset after the node has seen the acknowledge" (11.15 ns, ok). For the
       4-cycle reset, "short core reset in effect when the node samples a
       write" (effect 2.85 ns before the sample, error) and "short core reset
       1.15 ns after the node samples a write" (error, where the old text let
       the write run after the reset). The bench checks the code and data of
       each response, then reads ``NODE_STATUS`` (bit 1 set) and the register
       at its reset value. No case falls between 8 and 11 ns.

Review of the changed plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A 4-cycle core reset that falls between two ring edges never reaches
       the node's two-flop synchronizer. ``NODE_STATUS`` then reads 0 and every
       access is answered ok, although the reset has returned every lane set
       to its reset values (``SCALE`` 0), and a write in flight can run on the
       reset core.
     - serious
     - The core holds its reset indication 32 core cycles after the reset
       ends, so ``NODE_STATUS`` bit 0 shows every reset for at least one ring
       cycle. ``NODE_STATUS`` bit 1 is set in the ring cycle after each one in
       which bit 0 reads 1 and by a ring reset, and a read clears it only
       when it returns bit 0 = 0.
     - ``+test=reset``: "short core resets at five phases of ring_clk, the
       ring idle" (resets sampled low from 1, 3, 5, 7 and 9 ns after an
       aligned sync, each followed by ``NODE_STATUS`` reading 2, then 0, and
       ``SCALE`` at its reset value) and "NODE_STATUS bit 1 set by the ring
       reset, then cleared by its read". ``+test=ring``, "node registers": bit
       1 is kept through a write. The resets sampled from 3, 5 and 7 ns end
       between two ring edges, so they show only through the hold.
   * - C2
     - A ``COMMIT`` of 0 that cancels an armed set lands just after the tag.
       ``COMMIT`` reads 0 and ``SCALE`` the shadow value, as for a cancel a
       cycle earlier, while the lane runs on the new set. After a ring reset
       cuts off a ``COMMIT`` response, the read-back cannot tell an applied
       set from a lost write.
     - serious
     - ``LANE_STATUS`` [15:8] counts applies modulo 256 from 0 after reset, so
       the ring compares the count before and after a commit or a cancel.
     - ``+test=commit``: "COMMIT against a tag on lane 0" (a ``COMMIT`` of 0
       sampled 13.85 ns after the tag's capture raises the count by one, and
       one answered before the tag leaves it, while ``COMMIT`` and ``SCALE``
       read the same in both) and "ring reset cuts off a COMMIT response"
       (count raised by one after the release). Every ``LANE_STATUS`` read of
       the commit, numerology, reset and workload runs includes the count. The
       apply cycle itself lies in the window where the order is free (C4), so
       no case aims a ``COMMIT`` at it.
   * - C3
     - A dropped vector breaks symbol 13, so the next rise of
       ``fft_sym_ready`` belongs to symbol 0 of the next half subframe, and an
       FFT that counts rises stays one symbol off. A change of numerology is
       not marked at the east edge either.
     - serious
     - Closed in release 1.2 for ``NUM_LANES`` of 2 and 3: a read with lane
       code 3 returns the lane's status word, with the finished symbol's index,
       its numerology, a tag count and the broken symbols since the previous
       ready (interface description, Read port, Symbol status). No port
       changes. For ``NUM_LANES`` = 4 the lane code has three bits and code 4
       reads the status word (row S2).
     - ``+test=status``, "a vector dropped in lane 0's symbol 13, so the next
       rise is symbol 0 of the next half subframe" (symbol 12 reads 0x830C,
       symbol 0 then 0x9400: ``TAGS`` 3 to 4, ``BROKEN`` 1).
   * - C4
     - A ``COMMIT`` of 1 for a lane that is not armed meets a tag captured
       while the access is in flight. The set may apply at this tag or at the
       next eligible one, 0.5 or 1 ms later, and no outcome was given.
     - minor
     - A tag captured before the request is sampled never takes the set, one
       captured after the response takes it if the lane is eligible, and the
       order is free in between. The apply count shows which came first.
     - ``+test=commit``, "COMMIT against a tag on lane 0": a request sampled
       13.85 ns after the tag's capture leaves the lane armed until the next
       tag, and one answered by 94.85 ns applies at a tag captured at 118 ns.
       No case falls in the free window.
   * - C5
     - A vector accepted at m + 1 and one at n + 2 after a 4-cycle reset are
       five edges apart. The reset text accepts the second and the acceptance
       rule drops and counts it. A strobe or a dropped vector at m + 1 had no
       outcome.
     - minor
     - The reset clears the acceptance history and the pending strobe. The
       vector at n + 2 is accepted and carries a tag only with its own strobe,
       and a vector dropped at m + 1 is not counted.
     - ``+test=reset``: "vector accepted at m + 1, then one at n + 2, which
       the reset lets through" (``OVERRUN_COUNT`` 0), "strobe at m + 1,
       cleared by the reset, so the lanes start only at the next strobe"
       (``SHORT_SYMBOLS`` 0 in every lane after 360 untagged vectors) and
       "vector dropped at m + 1, not counted".
   * - C6
     - ``slot_strobe`` is high at edges 0 and 1 with a vector accepted at 0.
       The next vector carries a second tag, and at 30 kHz with a full grid
       every half subframe then breaks symbol 13, which nothing warned of.
     - minor
     - The strobe is stated as a one-cycle pulse. A strobe high at two edges
       is two strobes, and the Outcomes table gives the second tag.
     - ``+test=strobe``, "strobe high at two edges, a vector accepted at the
       first": the second tag breaks symbol 0 of lane 2 and the last symbol
       of lane 0, each counted once in ``SHORT_SYMBOLS``.
   * - C7
     - A 15 kHz lane applies a set with ``PREFIX_FIRST`` = 2. The first five
       outputs after the tag draw on half-band history that the old set
       weighted and rotated, and three of them are useful samples of symbol 0,
       against the rule that no sample mixes sets.
     - minor
     - The half-band history is stated as the exception to that rule, with
       its reach into symbol 0 for ``PREFIX_FIRST`` below 5. Such values stay
       allowed.
     - ``+test=commit``, "15 kHz lanes apply sets with PREFIX_FIRST below 5":
       lanes 1 and 2 take new weights, scale and NCO increment with
       ``PREFIX_FIRST`` 0 and 3, and symbol 0 matches the model, which keeps
       the history, bit for bit. "15 kHz lane and a set that changes
       numerology wait for a subframe strobe" applies lane 1 at
       ``PREFIX_FIRST`` 2.
   * - C8
     - A core reset takes effect about 12 ns after a write's request is
       sampled. The node sees ``ack`` before the reset and answers ok, and the
       reset then undoes the write, against the Outcomes row that promised an
       error.
     - minor
     - A write that a core reset meets gets the same windows as a read (see
       R5), the registers hold their reset values whichever response came,
       and ``NODE_STATUS`` bit 1 tells the ring to repeat the write.
     - ``+test=reset``: "core reset after the core acknowledges a write,
       before the node sees it" (7.15 ns, error) and "core reset after the
       node has seen the acknowledge of a write" (11.15 ns, ok), each followed
       by ``NODE_STATUS`` (bit 1 set) and ``SCALE`` at its reset value.

Review of the changed clocking
==============================

Release 1.1 gates each SRAM's clock with its access and moves the MAC active
weights, the requantizer stages, the symbol timing active set and counters and
the lane shadow and pending sets onto clock gates. This review was made apart
from that work, from the requirements and the specification's changed clocking
and power sections alone. It worked the first access after each reset, a read
and a write of one macro in neighbouring cycles, the last read of a symbol
against the first write of the next, the end of scan shift, and the gate
enable against the advanced clock at SS and FF. The figures of the last column
come from the layout of signoff-6.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The SRAM advance, the hold buffers and the worst hold in the
       specification were measured on the release 1.0 layout, which had no
       gate in the SRAM branch. The flow stops adding delay buffers at 75 ps
       of advance at FF on estimated wires, and 5% on-chip variation takes
       about 22 ps of that, so a layout that routes at the target could leave
       an SRAM input under its 50 ps hold plus 10 ps uncertainty. The first
       gated layout used all eight delay buffers, so no step was left.
     - serious
     - The SRAM gates are sized to ICGx4 by the flow, which brought the
       branch back to four of the eight delay buffers. The 60 ps advance is
       the plan's figure. The hold of every SRAM input is judged by sign-off
       with 5% on-chip variation, on the routed layout of each release, and
       the specification now gives the figures of release 1.1. The delay
       cell per SRAM input stays in the plan as the next step.
     - signoff-6, hold in ``func`` at FF (every SRAM input); ``make
       check-clock`` (advance at FF, with and without the variation); ``make
       sram-paths`` (worst hold into the SRAM inputs at FF, +63.0 ps).
   * - P2
     - The SS budgets into and out of the SRAM took the smallest advance for
       both. Into the SRAM the largest is worst, out of it the smallest, and
       with the variation the stated budgets were 48 and 41 ps too large. The
       gate enable had no row, although its latch closes at the gate's own
       clock pin, ahead of the SRAM pin. An enable that came too late would
       close the gate while ``ce_in`` is high and drop a write unseen.
     - moderate
     - The table in Sizes and margins, SRAM clock advance, now takes each
       budget at its worst end of the measured range and has a row for the
       enable. The enable is the chip enable itself, one gate level after
       the word-assembly write flags and the channel's read enables, all
       registers.
     - ``make sram-paths``: enable setup at SS +271.2 ps and hold at FF
       +180.1 ps on the worst of the six gates; signoff-6, setup in ``func``
       at SS, which includes the gates' enable pins.
   * - P3
     - On the specification's figures, the read data of one access would
       miss hold at the lane's read data register at SS when the same macro
       is accessed in the next cycle (218 ps access against up to 220 ps of
       derated advance).
     - moderate
     - None needed on the layout. The view's access time with its load and
       the wire to the read data registers beside the pins leave positive
       hold at both corners, and sign-off checks every ``rd_out`` bit. The
       SRAM view is typical only, so the FF margin rests on its typical
       access time, as it did in release 1.0.
     - ``make sram-paths``: worst hold from ``rd_out`` +21.8 ps at SS and
       +87.7 ps at FF; signoff-6, hold in ``func`` at SS and FF.
   * - P4
     - Sign-off holds ``scan_en`` by case analysis in both modes, so its fall
       before the first functional edge after shift, with every gate latch
       open, is timed in neither. Timed at the ``func`` port budget it would
       ask for an at-speed ``scan_en`` tree.
     - moderate
     - No change. The flow's constraints leave ``scan_en`` free and bound
       every path from it to 10 ns, one shift period, so the flow times the
       fall at every SE pin, the gates' among them, against the shift clock.
       Sign-off does not time it, which the specification's Scan section and
       the integration notes state.
     - Timing of every flow stage (the 10 ns bound from ``scan_en`` in the
       flow's constraints); not in sign-off.
   * - P5
     - The sections did not give the shortest ``rst_n`` low time. After
       power-up, the SRAM gate latches are known only once the registers of
       ``ce_in`` have reset, so a shorter pulse would leave them unknown.
     - minor
     - The interface description already requires at least 4 cycles. With
       ``rst`` in every register gate's enable, the latch takes it in the low
       phase before the edge at which the free flops reset, so gated flops
       reset at the same edge, and the SRAM gates are known one cycle later.
     - ``make check-xprop``: the first core reset from the unknown state now
       lasts 4 cycles, and every gate latch, the six SRAM gates' among them,
       must be known at every clock edge after it (passed).
   * - P6
     - The sections did not say which request wins when a read and a word
       write meet on one macro.
     - none
     - The interface description gives it (Outcomes: the write is done, the
       read returns valid low and ``READ_DROP_COUNT`` counts it), and the SRAM
       gate passes the edge for either access.
     - ``+test=reads``: "reads sampled two edges before word writes: same
       SRAM, other SRAM, another lane, same word" and the late burst over the
       next symbol's first words.

Cases that were worked and hold: the first access after a core reset (the
enables reset with ``rst`` and the latch opens in the low phase before the
access), a ring reset (no ring-domain signal reaches a gate enable), a write
then a read and a read then a write of one macro (both edges pass, and the lane
takes ``rd_out`` only in the cycle after a read), the last read of a symbol
against the first write of the next (the reads of one symbol fit in the next
prefix, so they never meet on one macro at the workload's timing), scan shift
(every gate open on ``scan_en``), the enable's hold at FF, the load cycles of
each gated group (each enable is the group's former load condition), reset of
every gated flop, and the flags (every enable is made from free-clock flops).

Review of the status read
=========================

Release 1.2 answers row C3 with a status read on the FFT port. This review was
made apart from that work, from the requirements and the changed sections of
the interface description (Read port, Symbol status, Outcomes) and of the
specification (Symbol timing, Broken symbol, Word assembly and storage, Read
path) alone. It worked a status read before any symbol, in the cycle of a ready
rise and around it, in the cycles in which a core reset starts and ends, C3's
broken symbol 13 followed by symbol 0, a numerology change at a slot boundary,
and ``NUM_LANES`` of 2 and 4. The rows quote the labels of the status case in
the case generator.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - On a full 30 kHz grid the tag that applies a 15 kHz set comes 8 or 9
       cycles after symbol 13's last useful sample, so that symbol's ready
       rises 15 or 16 cycles after the tag's capture. The text took
       ``NUM_15KHZ`` from the lane's active set "as ``LANE_STATUS`` bit 0 gives
       it" and gave no edge for that bit, so symbol 13 could read the new
       numerology.
     - serious
     - ``NUM_15KHZ`` is the set that symbol timing used for the symbol. The
       interface now gives the edge at which an applied set reaches symbol
       timing and ``LANE_STATUS`` (e + 21 of the tagged vector), after the
       last old symbol's ready at e + 16 or earlier. The design already
       took the bit from symbol timing.
     - ``+test=status``, "lanes 0 and 1 swap numerology, armed over a half
       subframe without the subframe flag": lane 0's last 30 kHz symbol rises
       at e + 16 of the applying tag and reads 0x850D, its first 15 kHz symbol
       0x8620, and lane 1 the reverse.
   * - S2
     - With ``NUM_LANES`` = 4, code 3 is lane 3 and every address is a data
       word, so no status can be read and C3 stays as it was.
     - serious
     - Closed at four lanes: inside ``bfc`` the lane code has three bits at
       four lanes and code 4 reads the status word, with codes 5 to 7 as a
       missing lane (interface description, Symbol status). The three-lane
       ports stay, and the four-lane derivative ``bfc4`` carries it.
     - ``bfc4``'s sign-off bench (run bfc4-signoff-1): ``+test=status_lanes4``
       reads the status of every lane at code 4 and words at or above 4 valid
       low, codes 5 to 7 valid low and not counted, and code 3 as lane 3's
       data, and ``+test=subframe_lanes4`` the half subframe bit at four
       lanes.
   * - S3
     - A strobe held high at two edges, with a vector accepted at the first,
       gives two tags, so ``TAGS`` steps by two over one half subframe, which
       the text read as a lost half subframe. Several strobes merged into one
       tag step it by one over 1 ms.
     - serious
     - ``TAGS`` counts the tags that the lane takes, one per tagged vector.
       The reading of equal and two-apart counts is given only for one strobe
       per half subframe, and the double and merged strobes are named.
     - ``+test=status``, "a strobe high at two edges with a vector accepted
       at the first gives two tags" (``TAGS`` + 2) and "three strobes merged
       into one tag" (``TAGS`` + 1).
   * - S4
     - The reset text did not say whether vectors and tags already in the
       lanes survive a core reset, so a tagged vector sampled just before the
       reset could start the count after it.
     - serious
     - The reset empties every lane's pipeline at edge m + 2, so no vector
       still in a lane then, and no tag that it carries, reaches symbol
       timing or the counts. The interface description now says so.
     - ``+test=status``, "core reset with a read at every edge": the tags of
       vectors captured at m - 19 and m + 1 are not counted, reads from m - 3
       to n + 1 get no response, and reads from n + 2 return 0; then "first
       half subframe after the reset" (``TAGS`` 2 after two tags).
   * - S5
     - At 15 kHz a slot holds two half subframes of 7 symbols, and the word
       gives the symbol's index within its half subframe only, so the FFT
       cannot tell slot symbol 2 from 9, nor slot 0 from slot 1 at 30 kHz.
     - serious
     - Closed in release 1.3.1. Status bit 6, ``SECOND``, is 0 for a half
       subframe whose tag carried the subframe flag and 1 otherwise, so the
       FFT places a 15 kHz symbol at ``SYMBOL`` + M ``SECOND`` in its slot
       and a 30 kHz symbol in slot ``SECOND`` of its subframe (interface
       description, Half subframe bit). It was made as a metal-only ECO with
       the spare cells (specification, Metal-only ECO).
     - ``+test=status`` and the two-lane cases (``make bench-lanes2``):
       the bench predicts ``SECOND`` from the west port and checks it on
       every ready symbol of every run, and "half subframes before the first
       subframe flag" read 1 at 30 kHz.
   * - M1
     - After the ready falls, the word still describes the symbol that can
       no longer be read.
     - minor
     - The word is held until the next rise, also after the ready falls, as
       the interface now says. The ready level is on ``fft_sym_ready``.
     - ``+test=status``, reads at r - 5 to r + 1 around every tested rise.
   * - M2
     - A core reset restarts ``TAGS``, which can look like a lost half
       subframe.
     - minor
     - The interface says that the FFT learns of a core reset from the ring
       (``NODE_STATUS`` bit 1).
     - ``+test=status``, "first half subframe after the reset".
   * - M3
     - The ranges that the word depends on were not given: ``SYMBOLS`` for a
       5-bit index, and ``GRID_WORDS`` = 1, with which a symbol's first word is
       also its last and the ready never falls.
     - minor
     - ``SYMBOL`` is at most 30, since ``SYMBOLS`` is at most 31. With
       ``GRID_WORDS`` = 1 the ready rises only for the first symbol after a
       reset or a broken-symbol restart, and the word keeps its fields.
     - ``+test=status``, "three strobes merged into one tag, then a half
       subframe that gives lane 2 all 31 symbols". ``GRID_WORDS`` = 1 was run
       once outside the case files, and is not covered.
   * - M4
     - "Sampled in the cycle of the rise" could mean edge r or r + 1.
     - minor
     - The text now says "sampled at edge r itself".
     - ``+test=status``, reads at r - 5 to r + 1.
   * - M5
     - Read literally, "responses due at edge m + 2 or later are not given"
       also covered requests sampled after the release.
     - minor
     - The status section gives the window: no response from edge m - 3 up
       to the release, answers from n + 2.
     - ``+test=status``, "core reset with a read at every edge".
   * - M6
     - A status read shows the new word from r - 3, one edge before a data
       read of the symbol becomes valid (r - 2).
     - none
     - One sentence says so.
     - ``+test=status``, reads at r - 5 to r + 1.

Cases that were worked and hold: a status read before the first rise (valid,
all 0, not counted), reads at r - 4 and earlier against r - 3 and later, the
read windows around a core reset, C3 with one strobe per half subframe (symbol
12 reads its index with ``BROKEN`` 0, symbol 0 of the next half subframe reads
``TAGS`` one up and ``BROKEN`` 1), the tag and broken counts against the rise
(the next tag is counted at e + 29 or later, after the rise at e + 24), and
``NUM_LANES`` = 2 (code 2 is valid low and not counted, code 3 reads words 0
and 1).

Review of the spare cells
=========================

Release 1.3 places clusters of spare cells ahead of global placement, so that a
later fix can be made in metal only. The review worked a fix of one flop and
three gates in the east output stage, a lane channel and the ring node, the
counts per region against design review row S5's trial, the distance target
against the grid's arithmetic, a long wire from a spare at SS, the spare flops
in shift and in function, and what an ECO must rewire to use a spare.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SP1
     - The clusters go in ahead of global placement, so make no longer
       rebuilds release 1.1's layout, on which release 1.2's ECO script (and
       its branch from ``clknet_leaf_10_clk``) depends.
     - serious
     - None needed. Release 1.3 is a new base with the status read in
       ``rtl/``, and release 1.2's ECO is not replayed on it. Release 1.2.1 is
       rebuilt from its own commit, cf7201a (``make release-1.2.1``).
     - The rebuild of cf7201a gave release-6's final DEF byte for byte, and
       ``make compare-abstract`` holds release 1.3's outline and pins to it.
   * - SP2
     - A fix in the ring node that needs a flop finds only spare flops on
       ``clk``. Moving one to ``ring_clk`` adds a load to a frozen ring leaf,
       and leaves a ring flop on a core chain.
     - serious
     - Two of the four flops of each cluster in the upper west part, beside
       the ring node, are on ``ring_clk`` and on the ring's chain (kind
       ``ringflop``).
     - ``make check`` ("spare flops on ring_clk", chains in their domain),
       ``make spares`` (distance from the ring node's cells).
   * - SP3
     - A 40 x 30 um grid from half a pitch inside the corner leaves its last
       column 37.8 um from the east edge, so the south-east corner is up to
       about 48 um from a cluster, above the 40 um target.
     - moderate
     - The pitches are stretched to divide the core (42.54 x 30.02 um), so the
       edges lie half a pitch from the grid, 36.3 um at the most.
     - ``make spares`` on the final layout, which fails above 40 um.
   * - SP4
     - The S5 trial's patch holds no repeaters, but its flag runs up to about
       220 um from the requantizer to the resampler and on to the status
       unit, which takes about 30 buffers or inverter pairs for three lanes.
     - moderate
     - Two BUFx2 a cluster in place of one (74 in all), and the specification
       counts the repeaters.
     - Release 1.3.1's S5 change, routed on M2 to M4 with no repeater on
       its own nets: its longest new net is 50.6 um, and one start net that
       its branch loaded over the slew limit took one spare BUFx2 (run
       record, Half subframe bit as a metal-only ECO).
   * - SP5
     - A used spare flop needs a reset gate on D, because no scan flop has a
       reset pin, and one that replaces a gated register also needs a hold
       multiplexer of three gates from its QN.
     - moderate
     - The specification states both costs. A cluster's own AND2, NOR2 and
       OR2 serve three gated bits. S5's flags are on the free clock and need
       only the reset gates, which its trial contains.
     - The S5 trial's patch (runs/spare_cells.rst).

Review of the half subframe bit
===============================

Release 1.3.1 answers row S5 with status bit 6. The review read the interface
description (Slot strobe, Symbol ready, Symbol status, Half subframe bit), the
specification's symbol timing and read path, and the RTL, model, case and
bench patches, against the requirements and rows S1 to S5. It worked the last
symbols of a half subframe with the next tag already in the lane, a second tag
within 19 cycles, 15 kHz lanes, single-word grids and zero prefixes, a core
reset with tags in flight, the lanes' reset regions, and the cheapest exact
form. It also simulated the patched bench with a monitor on the tag, load and
ready edges. The rows quote the labels of the status cases in the case
generator.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - None found. A ready symbol's last sample has a tag T, and any later
       tag is counted after its rise. The monitor saw every tag load the
       input flag at e + 2 and be counted at e + 21, the latest old rise at
       e + 16, and every lane count each tag at the same edge.
     - note
     - None needed.
     - ``+test=status`` in both numerologies.
   * - H2
     - The three per-lane copies of the lanes' flag are always equal,
       because every lane takes a tag at the same edge, so two flops and
       their hold gates are spent for nothing.
     - minor
     - One copy taken with lane 0's tag serves all lanes: 5 flops in place
       of 7 (specification, Metal-only ECO, Form of the change).
     - ``+test=status`` and the two-lane cases, equivalence of the final
       netlist to the changed RTL.
   * - H3
     - The text said a tag within 19 cycles overwrites the flag, but at 19
       the load and the take fall on one edge and the take gets the old
       value, so the bound is 18.
     - note
     - The specification (Read path) gives 18 cycles, at the next accepted
       vector or the one after.
     - "two tags at the minimum spacing".
   * - H4
     - The table defined ``SECOND`` by its meaning. A strobe held for two
       edges at a subframe start with ``slot_subframe`` at the first edge
       only reads 1 for a first half subframe.
     - minor
     - The table defines the bit by its rule (the flag of the tag that began
       the half subframe), and the case list names the doubled strobe with
       the flag at one edge.
     - "doubled strobe", flag at the first edge only.
   * - H5
     - "``SYMBOL`` + 7 ``SECOND``" holds only with ``SYMBOLS`` = 7. Lane 2 of
       the cases runs 15 kHz with 3 symbols.
     - minor
     - The slot index is ``SYMBOL`` + M ``SECOND`` with M the lane's
       ``SYMBOLS``.
     - Interface text only.
   * - H6
     - The text left out single-word grids (the word keeps the first
       symbol's ``SECOND`` over later half subframes), four lanes (then
       without a status read), and that a change to or from 15 kHz applies only at a
       flagged tag, so its first symbol reads 0.
     - minor
     - One sentence each in the interface description.
     - "single-word grid" and "numerology swap at a subframe strobe".
   * - H7
     - The interface explained the registers (flag taken at e + 21, a later
       tag overtaking it), which cannot be seen at the ports, and cited
       review rows in place of sections.
     - note
     - The argument moved to the specification's read path, and the
       interface cites Slot strobe, Outcomes, Core reset and Configuration
       rules.
     - Text only.
   * - H8
     - The integration notes, this review's row S5, the specification and
       the release notes still described release 1.3.
     - minor
     - All updated for release 1.3.1.
     - Text only.
   * - H9
     - The two-lane case file was never run by make, CI or sign-off.
     - minor
     - ``make bench-lanes2`` runs it, in ``make signoff`` and in CI (in
       release 1.3.1 as ``make eco-bench-lanes2`` in ``make eco-checks``).
       Sign-off's mutant runs cannot take a bench that sets the design's
       lane count, so coverage and mutants stay with the three-lane bench.
     - ``make bench-lanes2``, which fails on a flipped expected
       ``SECOND``.
   * - H10
     - The bench fails any run that leaves no free edge for its own status
       read between two rises, so the reads and strobe cases had to change,
       and its own reads check only ``SECOND``, ``SEEN``, bit 7 and the
       upper bits.
     - minor
     - Kept, because every ready symbol must be seen: a read that is skipped
       would leave a symbol unchecked. The two cases leave one edge free
       after each rise, every other case file is unchanged, and the case
       files' own status reads compare the whole word with the model.
     - Listed. The bench's rule fails a future case that holds the port
       across a rise.
   * - H11
     - No case put a doubled strobe at a boundary with the old half's last
       ready still due and the flags differing, two tags 8 cycles apart, or
       the bit with a single-word grid or a zero first prefix.
     - minor
     - Cases added for each, in both the three-lane and two-lane files.
     - "doubled strobes at half subframe boundaries" (e + 16 and e + 9),
       "two tags at the minimum spacing", "single-word grid", "first prefix
       of 0".
   * - H12
     - The RTL patch put a six-line argument into the status unit's opening
       comment, in sentence case.
     - note
     - The argument is in the specification, and the read path keeps a
       short comment on the missing reset and the shared copy.
     - Text only.
   * - H13
     - None found. The model carries the flag with the tagged vector and
       sets it when symbol timing counts the tag, apart from the RTL's
       shared register, so the bench would see an overtaking fault.
     - note
     - None needed.
     - ``+test=status``.

Review of the scan order and hold repair
========================================

Release 1.4 stitches the scan chains again in the order of the clock trees
and changes the margins of the hold repair (specification, Scan and Hold
repair). The review read the changed sections and the flow scripts, and
checked its cases on trial layouts hold-0 to hold-2 (runs/hold_buffers.rst)
with the layout tool's timer. It worked the chain domains, their ends, lengths
and inversion, the spare flops, the removal of buffers, the hold margins
against sign-off at both corners, the derate argument, the ``rd_out`` and west
input classes, and what a parent's test program needs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - K1
     - The routed repair aimed at 6.6 ps at sign-off's uncertainty, but
       sign-off has read up to 1.15 ps below the flow (7.69 against 6.54 ps
       in release 1.2.1), so an end lifted to 6.6 ps could read 5.45 ps and
       fail the 6.5 ps hand-off goal.
     - serious
     - The routed repair's uncertainty is 17.7 ps, which adds the largest
       offset seen, 1.2 ps (specification, Hold repair).
     - signoff-12, hold in ``func`` and ``shift`` at FF (goals
       ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``).
   * - K2
     - The trial's sign-off slack run was read before it ended, so no
       sign-off figure stood for a layout with the new order.
     - moderate
     - The run ended with hold +7.41 ps at FF and setup +38.29 ps at SS on
       hold-2, and each later trial has its own run (run record).
     - Sign-off's slack check on hold-2 and hold-5, and signoff-12.
   * - K3
     - 8,799 core flops cannot make ten chains of equal count, so one chain
       has an odd length and inverts from pin to pin, where the integration
       notes said that chains 0 to 9 do not invert.
     - moderate
     - The specification gives the rule (nine parts of ``ceil(N / 10)``, the
       last with the rest, an odd chain inverts), and the integration notes
       give each chain's length and inversion from the layout.
     - ``make check-scan`` (lengths and inversions from the netlist) and
       ``bfc_chains.csv`` in the views.
   * - K4
     - The chain checks ran on the placed database only, whose chains the
       clock tree stage replaces, so a fault of the new walk would pass.
     - moderate
     - ``make check-chains`` runs the chain checks on the final layout (one
       domain a chain, at most 1,000 flops, every flop chained, no
       synchronizer first stage or spare flop last), in ``make checks``.
     - ``make fault-chains`` in ``make faults``: a first stage moved to the
       end of chain 10 of the final layout fails the check.
   * - K5
     - Every chain's contents and order change against release 1.3.1 and
       follow the layout, and the hand-off held no chain list, so a parent's
       old patterns fail and a join of two chains has an unbudgeted hold.
     - moderate
     - The views hold ``bfc_chains.csv`` (chain, place, flop, inversion),
       and the integration notes say that patterns are made again for each
       release and that a join between chains needs a lock-up latch or hold
       repair.
     - ``make check-views`` (the file is one of the hand-off files).
   * - K6
     - The specification had no section on the hold repair, so the margins
       and the classes could not be checked from it.
     - moderate
     - The specification's Hold repair section derives the 17.7 ps and gives
       the classes before and after.
     - ``make hold-buffers`` on signoff-11's and signoff-12's layouts.
   * - K7
     - The chains began and ended wherever the cut of the walk fell, 73 to
       291 um from their pins on hold-2, against 26 to 87 um before.
     - minor
     - The parts go to the chains from west to east, as their pins stand, and
       each turns to begin at its flop nearest the pin. The core chains' ends
       lie 14 to 81 um from their pins; the ring chain's lie about 150 um
       away, because the ring node sits in the north-west corner.
     - The clock tree stage's log prints each chain's end distances.
   * - K8
     - Buffers that fed the old chain ends' ``scan_out`` port buffers stayed
       without loads (``_090827_`` and ``_090830_`` on hold-2).
     - minor
     - The walk also traces the nets into the ``scan_out`` port buffers, and
       removes every buffer left without a load.
     - The clock tree stage's log (14 chain buffers removed).
   * - K9
     - Chain 10 ended on ``spare_30_ringflop_0``; a later fix that made it a
       synchronizer's first stage would end a chain on one, and a metal-only
       ECO does not stitch again.
     - minor
     - No spare flop is a chain's last flop, at placement or after the tree.
     - ``make check-chains`` ("does not end on a spare flop"), which failed
       on the trial before the fix.
   * - K10
     - The class report timed each chain at SS on that corner's worst path,
       which can start at ``rd_out`` where the class's path starts at a
       register, and so quoted 180 ps of register skew.
     - minor
     - At another corner a chain is timed from its class's start to its end,
       or left out of the means.
     - ``make hold-buffers``.
   * - K11
     - The routed repair's stage reports kept its raised uncertainty, so its
       hold figure read 6.7 ps below the final stage's.
     - minor
     - The stage reads the constraints again before its reports.
     - The routed stage's summary against the final stage's.

Review of the four-lane derivative plan
=======================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - ``fft_rd_lane`` was a fixed two-bit port of ``bfc``, so a wrapper
       passing bits [1:0] would turn code 4 into a data read of lane 0 and
       codes 5 to 7 into reads of lanes 1 to 3, while the status words sit
       inside ``bfc``.
     - serious
     - The lane code's width and the status code follow ``NUM_LANES`` inside
       ``bfc``, and the wrapper only sets the parameter. The three-lane
       build's ports stay.
     - The four-lane testbench runs (status reads at code 4 for every lane,
       codes 5 to 7 valid low and not counted). The three-lane synthesized
       netlist is equal byte for byte to release 1.4's.
   * - D2
     - About 11,400 core flops on ten chains is 1,140 a chain, over the
       limit of 1,000, and the chain count, both mode constraints and the
       stitch's ten parts were fixed.
     - serious
     - Twelve core chains and the ring chain at four lanes, and the
       constraints, the pins and the stitch take the count from the design's
       ``scan_in`` ports.
     - ``make check LEVEL=bfc4`` and the placement log of ``bfc4`` (953
       flops a core chain).
   * - D3
     - A die area goal in the project's own configuration could move later
       unseen.
     - serious
     - The derivative's outline is stated at its RTL freeze, and enters the
       locked limits before closure.
     - The ``die_area_um2`` goal of ``bfc4``'s sign-off configuration.
   * - D4
     - The SRAM clock advance bar was stated with variation, where the base
       rule is 60 ps at FF nominal.
     - minor
     - 60 ps at FF as ``make check-clock`` measures it; sign-off judges
       SRAM input hold with the variation.
     - ``make check-clock LEVEL=bfc4``, sign-off hold at FF.
   * - D5
     - Four thirds of 38.0 mW is 50.7 mW, not 50.0.
     - minor
     - 50.0 mW is the derivative's own budget, about 42 mW expected.
     - Sign-off power of ``bfc4`` on the four-lane workload.
   * - D6
     - Sign-off allows 1.5 times the locked ``cells``, 184,500, which is no
       size bar.
     - minor
     - ``bfc4``'s configuration tightens the size bar from its own first
       synthesis, as ``bfc``'s does.
     - Sign-off size check of ``bfc4``.
   * - D7
     - Two SRAM rows fit in 172 um but leave no band, and 2.2:1 leaves
       34 um, too little for four MAC bands.
     - minor
     - The MAC and requantizer bands stand in the south band under their
       lanes' SRAM pairs (specification, Floorplan).
     - The floorplan review of the placed four-lane layout.
   * - D8
     - Lane 0's read data travels about 285 um to the east stage against
       170 um, with 768 read data nets under the row.
     - minor
     - The read latency of ``bfc4`` is 5 cycles, for data and status, set
       from the placed layout's slack on those paths.
     - The four-lane latency run, and setup at SS into the east stage.
   * - D9
     - CI had no time margin for a second, larger level.
     - minor
     - The two levels' CI jobs run side by side, and CI is timed on a fresh
       clone.
     - The CI run time in the run record.

Review of the four-lane change
==============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Two changed rows of the interface description's Outcomes table (codes
       at or above ``NUM_LANES``, and the status read) kept fragments of the
       old text in their outcome cells, with no warning from the document
       build.
     - moderate
     - The cells read "valid low, not counted" and "valid 1 at t + 5 with
       that lane's status word, not counted".
     - The document build with warnings as errors, and the rendered table
       read once.
   * - F2
     - "The first lane code that names no lane" is code 2 at two lanes,
       where the status code is 3, so the rule made a read of code 2 a
       status read, against the model and the two-lane cases.
     - moderate
     - The status code is stated as 3 with two-bit lane codes and 4 with
       three-bit codes. The review's other form, the all-ones code (7 at four
       lanes), has the same cost and no case that it serves better, so the
       plan's code 4 stays.
     - ``make bench-lanes2`` (code 2 valid low and not counted) and the
       four-lane runs.
   * - F3
     - The cases' programs sent status reads as lane code 3 and packed the
       lane code into two bits, so a four-lane program could issue no read
       at code 4, and a four-lane run would pass with no status read in it.
     - moderate
     - The generator and the bench take the status code and the lane code's
       width from the lane count, and the four-lane case files have a layout
       of their own with a third lane bit; the three-lane case files stay as
       released.
     - The four-lane runs, which count the status reads at code 4 that they
       check, and the lock check of the released case files.
   * - F4
     - The read latency of ``bfc4`` was stated as 5 and as open to 6 at
       once, and its argument quoted the data path where the lane select
       path into the same register was 143 ps worse, with an assumed wire
       rate well below the 2.2 to 2.7 ps a micron that this flow's paths
       show.
     - moderate
     - The latency is 5 cycles, stated once. On the placed four-lane layout
       the worst paths into the east stage at SS have 269 ps (select) and
       295 to 332 ps (lane 3 and lane 0 data) of slack (specification, Sizes
       and margins, Latencies).
     - The four-lane latency run, and setup at SS into the east stage on
       ``bfc4``'s routed layout.
   * - F5
     - The specification counted 8,940 core flops at three lanes, where the
       chain table has 8,799, and a sixth read stage before the lane select
       would add 1,024 flops and overflow twelve chains.
     - moderate
     - The specification gives 8,799 (880 a chain) and ``bfc4``'s 11,436
       core flops at placement (953 a chain). The latency stays 5, so no
       stage is added.
     - ``make check-chains LEVEL=bfc4`` on the four-lane layout.
   * - F6
     - The flow fixed ten core chains and the ring chain at ``scan_in[10]``,
       which at four lanes is a core port.
     - moderate
     - The pins, the stitch, the chain order and the chain check count the
       ``scan_in`` ports, and the last chain is the ring chain. The
       three-lane ports and pin order stay.
     - The placement log of ``bfc4`` (chains 0 to 11 in the core, chain 12
       in the ring domain), and the three-lane final DEF byte for byte.
   * - F7
     - 2 ``NUM_LANES`` + 4 core chains gave the two-lane build 9 scan ports
       where the bench declares 11.
     - minor
     - Ten core chains up to three lanes and twelve at four, so the two-lane
       and three-lane ports stay.
     - ``make bench-lanes2``.
   * - F8
     - Rows C3 and S2 still said that four lanes have no status read, and the
       plan review's rows D1 to D9 were not carried.
     - minor
     - Rows C3 and S2 name the four-lane status read, and the two tables
       above carry D1 to D9 and F1 to F9.
     - The four-lane runs.
   * - F9
     - The specification said that a four-lane floorplan was drawn when none
       was.
     - minor
     - The floorplan section gives the four-lane floorplan, drawn and
       reviewed on the placed layout before the outline is fixed.
     - The floorplan review of the placed four-lane layout.

Review of the four-lane floorplan
=================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The spare grid's pitch, stretched to 38.0 um, put its first column at
       x = 20.1 um, east of the SRAM row's west edge at 17.5 um, so no
       cluster stood in the west part and no spare flop was on ``ring_clk``.
       1,267 cells in the west part lay over 40 um from a spare of some
       kind (76.5 um at worst).
     - serious
     - A west part narrower than half a pitch gets its own column of
       clusters at the dense grid's spacing, and those in its north give
       flops to ``ring_clk`` (63 clusters in all, 3 with ring flops).
     - ``make spares LEVEL=bfc4`` on the layout.
   * - L2
     - The core registers stood in the south band, not in the north-west as
       the specification said, and two synchronizers had their stages 66.2
       and 62.7 um apart, with the core side's request synchronizer inside
       lane 0's channel.
     - moderate
     - Both stages of every synchronizer are placed in abutting rows of one
       column under the ring pins and locked. The specification says that
       the lanes' shadow and pending sets are placed near their lanes.
     - The slice report of every stage (the six synchronizer flops are
       among the locked registers), and sign-off's crossings check.
   * - L3
     - Lane 3's copy registers stood under lane 2 and its active weights
       under lanes 0 and 1, and its copy to product path was the block's
       worst at +22.9 ps at SS after global route.
     - moderate
     - Each lane's band holds its sample and weight copies and its active
       weights folded into four columns of 40 rows, under its own pair.
       The copy to product paths of lanes 0 to 3 then have +37.1, +48.3,
       +31.6 and +52.5 ps.
     - Setup at SS after global route, and sign-off's slack check.
   * - L4
     - All gcell edges over the adjusted capacity lay at lane 2's channel
       mouth, where 28 of the 256 east stage registers stood, and the output
       registers stood 76 to 108 um from their pins.
     - moderate
     - The output registers stand beside their pins. The east stage is left
       to the placer, because it must sit between the lanes' channels and
       the pins, and after the change the seven edges over the adjusted
       capacity are spread over the die, each with free tracks.
     - The global route's congestion report, and sign-off's routing check.
   * - L5
     - The upper SRAM clock trunk point (183.7, 110) lay inside lane 2's
       SRAM 0, and legalization moved the buffer 20.6 um after the advance
       was measured.
     - minor
     - The trunk stands below the row, at 45 and 85 um against the row's
       south edge at 90.96 um. The SRAM advance at FF is 71.0 to 81.3 ps.
     - ``make check-clock LEVEL=bfc4``.
   * - L6
     - The specification's read path slacks came from ideal clocks, about
       twice those with the tree (+125.8 ps select, +189.8 ps lane 0 data).
     - minor
     - The figures are given from the routed layout with its extracted
       parasitics (run bfc4-final-4: +245.7 ps select, +268.5 ps lane 0
       data at SS), with the output registers at their pins (specification,
       Latencies).
     - Sign-off's slack check on the routed layout, and the four-lane
       latency run.
   * - L7
     - Chain 8 ended 149.6 um from its ``scan_in`` where it began 50.6 um
       away, the ring chain's ends lay 101.9 and 175.4 um from its pins, and
       the core flop count was 11,431, not 11,436.
     - minor
     - After the placement changes chain 8 ends 31.7 um from its pin. The
       ring chain (143 flops with its spare flops) runs from the ring node
       in the north-west to its pins at the south edge's west end, 122.6 and
       145.5 um away, as at three lanes, which the integration notes give.
       The count is taken from the layout.
     - The clock tree stage's log, ``make check-chains LEVEL=bfc4``.

Review of the four-lane closure
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - bfc4-final-4 had 1,447 hold buffers against 464 in ``bfc``, 1,024 of
       them one per read data bit behind the SRAMs' ``rd_out``, needed only
       at SS. The clock tree stage aimed the SRAM branch's lead at 75 ps at
       FF on estimated wires, and the routed lead came out at 104.6 to
       111.5 ps at FF and 201.5 to 209.0 ps at SS, where the SRAM inputs
       need 60 ps at FF. The SRAM timing view is typical-only, so its
       clock-to-output (218 ps) stays the same at SS while the tree's
       delays grow by about half. Scaled as the kit's flops are (SS 1.49
       times TT), it would add about 107 ps at SS, more than the worst
       miss of 33.4 ps, so the whole miss at SS comes from the view. The
       hold check at SS stays as sign-off runs it.
     - serious
     - The branch takes the larger lane buffer (BUFx16f) and the aim is
       48 ps on estimated wires, which five root delay buffers meet. The
       routed lead is 68.7 to 75.8 ps at FF (41.5 to 49.0 ps with the
       variation) and 143.1 to 151.0 ps at SS. Hold buffers fall to 685,
       32 of them on ``rd_out`` and 229 behind the read data mux, which
       the routed repair keeps for its hold margin at SS.
     - ``make hold-buffers``, ``make check-clock`` and ``make sram-paths``
       with LEVEL=bfc4 on bfc4-final-5 (setup into an SRAM input at SS
       +336.1 ps), and the trials of the closure's run record.
   * - B2
     - Setup at SS fell from +32.48 ps (bfc4-signoff-1) to +25.09 ps
       (bfc4-signoff-3) across the floorplan fixes, and no record said
       which paths limit it.
     - moderate
     - The run record of the closure gives sign-off's worst paths by class
       at SS, TT and FF in each mode (``scripts/path_classes.py``). On
       bfc4-final-5 setup at SS is +30.68 ps, limited by the half-band's
       sum inside lane 0's resampler, whose registers stand 14.7 um apart.
       The shared sample's run of about 270 um to lane 3's copy registers
       keeps +219.66 ps. Hold at FF (+8.01 ps) is limited by scan links.
     - Sign-off's slack check on bfc4-final-5 (run bfc4-signoff-4).
   * - B3
     - The ring chain of ``bfc4`` ends about 92 um from its pins (ring node
       in the north-west, pins at the south edge's west end), and its cost
       in shift was not stated.
     - minor
     - None needed. On bfc4-final-5 the ring chain's ends stand 91.5 and
       103.1 um from their pins and give +14.42 ps (in) and +74.32 ps (out)
       of hold at FF, against the core chains' worst +13.48 and +37.66 ps,
       and over 4.7 ns of setup at SS. The long input wire delays the data
       by itself, so that end needs no hold buffer.
     - ``make chain-ends LEVEL=bfc4`` on bfc4-final-5 (integration notes,
       Four-lane derivative bfc4), and sign-off's shift mode at FF.
   * - B4
     - ``make faults LEVEL=bfc4`` had not run in full.
     - moderate
     - Every fault target takes the level, and the whole set runs in the
       release export beside ``bfc``'s.
     - ``make faults`` for both levels in the export of release 1.5.
   * - B5
     - The brief for the first review of the four-lane change carried
       neither the requirements' Style and Tools paragraphs nor the
       registry rules.
     - minor
     - Every brief for a part of this closure and release carries both
       paragraphs and the two registry rules word for word.
     - The briefs of the closure, read against the requirements.
