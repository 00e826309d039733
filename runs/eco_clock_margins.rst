Status read ECO, form and clock margins
=======================================

Release 1.2.1 keeps release 1.2's function and patch, and changes two things:
the way the ECO is kept in the repository, and the way its new flops are
clocked. The sign-off runs are signoff-8 (level ``bfc``, release 1.1's layout
as make builds it) and signoff-9 (level ``bfc_status``, the patched layout),
both with ``--record``.

Form
----

The frozen tree (rtl/, model/, tb/, tests/cases/, design.json, constraints/,
the flow scripts of a new layout and signoff/bfc.toml) holds release 1.1's
content again. ``make final`` builds release 1.1's routed layout in build/bfc
from it, with no git history. Its final DEF is byte-identical to the one that
``make start`` rebuilt from commit dcd6567 for release 1.2 (sha256
ea0d7d01...85c18), which was byte-identical to signoff-6's. signoff-8 on it
gave SIGNOFF PASS bfc: 29 passed, with every recorded figure equal to
signoff-6's.

The status read's changes are four patches in eco/: the RTL with its file
list, the model, the case files (status.hex new, reads.hex and the generator
changed) and the bench, whose case folder becomes a define. ``make eco-tree``
copies the tree to build/bfc_status/src, applies them with ``patch -p1`` and
writes build/bfc_status/design.json, whose paths point into the copy, since
the sign-off command reads a design description's paths from the project's
root. The ECO's synthesis, its bench, coverage, mutants, equivalence and own
checks read that copy. Its netlist is identical to release 1.2's.

signoff/bfc_status.toml (level ``bfc_status``) includes the same locked
limits. Its ``[frozen]`` table compares with build/bfc's final DEF, and its
goals are release 1.2's (cells added at most 463, 0 moved, power at most
38.0 mW) and the margins below. With release 1.2's ECO scripts, the new form
rebuilt signoff-7's final DEF byte for byte (build bfc_status at commit
d79bf52).

Cause
-----

Release 1.2 hung each new flop on the leaf of its nearest start flop, up to
20 sinks a leaf. Eleven leaves took 1 to 15 new flops, and their buffers drove
up to four times their load. The table gives each leaf buffer's output in the
flow's timing (arrival and slew, SS and FF).

==================== ====== ====== ================ ================ ================
Leaf                 Flops  Added  1.1 SS / FF ps   1.2 SS / FF ps   1.2.1 SS / FF ps
==================== ====== ====== ================ ================ ================
clknet_leaf_144_clk  12     2      374.5 / 210.2    382.4 / 213.7    374.5 / 210.2
clknet_leaf_151_clk  16     4      367.7 / 208.9    372.4 / 210.5    367.7 / 208.9
clknet_leaf_152_clk  5      15     362.1 / 204.6    373.7 / 209.2    362.9 / 204.9
clknet_leaf_153_clk  12     8      370.3 / 210.2    381.7 / 214.9    370.3 / 210.2
clknet_leaf_154_clk  13     7      371.6 / 211.3    388.0 / 217.8    371.7 / 211.3
clknet_leaf_155_clk  19     1      367.0 / 208.9    368.7 / 209.6    367.3 / 209.0
clknet_leaf_156_clk  11     9      373.9 / 214.7    390.9 / 222.1    375.2 / 215.5
clknet_leaf_157_clk  15     5      369.3 / 211.5    376.3 / 215.0    370.6 / 212.2
clknet_leaf_158_clk  9      11     369.8 / 211.4    388.6 / 218.8    370.7 / 211.8
clknet_leaf_159_clk  9      6      370.8 / 212.8    384.4 / 218.2    371.7 / 213.2
clknet_leaf_162_clk  6      4      370.7 / 213.2    375.1 / 214.7    371.3 / 213.6
==================== ====== ====== ================ ================ ================

