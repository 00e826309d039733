Sign-off pass
=============

Run signoff-2 was the whole sign-off (``signoff run signoff/bfc.toml --record``) on the layout of
final-2, built from the RTL of commit 8f204b5. Its report is ``build/signoff/run2/report.json``, and
it wrote the recorded figures to ``runs/signoff.csv`` (commit 09ff585). A clean checkout rebuilds the
same final DEF byte for byte (see the record of the clean-checkout build). All 28 checks that apply
passed and six were not applicable::

    SIGNOFF PASS bfc: 28 passed
    pass setup/func/SS : 0.038407 ns (at least 0), g_lane[1].u_lane.u_resampler.u_halfband.g_channel[0].history[1][0]$_SDFF_PP0_/QN to g_lane[1].u_lane.u_resampler.u_halfband.g_channel[0].inner[18]$_DFF_P_/D
    pass hold/func/FF : 0.007486 ns (at least 0), g_lane[0].u_lane.u_resampler.u_halfband.g_channel[0].history[4][3]$_SDFF_PP0_/QN to g_lane[0].u_lane.u_resampler.u_halfband.g_channel[0].history[3][6]$_SDFF_PP0_/SI
    pass drop/VDD : 0.941 % (at most 3), 6.59 mV at g_lane[1].u_lane.u_mac.term_i[11]$_DFF_P_ (20.061, 21.33)

Timing
------

Slack in ps, worst over all endpoints. The shift mode runs both clocks at 10 ns.

===== ====== ======= =====
mode  corner setup   hold
===== ====== ======= =====
func  SS     +38.4   +20.1
func  TT     +285.3  +14.2
func  FF     +353.0  +7.5
shift SS     +4282.8 +20.1
shift TT     +4515.1 +14.2
shift FF     +4640.5 +7.5
===== ====== ======= =====

The worst setup path runs through the half-band's tap sums. The worst hold at FF is a scan path
inside the half-band history. At SS the worst hold is an SRAM read (``rd_out[87]`` of lane 2, SRAM 1,
into the lane's read data register), and every path through an SRAM is an estimate because its
timing view is typical only. The clock tree met every limit:

=========================================== ======== ======== =====
figure                                      SS       FF       limit
=========================================== ======== ======== =====
``clk`` mean arrival at port registers      347.1 ps 200.8 ps
``ring_clk`` mean arrival at port registers 86.7 ps  46.5 ps
port register skew, ``clk``                 9.8 ps   8.0 ps   50 ps
clock slew at registers (TT)                34.0 ps           60 ps
=========================================== ======== ======== =====

Layout, power and verification
------------------------------

============================== ===================================================
figure                         value
============================== ===================================================
die                            299.97 x 152.28 um
core                           297.81 x 150.12 um, 44,707.2 um2
cells after synthesis          47,633 (8,685 registers)
placed cells, cell area        54,670, 8,105.8 um2
utilization, cells and SRAMs   55.9%
wire, vias                     463.1 mm, 549,225
router violations, DRC         0, 0
LVS                            0 shorts, 0 of 61,555 nets open, 660 ports labelled
power, TT, workload run        51.8 mW (SRAMs 34.9 mW), an estimate
static drop, VDD and VSS       6.59 mV (0.94%) and 6.17 mV (0.88%), estimates
bench runs                     9 of 9 pass
line and branch coverage       100% (817 lines), 100% (510 branches)
mutants caught                 29 of 30, control 20 of 20
gate simulation                9 runs on the synthesis and final netlists, 4 starts each
equivalence, final netlist     8,685 of 8,685 registers proved against synthesis
equivalence, RTL               7,037 of 8,685 registers proved, the rest by random runs
crossings                      99, all listed
============================== ===================================================

The SRAM power is what its Liberty view and the configured macro power state, so the power and the
drop rest on that figure. The one surviving mutant inverts bit 3 of a constant in the write of lane
0's half-band history, in logic that synthesis keeps as a memory write.

Own checks
----------

``make checks`` passed all six on the layout of the clean-checkout build, and ``make faults`` saw
each of them fail on its damaged input. The clock check in that log ran while the build was still
rewriting the final DEF and parasitics, and gave an SRAM advance at FF of 95.7 to 102.3 ps. A later run of
``make check-clock`` on the signed-off DEF and its parasitics gave the figures in the table.

=============== =========================================================================
check           result
=============== =========================================================================
check-xprop     no unknown output after reset
check-scan      11 chains (9 of 855 flops, one of 854, chain 10 of 136), 0 mismatches
check-layout    starting utilization 52.8%, placed 54.9%, SLVT 7.0% of placed cells,
                658 of 658 pins in order
check-clock     SRAM advance at FF 98.6 to 105.2 ps, at SS 178.5 to 185.8 ps
check-cells     47,633 cells, at most 70,500
check-equiv     placed netlist equivalent to the RTL, with ``scan_en`` at 0
=============== =========================================================================

Not run or not checked
----------------------

* Antenna: not applicable, because the ASAP7 kit has no antenna rules.
* Frozen: not applicable, because the configuration freezes no part of the design.
* Rebuilt: not applicable, because no rebuilt view is listed.
* Levels: not applicable, because the block contains no hardened sub-block.
* Faults: not applicable in this run, because no fault is listed for it.
* Record: this run wrote the figures, so there was nothing to compare them with.
* The DRC deck ran on 96 of the die's 480 windows. It left 50,163 markers in 13 rules that stock
  blocks also break, and these were not judged.
* LVS traced metal and vias to the cell pins and extracted no devices, because ASAP7 has no LVS deck.
* Both equivalence checks held ``scan_en`` at 0 and left the scan outputs out. In the RTL comparison,
  1,648 of 27,967 compare points (MAC products) rest on 64 random runs of 20,000 cycles.
* The crossing check did not search the shift mode.
* Power was taken from activity without cell delays, so glitch power is left out.
* ``make signoff`` was not run as one command. Its clean build, sign-off and own checks were run one
  after the other.

Clean-checkout sign-off
-----------------------

Run signoff-3 was ``make signoff`` in a fresh clone at commit 7996f44, which holds the RTL of
8f204b5: a clean rebuild of every stage to GDS and the views, the whole sign-off run and
``make checks``. It repeated signoff-2's figures exactly (setup +38.4 ps at SS, hold +7.5 ps at FF,
0.941% drop, 51.78 mW, 47,633 cells) and passed the record check against ``runs/signoff.csv``::

    SIGNOFF PASS bfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed

The lock check was not applicable there only because the clone had no locked limits folder beside
it. In the working checkout the lock check passed.
