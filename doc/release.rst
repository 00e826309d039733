===================
bfc release notes
===================

Changes after release 1.5
=========================

The cases gain the half-band runs ``+test=halfband`` and
``+test=halfband_lanes4``. After a core reset they put a second tag on an odd
input, so the half-band history's reset values reach symbol 0 (run record,
Half-band history reset case). With them sign-off's mutant check catches 30 of
30 drawn mutants and 20 of 20 in control logic at both levels (run
halfband-1), where ``bfc`` gave 29 of 30 in every release before. Sign-off
also plants a reset value of 8 in a history entry, which the new runs alone
fail. No RTL, constraint or layout changes, and both levels' layouts stay
release 1.5's.

Release 1.5
===========

Release 1.5 adds the four-lane derivative ``bfc4`` as a released level beside
``bfc``, whose layout stays release 1.4's byte for byte (run records
Four-lane derivative, first pass and RTL freeze, and Four-lane derivative,
closure and release 1.5).

- ``bfc4`` has four lanes, eight SRAMs and 13 scan chains, the status read at
  lane code 4, and its own outline (344.574 x 176.04 um), floorplan and pins
  (integration notes, Four-lane derivative bfc4).
- Its SRAM clock branch takes a BUFx16f lane buffer and a lead of 48 ps on
  estimated wires, which lands at 68.7 to 75.8 ps at FF routed. Its hold
  buffers fall from 1,447 to 685, with 32 left on the SRAMs' read data where
  1,024 stood (design review, row B1).
- Every hand-off target takes ``LEVEL=bfc4``: the views named after the level
  (``bfc4.lef``, ``bfc4_ss.lib`` and so on), ``make check-views``, ``make
  parent-timing``, ``make faults``, ``make signoff``, ``make slack`` and
  ``make power``. ``make chain-ends`` times both ends of every scan chain in
  shift.
- ``make release-1.4`` rebuilds release 1.4 from its commit, and ``make
  compare-abstract`` holds ``bfc``'s abstract to its views.
- ``bfc``'s views are release 1.4's byte for byte, but for the GDS's dates and
  the slice script, which also serves ``bfc4``.

Run signoff-13 signed off ``bfc`` in this tree with ``--record`` (``SIGNOFF PASS
bfc: 29 passed``, the record unchanged), and run bfc4-signoff-4 signed off
``bfc4`` (``SIGNOFF PASS bfc4: 29 passed``, goals 11 of 11).

Run release-12 exported commit 69eb7e2 with ``git archive`` into an empty
folder beside the lock, with no history and an empty build folder. There
``make signoff`` (52 minutes) and ``make signoff LEVEL=bfc4`` (73 minutes),
side by side, rebuilt both layouts and exited 0. ``bfc``'s final DEF is
release 1.4's byte for byte (sha256 2393226c...c45053e1) and ``bfc4``'s is
bfc4-final-5's (sha256 542eb927...af1f9471). Each gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bfc4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and passed ``make checks`` 7 of 7 (the views check 15 of 15), ``make spares``
and ``make parent-timing`` (hold at +6.5 ps or more at 16 of 16 points of the
clock pin sweep), and ``bfc`` the two-lane cases. ``signoff run --release``
then gave ``SIGNOFF PASS bfc: 30 passed`` (35 minutes) and ``SIGNOFF PASS
bfc4: 30 passed`` (51 minutes), each with goals 11 of 11 and the record 19 of
19. ``make faults`` passed 11 of 11 for each level. ``make release-1.4`` with
``RELEASE_GIT`` naming a clone rebuilt release 1.4's final DEF, and ``make
compare-abstract`` found ``bfc``'s LEF and pin order equal to its views. The
commits after 69eb7e2 change only documents, run records and log excerpts.
``.ci/run`` with an empty environment and HOME passed 19 of 19 steps of both
levels in 613 s on a fresh clone of commit 8a0d3c2, while the last checks of
``bfc4``'s release run were still going.

