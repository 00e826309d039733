Placement after the requantizer split
=====================================

The first placement of the full three-lane netlist missed setup at the slow corner by 14 ps with ideal
clocks. The path ran through the first stage of the requantizer, where each 30-bit beam sum is
multiplied by the 16-bit scale and two wide partial products are added before the register.

The requantizer was then split into three scale parts of 6, 6 and 4 bits, with the sum of the parts
moved into the second stage. The floorplan, slices and placement were rerun on the new netlist, and
the requantizer slices were renamed to the new registers (``low_part``, ``middle_part`` and
``high_part`` of each channel).

======== ======== ======== ========= ==========
Run      WNS (ps) TNS (ps) Hold (ps) Area (um2)
======== ======== ======== ========= ==========
place-1  -14.01   -14.01   5.38      24730
place-2  +0.31    0.00     5.46      24813
======== ======== ======== ========= ==========

Both runs time ideal clocks at placement, without setup repair.
