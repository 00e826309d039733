source flow/common.tcl
set stage eco_repair

# Pins of the trial layout over the slew and capacitance limits at the slow corner, on the flow's own
# extraction, which reads slews higher than sign-off's.
read_db $build/eco_trial/$design.odb
set ::clock_tree_built 1
read_constraints constraints/bfc_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/eco_trial/$design.spef
report_check_types -max_slew -max_capacitance -violators > $build/$stage/violations.rpt