================================ ============================ ================= =================
target                           limit                        ``bfc4`` (1.5)    ``bfc`` (1.4, 1.5)
================================ ============================ ================= =================
hold buffers                     at most 1,000 and 1,800      685               464
hold slack, FF, func and shift   at least +6.5 ps             +8.01 ps          +7.95 ps
setup slack, ``func``, SS        at least +20 ps              +30.68 ps         +31.98 ps
``clk`` port registers' skew, SS at most 15.5 ps              10.1 ps           8.3 ps
highest clock pin slew, TT       at most 55 ps                30.8 ps           27.5 ps
worst setup into an SRAM input   at least +232 ps             +336.1 ps         +378.2 ps
SRAM clock advance, FF           at least 60 ps               68.7 ps           87.8 ps
power on the workload            at most 50.0 and 38.0 mW     41.30 mW          31.21 mW
================================ ============================ ================= =================

Release 1.4
===========

Release 1.4 is a new base layout of release 1.3.1's function, with the hold
buffers recovered at their cause and the block timed in the die's context
(runs/hold_buffers.rst).

- The half subframe bit (status bit 6, ``SECOND``) is part of ``rtl/``,
  ``model/``, ``tb/`` and ``tests/cases/``. The bench and its cases are those
  that release 1.3.1's patches gave, byte for byte. ``eco/`` is empty, the
  level ``bfc_subframe`` is gone, and every spare cell is unused again on
  release 1.3's grid, mix, ties and names.
- The scan chains are stitched again after the clock tree in the trees' order,
  so 8,361 of the 8,940 scan links join flops on one leaf. The chain count,
  the scan pins and the pin order are release 1.3.1's, but every chain's
  contents and order are new, chain 0 now inverts from pin to pin, and the
  views list the chains (``bfc_chains.csv``), from which test patterns must
  be made again.
- The routed repair times hold with the hand-off's margin in its uncertainty
  and a margin just under zero, and the hold repair may use the hold cell
  HB4xp67. The hold buffers fall from 3,884 to 464, the placed cells from
  56,404 to 52,821 and the cell area from 8,311.1 to 8,086.3 um2.
- ``make parent-timing`` times two copies under one parent, flat and with the
  views. Hold inside a copy equals the block alone, and no view reads more
  than 0.9 ps optimistic. The integration notes give the clock pin's drive
  and the views' early and late insertion delays.
- ``make check-chains`` checks the chains on the final layout, and ``make
  release-1.3.1`` rebuilds release 1.3.1 from its commit.

Release 1.4's layout is built by the flow of commit c0208e4. Its figures come
from sign-off run signoff-12 (``SIGNOFF PASS bfc: 29 passed``, goals 11 of 11).

Run release-10 exported commit c07dc15 with ``git archive`` into an empty
folder beside the lock, with no history and an empty build folder. ``make
signoff`` there (35 minutes) rebuilt the final DEF byte for byte (sha256
2393226c...c45053e1, as signoff-12), signed off the block and passed ``make
checks`` (7 of 7), the two-lane cases, ``make spares`` and ``make
parent-timing``. ``signoff run --release`` then gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with goals 11 of 11 and the record check 19 of 19. ``make faults`` passed 11 of
11, and ``make release-1.3.1`` rebuilt both of release 1.3.1's final DEFs, with
whose views ``make compare-abstract`` found the outline, pin shapes and pin
order equal. Release-9, the same run on commit 3fb1a81, passed all but ``make
faults``, where the chain fault's damage script found no pin to move on the
routed layout (10 of 11). Commit c07dc15 changes only that script.

================================ ============================ ================= =================
target                           limit                        release 1.4       release 1.3.1
================================ ============================ ================= =================
hold buffers                     at most 1,800                464               3,884
hold slack, FF, func and shift   at least +6.5 ps (1.2.1)     +7.95 ps          +6.77 ps
setup slack, ``func``, SS        at least +20 ps (1.3)        +31.98 ps         +37.9 ps
``clk`` port registers' skew, SS at most 15.5 ps (1.2.1)      8.3 ps            9.7 ps
highest clock pin slew, TT       at most 55 ps (1.2.1)        27.5 ps           26.4 ps
worst setup into an SRAM input   at least +232 ps (1.2.1)     +378.2 ps         +379.8 ps
power on the workload            at most 38.0 mW (1.1 goal)   31.21 mW          31.04 mW
================================ ============================ ================= =================

Release 1.3.1
=============

Release 1.3.1 adds status bit 6, ``SECOND``, to the lane status word (design
review, row S5), as a metal-only ECO on release 1.3's routed layout made with
its spare cells (runs/eco_subframe.rst).

