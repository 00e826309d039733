Four-lane derivative, closure and release 1.5
=============================================

This record covers the closure of ``bfc4`` from its frozen RTL (commit 748a1a4) and outline to its
hand-off, and the release of both levels as 1.5. No RTL and no case file changed. The only layout
change is the SRAM clock branch of ``bfc4`` in flow/settings_bfc4.tcl, so ``bfc`` stays release
1.4's layout. Every ``bfc4`` run uses the flow's six threads.

SRAM clock branch and hold buffers
----------------------------------

bfc4-final-4, signed off in part one, had 1,447 hold buffers against 464 in ``bfc``. ``make
hold-buffers LEVEL=bfc4`` on that layout, built again from commit d6bbb3d with the same figures,
sorts them by class (the table below the trials).

Every read data bit behind the SRAMs' ``rd_out`` held one buffer, added at the clock tree stage and
needed only at SS. The clock tree stage puts delay buffers ahead of the register tree's root until
the SRAM branch leads the register mean by the aim at FF on estimated wires. The aim was 75 ps, and
the routed lead came out at 104.6 to 111.5 ps at FF (76.3 to 83.5 ps with the variation) and 201.5
to 209.0 ps at SS (``make check-clock LEVEL=bfc4``). The SRAM inputs need 60 ps at FF
(specification, SRAM clock advance), so about 45 ps of the lead was surplus, and at SS it costs the
read data its hold.

The SRAM timing view is typical-only. Its clock-to-output is 218 ps at every corner and load, where
the kit's DFFHQNx1 goes from 59.7 ps at TT to 89.0 ps at SS (1.49 times) and 42.5 ps at FF. Scaled
in the same way, the SRAM's clock-to-output would be about 107 ps longer at SS, more than the worst
miss of 33.4 ps. The whole miss at SS therefore comes from the typical-only view, and would not
exist with an SS view of the SRAM. The hold check at SS stays as sign-off runs it, so the lead is
fixed at its cause: the aim lands the routed lead where the inputs need it, with a margin.

Each root delay buffer (BUFx4) adds about 14 ps at FF, and the routed lead comes out 15 to 19 ps
above the estimate. The trials, each a full ``make final LEVEL=bfc4`` with its own settings:

============= =============================== ===== ============= ============= ============ ====== =====
run           branch settings                 root  lead at FF    lead at SS    hold buffers setup  hold
============= =============================== ===== ============= ============= ============ ====== =====
bfc4-final-4  aim 75 ps, lane buffer BUFx12f  7     104.6-111.5   201.5-209.0   1,447        +21.03 +8.66
bfc4-b1a      aim 56 ps                       5     74.9-81.9     150.9-158.4   1,466        +28.43
bfc4-b1b      aim 40 ps                       4     60.5-67.7     126.6-134.2   432          +33.72 +8.66
bfc4-b1d      aim 50 ps, root buffers BUFx2   7     75.1-82.1     156.3-163.9   1,529        +26.53 +8.81
bfc4-final-5  aim 48 ps, lane buffer BUFx16f  5     68.7-75.8     143.1-151.0   685          +25.45 +8.53
============= =============================== ===== ============= ============= ============ ====== =====

Leads are routed, nominal, in ps (``make check-clock``). Setup (SS) and hold (FF) are the flow's
worst slacks on the routed layout in ps. bfc4-b1a held 906 read data buffers. bfc4-b1b met every
target of the branch but left 0.5 ps over the 60 ps at FF in lanes 0 and 3, which a small change in
the routing would take. bfc4-b1d's smaller root buffers took seven to pass its aim and
ended at 55.1 ps estimated, 5 ps over it, so they gave no finer step. The larger lane buffer of bfc4-final-5 slows the branch by about
6 ps, so five root buffers land at 68.7 ps, 8.7 ps over the 60 ps, with 41.5 to 49.0 ps with the
variation. bfc4-final-5 was first built as trial bfc4-b1c with an aim of 40 ps. The aim was then
written as 48 ps, which five buffers also meet (estimate 49.7 ps), and ``make final LEVEL=bfc4`` in
the project tree gave the same final DEF (sha256 542eb927...af1f9471). The builds of bfc4-b1a and
bfc4-b1b were lost with the machine's reset between sessions, and their figures are those read off
their logs at the time. Their areas and bfc4-b1a's hold were not recorded.

``make hold-buffers LEVEL=bfc4`` before (bfc4-final-4) and after (bfc4-final-5), with the slack
of each class's worst paths without their buffers (mean and worst, ps) and the chains that fail hold
without them:

