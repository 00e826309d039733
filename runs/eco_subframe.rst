Half subframe bit as a metal-only ECO
=====================================

Release 1.3.1 adds status bit 6, ``SECOND``, to the lane status word (design
review, row S5) on release 1.3's routed layout, with its spare cells. Every
cell keeps its master, place and orientation, the fill stays, and only metal
and via shapes change. The start is release 1.3's final database as ``make
final`` builds it, whose DEF equals signoff-10's (sha256 c79ca450...eae078).
The sign-off run is signoff-11 (``signoff run signoff/bfc_subframe.toml
--record`` on build bfc_subframe at commit e36280c, whose design and flow are
those of a3d8623).

Change and review
-----------------

The interface description gives the bit (Symbol status, Half subframe bit).
Of the forms weighed (specification, Metal-only ECO, Form of the change) the
release takes the subframe flag of each tag out of the input stage into one
register, one copy of it with lane 0's tag event at edge e + 21, and its
inverse into each status word at the ready rise: 5 flops. The trial of release
1.3, which carried ``slot_subframe`` through 12 stages a lane, needed 42 flops
and 106 gates, and a flag taken at the input alone is wrong for the last
symbols of a half subframe whose readies follow the next tag's capture.

The RTL, model, case and bench patches are in ``eco/``. The bench predicts
``SECOND`` from the west port and checks it on every ready symbol of every run,
by the case files' status reads and by a status read of its own at the first
free edge after any unread rise. A review of the interface text, the RTL and
the patches against the requirements and rows S1 to S5 gave thirteen findings
(design review, Review of the half subframe bit, H1 to H13), all received, none
serious. The per-lane copies of the first RTL were merged into one (H2, 7 to 5
flops), the text was corrected, and cases were added for doubled strobes at a
boundary with a ready still due, tags 8 cycles apart, a single-word grid and a
zero first prefix (H11).

======================================= ==============================
bench in the patched copy               result
======================================= ==============================
bench, 10 runs                          14 of 14
status words checked for ``SECOND``     2,761 in +test=status
two lanes (``make eco-bench-lanes2``)   BENCH PASS, 1,350 words
coverage                                878/878 lines, 532/532 branches
mutants                                 29 of 30, 20 of 20 control
a flipped expected ``SECOND``           BENCH FAIL in both files
======================================= ==============================

The bench's own reads need a free edge after each ready rise, so the reads
and strobe cases leave one (row H10). Every other case file of release 1.3 is
unchanged.

Patch and mapping
-----------------

``flow/eco_patch.py`` found one changed sink (``east_data[6]``) and five new
registers, and copied 19 cells: 5 DFFHQN, 5 AO32, 6 INV, 2 OA332 and 1 AOI21,
on 20 reused start nets. The start's old select of bit 6 (an OA332, an INV and
two inverter pairs, six cells) is left without loads and stays placed.

================================ ======= =========================================== =============
mapping                          cells   by kind                                     wiring, est.
================================ ======= =========================================== =============
every spare kind                 29      flop 5, OAI21 8, INV 6, NAND2 4, OR2 4,     1,504 um
                                         AOI21 1, NOR2 1
kinds held three or more a       36      flop 5, AND2 9, OR2 9, NOR2 9, INV 4        1,092 um
cluster (kept)
================================ ======= =========================================== =============

The first mapping uses eight OAI21 and four NAND2, of which each cluster holds
one, so its cells went to eight clusters up to 45 um apart. Within 40 um of the
15 start cells that drive the patch's inputs or take its outputs stand 80
flops, 60 AND2, 60 OR2, 62 NOR2 and 66 INV, so the kept mapping needs a third
or less of each kind in reach.

Trials
------

============ ================================================ ====== ======= =====================
run          routing                                          masks  other   patch and result
                                                                     nets
============ ================================================ ====== ======= =====================
eco-1        incremental route of the touched nets on the     13     9 moved 7-flop form, 36 cells
             whole database
eco-2        touched nets on M2 to M4 with every other net    13     none    7-flop form; upper
             held as special wiring                                          wires of 11 nets gone
eco-3        as eco-2, and nets that gain a pin keep their    7      none    released form, 29
             wire and gain a branch to a cut-back piece of it                cells; frozen, DRC,
                                                                             LVS, equivalence pass
eco-4        as eco-3                                         7      none    36 cells; slew over
                                                                             on one net
signoff-11   as eco-4, with one spare buffer from the trial   7      none    37 cells; SIGNOFF
             pass                                                            PASS
============ ================================================ ====== ======= =====================

eco-1 and eco-2 ran the first RTL, with a copy of the lanes' flag in each
lane (design review, row H2). eco-1 changed M1 to M7 and V1 to V6 and moved 9 nets that the patch does not
touch. In eco-2 the untouched nets stayed as they were, but the touched start
nets that reached M5 to M7 lost those wires when they were routed again, so
those masks still changed. From eco-3 on, a start net that only gains pins
keeps its wire, and the router lays a branch from the new pins to a piece of
that wire on M2 to M4, cut back clear of the net's other shapes in the scratch
layout. The first splice left the branch's pieces along that wire, which the
wiring check read as 32 overlaps, so the splice cuts them. The specification
then set the target at 7 masks (M1 to M4, V1 to V3), which sign-off's frozen
check holds for M5 to M9 and V4 to V8.

