Spare cells and the new base
============================

Release 1.3 is a new base layout of release 1.2.1's function with spare cells
designed in, so that a late functional fix can be made by changing metal only.
The status read, which releases 1.2 and 1.2.1 kept as patches on release 1.1's
layout, is part of ``rtl/``, and the whole layout is built again from it with
37 clusters of spare cells. The sign-off run is signoff-10 (``signoff run
--record`` on build bfc at commit 8794386).

Fold
----

The four patches of release 1.2.1 were applied with ``patch -p1`` to
``rtl/``, the RTL file list, design.json, model/, tb/ and tests/cases/ (commit
f7897a6). The bench and every case file then equal the locked copies (lock
check: 0 of 14 files changed). The ECO's make stages, its patched-copy script
and the ``bfc_status`` level went, and the ECO's flow scripts stayed in
``flow/``. Release 1.2.1 was rebuilt from commit cf7201a in a folder of its
own (``make release-1.2.1``, 7 minutes): release 1.1's final DEF and the ECO's
final DEF came out byte for byte as in run release-6 (sha256 ea0d7d01...85c18
and a3ebccc6...4046a).

Design
------

The spare design and the derivation of its amount and mix are in the
specification (Floorplan, Spare cells). The mix comes from release 1.2's patch
report and from a trial of design review row S5, kept as
runs/spare_cells_s5_trial.patch: each lane carries ``slot_subframe`` with the
slot tag through its pipeline and shows in status bit 6 whether its half
subframe is the second of its subframe. The trial was synthesized in a copy of
the tree and computed as a patch against the base netlist with
``flow/eco_patch.py``. It was not simulated against an updated model.

=========================== ======= ====== =================================================
patch                       cells   flops  gates by kind
=========================== ======= ====== =================================================
release 1.2, status read    317     72     INV 86, OA332 32, AO32 25, AO21 18, AND2 18,
                                           OA211 15, NOR2 11, OAI22 11, AO33 6, AND3 5,
                                           AND4 3, AND5 3, AOI21 3, OR3 3, OAI21 3, AO331 3
S5 trial                    106     42     NOR2 24, INV 14, AND2 6, OR2 5, OAI22 4, AND3 3,
                                           AO33 3, OA332 2, AOI21 1, AO32 1, OA33 1
=========================== ======= ====== =================================================

The S5 trial removes 2 gates and touches 45 nets. Against the release 1.2.1
routed netlist the same trial also gives 106 cells and touches 48 nets.

Runs
----

spare-1 (commit 168ac7e) placed 40 clusters of 23 cells on a 40 x 30 um grid
from half a pitch inside the core. The placement check and the spare check
passed, and a whole sign-off run (stopped after its goals, 11 of 11, had
passed) gave no failure: structure, equivalence, rtl, gatesim, crossings,
placement, routing, DRC and LVS all took the spares. ``make sram-paths`` then
showed the worst setup into an SRAM input at +206.5 ps, under the hand-off's
232 ps::

    ss setup, SRAM inputs:     206.5 ps  g_lane[2].u_lane.u_word_assembly.write_address[2]$_DFF_P_/QN -> g_lane[2].u_lane.g_sram[1].u_sram.u_ram/addr_in[2]

The path ran through two INVx1 that the tree stage's setup repair had put on
the write address net, each with a 130 ps slew, since the repair saw 206 ps as
met. The flow's constraints now time the SRAM inputs against the period less
232 ps (``set_max_delay 768``), and the repair holds them (spare-2, commit
9b1b2dd, +366.6 ps). Sign-off's constraints are unchanged.

The review of the spare plan (design review, Review of the spare cells) found
that the ring node had no spare flop on its own clock, and that the 40 um
pitch left the south-east corner up to about 48 um from a cluster. spare-3
(commit 8794386) gives two of the four flops of the two clusters beside the
ring node to ``ring_clk``, stretches the pitches to divide the core (42.54 x
30.02 um) and holds two BUFx2 and one NAND2 a cluster. That layout is
signoff-10's.

Counts and distances
--------------------

``make spares`` on signoff-10's final layout::

    clusters 37, spare cells 925, placed area 120.30 um2
    spare inputs tied 1443 of 1443, tied from another cluster 0, gate outputs loaded 0, cells not fixed 0
    kind     master                   count   largest      95%  area um2  farthest cell at
    and2     AND2x2_ASAP7_75t_R         111      36.3     26.4      9.71  (1.4, 61.7)
    buf      BUFx2_ASAP7_75t_R           74      37.2     27.1      5.39  (1.4, 61.7)
    flop     SDFHx1_ASAP7_75t_L         144      34.8     25.0     52.49  (294.8, 64.7)
    inv      INVx1_ASAP7_75t_R          111      37.3     27.0      4.86  (1.3, 61.2)
    ringflop SDFHx1_ASAP7_75t_L           4      31.8     30.2      1.46  (38.4, 150.8)
    spares: PASS

Every kind lies within 37.3 um of every one of the 55,479 other standard cells
(target 40 um), and a ring-clock spare flop within 31.8 um of every named cell
of the ring node. The farthest cells are port buffers at the west edge, west
of the input vector's slice, midway between two clusters of the west column.
``make check`` on the placed layout passes its spare items (37 clusters, all
fixed and tied in their own cluster, outputs open, 144 flops on ``clk`` and 4
on ``ring_clk``, 148 of 148 on chains, none in a slice column or SRAM halo),
and ``make fault-floorplan`` fails it on a spare input moved to another
cluster's tie.

Cost
----

A build of the same commit without ``flow/spares.tcl`` (run nospare, the flow
and sign-off's placement, slack, clock and power checks only, not a release
build) separates the spares' share from that of the new placement.

