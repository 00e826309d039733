Hold buffers at their cause
===========================

Release 1.3.1's layout (signoff-11, final DEF sha256 cab70c4e...8d9b9d) carries 3,884 hold buffers,
3,473 BUFx2 and 411 BUFx4. ``make hold-buffers HOLD_BUILD=build/bfc_subframe HOLD_STAGE_BUILD=build/bfc``
groups them into chains between one driver and its loads, times each chain's worst hold path at FF
and SS in the mode of its end (``shift`` for a scan input, ``func`` otherwise), and sorts it by its
start and end and by the clock branches of its two flops. The buffers' names give the repair that
added them: 1,842 came after the clock tree, none after global routing, and 2,042 in the routed
repair. "Without" is the slack less the delay of the chain's buffers, an estimate that leaves out
the lighter load on the driver.

Released layout
---------------

==================================== ====== ======= ===== ====== ============ ============ ============
class at FF                          chains buffers tree  routed skew, ps      slack        fail
                                                          repair mean (max)    without, ps  without
==================================== ====== ======= ===== ====== ============ ============ ============
shift, same gate, other leaf         16     16      0     16     33.1 (35)    +3.3         0
shift, free, other leaves            126    128     61    67     28.4 (35)    -4.4         6
shift, gated and free                416    446     262   184    28.7 (37)    -8.9         56
shift, two gates                     1,192  1,383   788   595    29.3 (40)    -7.1         287
shift, from ``scan_in``              12     26      17    9      18.1 (21)    -18.3        12
shift and functional ends            12     22      14    8      33.7 (37)    -9.3         4
functional, out of ``rd_out``        506    910     102   808    112 (116)    +79.4        0
functional, gated and free registers 112    115     52    63     31.0 (38)    +3.8         0
functional, registers, two gates     26     26      0     26     31.2 (39)    +7.1         0
functional, from input ports         293    812     546   266    25.5 (28)    -19.7        291
all                                  2,711  3,884   1,842 2,042
==================================== ====== ======= ===== ====== ============ ============ ============

"Slack without" is the worst chain's. No chain pads a path between flops on one leaf, into an SRAM input, to an output port or into a
clock gate's enable. Of the 8,935 scan links, 4,034 join flops on one leaf and carry no buffer,
while 2,576 join flops behind two different gates and 1,195 of those carry buffers. The nominal
skew of a shift step between branches is about 1 ps. The rest of its 29 ps of timed skew is the
5% derate on the two clock branches below their split, of which the common-path credit gives back
about 16 ps where the branches part near the root. The chains were stitched by location, with no
regard to the tree, and stepped between branches at 4,890 of their links.

The routed repair had a 2 ps margin, and the layout tool then pads every end that meets hold
narrowly. Its log::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 1972 endpoints meet hold too narrowly for coupling and variation. ...
    [INFO RSZ-0032] Inserted 2042 hold buffers.

No chain fails without its routed-repair buffers, 808 of which sit on paths out of ``rd_out`` that
meet hold at FF by 79 ps or more. The input ports' chains are real misses, since the minimum
external delay is 0 at the registers' mean arrival and the capture flops clock 11 ps after the
mean, with 14 ps of derate on top.