In eco-4 sign-off's electrical check failed slew at SS on 20 pins of one start
net, ``_001518_`` (lane 0's east select), worst 354.5 ps against 320 at
``spare_22_nor2_1/A``: its branch ran 45 um across the south band to cluster
22. The flow's own extraction read 386 ps there. The trial pass now reports
slew and capacitance at SS, and the patch's loads on each net over a limit
move behind a spare BUFx2. ``_001518_``'s one patch load moved behind
``spare_23_buf_1``, beside the net's own pins, and the final pass has no pin
over a limit.

Spares used and left
--------------------

``make spares-used`` lists them. The patch takes 37 spares in eight clusters
of the south band (14, 15, 16, 20, 21, 22, 23, 24): 5 flops, 9 AND2, 9 OR2,
9 NOR2, 4 INV and 1 BUF. Cluster 22, beside the read path's status units, gave
every flop, AND2, OR2, NOR2 and INV that it holds. 139 core flops, 4 ring
flops, 102 each of AND2, OR2 and NOR2, 107 INV, 73 BUF, and every NAND2,
AOI21, OAI21, XOR2 and XNOR2 are left. 12 tie nets lost 64 inputs, and every
unused spare input is still tied in its own cluster. The check fails on an
unused input tied to another cluster's tie (``make fault-spares-used``).

Nets and masks
--------------

``scripts/wire_changes.py`` against release 1.3's final DEF: 32 nets added
(31 of the patch and the buffer's output), 38 start nets rerouted (24 with a
branch on a kept wire, 12 tie nets, ``net10517``, which had no piece of wire on
M2 to M4 long enough for a branch and was routed again whole, and the moved
sink's old data net, whose wire was taken up), and no other net changed. Sign-off counts 70 nets rerouted. Changed
layers: M1, M2, M3, M4 and V1, V2, V3, each on 45 to 70 nets. The longest
touched net is ``_010653_`` with 79.4 um in all, and the longest new net 50.6
um. The router's rule check and wiring check find nothing on the spliced
layout, and in the scratch layout its 40 markers lie on the held pieces next to
the cut-back wires.

Timing and power
----------------

No spare was needed for hold or setup. Slack through the patch's pins on the
flow's extraction (``make eco-paths``), with the whole design's. The worst
setup into an SRAM input at SS stays at +379.8 ps (``make eco-sram-paths``).

====== ====== ========================= ========================= ==========
mode   corner setup, into the patch     hold, out of the patch    design
====== ====== ========================= ========================= ==========
func   SS     +226.1 ps                 +50.5 ps                  +31.0, +21.0
func   FF     +589.3 ps                 +18.9 ps                  +323.2, +7.0
shift  SS     +9,226 ps                 +50.5 ps                  +4,150, +21.0
shift  FF     +9,589 ps                 +18.9 ps                  +4,578, +7.0
====== ====== ========================= ========================= ==========

Sign-off, before and after:

================================ ====================== ============ ============
figure                           target                 signoff-10   signoff-11
================================ ====================== ============ ============
setup slack, func, SS            at least +20 ps        +38.69 ps    +37.94 ps
hold slack, func and shift, FF   at least +6.5 ps       +6.766 ps    +6.766 ps
port registers' skew, SS         at most 15.5 ps        9.73 ps      9.75 ps
highest clock pin slew, TT       at most 55 ps          26.23 ps     26.38 ps
power on the workload            at most 38.0 mW        31.037 mW    31.040 mW
static drop, VDD and VSS         at most 3%             0.84, 0.80%  0.84, 0.80%
wire length                                             461,556 um   462,549 um
cells added, removed, resized,   0 each                 --           0, 0, 0, 0
moved
DRC, LVS                         clean                  clean        clean
================================ ====================== ============ ============

The worst setup path at SS is the same lane 2 half-band path in both, 0.75 ps
slower after the change, and the worst hold path at FF is the same. The new
wires lie beside start nets on M2 to M4, whose coupling sign-off extracts
again. Power rose by 3 uW.

Release run
-----------

Run release-8 exported commit 808a99b with ``git archive`` into an empty
folder beside the lock, with no history and an empty build folder. ``make
signoff`` took 91 minutes: it rebuilt release 1.3's final DEF as signoff-10's
(sha256 c79ca450...eae078) and the patched final DEF as signoff-11's
(cab70c4e...), and gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bfc_subframe: 31 passed; not applicable: antenna, rebuilt, levels
    checks: 6 passed, 0 failed
    BENCH PASS
    spares used: PASS, 58 new or changed nets and 12 tie nets with fewer loads
    pass: bfc.lef equal, 5318 lines compared
    pass: bfc_pins.csv equal, 659 lines compared

``make faults`` then passed 9 of 9, and ``make eco-paths`` and ``make
eco-sram-paths`` gave the figures above. ``signoff run --release`` gave
``SIGNOFF PASS bfc: 30 passed`` (goals 11 of 11, record 19 of 19) and ``SIGNOFF
PASS bfc_subframe: 31 passed`` (frozen 17 of 17, goals 15 of 15, record 19 of
19). The [frozen] table needed no except entry: the used spares keep their
places, and their clock pins are the tree's as before.

Not run
-------

No parent was timed with the patched views. The SRAM figures rest on a
typical-only view. Gate-level simulation of the patched netlist is sign-off's
own (gatesim). The spares' own reach against a second change was not tried.
