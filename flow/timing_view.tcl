source flow/common.tcl
set views $build/views
file mkdir $views

read_db $build/final/$design.odb
set ::clock_tree_built 1
# The kit's extraction rules hold a single process model, so the final stage writes one SPEF and each
# corner's view is timed on it.
read_spef -corner $corners $build/final/$design.spef
read_constraints constraints/bfc_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corners -library_name ${design}_$corners $views/${design}_$corners.lib
