source flow/common.tcl
set stage views

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_constraints constraints/bfc_views.sdc
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $build/$stage/$design.lef
write_sdc -no_timestamp $build/$stage/$design.sdc
