source flow/common.tcl
set stage views

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_spef -corner $corners $build/final/$design.spef
read_constraints constraints/bfc_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corners -library_name ${design}_$corners $build/$stage/${design}_$corners.lib