================================ ======= ======= ============== ============== ===========
class                            layout  buffers without at FF  without at SS  fail FF/SS
================================ ======= ======= ============== ============== ===========
shift, from ``scan_in``          final-4 12      -24.2 / -31.9  -3.6 / -18.5   12 / 8
\                                final-5 13      -21.3 / -30.0  -0.9 / -15.9   12 / 5
shift, other leaves or gates     final-4 36      +4.6 to +6.8   +23.0 to +26.7 1 / 0
\                                final-5 36      +4.1 to +6.9   +22.1 to +27.0 1 / 0
func, SRAM ``rd_out``            final-4 1,024   +60.0 / +54.2  -21.3 / -33.4  0 / 1,024
\                                final-5 32      +92.4 / +90.7  +11.3 / +7.9   0 / 0
func, registers, gated and free  final-4 17      +9.8 / +7.5    +38.7 / +30.9  0 / 0
\                                final-5 251     +75.0 / +7.6   +36.6 / +30.3  0 / 0
func, registers, other           final-4 84      +9.2 to +12.0  +39.5 to +44.7 1 / 0
\                                final-5 79      +5.2 to +12.6  +29.4 to +45.8 1 / 0
func, input port                 final-4 274     -24.0 / -27.4  -0.5 / -12.0   273 / 200
\                                final-5 274     -20.1 / -24.2  +5.9 / -2.0    273 / 49
all                              final-4 1,447
\                                final-5 685
================================ ======= ======= ============== ============== ===========

Where a row joins several of the report's classes, its slack gives the range of their means.

685 hold buffers, 400 from the clock tree stage and 285 from the routed repair. The routed repair
times hold with the hand-off's 17.7 ps uncertainty (specification, Hold repair), and 261 of its
buffers sit on the read data behind the SRAMs: 32 on ``rd_out`` and 229 at the read data registers
behind the read select mux. The report judges the 229 by their worst path at FF, which starts at the
read select, so their read data paths at SS are not in its means. The 32 on ``rd_out`` would keep
+11.3 ps on average and +7.9 ps at worst at SS without their buffers, under the repair's margin.
The 274 input port buffers cover real misses at FF, as at three lanes. ``make sram-paths LEVEL=bfc4``
on bfc4-final-5 (worst slack of each kind)::

    ss setup, gate enables:    323.1 ps
    ss setup, SRAM inputs:     336.1 ps
    ss hold,  SRAM read data:   13.2 ps
    ff hold,  SRAM inputs:      44.7 ps
    ff hold,  SRAM read data:   91.5 ps

Sign-off
--------

``signoff run signoff/bfc4.toml --record`` on bfc4-final-5 (run bfc4-signoff-4, 37 minutes,
12.0 GB at its largest) passed::

    PASS  slack        36 of 36 items passed, 1202 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 159 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfc4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst paths by class
--------------------

Setup at SS fell from +32.48 ps (bfc4-signoff-1) to +25.09 ps (bfc4-signoff-3) across the floorplan
fixes, and is +30.68 ps on bfc4-final-5. ``scripts/path_classes.py`` ranks sign-off's slack facts of
bfc4-signoff-4 by class, a class being the start and end unit (three levels of hierarchy, the SRAM
pins and ports by name) and the check. The worst three of each mode and corner, and the shared
sample's class into lane 3's copy registers, in ps, with the distance between the worst path's
cells::

    mode  corner check  slack    ends  um     class
    func  SS     setup  +30.68   1191   14.7  lane 0 resampler -> lane 0 resampler
                        +35.95   1184   13.4  lane 3 resampler -> lane 3 resampler
                        +37.33    366   16.1  lane 2 requantizer -> lane 2 requantizer
                        +219.66    53  271.6  u_input -> lane 3 MAC (copy registers)
    func  SS     hold   +11.99    256    9.5  SRAM rd_out -> lane 1 channel
                        +12.88    256   31.6  SRAM rd_out -> lane 2 channel
                        +17.41    256   17.3  SRAM rd_out -> lane 0 channel
    func  FF     setup  +328.22     1      -  lane 2 resampler -> scan_out
                        +336.90   266      -  ant_valid -> u_input
                        +565.17    53  271.8  u_input -> lane 3 MAC (copy registers)
    func  FF     hold   +8.01       5    5.5  spare flop -> core registers (scan link)
                        +8.18    1528    3.5  lane 2 resampler -> lane 2 resampler (scan link)
                        +8.27     423    0.3  lane 1 channel -> lane 1 channel (scan link)
    shift SS     setup  +4279.38   96      -  ring_in_valid -> ring node
                        +4537.52  266      -  ant_valid -> u_input
    shift FF     hold   +8.01       5    5.5  spare flop -> core registers (scan link)

Hold in ``shift`` is the same as in ``func``, since the period does not enter it. At TT the worst
setup is +266.79 ps (``ant_valid``) and the worst hold +15.72 ps (a scan link in lane 1's
resampler).

The worst setup class is the half-band's sum inside lane 0's resampler, whose worst path's two
registers stand 14.7 um apart, so its cells, not its wire, limit it. The same class in lane 3
follows 5.3 ps behind. The shared sample's run of about 270 um to lane 3's copy registers keeps
+219.66 ps at SS and limits nothing. The sign-off outputs of bfc4-signoff-1 and bfc4-signoff-3 were
lost with the machine's reset, so the classes behind the 7.4 ps lost between them cannot be
compared. Hold at FF is limited by scan links, each repaired to the hand-off's margin.

