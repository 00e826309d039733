source flow/common.tcl
set stage cts

read_db $build/place/$design.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates off the tree
# Each SRAM is clocked through a clock gate of its own, which passes an edge only in cycles with a read
# or a write. The tree builder would give the gates and their SRAMs a branch balanced to the registers,
# so the gates' clock pins are taken off the clock net here, the gates are moved beside their SRAMs'
# clock pins in the channel, and the gates are hung on an early branch once the register tree stands.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]} }]
set gate_clock_pins {}
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
if {$sram_gate_master eq "NULL"} {
  error "cts: no master $sram_gate_cell for the SRAM clock gates"
}
foreach name [lsort -dictionary $srams] {
  set sram [$block findInst $name]
  set sram_pin [$sram findITerm clk]
  set gate [[[$sram_pin getNet] getFirstOutput] getInst]
  if {![string match $clock_gate_master [[$gate getMaster] getName]]} {
    error "cts: the clock pin of $name is driven by [$gate getName], not by a clock gate"
  }
  # the wrapper's one-finger gate drives the 25 fF clock pin with a slew over the clock limit
  $gate swapMaster $sram_gate_master
  set pin [$gate findITerm CLK]
  set clock_net [$pin getNet]
  lappend gate_clock_pins $pin
  $pin disconnect
  # beside the SRAM's clock pin, inside the channel
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set gate_x [expr {$pin_x + $side * round($sram_gate_offset * $dbu) - ($side < 0 ? [[$gate getMaster] getWidth] : 0)}]
  set gate_y [expr {$pin_y - round($sram_gate_drop * $dbu)}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
}
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

source flow/scan_order.tcl

# Spare flops are sinks of the register tree like any other flop. The tree builder refuses a sink that is
# held from change, so they are held only from here on, as the spare gates are from placement.
foreach inst [$block getInsts] {
  if {[string match spare_*flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# early SRAM branch
# The branch leaves the clock port beside the register tree's root, runs through two trunk buffers up
# the middle of the core and ends in one buffer in each lane's channel, which drives the clock gates of
# that lane's two SRAMs. It skips the levels of the register tree.
set port_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set lane_inputs {}
foreach {west east} $gate_clock_pins {
  $west connect $clock_net
  $east connect $clock_net
  lassign [$west getAvgXY] found west_x pin_y
  lassign [$east getAvgXY] found east_x
  set location [list [expr {($west_x + $east_x) / 2.0 / $dbu}] [expr {$pin_y / double($dbu) - $sram_branch_setback}]]
  set pins [lmap pin [list $west $east] { get_pins [string map {\\ {}} [[$pin getInst] getName]]/CLK }]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -location $location \
    -buffer_name sram_clock_lane -net_name sram_clock_lane]
  lappend lane_inputs [get_pins [get_full_name $buffer]/A]
}
foreach height [lsort -real -decreasing $sram_trunk_heights] {
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $lane_inputs -location [list $trunk_x $height] \
    -buffer_name sram_clock_trunk -net_name sram_clock_trunk]
  set lane_inputs [get_pins [get_full_name $buffer]/A]
}

# register tree delay
# Where the branch alone leaves the SRAMs less than the planned advance at the fast corner, buffers go
# in ahead of the register tree's root. Port budgets count from the registers' mean arrival and the
# common path is credited back, so this delay costs no register-to-register or port time.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_delays 0
while {[sram_clock_advance ff] < $sram_clock_advance && $root_delays < $root_delay_limit} {
  set roots [lmap iterm [$clock_net getITerms] {
    expr {[string match sram_clock* [[$iterm getInst] getName]] ? [continue] : [$iterm getInst]}
  }]
  set root [lindex $roots 0]
  set location [lmap value [$root getLocation] { expr {$value / double($dbu)} }]
  insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins [$root getName]/A] -location $location \
    -buffer_name clock_root_delay -net_name clock_root_delay
  incr root_delays
  estimate_parasitics -placement
}
puts "cts: $root_delays delay buffers ahead of the register tree"
detailed_placement

# timing with the tree
# Port budgets count from the mean arrival at the registers, so the constraints are read again once the
# tree is built and its wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sram_clock $build/$stage/latency.rpt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cell
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage $stage
report_stage $stage
report_sram_clock $build/$stage/latency.rpt
source flow/slice_report.tcl
