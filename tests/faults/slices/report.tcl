source flow/settings.tcl
set build $::env(BUILD_DIR)
set stage place
read_db $build/$stage/$design.odb
source flow/slice_report.tcl