Four-lane against three-lane
----------------------------

=============================== ==================== ====================
figure                          ``bfc4`` (1.5)       ``bfc`` (1.4)
=============================== ==================== ====================
synthesized cells               62,304               46,688
placed cells                    70,813               52,821
cell area (sign-off)            10,735.4 um2         8,086.3 um2
die area                        60,658.8 um2         45,679.4 um2
utilization (sign-off)          55.9%                55.9%
power on the workload           41.30 mW             31.21 mW
setup at SS, func               +30.68 ps            +31.98 ps
hold at FF, func and shift      +8.01 ps             +7.95 ps
hold buffers                    685                  464
scan chains                     13 (11,616 flops)    11 (8,940 flops)
SLVT share, placed              6.2%                 6.5%
static drop, worst rail         0.59%                0.84%
=============================== ==================== ====================

``bfc4`` figures are from bfc4-signoff-4 and ``make checks LEVEL=bfc4`` on bfc4-final-5, ``bfc``'s
from signoff-12 and release 1.4's run record.

Checks, views and parent timing
-------------------------------

On bfc4-final-5 ``make checks LEVEL=bfc4`` passed the four-state run, the scan shift through all 13
chains, the chains, the layout (SLVT 6.2% placed, 12.6% synthesized), the clock and the equivalence
check. ``make spares LEVEL=bfc4`` passed with every kind within 35.1 um. ``make views LEVEL=bfc4``
wrote the level's views, each corner's timing view in a session of its own and from constraints
without port drivers, and ``make check-views LEVEL=bfc4`` passed 15 of 15. ``make check-views``
passed 15 of 15 for ``bfc``, and ``make compare-abstract`` found ``bfc``'s LEF and pin order equal to
those of release 1.4 rebuilt by ``make release-1.4``, whose final DEF matched signoff-12's.
``make parent-timing LEVEL=bfc4`` passed: two copies under one parent, flat and with the views, at
SS and FF in both modes. Inside a copy the figures equal the block alone (setup +25.45 ps at SS,
hold +8.53 ps at FF in the flow's timer), the views read at most 0.69 ps more optimistic than flat,
and hold stays at +6.5 ps or more at all 16 points of the clock pin sweep (transitions 14.4 to
188.5 ps). ``make faults LEVEL=bfc4`` ran in full in a copy of the tree on bfc4-final-5 and passed
11 of 11, once the chain fault's damage followed the chain through buffers and inverters: the
routed repair had put an inverter pair into the ring chain, where the damage had stopped short of
the chain's end (10 of 11 before).

While the per-level sign-off target was written, ``make -n signoff`` in that copy started two real
sign-off runs on empty build folders, since make runs every recipe line that holds ``$(MAKE)`` under
``-n``, and the sign-off command shared such a line. Their ``--record`` rewrote runs/signoff.csv,
and commit aeb5a32 carried that rewrite. The record of bfc4-signoff-4 (commit 9a8e8c7) replaced it,
and the sign-off command now stands on a recipe line of its own.

Release
-------

Run signoff-13 (``signoff run signoff/bfc.toml --record``) judged ``bfc`` as rebuilt in the project
tree, whose final DEF is release 1.4's byte for byte (sha256 2393226c...c45053e1), and passed with
29 checks and the same figures as signoff-12, so runs/signoff.csv kept its ``bfc`` rows. ``make
release-1.4`` rebuilt release 1.4 from commit c07dc15 with the same final DEF, and ``make
compare-abstract`` found ``bfc``'s LEF and pin order equal to its views. Every view of ``bfc`` is
release 1.4's byte for byte but the GDS, whose library and cell dates differ, and the slice script,
which now also serves ``bfc4``.

Run release-12 exported commit 69eb7e2 with ``git archive`` into an empty folder beside the lock.
``make signoff`` and ``make signoff LEVEL=bfc4`` ran there side by side (52 and 73 minutes) and
exited 0, with the final DEFs of release 1.4 and bfc4-final-5 byte for byte. ``signoff run
--release`` for each level (35 and 51 minutes, the two partly side by side) gave::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 167 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfc4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make faults`` passed 11 of 11 for ``bfc`` (9 minutes) and for ``bfc4`` (13 minutes), and ``make
release-1.4`` and ``make compare-abstract`` passed there as in the project tree.

``.ci/run`` with an empty environment and HOME passed 19 of 19 steps of both levels in 613 s on a
fresh clone of commit 8a0d3c2, while the last checks of ``bfc4``'s release run were still going.

Not run
-------

- The builds of trials bfc4-b1a and bfc4-b1b, and the sign-off outputs of bfc4-signoff-1 and
  bfc4-signoff-3, were lost with the machine's reset between sessions. Their figures are those
  recorded at the time, and the path classes before the closure could not be made.
- ATPG and capture-mode scan were not run for either level.
- The SRAMs' timing view is typical-only, so hold out of ``rd_out`` at SS, power and drop are
  estimates.
