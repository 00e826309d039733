source flow/common.tcl
set stage route

read_db $build/grt/$design.odb
read_guides $build/grt/$design.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/$stage/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/$stage/antenna.rpt

# timing on extracted wires
save_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
read_spef -corner ss $build/$stage/$design.spef
read_spef -corner ff $build/$stage/$design.spef
report_stage $stage
source flow/slice_report.tcl
