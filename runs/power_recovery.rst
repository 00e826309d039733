Power recovery
==============

Release 1.0 drew 51.3 mW on the ``+test=workload`` run (signoff-4), and release
1.1 is held to at most 38.0 mW on the same run and window, with every other
target of release 1.0 kept. Power here is sign-off's power check: the final
netlist with extracted wires at the typical corner, the activity of the
workload's 80,431.5 ns, and 3 mW per SRAM from the limits on top of each SRAM's
Liberty view. ``make power`` runs that check with the drop check on a build
folder, and ``scripts/power_groups.py`` splits its table of instances by group
and the registers by unit.

Four layouts were built and measured: power-1 with the SRAM clock gates
(build p1), power-2 with the register gates as well (build p2), power-3, which
also sizes the SRAM gates (build p4, the layout of signoff-5), and power-4,
whose gated registers no longer repeat their load condition (build p5, the
layout of signoff-6 and of the release).

==================== ========= ======= ======= ========= =========
group (mW)           signoff-4 power-1 power-2 signoff-5 signoff-6
==================== ========= ======= ======= ========= =========
SRAMs, timing view   16.92     0.96    0.96    0.96      0.96
SRAMs, fixed share   18.00     18.00   18.00   18.00     18.00
registers            7.25      7.22    3.86    3.88      3.86
combinational cells  5.89      6.00    5.66    6.10      5.66
clock buffers        3.03      3.13    1.93    1.92      1.76
clock gates          0.07      0.06    0.12    0.12      0.10
hold buffers         0.11      0.16    0.21    0.16      0.10
total (power_mw)     51.28     35.53   30.73   31.13     30.44
==================== ========= ======= ======= ========= =========

SRAM clocks
-----------

The largest cause was the SRAMs' clock pins. Each view charges 1.345 pJ on
each clock edge, whatever ``ce_in`` is, so each macro took 2.69 mW of internal
power on a free 1 GHz clock::

    g_lane[2].u_lane.g_sram[0].u_sram.u_ram  fakeram7_256x256  internal 2.6907 mW  leakage 0.1289 mW

A lane writes one word in about 65 cycles at 30 kHz and the FFT reads 512 words
a symbol, so a macro is accessed in a few percent of cycles. ``bfc_sram`` now
clocks its macro through a clock gate whose enable is the chip enable, and the
clock tree step places each gate in the channel beside its SRAM's clock pin
and hangs the gates on the early SRAM branch. The views fell from 16.92 to
0.96 mW (power-1). The wrapper's ICGx1 then drove the 25 fF clock pin with a
384 ps slew at SS, over the 320 ps clock limit, and the branch needed all eight
delay buffers ahead of the register tree to reach the 75 ps advance at FF. The
flow now sizes the six SRAM gates to ICGx4 (LVT), which cleared the slew and
brought the branch back to four delay buffers (power-3).

Registers that load rarely
--------------------------

After the SRAMs, the report showed about 1.25 uW on the clock pin of each free
register against 0.13 to 0.2 uW for gated ones, and these units clocked every
cycle while they load once in eight cycles or less:

============================== ===== ========== ==========
unit (power-1)                 flops mW         uW each
============================== ===== ========== ==========
requantizer, three lanes       903   1.620      1.794
lane configuration sets        984   1.234      1.254
symbol timing                  315   0.401      1.272
============================== ===== ========== ==========

The MAC active weights (480 flops) sit in the MAC's 1,335, whose other flops
load every cycle. The requantizer's three stages now load with their valids,
the active weights with the weight load, the symbol timing active set with the
swap and its counters and sample registers with the input valid, and each
lane's shadow and pending sets with an accepted write and the apply. The
registers fell from 7.22 to 3.86 mW and, since the gated branches now idle,
the clock buffers from 3.13 to 1.93 mW (power-2). The cost was 717 more hold
buffers in power-2 and 1,244 in power-3 against release 1.0, mostly on scan
shift paths between flops behind different gates, and 164 um2 of cells
(utilization 56.3% against 55.9%).

Load conditions behind the gates
--------------------------------

Signoff-5 passed at 31.13 mW, but its coverage report showed five branch arms
that no run reached, all of the form::

    rtl/bfc_mac.sv:72  bfc_mac  else  end else if (load) begin

Behind a gate whose enable is ``load | rst``, the register's own ``else if
(load)`` is always true when the clock passes, so synthesis kept a load
multiplexer in front of each of those registers for nothing. Dropping the
repeated condition in the lane shadow and pending sets, the MAC active weights
and the symbol timing set and counters took 912 cells out of synthesis (47,193
to 46,281) and the combinational power from 6.10 to 5.66 mW, and branch
coverage back to 100% (power-4). No mutant was lost: a gate enable held high
now loads every cycle, which the testbench sees.

