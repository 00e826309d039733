set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "bfc"}]
# instance path of bfc's own cells in the level's netlist
set core_prefix ""
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_master fakeram7_256x256
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# floorplan
# The outline is frozen from the three-lane netlist before the grid, taps and scan flops: 6,936.0 um2 of
# cells and 16,758.0 um2 of SRAMs at 53% give 44,705 um2. At 2:1 the core height rounds up to 70 times
# 2.16 um less 1.08 um, so that the SRAM tops land on the M4 tracks, and the width to whole sites.
set core_width 297.81
set core_height 150.12
set die_margin 1.08
set utilization 0.53
set sram_channel 15.0
# The west part west of the SRAM row must hold the input register, the MAC and requantizer bands and
# the ring node.
set mac_bands west
set west_part_min 40.0
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 2.0

# placement
set place_density 0.62
set slice_limit 1.0
# The word-assembly fold stands this far below the SRAM halo. The rows above it carry the read data of
# lanes 0 and 1 east to the output stage, and the fold's flops block most of M2 with their own shapes.
set fold_setback 14.0
# Placed only where a level sets them: the synchronizer pairs in a column this far from the core's west
# edge, and the read port's output registers this far from the east edge, each at its pin's height.
set synchronizer_column {}
set output_column {}
# where set, the ring node's cells are held to the west part north of the SRAM row's south edge, from
# this far off the core's west edge
set ring_node_region {}

# spare cells
# Each cluster holds these cells, named spare_NN_KIND_INDEX, with one tie of each kind for their inputs.
# The mix and the grid are derived in the specification's floorplan section.
set spare_kinds {
  SDFHx1_ASAP7_75t_L flop 4
  AND2x2_ASAP7_75t_R and2 3
  OR2x2_ASAP7_75t_R or2 3
  NOR2x1_ASAP7_75t_R nor2 3
  NAND2x1_ASAP7_75t_R nand2 1
  INVx1_ASAP7_75t_R inv 3
  BUFx2_ASAP7_75t_R buf 2
  AOI21x1_ASAP7_75t_R aoi21 1
  OAI21x1_ASAP7_75t_R oai21 1
  XOR2x2_ASAP7_75t_R xor2 1
  XNOR2x2_ASAP7_75t_R xnor2 1
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_cluster_rows 3
set spare_channel_rows 6
set spare_ring_flops 2
set spare_pitch_x 40.0
set spare_pitch_y 30.0
set spare_slice_margin 0.5
set spare_search 12.0

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_trunk_heights {45 95}
set sram_branch_setback 4.0
set clock_gate_master ICGx*_ASAP7_75t_*
set sram_gate_cell ICGx4_ASAP7_75t_L
# Each SRAM's clock gate stands this far into the channel from its SRAM's clock pin, and this far below it.
set sram_gate_offset 1.5
set sram_gate_drop 1.0
set sram_clock_advance 75
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_limit 8
set setup_margin 10
# A hold margin just under zero stops the repair from padding ends that already meet hold on estimated
# wires. The margin is given once, on the routed wires, where hold matched sign-off's within 0.1 ps.
set hold_margin -0.1
# A west input misses hold at FF by up to 30 ps, which a buffer covers only in two or three steps.
# The hold repair may also use the kit's largest hold cell, about 34 ps at FF for 1.4 times a BUFx2.
set hold_cell HB4xp67_ASAP7_75t_R

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_routing_layer M2
set top_routing_layer M7
# Share of each layer held back from the global route. M2 and M3 carry the cells' pin access and keep 25%.
# On M4 to M7 the detailed router has filled single gcell rows to every track without a violation, and
# 15% is held back there.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# routed repair
# The routed repair times hold with the uncertainty that the specification derives under Hold repair,
# and a margin just under zero, because a positive margin also pads every end that meets it narrowly.
set eco_setup_margin 5
set eco_hold_uncertainty 17.7
set eco_hold_margin -0.1

# fill
set filler_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# A derivative level changes some of these in a file of its own.
if {[file exists flow/settings_$design.tcl]} {
  source flow/settings_$design.tcl
}
