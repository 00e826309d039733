set core_prefix u_bfc.

# floorplan
# The outline comes from the four-lane netlist of the first synthesis: 9,044.9 um2 of cells, 165.8 um2
# of spare cells and 22,344.0 um2 of SRAMs at 53% give 59,537 um2, rounded as for bfc.
set core_width 342.414
set core_height 173.88
# Eight SRAMs with their channels leave 17 um west of the row, so the MAC and requantizer bands stand
# under their lanes' SRAM pairs, and the west part keeps the input register and the ring node.
set mac_bands south
set west_part_min 15.0

# placement
# The placer split two synchronizers' stages by over 60 um and put the output registers 76 to 108 um from
# their pins, so both are placed by the slice script at this level.
set synchronizer_column 10.0
set output_column 3.0
# The placer put the ring node's access registers in lane 0's channel, 97 um from the nearest spare flop
# on ring_clk, so the ring node is held to the west part beside its pins. Other cells may not enter the
# region, so it leaves the input register's column and the clock leaves that drive it outside: with the
# region at the west edge a leaf buffer stood 48 um away in lane 0's channel, and its input register
# bits took their clock 26 ps late.
set ring_node_region 6.0

# clock tree
# The trunk stays below the SRAM row, whose south edge is at 90.96 um.
set sram_trunk_heights {45 85}
# The placed-wire estimate reads 15 to 19 ps below the routed advance at FF, and each root delay buffer
# adds about 14 ps. With the lane buffers of the three-lane tree the fourth buffer left 60.5 ps routed
# and the fifth 74.9 ps, where 906 read data bits needed hold buffers at SS. The larger lane buffer
# slows the branch by about 6 ps, so five root buffers reach an estimate of 49.7 ps and 68.7 ps routed,
# 8.7 ps over the 60 ps that the SRAM inputs need at FF.
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_advance 48