The slews at SS rose from 24 to 37 ps to 36 to 79 ps. Release 1.1's worst
hold path at FF (``u_read_path.east_data[208]`` to ``lane_hit[2][0]``, scan
input, +6.5 ps) captures on clknet_leaf_156_clk, which came 7.4 ps later. In
signoff-7 the worst hold was +3.6 ps, from a lane 1 half-band register into
``u_resampler.out_q[1]``. The port register that sets the skew
at SS moved from ``u_read_path.read_address[5]`` (13.5 ps) to
``fft_sym_ready[0]`` on a loaded leaf (24.1 ps). The worst setup into an SRAM
input (lane 1's write flag into ``addr_in[5]``) launches on
clknet_leaf_158_clk and lost 28.8 ps. The highest clock pin slew at TT, 58.2
ps, was at a new flop 34 um from its leaf's nearest flop.

Fix
---

The 72 new flops stand in a strip 75 by 10 um below the lane 1 SRAMs. They are
cut west to east into four groups of 18, each with a BUFx8 leaf buffer at its
centre. The leaves hang on one BUFx12 branch buffer beside the driver of
``clknet_leaf_10_clk``, so that they stand at the depth of the start tree's
leaves. No start leaf gains a sink. The tap was chosen from signoff-8's paths:

- ``clknet_leaf_12_clk`` sits nearest the strip, but it clocks both ends of
  the worst hold path, through the east gate and through
  ``clkbuf_4_10__f_clk``.
- ``clknet_leaf_10_clk`` leaves the tree at the same depth (161.1 ps at FF
  against 161.5 ps) and drives one clock gate. The worst hold slack captured
  under it in signoff-8 is +8.3 ps, against +6.5 ps for the design. Its 340
  flops hold two port registers and none that launches into an SRAM.

The new leaves arrive at 361.5 to 367.0 ps at SS (204.1 to 206.5 ps at FF),
against 362 to 375 ps for the start leaves around them. The BUFx12's 1.4 fF
moves the tapped gate by 1.1 ps at SS and 0.7 ps at FF.

The repair of the patch now holds start nets as well as start cells. Its hold
repair then reaches only nets that meet the patch, so it takes a margin of 9 ps
(release 1.1's worst hold, 7.7 ps in the flow's timing, plus 1.3 ps for the
difference to sign-off's). It found 101 ends under 9 ps, padded the 15 that
belong to the patch and left the start ends, as the layout tool's warning says.
The scan hook-up takes the nearest free-clock flop, with no count per leaf.

Attempts
--------

Each attempt ran the ECO's stages on release 1.1's layout. Hold is at FF, in
the flow's timing unless marked as sign-off's.

===== ======================================================== ==================================================
Build Clock of the new flops, repair                           Result
===== ======================================================== ==================================================
eco4  BUFx12f branch on clknet_leaf_12_clk, hold margin -0.1   sign-off hold +4.9 ps on the start's worst path:
                                                               the 2.7 fF input moved the far branch 1.9 ps
eco5  BUFx8 leaves on clknet_leaf_35_clk and _37_clk           hold +2.25 ps into the lane 2 NCO, under
                                                               clknet_leaf_35_clk
eco6  BUFx4 branch on clknet_leaf_12_clk, margin -0.1          hold +2.45 ps into a new flop, whose clock came
                                                               later
eco7  BUFx12 branch on clknet_leaf_12_clk, margin -0.1         hold +6.90 ps into a new flop
eco8  BUFx12 branch on clknet_leaf_10_clk, start nets held,    kept: sign-off hold +6.54 ps, every target met
      margin 9 ps
eco9  as eco8 with a BUFx4 branch                              sign-off hold +5.78 ps on the start's worst path,
                                                               not traced
===== ======================================================== ==================================================

Results
-------

Sign-off figures, except the SRAM input setup, which comes from
``make eco-sram-paths`` (flow's extraction), and the SRAM clock advance, which
comes from ``make check-clock``. Release 1.1's column is signoff-6's, which
signoff-8 repeated on the rebuilt layout.

=================================== ========== ========== ==========
Figure                              signoff-6  signoff-7  signoff-9
                                    (1.1)      (1.2)      (1.2.1)
=================================== ========== ========== ==========
hold at FF, func and shift          +6.50 ps   +3.63 ps   +6.54 ps
setup at SS, func                   +25.93 ps  +25.93 ps  +25.93 ps
port registers' skew at SS          13.5 ps    24.1 ps    13.6 ps
highest clock pin slew at TT        34.1 ps    58.2 ps    35.5 ps
worst setup into an SRAM input, SS  +237.3 ps  +208.5 ps  +236.5 ps
cells added / removed / moved       -          324/89/0   344/89/0
power at the workload               30.44 mW   30.60 mW   30.60 mW
SRAM clock advance at FF, nominal   83.6 ps    83.8 ps    83.6 ps
  the same with the 5% variation    59.9 ps    60.1 ps    59.9 ps
static drop, VDD                    0.86%      0.86%      0.86%
nets rerouted                       -          1,389      1,391
=================================== ========== ========== ==========

signoff-9 (``signoff run signoff/bfc_status.toml --record``) gave
``SIGNOFF PASS bfc_status: 30 passed``, with frozen 7 of 7 (the five clock
cells, the 72 flops and the 89 removed gates excepted, and no except entry
unused) and goals 13 of 13. ``make eco-checks`` passed 6 of 6 on the same
layout and ``make faults`` 8 of 8. The SRAM clock advance with the variation is
release 1.1's again: release 1.2's extra 0.2 ps came from its loaded leaves,
which moved the register mean later. The specification's 60 ps is nominal, and
the 0.1 ps by which 59.9 ps falls short of it when read with the variation is
listed, not worked round.

Release run
-----------

Run release-5 exported commit 2e693e8 with ``git archive`` into an empty
folder beside the lock, with no history and an empty build folder. Its
``make signoff`` rebuilt both layouts byte for byte (release 1.1's final DEF
with sha256 ea0d7d01...85c18, the ECO's equal to signoff-9's) and gave
``SIGNOFF PASS bfc: 30 passed`` and ``make eco-checks`` 6 of 6, but the kernel
stopped its ``bfc_status`` run for lack of memory. The first time two
``--release`` runs had been started beside it. The second time, from a clean
build folder, only the ``bfc`` run stood beside it, as that commit's ``make
signoff`` ran the levels side by side, and two such runs had taken up to 37 GB
of the machine's 47 GB. The ``--release`` runs, two at a time, gave ``SIGNOFF
PASS bfc: 30 passed`` and ``SIGNOFF PASS bfc_status: 31 passed`` (record 19 of
19 each). A third ``bfc_status`` run alone, with ``make signoff``'s command
line, was cut off when the machine was shut down, and its folder was lost.
Commit cf7201a then made ``make signoff`` run the levels one after the other.

Run release-6 exported commit cf7201a in the same way, into a new folder with
an empty build folder, and ran ``make signoff`` alone on the machine (72
minutes), then ``signoff run --release`` for ``bfc`` and then for
``bfc_status``:

- release 1.1's final DEF: sha256
  ea0d7d017fac822bf7c954daf593f01fb8dcd34f72be2f708a83eac0aad85c18, the same
  as a build of an export of commit dcd6567 in the same session and as the
  hash recorded for signoff-6's layout;
- the ECO's final DEF: sha256
  a3ebccc695b4e17506bbb205338797940d10b91cda1dfef53e2cb522b234046a, the same
  as a build of the working checkout in the same session (signoff-9's build
  folder was not kept; the record check compares its 19 figures);
- ``make signoff``: ``SIGNOFF PASS bfc: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels``, ``SIGNOFF PASS bfc_status: 31 passed; not
  applicable: antenna, rebuilt, levels`` (frozen 7 of 7, goals 13 of 13,
  record 19 of 19), ``make eco-checks``: ``checks: 6 passed, 0 failed``;
- ``--release``: ``SIGNOFF PASS bfc: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`` (goals 6 of 6, record 19 of
  19, 22 minutes), then ``SIGNOFF PASS bfc_status: 31 passed; not applicable:
  antenna, rebuilt, levels`` (frozen 7 of 7, goals 13 of 13, record 19 of 19,
  24 minutes).

Not run
-------

No flat timing of a parent with two instances was run, so the 4 to 6 ps that
such timing takes from hold inside a block is an expectation, not a figure of
this block. The margin over release 1.1's +6.5 ps is 0.04 ps. eco5 to eco7
were judged in the flow's timing only. Why eco9 lost 0.7 ps on a path that
neither tap reaches was not traced. The incremental global route left 59 gcell
edges over the adjusted capacity, all with free tracks, and detailed routing
ended clean.
