source flow/common.tcl
set stage place

read_db $build/floorplan/$design.odb
read_constraints
flow_hook place

source flow/slices.tcl
source flow/spares.tcl

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
save_stage $stage
report_stage $stage
source flow/slice_report.tcl
source flow/design_checks.tcl
