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

Fixes and trials
----------------

Release 1.4 folds release 1.3.1's half subframe bit into the RTL, so every trial starts from the
folded RTL. Trial hold-0 runs release 1.3.1's flow on it and gives the count to beat. Each trial
changes one thing and keeps the rest of the one before it.

======= ==================================================== ======= ======= ====== ====== =========
trial   change                                               hold    routed  setup  hold   cell area
                                                             buffers repair  SS, ps FF, ps um2
======= ==================================================== ======= ======= ====== ====== =========
hold-0  none, release 1.3.1's flow on the folded RTL         4,104   2,029   +21.71 +7.19  25,232
hold-1  chains stitched again in the trees' order            2,221   1,303   +31.49 +7.54  25,099
hold-2  routed repair at 16.7 ps uncertainty, margin -0.1    987     69      +31.49 +8.33  25,007
hold-3  review fixes: 17.7 ps, no spare flop last, ends      914     31      +30.36 +8.81  25,015
        turned to the pins, ``scan_out`` feeds removed
hold-4  parts given to the chains from west to east          1,024   35      +26.57 +9.01  25,025
hold-5  hold cell HB4xp67 allowed in the hold repair         464     30      +26.85 +9.06  24,980
======= ==================================================== ======= ======= ====== ====== =========

Slack and area are the flow's own figures on its final stage. Sign-off's slack check gave hold
+7.41 ps and setup +38.29 ps on hold-2, and hold +7.95 ps and setup +31.98 ps on hold-5, whose
layout make rebuilds byte for byte as release 1.4's (final DEF sha256 2393226c...).

Ordering the chains by the tree took the shift steps between leaves, gates or branches from 4,890
links to 568, and those with buffers from 1,762 to 20. The new margins of the routed repair took its 1,303 buffers to
69. Turning each chain to its pins (hold-4) made the ``scan_in`` wires short, and the first flops
then needed 21 buffers in place of 3; the west inputs also took 77 more, from a tree whose west
capture flops clocked 4 ps later. Both are misses at ports with a minimum external delay of 0. A
BUFx2 gives about 13 ps at FF, so such a miss of up to 30 ps took two or three. With the kit's hold
cell allowed (hold-5), the repair sized 150 of the west input buffers to HB4xp67 and added 128 more
of them, so 130 west inputs and one ``scan_in`` keep an added cell, one each.

Release 1.4's layout
--------------------

``make hold-buffers`` on the layout of signoff-12 (final DEF sha256 2393226c...), at FF:

==================================== ====== ======= ===== ====== ============ ============ ============
class at FF                          chains buffers tree  routed skew, ps      slack        fail
                                                          repair mean (max)    without, ps  without
==================================== ====== ======= ===== ====== ============ ============ ============
shift, same gate, other leaf         1      1       0     1      34.6 (35)    +7.3         0
shift, free, other leaves            4      4       0     4      29.2 (30)    +5.5         0
shift, gated and free                6      6       3     3      30.4 (33)    -1.1         1
shift, two gates                     9      9       3     6      29.8 (34)    +3.6         0
shift, from ``scan_in``              1      1       0     1      16.0 (16)    -3.8         1
functional, out of ``rd_out``        224    224     224   0      111 (113)    +81.7        0
functional, gated and free registers 89     89      76    13     29.2 (37)    +2.7         0
functional, from input ports         130    130     128   2      30.9 (33)    -26.7        128
all                                  464    464     434   30
==================================== ====== ======= ===== ====== ============ ============ ============

Of the 8,940 scan links, 8,361 join flops on one leaf and none of them carries a buffer. The 464 are
333 BUFx2, 128 HB4xp67 and 3 BUFx4. The ``rd_out`` class keeps one buffer on each of 224 paths,
added after the tree at SS on estimated wires, which meet hold on the routed layout without it by
82 ps at FF and 6.2 ps at SS; they stay, since the SRAM's view is typical only. The
gated and free registers' class pads ends that would meet hold at FF by 2.7 ps or more without
their buffer, under the hand-off's 6.5 ps.

Review
------

One review of the change to the scan order and the hold margins was made before the layout work on
the trials hold-0 to hold-2. It announced eleven findings and gave all eleven (design review, rows
K1 to K11). Trials hold-3 and hold-4 carry its fixes: the 17.7 ps uncertainty (K1), the chain
checks on the final layout (K4), the chain list in the views (K5), ends near the pins (K7), the
``scan_out`` feeds (K8), no spare flop last (K9), the class report at SS (K10) and the routed
stage's reports (K11). ``make check-chains`` failed on hold-2's layout, whose chain 10 ends on ``spare_30_ringflop_0``,
before the rule was in the walk.

Sign-off of release 1.4
-----------------------

Run signoff-12 (``signoff run signoff/bfc.toml --record``) on the layout of commit c0208e4 gave
``SIGNOFF PASS bfc: 29 passed``, with goals 11 of 11. Worst slack by mode and corner::

    setup/func/SS   +31.98 ps  g_lane[2] half-band history[5][0] to near[27]
    hold/func/FF     +7.95 ps  g_lane[0] resampler out_q[2] to symbol timing out_sample[18]
    hold/shift/FF    +7.95 ps  the same path
    hold/func/SS    +14.23 ps  g_lane[0] SRAM 1 rd_out[223] to the channel's read_data[223]
    hold/shift/TT   +13.32 ps  g_lane[2] symbol timing out_word[5] to write_address[7]/SI
    setup/shift/SS   +4.23 ns  ring_in_valid to the ring node's ring_out_data[0]