Setup at SS fell from +41.0 to +25.9 ps. The worst path now runs from the lane
0 NCO output (``u_nco.out_q[0]``) into the half-band's outer sum, logic that
the change does not touch. Its launch clock passes one more leaf buffer
(``clkbuf_leaf_30_clk``) ahead of the NCO's sum gate than the capture clock
does ahead of the half-band's product gate, about 60 ps of skew at SS, which the
tree builder placed differently from power-3. It stays above the release 1.0
figure's bar (no negative slack), and the path is listed among the weaknesses.

Not taken
---------

The MAC's lane copy, products and accumulator and the input vector register
load in nearly every cycle at the workload's 122.88 Msps, so a gate would save
nothing there. The clock tree's own power (1.76 mW) was not worked further:
its buffers already sit mostly behind gates, and a shallower tree would move
the SRAM advance and the port timing that the release holds. The combinational
power follows the MAC accumulator, which changes every cycle, and an operand
isolation in front of the requantizer's multipliers would add a gate to its
critical stage.

Results
-------

``signoff run signoff/bfc.toml --record`` on the layout of power-4 (run
signoff-6) gave ``SIGNOFF PASS bfc: 29 passed``, with the power goal of at
most 38.0 mW met at 30.44 mW::

    PASS  power        4 of 4 items passed, 877 s
    figures: ... synth_cells=46275 ... power_mw=30.435 period_ns=1 setup_slack_ns=0.025928 hold_slack_ns=0.0065 ...
    SIGNOFF PASS bfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Signoff-5, on the layout of power-3, had also passed (29 passed, 31.13 mW).

====================================== =============== =============== ===============
figure                                 signoff-4 (1.0) signoff-5       signoff-6 (1.1)
====================================== =============== =============== ===============
setup slack, func, SS / TT / FF        +31.1 / +277.9  +41.0 / +253.8  +25.9 / +244.4
                                       / +348.2 ps     / +331.9 ps     / +320.5 ps
hold slack, func, FF / TT / SS         +7.1 / +13.6    +7.7 / +14.5    +6.5 / +13.9
                                       / +24.0 ps      / +22.2 ps      / +18.8 ps
setup slack, shift, SS                 +4.27 ns        +4.28 ns        +4.26 ns
``clk`` insertion, mean, SS / FF       338.4 / 195.4   348.6 / 201.4   347.0 / 199.2
port registers' skew, ``clk``, SS / FF 14.3 / 9.9 ps   7.3 / 7.3 ps    13.5 / 10.3 ps
SRAM clock advance, FF                 94.7 to 101.3   84.5 to 91.4    83.6 to 89.9
SRAM clock advance, SS                 172.2 to 179.4  150.7 to 158.3  150.7 to 157.7
static drop, VDD / VSS                 0.92% / 0.86%   0.92% / 0.86%   0.86% / 0.81%
synthesized cells                      47,415          47,187          46,275
utilization                            55.9%           56.3%           55.9%
hold buffers                           2,349           3,593           3,641
coverage, lines / branches             100% / 100%     100% / 99.0%    100% / 100%
mutants, all / control                 29/30, 20/20    29/30, 20/20    29/30, 20/20
====================================== =============== =============== ===============

The SRAM advance fell by about 11 ps at FF and 21 ps at SS, the gate's delay
in the branch, and stays above the 60 ps of the plan at FF (59.9 ps at the
least with the 5% variation, ``make check-clock``). The worst paths around
the SRAMs, from ``make sram-paths`` on the flow's extraction of power-4, are
+271.2 ps of setup at SS into a gate enable, +180.1 ps of hold at FF there,
+63.0 ps of hold at FF into an SRAM input and +21.8 ps of hold at SS out of
``rd_out``.

Not run
-------

The SRAM view is typical only, so the SRAM figures, the power and the drop are
estimates. Power is at the typical corner only, on the one workload run. The
power of power-1 and power-2 was measured with the drop check, not with the
whole sign-off; power-3 (signoff-5) and power-4 (signoff-6) went through every
check.

Release runs
------------

Run release-3 cloned commit dcd6567 into a fresh folder beside the locked
limits, with an empty build folder. ``make signoff`` rebuilt every stage and
the views, ran the whole sign-off and ``make checks``, and ``signoff run
signoff/bfc.toml --release`` ran on the same build beside it. Both gave the
figures of signoff-6::

    release-3, make signoff: SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release-3, --release:    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... synth_cells=46275 ... power_mw=30.435 period_ns=1 setup_slack_ns=0.025928 hold_slack_ns=0.0065 ...

``make faults`` (eight damaged inputs) passed on the layout of signoff-6 in the
working build that signoff-6 judged. Run release-2 had done the same for
commit a056d25, the layout of signoff-5, with the same verdicts and the
figures of signoff-5, before the load conditions were dropped.
