set core_prefix u_bfc.

# floorplan
# The outline comes from the four-lane netlist of the first synthesis: 8,716.0 um2 of cells, about
# 160 um2 of spare cells and 22,344.0 um2 of SRAMs at 53% give 58,906 um2. The specification derives the
# rounding as for bfc.
set core_width 343.062
set core_height 171.72
# Eight SRAMs with their channels leave 17 um west of the row, so the MAC and requantizer bands stand
# under their lanes' SRAM pairs, and the west part keeps the input register and the ring node.
set mac_bands south
set west_part_min 15.0

# clock tree
set sram_trunk_heights {50 110}
