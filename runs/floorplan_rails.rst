Rails under the SRAM row
========================

The grid generator warned once for each SRAM that the rail of the row just south of it had no via up
to the straps::

    [WARNING PDN-0257] Rails beside macro g_lane\[0\].u_lane.g_sram\[0\].u_sram.u_ram have no via
    up over two pitches of the straps: VDD (50.2320, 66.1410) - (93.3120, 66.1590) on M2 (1 in all).

That row ended at 66.15 um, inside the 1 um halo below the SRAMs (their south edge is at 67.2 um),
where the SRAM grid cuts the core's M5 straps back. The tap step now cuts rows one row height farther
from the SRAMs than the grid's halo, so the last row ends at 65.88 um. The warning is gone, and
``check_power_grid`` finds every shape of VDD and VSS connected after placement (run cts-5 onwards).
The row lost is 0.27 um under each of the three SRAM pairs.