The worst hold at FF is now a functional path. In release 1.3.1 it was the shift step from lane 2's
half-band ``history[6][11]`` into ``history[3][11]``.

Parent timing
-------------

``make parent-timing`` times two copies of the block under one parent, with ``clk``, ``ring_clk``,
``scan_en`` and both resets driven from one BUFx4 each, flat with each copy's netlist and SPEF and
again with the views, each mode and corner in a session of its own. It uses the layout tool's timer,
which reads hold at FF 1.1 ps above sign-off and setup at SS 5 ps below it on this layout. Both
copies gave the same figures, and inside each copy they equal the block alone in the same timer:

============================ ============ ============ ============ ============
worst slack, ps              setup SS     hold SS      setup FF     hold FF
============================ ============ ============ ============ ============
inside a copy, func          +26.85       +19.16       +446.6       +9.06
west inputs (``ant_*``)      +124.68      +49.56       +338.85      +7.99
east inputs (``fft_*``)      +252.67      +31.59       +391.45      +6.85
east outputs (``fft_*``)     +155.57      +79.15       +338.38      +35.45
ring inputs                  +4,208.8     +39.55       +4,605.2     +11.22
``scan_in``, func            +192.23      +41.93       +334.26      +12.55
============================ ============ ============ ============ ============

The views differ from flat by at most +0.90 ps in the optimistic direction (hold of ``scan_in`` at
SS) on the inputs. The outputs read up to 33.5 ps pessimistic, because flat timing credits the
clock path that the launch flop shares with the reference register, which a view cannot. No view
reads more than 5 ps optimistic. A sweep of the clock driver at FF, BUFx24 to BUFx2 and the weak
HB1xp67 with 0 to 320 ps into it, gave 12.6 to 155.9 ps at the clock pins and hold inside each copy
of +9.06 ps at all 16 points, since every path inside shares the block's clock root. ``make
fault-parent`` leaves one copy's SPEF out and cuts the other's short, and the run stops with the
expected line each time.

Before and after
----------------

============================== ===================== =====================
figure                         release 1.3.1         release 1.4
                               (signoff-11)          (signoff-12)
============================== ===================== =====================
hold buffers                   3,884                 464
placed cells                   56,404                52,821
cell area                      8,311.1 um2           8,086.3 um2
routed utilization             56.4%                 55.9%
starting utilization without   52.7% (release 1.3)   52.8%
the spare cells
setup slack, func, SS          +37.94 ps             +31.98 ps
hold slack, func and shift, FF +6.77 ps              +7.95 ps
port registers' skew, SS       9.75 ps               8.29 ps
highest clock pin slew, TT     26.4 ps               27.5 ps
setup into an SRAM input, SS   +379.8 ps             +378.2 ps
SRAM clock advance, FF         87.1 to 93.2 ps       87.8 to 94.0 ps
with the 5% variation          62.9 ps               63.4 ps
power on the workload          31.04 mW              31.21 mW
static drop, VDD and VSS       0.84%, 0.80%          0.84%, 0.80%
============================== ===================== =====================

The placed cells fell by 3,583 with the hold buffers. The power rose by 0.17 mW (0.6%), and its
split by group was not compared. Setup at SS is 6 ps lower, on a lane 2 half-band path as in
release 1.3.1, with a new placement and tree. Trial hold-0, release 1.3.1's flow on the folded RTL,
ended at +21.71 ps in the flow's timer against release 1.4's +26.85 ps, so the change did not cost
the setup.

Release runs
------------

Release-9 exported commit 3fb1a81 with ``git archive`` into an empty folder beside the lock, with
an empty build folder. ``make signoff`` rebuilt signoff-12's final DEF byte for byte and passed, and
``signoff run --release`` gave ``SIGNOFF PASS bfc: 30 passed``, but ``make faults`` failed its chain
fault::

    Error: scan_end.tcl, 64 no buffer from u_control.u_ring_node.ring_out_addr\[2\]$_DFFE_PP_ to scan_out

On the routed layout chain 10's last flop reaches its ``scan_out`` port buffer through an inverter
pair, the first of them a functional inverter on its QN, and the damage walked through buffers only.
With inverters in the walk (commit c07dc15), release-10, the same run on that commit, passed
``make signoff`` (35 minutes), ``signoff run --release`` (30 passed, goals 11 of 11, record 19 of 19),
``make faults`` (11 of 11), ``make release-1.3.1`` and ``make compare-abstract``. CI (``.ci/run``
with an empty environment and home) passed 10 of 10 on a fresh clone of c07dc15 in 520 s.

Not run
-------

The trials hold-0 to hold-4 had no full sign-off; hold-2 and hold-5 had sign-off's slack and
electrical checks, and hold-4 a full run that was stopped after its slack, power and routing checks
once hold-5 had replaced it. The parent's flat timing has no parent wires, since the drivers join
the pins directly, and the sweep ran at FF only. ATPG and capture-mode scan were not run, so the
effect of the new chain order on test time or coverage is not known. ``make hold-buffers`` leaves
out the lighter load on a driver when it takes a chain's buffers off.
