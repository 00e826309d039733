source flow/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$design/cts/$design.def"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ff"}]
set minimum_advance 60.0
set tree_fanout 64
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

if {![file exists $def_file]} {
  puts "FAIL: $def_file is missing, so skew, insertion delay and the SRAM clock advance are not checked"
  exit 1
}
if {$corner ni {ss ff}} {
  puts "FAIL: unknown corner $corner"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# one corner per run
set lib_dir $platform/lib/NLDM
set tag [string toupper $corner]
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/$sram_master.lib

read_def $def_file
puts "read $def_file at the $corner corner"
read_sdc constraints/bfc_func.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed design where they lie beside the DEF
set spef_file [file rootname $def_file].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  puts "read $spef_file"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "wire parasitics are estimated from placement, no $spef_file"
}

set block [ord::get_db_block]

# tree present
# Without a tree the port net drives every clock pin, and the figures below would mean nothing.
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set sinks [$net getITermCount]
  check {$sinks <= $tree_fanout} "$clock has a tree (its port net drives $sinks pins)"
}
if {$failures} {
  puts "$failures failed"
  exit 1
}

# Returns the early and late arrivals at the register clock pins and the late arrival at each SRAM.
proc arrivals {clock} {
  set early {}
  set late {}
  set srams {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
      lappend srams [get_full_name $pin] [get_property $pin arrival_max_rise]
      continue
    }
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend early $minimum
    lappend late $maximum
  }
  dict create early $early late $late srams $srams unclocked $unclocked
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion delay at the registers
set derated [dict create]
foreach clock {clk ring_clk} {
  set found [arrivals $clock]
  dict set derated $clock $found
  set unclocked [dict get $found unclocked]
  set late [dict get $found late]
  set early [dict get $found early]
  check {[llength $unclocked] == 0} "every register clock pin on $clock has an arrival ([llength $unclocked] without: [lrange $unclocked 0 2])"
  check {[llength $late] > 0} "[llength $late] register clock pins on $clock"
  if {[llength $late] == 0} continue
  set lowest [tcl::mathfunc::min {*}$early]
  set highest [tcl::mathfunc::max {*}$late]
  puts [format "%s at %s: insertion %.1f to %.1f ps, mean %.1f ps early and %.1f ps late, spread %.1f ps over %d registers" \
    $clock $corner $lowest $highest [mean $early] [mean $late] [expr {$highest - $lowest}] [llength $late]]
}

# skew with the derates
puts "skew and insertion delay are reported, not held to a limit"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# SRAM clock advance
# The advance is held without the on-chip variation derates, as the register tree's mean against
# each SRAM pin. The derated figure (early registers against a late SRAM) is shown beside it.
unset_timing_derate
set nominal [arrivals clk]
set nominal_mean [mean [dict get $nominal late]]
set derated_mean [mean [dict get $derated clk early]]
set derated_srams [dict get $derated clk srams]
check {[llength [dict get $nominal srams]] > 0} "[expr {[llength [dict get $nominal srams]] / 2}] SRAM clock pins on clk"
foreach {name arrival} [dict get $nominal srams] {
  set advance [expr {$nominal_mean - $arrival}]
  set with_derates [expr {$derated_mean - [dict get $derated_srams $name]}]
  set text [format "%s ahead of the register mean by %.1f ps at %s (%.1f ps with the derates)" $name $advance $corner $with_derates]
  if {$corner eq "ff"} {
    check {$advance >= $minimum_advance} "$text, at least $minimum_advance ps"
  } else {
    puts "info: $text"
  }
}

puts "$failures failed"
if {$failures} {
  exit 1
}
