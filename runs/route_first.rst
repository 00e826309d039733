First routed run and sign-off
=============================

The first run through global and detailed routing, the routed repair round and fill reached GDS with
the clock tree of cts-5. Timing held from the tree to the filled layout, and the router left no
violation on M2 to M7.

========== ======== ======== ========= ========== ========== ==========
Run        WNS (ps) TNS (ps) Hold (ps) Overflow   Router DRC Area (um2)
========== ======== ======== ========= ========== ========== ==========
grt-1      +21.92   0.00     7.01      67         .          25036
route-1    +25.48   0.00     7.02      .          0          25036
final-1    +25.48   0.00     7.73      .          0          25042
signoff-1  +37.28   0.00     7.63      .          0          25042
========== ======== ======== ========= ========== ========== ==========

The overflow of grt-1 counts tracks over the capacity left after the 25% layer adjustment::

    [INFO GRT-9010] 67 gcell edges exceed the adjusted capacity by 67 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (182.4, 65.0) (184.7, 67.3) um: 103% of what detailed routing can fill

No edge is short of real tracks. The tightest places are the mouths of the lane channels, where about
a thousand SRAM pin nets of each pair turn north. The detailed route closed in five iterations.

The sign-off run read the filled layout (``signoff run signoff/bfc.toml``, all checks). Timing, the
clock checks, electrical limits, placement, routing, the grid, static drop, power, DRC, LVS,
equivalence and the RTL comparison passed. Its setup slack at SS was 12 ps better than the layout
tool's, and its hold slack at FF within 0.1 ps of it. Three checks failed:

============ ======================================================================================
Check        Cause
============ ======================================================================================
crossings    The crossings between ``clk`` and ``ring_clk`` had no entries. They are now listed: the
             request, acknowledge and reset status as two-flop synchronizers (the acknowledge's first
             stage is cleared by the ring's synchronized reset), and the request fields and the read
             data as qualified by them.
mutants      The workload run of the testbench failed on the RTL as the mutation step reads it
             (``fft_rd_data`` at 7,277 ns). This belongs to the testbench.
record       ``runs/signoff.csv`` had no row yet. It is written by a run with ``--record``.
============ ======================================================================================

Figures of that run: 46,781 cells after synthesis, core 44,707 um2, cell area 8,148 um2, wire length
463 mm, power 51.7 mW at the typical corner.
