source flow/settings.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# slow and fast corners
define_corners ss ff
set lib_dir $platform/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/$sram_master.lib
}

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc read_constraints {} {
  read_sdc constraints/bfc_flow.sdc
  source $::platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
  flow_hook constraints
}

proc save_stage {stage} {
  set folder $::build/$stage
  file mkdir $folder
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
  write_verilog $folder/$::design.v
}

proc report_stage {stage} {
  set folder $::build/$stage
  file mkdir $folder
  report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded > $folder/setup_ss.rpt
  report_checks -corner ff -path_delay min -group_path_count 20 > $folder/hold_ff.rpt
  report_worst_slack -max > $folder/summary.rpt
  report_tns -max >> $folder/summary.rpt
  report_worst_slack -min >> $folder/summary.rpt
  report_tns -min >> $folder/summary.rpt
  report_design_area >> $folder/summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
}
