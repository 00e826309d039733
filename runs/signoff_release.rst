Release sign-off
================

Two runs judge the release layout, built from commit af81874 with the RTL of commit cf436ed and the
read data registers in the lane channels (runs/grt_channel.rst).

* signoff-4 ran the whole sign-off with ``--record`` at commit 0066cb1, on a build of commit
  8e2003c, whose flow inputs equal those of af81874, and wrote the figures now in
  ``runs/signoff.csv``. ``make checks`` and
  ``make faults`` ran on the same build.
* release-1 cloned af81874 into a fresh folder, beside the locked limits, with an empty build
  folder. ``make signoff`` rebuilt every stage and the views, ran the whole sign-off and ``make
  checks``. ``signoff run signoff/bfc.toml --release`` then ran on the same build, and ``make
  faults`` after it.

Verdicts::

    signoff-4, --record:     SIGNOFF PASS bfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    release-1, make signoff: SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release-1, --release:    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release-1, make checks:  checks: 6 passed, 0 failed

The lock check compared the project with the locked limits in both release-1 runs (2 of 2 items),
and the record check found every main figure within 2% of signoff-4's. Every figure below is the
same in signoff-4 and in both release-1 runs.

Slack
-----

========= ======= ============ ===========
mode      corner  setup        hold
========= ======= ============ ===========
``func``  SS      +31.1 ps     +24.0 ps
``func``  TT      +277.9 ps    +13.6 ps
``func``  FF      +348.2 ps    +7.1 ps
``shift`` SS      +4.270 ns    +24.0 ps
``shift`` TT      +4.503 ns    +13.6 ps
``shift`` FF      +4.629 ns    +7.1 ps
========= ======= ============ ===========

The worst setup path at SS runs inside the lane 2 NCO (``u_nco.sample_q[1]`` to
``u_nco.product_qs[30]``).

Goals, power and drop
---------------------

=========================== ====================== ==========================
figure                      bound                  measured
=========================== ====================== ==========================
antenna rate                at least 122.88 Msps   122.88 Msps
sample latency, 15 kHz      at most 28 cycles      22 cycles
sample latency, 30 kHz      at most 28 cycles      22 cycles
read latency                at most 6 cycles       5 cycles
die area                    at most 45,680 um2     45,679.4 um2
synthesized cells           at most 70,500         47,415
power on the workload, TT   none                   51.3 mW, SRAMs 34.9 mW
static drop, VDD            at most 3%             0.92% (6.45 mV)
static drop, VSS            at most 3%             0.86% (6.03 mV)
=========================== ====================== ==========================

Power and drop rest on the SRAM's typical-only view plus 3 mW for each SRAM, so they are estimates.

Own checks
----------

======================= ===========================================================================
check                   result in release-1
======================= ===========================================================================
check-xprop             no unknown output after reset
check-scan              11 chains (9 of 858 flops, one of 856, chain 10 of 137), 0 mismatches
check-layout            starting utilization 52.8%, placed 55.0%, SLVT 7.1% of placed cells,
                        658 of 658 pins in order
check-clock             SRAM advance at FF 94.7 to 101.3 ps, at SS 172.2 to 179.4 ps
check-equiv             placed netlist equivalent to the RTL, with ``scan_en`` at 0
check-views             15 of 15 items on the 11 view files
make faults             every own check failed on its damaged input (8 of 8)
======================= ===========================================================================

Against the README
------------------

The README's table before this run gave the figures of signoff-2, on the RTL of commit 8f204b5. The
figures that moved, and why:

================= ============ ============ ==================================================================
figure            signoff-2    release-1    reason
================= ============ ============ ==================================================================
setup, SS         +38.4 ps     +31.1 ps     read data registers moved into the channels (runs/grt_channel.rst)
hold, FF          +7.5 ps      +7.1 ps      the same layout change
synthesized cells 47,633       47,415       RTL of cf436ed, 218 cells fewer for 30 more registers, not traced
power             51.8 mW      51.3 mW      the changed layout, not traced further
static drop, VDD  0.94%        0.92%        the changed layout
slices            2,506        3,274        768 read data registers added to the slices
global route      96 edges     1 edge       runs/grt_channel.rst
================= ============ ============ ==================================================================

Not run or not checked
----------------------

The DRC deck ran on a sample of the die's windows, as sign-off chooses, and 50,920 markers in 13 rules
that stock blocks also break were not judged. The ``rtl`` check rests on 20,000 random cycles for
1,652 of 28,057 compare points that its proof did not close. Power comes from the workload run
without cell delays, so glitch power is left out. No parent timing with the block's views, no drop
analysis with a parent grid and no capture-mode scan were run.
