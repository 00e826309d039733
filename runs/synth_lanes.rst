Lane count from synthesis
=========================

The plan sized the block for about 47,000 cells. ``make counts`` synthesizes the block with
``NUM_LANES`` set to 2, 3 and 4 into ``build/lanes2`` to ``build/lanes4``. It was run at commit
7996f44 with ``THREADS=4``, and the three took under a minute together. The synthesis inputs (RTL,
design description, flow constraints and synthesis script) are unchanged since the RTL freeze at
8f204b5, and the three-lane result is the netlist that was laid out and signed off.

Cells below are standard cells, with the SRAMs left out of the count and the area. Registers are
the flops of the netlist, each later swapped for a scan flop.

========= ====== ========= =========== ========== ====== ==============
NUM_LANES cells  registers clock gates area (um2) SRAMs  against 47,000
========= ====== ========= =========== ========== ====== ==============
2         31,878 6,147     32          4,670.9    4      -32.2%
3         47,633 8,685     47          6,853.3    6      +1.3%
4         61,490 11,223    62          8,965.7    8      +30.8%
========= ====== ========= =========== ========== ====== ==============

The lane count is 3, the only one near the plan. Each lane adds 2,538 registers. The cell report
counts the SRAMs among its cells and adds their Liberty area of 2,751.9 um2 each::

    NUM_LANES=2     31882    15678.439 cells
    NUM_LANES=3     47639    23364.642 cells
    NUM_LANES=4     61498    30980.787 cells

The outline uses the SRAMs' LEF size instead (33.25 x 84 um, 16,758 um2 for six). With the
6,853.3 um2 of the three-lane netlist, the starting utilization in the frozen core of 44,707.2 um2
is 52.8%, against the 53% target. The outline itself was derived from the 6,936.0 um2 of the
netlist at the freeze.

Synthesis reports its timing at the slow corner before any sizing, so the negative slack below is
expected. Layout repairs it, and the signed-off layout met setup with +38.4 ps at SS.

========= ======== ==========
NUM_LANES WNS (ps) TNS (ps)
========= ======== ==========
2         -102.27  -15169.75
3         -101.21  -12160.06
4         -97.60   -19434.41
========= ======== ==========

The floorplan was drawn and reviewed for three lanes only. The two- and four-lane netlists were not
placed.
