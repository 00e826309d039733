source flow/settings.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD_DIR)
set parent $::env(PARENT_DIR)
set corner $::env(CORNER)
set mode $::env(PARENT_MODE)
set view $::env(PARENT_VIEW)
set top ${design}_die
set instances {u_carrier0 u_carrier1}
set session "$view $mode $corner"
set failures 0

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

# worst slack in ps of the paths that the options select, or "-" where none is timed
proc worst {check args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  format %.2f $worst
}

proc within {pins instance} {
  lmap pin $pins { if {![string match $instance/* [get_full_name $pin]]} continue; set pin }
}

proc early_late {pin clock} {
  with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  list $early $late
}

# driver pins whose nets have loads but no parasitics; open outputs have no load and are left out
proc lacking_parasitics {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set lacking {}
  suppress_message STA 106
  foreach line [split $text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend lacking [get_full_name $pin]
    }
  }
  unsuppress_message STA 106
  return $lacking
}

set needed [list $parent/$top.v $parent/${top}_$mode.sdc $parent/references.tsv]
if {$view eq "views"} {
  lappend needed $build/views/$design.lef $build/views/${design}_$corner.lib
} else {
  lappend needed $build/final/$design.v $parent/${top}_boundary.spef $parent/${design}_$mode.sdc
}
foreach needed $needed {
  if {![file exists $needed]} {
    puts "FAIL: $needed is missing"
    exit 1
  }
}

# technology and cells, one corner a session
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set lib_dir $platform/lib/NLDM
set tag [string toupper $corner]
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]] 0]
  }
}

# blocks as netlists or as their views
if {$view eq "views"} {
  read_lef $build/views/$design.lef
  read_liberty $build/views/${design}_$corner.lib
} else {
  read_lef $platform/lef/$sram_master.lef
  read_liberty $lib_dir/$sram_master.lib
  read_verilog $build/final/$design.v
}
read_verilog $parent/$top.v
link_design -hier $top

# parasitics of each copy
# PARENT_SPEF_<instance> swaps a copy's SPEF or leaves it out ("none"), for the fault targets.
if {$view ne "views"} {
  foreach instance $instances {
    set spef $build/final/$design.spef
    if {[info exists ::env(PARENT_SPEF_$instance)]} {
      set spef $::env(PARENT_SPEF_$instance)
    }
    if {$spef eq "none"} {
      puts "parasitics: $instance left without a SPEF"
    } else {
      read_spef -path $instance $spef
    }
  }
  read_spef $parent/${top}_boundary.spef

  set lacking [lacking_parasitics]
  foreach instance $instances {
    set count [llength [lsearch -all -glob $lacking $instance/*]]
    puts "parasitics: $instance, $count drivers without them"
    if {$count} {
      fail "$instance nets lack parasitics"
    }
  }
  if {$failures} {
    exit 1
  }
}

# constraints
# Flat, the budgets count from each copy's reference register, which the block's own constraints
# name. On views they count from the clock pin plus the insertion delay that the flat run of the
# same mode and corner measured, late and early.
set parent_transition [expr {[info exists ::env(PARENT_TRANSITION)] ? $::env(PARENT_TRANSITION) : 10}]
set references [open $parent/references.tsv]
while {[gets $references line] >= 0} {
  lassign [split $line "\t"] reference_mode clock pin
  if {$reference_mode ne $mode} continue
  foreach instance $instances {
    set boundary($instance,$clock,pin) $instance/$pin
    set boundary($instance,$clock,late) 0
    set boundary($instance,$clock,early) 0
  }
}
close $references

if {$view eq "views"} {
  set flat_results $parent/flat_${mode}_$corner.tsv
  if {![file exists $flat_results]} {
    puts "FAIL: $flat_results is missing, so the views have nothing to be compared with"
    exit 1
  }
  set flat_file [open $flat_results]
  while {[gets $flat_file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "insertion"} {
      lassign $fields - instance clock late early
      set boundary($instance,$clock,pin) $instance/$clock
      set boundary($instance,$clock,late) $late
      set boundary($instance,$clock,early) $early
    } else {
      lassign $fields group instance setup hold
      set flat($group,$instance,max) $setup
      set flat($group,$instance,min) $hold
    }
  }
  close $flat_file
}
read_sdc $parent/${top}_$mode.sdc

set endpoints [sta::endpoints]
set registers [all_registers -clock_pins]

# clock driver sweep
# Each point swaps the shared clock driver and its input transition. The weak hold buffer only
# stands in for a long parent wire, to reach slower edges at the block pins.
if {$view eq "sweep"} {
  set report [open $parent/sweep_${mode}_$corner.rpt w]
  puts $report "clock driver sweep, $mode $corner: transition into the driver and at the block pins, late clock at"
  puts $report "the reference register, worst hold inside each copy, all in ps"
  puts $report [format "%-20s %10s %10s %10s %10s %10s" driver "in (ps)" "pin (ps)" "reference" u_carrier0 u_carrier1]
  foreach instance $instances {
    set ends($instance) [within $endpoints $instance]
    set starts($instance) [within $registers $instance]
  }
  set driver_cell [get_property [get_cells u_clk_driver] ref_name]
  set meeting {}
  set failing {}
  foreach {cell transitions} {
    BUFx24_ASAP7_75t_R {10 80}
    BUFx12f_ASAP7_75t_R {10 80}
    BUFx8_ASAP7_75t_R {10 80}
    BUFx4_ASAP7_75t_R {0 10 80 320}
    BUFx2_ASAP7_75t_R {10 80 320}
    HB1xp67_ASAP7_75t_R {10 80 320}
  } {
    replace_cell [get_cells u_clk_driver] $cell
    foreach transition $transitions {
      set_input_transition $transition [get_ports clk]
      set slew [get_property [get_pins u_clk_driver/Y] slew_max]
      set reference_late [lindex [early_late $boundary(u_carrier0,clk,pin) clk] 1]
      set holds [lmap instance $instances { worst min -from $starts($instance) -to $ends($instance) }]
      puts $report [format "%-20s %10.1f %10.1f %10.1f %10s %10s" $cell $transition $slew $reference_late {*}$holds]
      set least [tcl::mathfunc::min {*}$holds]
      if {$least >= 6.5} {
        lappend meeting [list $slew $least]
      } else {
        lappend failing [list $slew $least]
      }
    }
  }
  replace_cell [get_cells u_clk_driver] $driver_cell

  # the block alone, with the driver and transition of its own written constraints
  set block_sdc $parent/${design}_$mode.sdc
  set pattern {set_driving_cell -lib_cell (\S+) .*-input_transition_rise (\S+) .*\[get_ports \{clk\}\]}
  if {![regexp -line $pattern [exec cat $block_sdc] -> block_driver block_transition]} {
    fail "$block_sdc gives clk no driver"
    exit 1
  }
  link_design $design
  read_spef $build/final/$design.spef
  if {[llength [lacking_parasitics]]} {
    fail "the block alone lacks parasitics"
  }
  read_sdc $block_sdc
  set block_ends [lmap pin [sta::endpoints] { if {[get_property $pin is_port]} continue; set pin }]
  set block_hold [worst min -from [all_registers -clock_pins] -to $block_ends]
  set block_slew [get_property [get_ports clk] slew_max]
  puts $report [format "%-20s %10.1f %10.1f %10s %10s   the block alone, as signed off" \
    $block_driver $block_transition $block_slew - $block_hold]

  set slews [lsort -real [lmap point $meeting { lindex $point 0 }]]
  if {[llength $slews]} {
    puts $report [format "hold >= +6.5 ps at %d of %d points, clock pin transition %.1f to %.1f ps" \
      [llength $meeting] [expr {[llength $meeting] + [llength $failing]}] [lindex $slews 0] [lindex $slews end]]
  }
  foreach point $failing {
    lassign $point slew least
    puts $report [format "hold %s ps at a clock pin transition of %.1f ps" $least $slew]
    if {$least < 0} {
      fail [format "hold inside a copy is %s ps at a clock pin transition of %.1f ps" $least $slew]
    }
  }
  close $report
  puts [exec cat $parent/sweep_${mode}_$corner.rpt]
  if {$failures} {
    exit 1
  }
  puts "parent: clock driver sweep passed"
  exit 0
}

# insides and ports of each copy
set groups {
  ant      in  {ant_*}
  slot     in  {slot_*}
  fft_in   in  {fft_rd_en fft_rd_lane* fft_rd_addr*}
  fft_out  out {fft_rd_valid fft_rd_data* fft_sym_ready*}
  ring_in  in  {ring_in_*}
  ring_out out {ring_out_*}
  rst      in  {}
  scan_in  in  {scan_in*}
  scan_out out {scan_out*}
}
set results {}
foreach instance $instances {
  set carrier carrier[string index $instance end]_
  set ends [within $endpoints $instance]
  if {$view eq "flat"} {
    set starts [within $registers $instance]
    lappend results [list inside $instance [worst max -from $starts -to $ends] [worst min -from $starts -to $ends]]
  }
  foreach {group direction patterns} $groups {
    if {$group eq "rst"} {
      set selection [list -from [get_ports {rst_n ring_rst_n}] -to $ends]
    } else {
      set ports [get_ports [lmap pattern $patterns { string cat $carrier $pattern }]]
      set selection [list [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
    }
    lappend results [list $group $instance [worst max {*}$selection] [worst min {*}$selection]]
  }
}

# report
set report [open $parent/${view}_${mode}_$corner.rpt w]
set table [open $parent/${view}_${mode}_$corner.tsv w]
puts $report "$session: worst slack in ps"
if {$view eq "flat"} {
  puts $report [format "%-9s %-11s %9s %9s" group instance setup hold]
  foreach row $results {
    puts $report [format "%-9s %-11s %9s %9s" {*}$row]
    puts $table [join $row "\t"]
  }

  # The views run adds these to its budgets, measured from the shared driver's output.
  foreach instance $instances {
    foreach clock {clk ring_clk} {
      lassign [early_late $boundary($instance,$clock,pin) $clock] reference_early reference_late
      lassign [early_late u_${clock}_driver/Y $clock] pin_early pin_late
      set late [expr {$reference_late - $pin_late}]
      set early [expr {$reference_early - $pin_early}]
      puts $report [format "insertion %-11s %-8s late %.1f ps, early %.1f ps behind the driver" $instance $clock $late $early]
      puts $table [join [list insertion $instance $clock $late $early] "\t"]
    }
  }
  foreach clock {clk ring_clk} {
    set driver u_${clock}_driver
    puts $report [format "%-8s driver %s, transition %.1f ps in, %.1f ps at the block pins" $clock \
      [get_property [get_cells $driver] ref_name] $parent_transition [get_property [get_pins $driver/Y] slew_max]]
  }
} else {
  puts $report "views against flat: a positive difference is a view more optimistic than flat, over 5 ps fails"
  puts $report [format "%-9s %-11s %9s %9s %7s %9s %9s %7s" group instance setup flat diff hold flat diff]
  foreach row $results {
    lassign $row group instance setup hold
    set line [format "%-9s %-11s" $group $instance]
    foreach {check value} [list max $setup min $hold] {
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      set reference $flat($group,$instance,$check)
      if {$value eq "-" || $reference eq "-"} {
        set difference -
        if {$value ne $reference} {
          lappend flags "$group $instance $name timed in one run only (views $value, flat $reference)"
        }
      } else {
        set difference [format %.2f [expr {$value - $reference}]]
        if {$difference > 5.0} {
          lappend flags "$group $instance $name $difference ps more optimistic on views"
        }
      }
      append line [format " %9s %9s %7s" $value $reference $difference]
    }
    puts $report $line
    puts $table [join $row "\t"]
  }

  # The block's own sign-off varies the reference register's clock like any other, so one mean
  # insertion figure in place of the late and early pair would make every input read optimistic.
  foreach clock {clk ring_clk} {
    set late $boundary(u_carrier0,$clock,late)
    set early $boundary(u_carrier0,$clock,early)
    puts $report [format "%-8s insertion late %.1f ps, early %.1f ps; one mean of %.1f ps would read inputs about %.1f ps optimistic" \
      $clock $late $early [expr {($late + $early) / 2}] [expr {($late - $early) / 2}]]
  }
}
close $table
close $report
puts [exec cat $parent/${view}_${mode}_$corner.rpt]

if {[info exists flags]} {
  foreach flag $flags {
    fail "$session: $flag"
  }
}
if {$failures} {
  exit 1
}
puts "parent: $session passed"
