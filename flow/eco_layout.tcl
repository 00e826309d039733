source flow/common.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "final"}]

read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
check_antennas -report_file $build/$stage/antenna.rpt

# rules and wiring of the spliced layout, since its wires were routed in two sessions
drt::check_drc -output_file $build/$stage/drc.rpt
if {[file size $build/$stage/drc.rpt] > 0} {
  error "eco: rule violations in $build/$stage/drc.rpt"
}
if {[check_wiring] > 0} {
  error "eco: opens, overlaps or dead ends in the wiring"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/$stage/grid_$net.rpt
}

save_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
read_spef -corner ss $build/$stage/$design.spef
read_spef -corner ff $build/$stage/$design.spef
report_stage $stage
source flow/slice_report.tcl
