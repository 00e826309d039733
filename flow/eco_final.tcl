source flow/common.tcl
set stage final

read_db $build/eco_repair/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# supplies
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
