set lanes $::env(NUM_LANES)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner, flops and clock buffers from the first flavor
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib

# Flops are limited to the DFFHQN sizes that have an SDFH twin, in the first flavor, so that the
# floorplan can swap every one of them for a scan flop in place.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_256x256.lef

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# source list of the level's design description, in its order
# The base level takes its lane count as a parameter, and a derivative's top module sets its own.
set design $::env(DESIGN)
set text [read [open $::env(DESIGN_JSON)]]
regexp {"files": *\[([^]]*)\]} $text -> files
set sources [regexp -all -inline {rtl/[^"]+} $files]
if {$design eq "bfc"} {
  read_rtl -top bfc -parameter NUM_LANES=$lanes {*}$sources
} else {
  read_rtl -top $design {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/bfc_flow.sdc

synthesize -effort medium -stages $out/stages
write_netlist $out/$design.v

report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
