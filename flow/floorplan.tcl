source flow/common.tcl
set stage floorplan

read_verilog $build/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set lanes [expr {[llength $srams] / 2}]

set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$core_utilization > $utilization + 0.03} {
  error [format "the netlist fills %.1f%% of the frozen core, against %.0f%% planned" [expr {100 * $core_utilization}] [expr {100 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
puts [format "outline: %d lanes, cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $lanes $cell_area $macro_area $core_width $core_height [expr {100 * $core_utilization}] $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM row
# Each lane owns one facing pair: SRAM 0 (words 0 to 255) is mirrored so that its pins face east into the
# channel, and SRAM 1 faces west. Pairs stand back to back, lane 0 in the west, the last lane flush east.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set sram_bottom [expr {$core_top - $sram_height}]
set sram_row_left [expr {$core_right - $lanes * $pair_width}]
if {$sram_row_left < $core_left + $west_part_min} {
  error "the SRAM row ($lanes pairs, [expr {$lanes * $pair_width}] um) leaves less than $west_part_min um of the core width west of it"
}
set channels {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pair_left [expr {$sram_row_left + $lane * $pair_width}]
  place_macro -macro_name [lindex $srams [expr {2 * $lane}]] -location [list $pair_left $sram_bottom] -orientation MY -exact
  set channel_left [expr {$pair_left + $sram_width}]
  set channel_right [expr {$channel_left + $sram_channel}]
  place_macro -macro_name [lindex $srams [expr {2 * $lane + 1}]] -location [list $channel_right $sram_bottom] -orientation R0 -exact
  lappend channels [list $channel_left $sram_bottom $channel_right $core_top]
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# halos and channel blockages
# The channels carry the SRAM pin wiring, so general logic is kept out of them during global placement.
# The read data registers stand beside their rd_out pins in the south part of each channel, so the
# blockage starts above the highest of those pins, and their muxes and buffers can be placed with them.
set read_pins_top 0
foreach iterm [[$block findInst [lindex $srams 0]] getITerms] {
  if {[string match rd_out* [[$iterm getMTerm] getName]]} {
    set read_pins_top [expr {max($read_pins_top, [[$iterm getBBox] yMax])}]
  }
}
set read_pins_top [expr {$read_pins_top / double($dbu)}]
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach channel $channels {
  lassign $channel left bottom right top
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(($read_pins_top + $macro_halo) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

source flow/pins.tcl

# taps
# Rows stop one row farther south of the SRAMs than their grid's halo. The rail of a row that ends inside
# that halo gets no via up to the M5 straps, which the SRAM grid cuts back.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}]

source flow/pdn.tcl

source flow/scan_swap.tcl

flow_hook floorplan
save_stage $stage
report_stage $stage
