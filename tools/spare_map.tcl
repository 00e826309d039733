# Maps an ECO's logic onto the spare cells' kinds: the R flavor at the slow corner, with every other
# cell barred. The words are the logic's Verilog, a file of the barred cells and the netlist to write.
lassign $argv source barred netlist

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]] 0]
}
set handle [open $barred]
set_dont_use [split [string trim [read $handle]]]
close $handle

read_rtl -top eco_logic $source
synthesize -effort high -goal area
write_netlist $netlist
