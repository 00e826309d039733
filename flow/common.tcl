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
# A timing view is written in a session with its own corner alone, named by CORNER.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {ss ff}}]
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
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

# A name in the constraints that matches nothing stops the stage, rather than dropping its constraint
# with a warning.
proc read_constraints {{sdc constraints/bfc_flow.sdc}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::loose_$command
    proc ::$command {args} [format {
      set found [::loose_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $queries {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints: $message"
  }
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

# SRAM clock arrival against the register tree, by corner
proc sram_clock_arrivals {} {
  set corners {ss ff}
  set index 0
  set result {}
  dict for {scene pins} [::clock_arrival::sinks clk] {
    set sram_pins [dict filter $pins script {pin time} { expr {[get_property [$pin instance] ref_name] eq $::sram_master} }]
    set register_pins [dict filter $pins script {pin time} { expr {![dict exists $sram_pins $pin]} }]
    set times [lsort -real [dict values $register_pins]]
    dict set result [lindex $corners $index] [list [::clock_arrival::mean $register_pins] [lindex $times 0] [lindex $times end] \
      [lmap {pin time} $sram_pins { list [get_full_name $pin] $time }]]
    incr index
  }
  return $result
}

proc sram_clock_advance {corner} {
  lassign [dict get [sram_clock_arrivals] $corner] mean earliest latest srams
  tcl::mathfunc::min {*}[lmap entry $srams { expr {$mean - [lindex $entry 1]} }]
}

proc report_sram_clock {file} {
  set out [open $file w]
  dict for {corner figures} [sram_clock_arrivals] {
    lassign $figures mean earliest latest srams
    puts $out [format "%s: registers mean %.1f ps, earliest %.1f ps, latest %.1f ps" $corner $mean $earliest $latest]
    foreach entry $srams {
      lassign $entry pin time
      puts $out [format "%s: %-44s %7.1f ps, %6.1f ps ahead of the mean, %6.1f ps ahead of the earliest register" \
        $corner $pin $time [expr {$mean - $time}] [expr {$earliest - $time}]]
    }
  }
  close $out
  puts [exec cat $file]
}
