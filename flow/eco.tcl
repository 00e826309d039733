source flow/common.tcl
set stage eco

read_db $build/route/$design.odb
set ::clock_tree_built 1
read_constraints
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
set_propagated_clock [all_clocks]
read_spef -corner ss $build/route/$design.spef
read_spef -corner ff $build/route/$design.spef

# repair on extracted wires
# The lanes' sliced registers and every cell that the repair leaves alone stay where they are, and only
# the nets whose pins change are routed again.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cell
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_route -output_drc $build/$stage/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1

save_stage $stage
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
read_spef -corner ss $build/$stage/$design.spef
read_spef -corner ff $build/$stage/$design.spef
report_stage $stage
source flow/slice_report.tcl
