source flow/common.tcl
set stage grt

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/$stage/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cell
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/$stage/congestion_repaired.rpt

# antennas
# The ASAP7 technology LEF states no antenna rules, so this check reports nothing to repair.
check_antennas -report_file $build/$stage/antenna.rpt

estimate_parasitics -global_routing
save_stage $stage
write_guides $build/$stage/$design.guide
report_stage $stage
source flow/slice_report.tcl