- ``SECOND`` is 0 for a symbol whose half subframe began with a tag that
  carried the subframe flag and 1 otherwise, so the FFT can place a 15 kHz
  symbol in its slot and a 30 kHz symbol in its slot of the subframe
  (interface description, Half subframe bit). Release 1.3 reads 0 there.
- ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` are release 1.3's. The
  change is kept as patches in ``eco/`` (RTL, model, cases, bench), applied to
  a copy by ``make eco-tree``, and signed off as the level ``bfc_subframe``
  (``signoff/bfc_subframe.toml``) with a [frozen] table against release 1.3's
  layout.
- The patch is mapped onto the spare kinds and takes 37 spares in eight
  clusters, among them one spare buffer for a start net that its branch loaded
  over the slew limit. No cell is added, removed, resized or moved, the fill
  stays, and only M1 to M4 and V1 to V3 change: 32 nets added and 38 rerouted.
- ``make signoff`` builds and signs off release 1.3 and release 1.3.1 one
  after the other, and runs the own checks on the patched layout (``make
  eco-checks``, ``make check-spares-used``, ``make compare-abstract``).

Release 1.3.1 is built from commit 808a99b. Its figures come from sign-off run
signoff-11 (``SIGNOFF PASS bfc_subframe: 30 passed``, goals 15 of 15, frozen 17
of 17).

Run release-8 exported commit 808a99b with ``git archive`` into an empty
folder beside the lock, with no history and an empty build folder. ``make
signoff`` there (91 minutes) rebuilt release 1.3's final DEF byte for byte
(sha256 c79ca450...eae078, as signoff-10) and the patched final DEF as
signoff-11's (cab70c4e...), signed off both levels, and passed ``make
eco-checks`` (6 of 6 and the two-lane cases), ``make check-spares-used`` and
``make compare-abstract``. ``make faults`` passed 9 of 9 after it. ``signoff
run --release`` then gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bfc_subframe: 31 passed; not applicable: antenna, rebuilt, levels

with goals 11 of 11 and 15 of 15, frozen 17 of 17 and the record check 19 of
19 on each level.

================================ ============================ ================= =================
target                           limit                        release 1.3.1     release 1.3
================================ ============================ ================= =================
cells added, removed, resized,   0 each                       0                 --
moved
masks changed                    at most 7, M1 to M4 and V1   7                 --
                                 to V3
hold slack, FF, func and shift   at least +6.5 ps (1.2.1)     +6.77 ps          +6.77 ps
setup slack, ``func``, SS        at least +20 ps (1.3)        +37.9 ps          +38.7 ps
``clk`` port registers' skew, SS at most 15.5 ps (1.2.1)      9.7 ps            9.7 ps
highest clock pin slew, TT       at most 55 ps (1.2.1)        26.4 ps           26.2 ps
worst setup into an SRAM input   at least +232 ps (1.2.1)     +379.8 ps         +379.8 ps
power on the workload            at most 38.0 mW (1.1 goal)   31.04 mW          31.04 mW
================================ ============================ ================= =================

Release 1.3
===========

Release 1.3 is a new base layout of release 1.2.1's function, with spare cells
designed in so that a late functional fix can be made by changing metal only
(runs/spare_cells.rst).

- The status read is part of ``rtl/``, the RTL file list, the model, the bench
  and the cases, which equal what release 1.2.1's patches gave. ``eco/``, the
  patched copy and the ``bfc_status`` level are gone, and release 1.2's ECO
  stages stay in ``flow/`` for the next ECO.
- ``flow/spares.tcl`` places 37 clusters of 23 spare cells and two ties each,
  fixed before global placement, with their inputs tied in their own cluster
  and their flops on the clock trees and the scan chains (specification,
  Floorplan, Spare cells). Every standard cell lies within 37.3 um of a spare
  of every kind.
- The flow's constraints time the SRAM inputs against the period less the
  232 ps that the hand-off keeps there.
- Release 1.2.1's hand-off margins are goals in ``signoff/bfc.toml``: hold at
  FF at least +6.5 ps in both modes, port registers' skew at most 15.5 ps,
  clock pin slew at most 55 ps and setup at SS at least +20 ps.
- The outline, the pin shapes and the pin order are release 1.2.1's, and the
  clock tree, every cell's place and the routing are new.

Release 1.3 is built from commit 395e9fe, whose design, flow and layout are
those of commit 8794386. Its figures come from sign-off run signoff-10
(``SIGNOFF PASS bfc: 29 passed``, goals 11 of 11).

Run release-7 exported commit 395e9fe with ``git archive`` into an empty
folder beside the lock, with no history and an empty build folder. ``make
signoff`` there rebuilt signoff-10's final DEF byte for byte (sha256
c79ca450...eae078), passed sign-off and ``make checks`` (6 of 6, views and
``check-views`` included) in 36 minutes, and ``make check``, ``make spares``
and ``make faults`` (8 of 8) passed after it. Its views matched release
1.2.1's outline, pin shapes and pin order (``scripts/compare_abstract.py``
against the views of ``make release-1.2.1`` in the working checkout, since
the export has no history). ``signoff run --release`` then gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with goals 11 of 11 and the record check 19 of 19 against signoff-10's
figures.

================================ ============================ ================= =================
target                           limit                        release 1.3       release 1.2.1
================================ ============================ ================= =================
spare cells                      S5 with margin, 1% to 2%     925 cells, 1.6%   none
largest distance to a spare      at most 40 um                37.3 um           none
hold slack, FF, func and shift   at least +6.5 ps (1.2.1)     +6.77 ps          +6.54 ps
setup slack, ``func``, SS        at least +20 ps (1.3)        +38.7 ps          +25.9 ps
``clk`` port registers' skew, SS at most 15.5 ps (1.2.1)      9.7 ps            13.6 ps
highest clock pin slew, TT       at most 55 ps (1.2.1)        26.2 ps           35.5 ps
worst setup into an SRAM input   at least +232 ps (1.2.1)     +379.8 ps         +236.5 ps
power on the workload            at most 38.0 mW (1.1 goal)   31.0 mW           30.6 mW
================================ ============================ ================= =================

Release 1.2.1
=============

Release 1.2.1 keeps release 1.2's status read, its patch and its ports, and
changes the ECO's form and the clock of its new flops
(runs/eco_clock_margins.rst). No RTL changes.

- The frozen design is release 1.1's: ``rtl/`` and the rest of the tree hold
  its content, and ``make final`` builds its routed layout, byte-identical to
  release 1.1's, with no git history. The status read's changes are patches in
  ``eco/``, applied to a copy of the tree, and ``signoff/bfc_status.toml``
  signs off the patched layout with the same limits and a ``[frozen]`` table
  against release 1.1's.
- The 72 new flops have four leaf buffers of their own and one branch buffer
  from ``clknet_leaf_10_clk``. No start leaf carries more load than in release
  1.1. The patch's repair holds every start net, so it pads only the patch's
  own paths, to 9 ps of hold in the flow's timing.

Release 1.2.1 is built from commit cf7201a, whose design, scripts and layout
are those of commit 2e693e8; cf7201a only makes ``make signoff`` sign off the
two levels one after the other. Its figures come from sign-off runs signoff-8
(level ``bfc``) and signoff-9 (level ``bfc_status``).

Run release-6 exported commit cf7201a with ``git archive`` into an empty folder
beside the lock, with no history and an empty build folder. ``make signoff``
there rebuilt release 1.1's final DEF byte for byte (sha256
ea0d7d01...85c18, as signoff-6's) and the ECO's final DEF (sha256
a3ebccc6...4046a, as a build in the working checkout), passed both levels and
``make eco-checks`` (6 of 6) in 72 minutes, and ``signoff run --release`` then
gave, one level after the other::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bfc_status: 31 passed; not applicable: antenna, rebuilt, levels

with frozen 7 of 7, goals 6 of 6 and 13 of 13, and the record check 19 of 19
against signoff-8's and signoff-9's figures.

Run release-5, on an export of commit 2e693e8, rebuilt release 1.1's final DEF
byte for byte and the ECO's byte-identical to signoff-9's, and passed the
``bfc`` level, ``make eco-checks`` and both ``--release`` runs, but the kernel
stopped its ``make signoff``'s ``bfc_status`` run for lack of memory, since
that commit's ``make signoff`` ran the two levels side by side (up to 37 GB of
the machine's 47 GB). A rerun of that level alone was cut off when the machine
was shut down, and did not end.

================================ ============================ ================= ================= =================
target                           limit                        release 1.2.1     release 1.2       release 1.1
================================ ============================ ================= ================= =================
hold slack, FF, func and shift   at least +6.5 ps (1.2.1)     +6.54 ps          +3.6 ps           +6.5 ps
setup slack, ``func``, SS        at least +25.9 ps (1.2.1)    +25.9 ps          +25.9 ps          +25.9 ps
``clk`` port registers' skew, SS at most 15.5 ps (1.2.1)      13.6 ps           24.1 ps           13.5 ps
highest clock pin slew, TT       at most 55 ps (1.2.1)        35.5 ps           58.2 ps           34.1 ps
worst setup into an SRAM input   at least +232 ps (1.2.1)     +236.5 ps         +208.5 ps         +237.3 ps
ECO cells added                  at most 463 (1.2 goal)       344               324               none
start cells moved                0 (1.2 goal)                 0                 0                 none
power on the workload            at most 38.0 mW (1.1 goal)   30.6 mW           30.6 mW           30.4 mW
setup slack, ``shift``, SS       no negative slack            +4.26 ns          +4.26 ns          +4.26 ns
static drop, VDD and VSS         at most 3%                   0.86%, 0.81%      0.86%, 0.81%      0.86%, 0.81%
SRAM clock advance, FF           at least 60 ps (nominal)     83.6 to 90.0 ps   83.8 to 90.1 ps   83.6 to 89.9 ps
  with the 5% variation                                       59.9 to 66.6 ps   60.1 to 66.7 ps   59.9 to 66.5 ps
``clk`` insertion, SS and FF     none                         347.1, 199.2 ps   347.4, 199.4 ps   347.0, 199.2 ps
latencies, 15k, 30k and read     28, 28, 6 cycles             22, 22, 5         22, 22, 5         22, 22, 5
coverage, lines and branches     90%                          100%, 100%        100%, 100%        100%, 100%
mutants, all and control         26/30, 14/20                 29/30, 20/20      29/30, 20/20      29/30, 20/20
================================ ============================ ================= ================= =================

The SRAM input setup is the flow's figure (``make eco-sram-paths``) and the
SRAM clock advance is ``make check-clock``'s. The others are sign-off's, and
the margin targets are goals of ``signoff/bfc_status.toml`` wherever sign-off
gives the figure. With the variation, the smallest SRAM clock
advance is release 1.1's 59.9 ps again. Release 1.2's 60.1 ps came from its
loaded leaves, which moved the register mean later, and the specification's
60 ps is nominal. For a parent, the pins, the pin order and the constraints
stay as they were. Scan chains 7 and 8 now invert from pin to pin, and chain 6
no longer does (integration notes, Scan). Release 1.2 is rebuilt by ``make
signoff`` in a clone of commit 09331f0.

Release 1.2
===========

Release 1.2 adds the status read of the FFT port and closes design review row
C3 for three lanes. A read with ``fft_rd_lane`` = 3 returns, in
``fft_rd_data[15:0]`` at t + 5, the status word of the lane that
``fft_rd_addr`` names: the finished symbol's index in its half subframe, its
numerology, a count of the lane's tags and the symbols broken since the
previous ready (interface description, Read port, Symbol status). No port,
pin or data read changes, and both sample latencies and the read latency stay
as they were.

The change was made as a functional ECO on release 1.1's routed layout, which
``make start`` rebuilds from commit dcd6567: 324 cells added, 89 removed, no
start cell moved or resized (runs/eco_symbol_status.rst). Its layout is built
from commit 09331f0, its figures come from sign-off run signoff-7, and run
release-4 rebuilt the same layout in a fresh clone and signed it off with the
release bars, with the frozen check against release 1.1's layout.

The release run gave::

    SIGNOFF PASS bfc: 31 passed; not applicable: antenna, rebuilt, levels

================================ ============================ ================= =================
target                           limit                        release 1.2       release 1.1
================================ ============================ ================= =================
ECO cells added                  at most 463 (1.2 goal)       324               none
start cells moved                0 (1.2 goal)                 0                 none
power on the workload            at most 38.0 mW (1.1 goal)   30.6 mW           30.4 mW
setup slack, ``func``, SS        no negative slack            +25.9 ps          +25.9 ps
hold slack, FF                   no negative slack            +3.6 ps           +6.5 ps
setup slack, ``shift``, SS       no negative slack            +4.26 ns          +4.26 ns
static drop, VDD and VSS         at most 3%                   0.86%, 0.81%      0.86%, 0.81%
SRAM clock advance, FF           at least 60 ps (nominal)     83.8 to 90.1 ps   83.6 to 89.9 ps
  with the 5% variation                                       60.1 to 66.7 ps   59.9 to 66.5 ps
``clk`` insertion, SS and FF     none                         347.4, 199.4 ps   347.0, 199.2 ps
``clk`` port registers' skew, SS 50 ps                        24.1 ps           13.5 ps
synthesized cells                about 47,000                 46,783            46,275
die                              at most 45,680 um2           45,679 um2        45,679 um2
latencies, 15k, 30k and read     28, 28, 6 cycles             22, 22, 5         22, 22, 5
coverage, lines and branches     90%                          100%, 100%        100%, 100%
mutants, all and control         26/30, 14/20                 29/30, 20/20      29/30, 20/20
================================ ============================ ================= =================

For a parent, the pins, the pin order and the constraints stay
as they were, and the netlist, parasitics, timing models and GDS carry the
patch. The status read is reviewed in the design review, section Review of the
status read, where rows S2 (no status read with four lanes) and S5 (no place
of the half subframe within its slot) stay open. The ECO's flops hang on leaves
of the existing tree, which cost 2.9 ps of the worst hold margin, and scan
chains 6 and 7 now invert from pin to pin (integration notes, Scan). Release
1.1 is rebuilt from commit dcd6567 and release 1.0 from commit af81874.

Release 1.1
===========

Release 1.1 is the block's first power recovery. It is built from commit
dcd6567, its figures come from sign-off run signoff-6, and run release-3
rebuilt the same layout in a fresh clone and signed it off with the release
bars. The run record is runs/power_recovery.rst.

The release run gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ports, the registers, the pin order, the outline and the views are those
of release 1.0. Inside, each SRAM is clocked through a clock gate of its own
that passes an edge only in cycles with a read or a write, and the
requantizer stages, the MAC active weights, the symbol timing set, counters and
sample registers and the lane shadow and pending sets load through clock gates
with their enables, and no longer repeat that condition themselves. Every gate
is open while ``scan_en`` is high.

================================ ============================ ================= =================
target                           limit                        release 1.1       release 1.0
================================ ============================ ================= =================
power on the workload            at most 38.0 mW (1.1 goal)   30.4 mW           51.3 mW
setup slack, ``func``, SS        no negative slack            +25.9 ps          +31.1 ps
hold slack, FF                   no negative slack            +6.5 ps           +7.1 ps
setup slack, ``shift``, SS       no negative slack            +4.26 ns          +4.27 ns
static drop, VDD and VSS         at most 3%                   0.86%, 0.81%      0.92%, 0.86%
SRAM clock advance, FF           at least 60 ps               83.6 to 89.9 ps   94.7 to 101.3 ps
``clk`` insertion, SS and FF     none                         347.0, 199.2 ps   338.4, 195.4 ps
synthesized cells                about 47,000                 46,275            47,415
die                              at most 45,680 um2           45,679 um2        45,679 um2
latencies, 15k, 30k and read     28, 28, 6 cycles             22, 22, 5         22, 22, 5
coverage, lines and branches     90%                          100%, 100%        100%, 100%
mutants, all and control         26/30, 14/20                 29/30, 20/20      29/30, 20/20
================================ ============================ ================= =================

A parent that balanced its clock to release 1.0 must take the new insertion
delay from the 1.1 timing models. The changed clocking was reviewed apart from
the design work (design review, section Review of the changed clocking). Its
cost is 1,292 more hold buffers, mostly on scan shift paths. Setup at SS is
5.2 ps below release 1.0's, on a half-band path that the change does not touch
(runs/power_recovery.rst). Release 1.0 is rebuilt from commit af81874.

Release 1.0
===========

Release 1.0 hands over the ``bfc`` block at three lanes, built from commit
af81874 with the RTL as changed at commit cf436ed. Its figures come from
sign-off run signoff-4, and run release-1 rebuilt the same layout in a fresh
clone and signed it off with the release bars (runs/signoff_release.rst).

Verdict
-------

The release run gave::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The whole sign-off run of signoff-4 passed every check that applies, and the
own checks (``make checks``) and their damaged inputs (``make faults``) passed
on the same layout.

Views
-----

``make views`` writes the hand-off views from the final layout into
``build/bfc/views``, and ``make check-views`` holds them to the layout and the
constraints. The integration notes (doc/integration.rst, section Views) say how
each is made.

=================== ===========================================================
file                content
=================== ===========================================================
``bfc.gds``         merged layout
``bfc.lef``         abstract, die 299.97 x 152.28 um, supply pins on M9
``bfc_ss.lib``      timing model at SS, ``func`` clocks and port budgets
``bfc_ff.lib``      timing model at FF, the same
``bfc.v``           routed netlist with scan chains
``bfc.spef``        parasitics of the routed netlist
``bfc_func.sdc``    ``func`` constraints, reading no other file
``bfc_shift.sdc``   ``shift`` constraints, reading no other file
``bfc_pins.csv``    pin order with edge, place, layer and centre
``slices.tcl``      slice placement script
``slices.rpt``      slice displacement of the final layout
=================== ===========================================================

Targets and results
-------------------

================================ ============================ ===========================
target                           limit                        signoff-4
================================ ============================ ===========================
``clk`` setup, ``func``, SS      1.0 ns                       +31.1 ps
``clk`` setup, ``func``, TT, FF                               +277.9 ps, +348.2 ps
hold, ``func`` and ``shift``     no negative slack            +7.1 ps (FF), +13.6 ps (TT),
                                                              +24.0 ps (SS)
``shift`` setup, SS              10 ns                        +4.27 ns
antenna rate                     at least 122.88 Msps         122.88 Msps
sample latency, 15 and 30 kHz    at most 28 cycles            22 and 22 cycles
read latency                     at most 6 cycles             5 cycles
die area                         at most 45,680 um2           45,679 um2
synthesized cells                about 47,000                 47,415
SLVT share                       at most 35% of cells         7.1% placed
static drop, VDD and VSS         at most 3%                   0.92% and 0.86%
power on the workload            none                         51.3 mW, SRAMs 34.9 mW
DRC, LVS                         clean                        0 markers, clean
coverage, lines and branches     at least 90%                 100% and 100%
mutants, all and control         85% and 70%                  29 of 30, 20 of 20
slice displacement               at most 1 um                 0.000 um, 3,274 registers
================================ ============================ ===========================

Power and drop rest on the SRAM's typical-only view plus 3 mW for each SRAM,
so they are estimates, as are the setup and hold figures on SRAM paths.

Changes since the first sign-off
--------------------------------

* A review of the changed plan, made apart from the design work, found eight
  cases (design review, rows C1 to C8). Seven are fixed. The core now holds
  its reset indication 32 cycles so that every core reset shows in
  ``NODE_STATUS``, ``NODE_STATUS`` bit 1 keeps a core reset until read, and
  ``LANE_STATUS`` counts applies.
* The response of a core access that a core reset meets is specified by the
  time from the request to the reset, and the bench checks both windows.
* Each lane's read data registers stand in its channel beside their SRAM pins,
  which took the global route overflow from 88 gcell edges to one.
* The hand-off views gained the SDC of each mode, the pin order and the slice
  script with its report, and an own check of the views.
* The cell count is held by sign-off's own size check, tightened to 70,500
  cells.

Known weaknesses and listed misses
----------------------------------

* ``signoff/pending`` lists the locked planned size of 94,000 cells, twice the
  requirements' estimate of about 47,000 cells. It is the project's own row, and
  the locked file is left as it is.
* The FFT cannot tell from the east edge which symbol a ready flag belongs to
  after a broken symbol or a change of numerology (design review, row C3).
* Global route ends with one gcell edge one track over the adjusted capacity.
  It has free tracks, and detailed routing ends clean.
* One mutant survives, a reset value of a half-band history entry that no case
  of this release reaches (see Changes after release 1.5).
* No case aims a ring write at the apply cycle itself, or a core reset at the
  3 ns window in which either response may come.

Not run
-------

* No timing of a parent with the block's views, and no flat timing.
* No drop analysis with a parent grid or bumps.
* No capture-mode scan or ATPG, and no gate-level simulation with SDF delays.
* The sign-off DRC deck ran on a sample of the die's windows, as sign-off
  chooses.