============================================ ================= ================= ===============
figure                                       nospare           signoff-10        release 1.2.1
============================================ ================= ================= ===============
spare cells, placed area                     0                 925, 120.3 um2    0
starting utilization (synthesis and SRAMs)   52.7%             53.0% with spares 52.7%
routed utilization                           56.1%             56.4%             56.0%
cell area after the routed repair, flow      25,094 um2        25,205 um2        25,047 um2
leakage of the spares, TT                                      0.5 uW
clock pins of the spare flops, workload                        0.18 mW
registers, workload                          3.96 mW           4.13 mW           3.9 mW
clock buffers, count and power               549, 2.21 mW      554, 2.18 mW      1.8 mW
block power on the workload                  31.00 mW          31.04 mW          30.60 mW
clock sinks on ``clk`` and ``ring_clk``      8,650 and 137     8,794 and 141     8,650 and 137
scan chains 0 to 9, chain 10                 865, 137          874 to 880, 141   856 to 892, 137
setup at SS and hold at FF, flow, final      +21.1, +8.4 ps    +31.0, +7.0 ps    +22.1, +7.7 ps
setup at SS and hold at FF, sign-off         +27.8, +7.66 ps   +38.7, +6.77 ps   +25.9, +6.54 ps
============================================ ================= ================= ===============

The spare flops take 0.18 mW on their clock pins. The other groups came out
0.14 mW lower in the build with spares, so the block's power differs by
0.04 mW, and the tree has four more clock buffers. The rise of 0.4 mW against
release 1.2.1 comes with the new base's tree (2.2 against 1.8 mW of clock
buffers), with or without the spares. The flow's setup figures of the two
builds differ by 10 ps, and sign-off's by 11 ps, and the cause was not traced.

Timing
------

================ ======= ============== ========== =============================================================================================
mode, check      corner  signoff-10     signoff-9  worst path in signoff-10
================ ======= ============== ========== =============================================================================================
func setup       SS      +38.7 ps       +25.9 ps   lane 2 half-band ``history[7][0]`` to ``inner[18]``
func hold        FF      +6.77 ps       +6.54 ps   lane 2 half-band ``history[6][11]`` to ``history[3][11]``/SI
func hold        SS      +21.0 ps                  lane 2 SRAM 1 ``rd_out[181]`` to ``read_data[181]``
func output      SS      +201 ps                   ``fft_sym_ready[0]``
shift setup      SS      +4.16 ns       +4.26 ns   ``ring_in_valid`` to the ring node's ``access_write``
shift hold       FF      +6.77 ps       +6.54 ps   as func hold at FF
================ ======= ============== ========== =============================================================================================

Setup at SS is 12.8 ps above release 1.2.1's. Release 1.2.1's worst path
(lane 0 NCO into the half-band) is not the worst here, and the two trees were
not compared leaf by leaf.

Before and after
----------------

================================= ============ ============ =================
figure                            signoff-9    signoff-10   target
================================= ============ ============ =================
setup, func, SS                   +25.9 ps     +38.7 ps     at least +20 ps
hold, func and shift, FF          +6.54 ps     +6.77 ps     at least +6.5 ps
``clk`` port registers' skew, SS  13.6 ps      9.7 ps       at most 15.5 ps
clock pin slew, TT                35.5 ps      26.2 ps      at most 55 ps
setup into an SRAM input, SS      +236.5 ps    +379.8 ps    at least +232 ps
SRAM clock advance, FF            83.6 to 90.0 87.1 to 93.2 at least 60 ps
  with the 5% variation           59.9 to 66.6 62.9 to 69.4
power on the workload             30.60 mW     31.04 mW     at most 38.0 mW
static drop, VDD and VSS          0.86, 0.81%  0.84, 0.80%  at most 3%
synthesized cells                 46,783       46,780       about 47,000
cell area                         8,153 um2    8,311 um2
DRC, LVS                          0, clean     0, clean     clean
coverage, mutants                 100/100,     100/100,     90%, 85% and 70%
                                  29/30, 20/20 29/30, 20/20
================================= ============ ============ =================

The clock insertion delay at SS rose from 347.1 to 349.4 ps and at FF from
199.2 to 202.6 ps (sign-off's mean arrival), so a parent balanced to release
1.2.1 moves its ``clk`` branch to the block by about 2 ps at SS and 3 ps at FF.
The outline, the pin shapes and the pin order equal release 1.2.1's
(``make compare-abstract``: bfc.lef 5,318 lines and bfc_pins.csv 659 lines
equal, obstructions left out).

Release run
-----------

Run release-7 exported commit 395e9fe with ``git archive`` into an empty folder
beside the lock, with no history and an empty build folder. ``make signoff``
rebuilt the final DEF byte for byte (sha256 c79ca450...eae078, as signoff-10's)
and passed sign-off and ``make checks`` 6 of 6 in 36 minutes. ``make check``,
``make spares`` and ``make faults`` (8 of 8) passed there too, and ``signoff
run --release`` gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every one of the 925 spare cells has the same master, place and orientation in
the placed DEF as in the final one, so the clock tree, the repairs and the
routing moved none of them. CI (``.ci/run`` with an empty environment and
HOME) passed on a fresh clone of 395e9fe: 9 passed, 0 failed, in 8.4 minutes.

Not run
-------

The S5 change was not made as a metal-only ECO on this base, so no spare was
rewired, routed or timed. The trial's patch counts no repeaters and was not
simulated. The review's report ended after five of its nine findings. No flat
timing of a parent was run, as in earlier releases.
