source flow/common.tcl

# SRAM pin paths of the final layout, by corner
# Sign-off judges every path. This report picks out the paths around the SRAMs and their clock gates,
# on the flow's own extraction: the gate enables, the SRAM inputs and the read data.
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_constraints constraints/bfc_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $build/final/$design.spef
read_spef -corner ff $build/final/$design.spef

set srams 0
set gates {}
set inputs {}
set outputs {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $sram_master} continue
  incr srams
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      set clock_net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $clock_net -filter "direction == output"] {
        lappend gates [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == ENA"]
      }
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
if {$srams == 0 || [llength $gates] != $srams || [llength $inputs] == 0 || [llength $outputs] == 0} {
  error "sram_paths: found $srams SRAMs, [llength $gates] gates, [llength $inputs] SRAM inputs and [llength $outputs] outputs"
}

set out [open $build/final/sram_paths.rpt w]
proc worst {corner delay args} {
  set paths [find_timing_paths -corner $corner -path_delay $delay {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  format "%7.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach corner {ss ff} {
  puts $out "$corner setup, gate enables:  [worst $corner max -to $gates]"
  puts $out "$corner hold,  gate enables:  [worst $corner min -to $gates]"
  puts $out "$corner setup, SRAM inputs:   [worst $corner max -to $inputs]"
  puts $out "$corner hold,  SRAM inputs:   [worst $corner min -to $inputs]"
  puts $out "$corner setup, SRAM read data: [worst $corner max -from $outputs]"
  puts $out "$corner hold,  SRAM read data: [worst $corner min -from $outputs]"
}
close $out
puts [exec cat $build/final/sram_paths.rpt]
