source flow/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$design/place/$design.def"}]
set synth_file [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "build/$design/synth/$design.v"}]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

foreach file [list $def_file $synth_file] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $def_file
puts "read $def_file"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]}
}

# placed cells
set cell_area 0.0
set sram_area 0.0
set cells 0
set slvt 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area $master]}]
  } elseif {[physical_only $master]} {
    incr skipped
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "placed: %d cells, %.1f um2, SRAMs %.1f um2, core %.1f um2, %d physical-only cells not counted" \
  $cells $cell_area $sram_area $core_area $skipped]

# synthesized cells
# The outline is sized from the first synthesis, so the starting figure uses its cell area.
set text [read [open $synth_file]]
set synth_area 0.0
set synth_cells 0
set synth_slvt 0
set unknown {}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $text] {
  if {$master in {module input output wire inout assign}} continue
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    lappend unknown $master
    continue
  }
  if {[$lib_master isBlock]} continue
  set synth_area [expr {$synth_area + [area $lib_master]}]
  incr synth_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr synth_slvt
  }
}
puts [format "read %s: %d cells, %.1f um2" $synth_file $synth_cells $synth_area]
check {[llength $unknown] == 0} "every master of the synthesized netlist is known ([lsort -unique $unknown])"

# utilization
set start [expr {($synth_area + $sram_area) / $core_area}]
set placed [expr {($cell_area + $sram_area) / $core_area}]
check {abs($start - $utilization) <= 0.01} [format "starting utilization %.1f%% (target %.0f%%, cells of synthesis and SRAMs)" \
  [expr {100 * $start}] [expr {100 * $utilization}]]
check {$placed <= $utilization + 0.10} [format "placed utilization %.1f%% (cells and SRAMs, at most %.0f%%)" \
  [expr {100 * $placed}] [expr {100 * ($utilization + 0.10)}]]

# threshold voltage mix
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
set synth_share [expr {$synth_cells ? double($synth_slvt) / $synth_cells : 1.0}]
check {$cells > 0 && $share <= 0.35} [format "SLVT share %.1f%% of %d placed cells (at most 35%%)" [expr {100 * $share}] $cells]
check {$synth_cells > 0 && $synth_share <= 0.35} [format "SLVT share %.1f%% of %d synthesized cells (at most 35%%)" [expr {100 * $synth_share}] $synth_cells]

# pins
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
check {[llength $srams] > 0} "[llength $srams] SRAMs placed"
set sram_bottom [$core yMax]
set sram_row_left [$core xMax]
foreach inst $srams {
  set box [$inst getBBox]
  set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
  set sram_row_left [expr {min($sram_row_left, [$box xMin])}]
}

set die [$block getDieArea]
set pins {west {} east {} north {} south {} inside {}}
set port_names {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  lappend port_names $name
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    dict lappend pins west [list $name $y [$box yMax]]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend pins east [list $name $y [$box yMax]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend pins south [list $name $x [$box xMax]]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend pins north [list $name $x [$box xMax]]
  } else {
    dict lappend pins inside [list $name $x $x]
  }
}
check {[llength [dict get $pins inside]] == 0} "every signal pin on the die edge ([llength [dict get $pins inside]] inside)"

# A bus in bit order, bit 0 first.
proc bus {name} {
  set bits {}
  foreach port $::port_names {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> bit]} {
      lappend bits [list $port $bit]
    }
  }
  if {[llength $bits] == 0 && $name in $::port_names} {
    return [list $name]
  }
  lmap entry [lsort -integer -index 1 $bits] { lindex $entry 0 }
}

proc fields {prefix} {
  set order {}
  foreach field {addr data hop resp valid write} {
    lappend order {*}[bus ${prefix}_$field]
  }
  return $order
}

set expected [dict create]
dict set expected west [concat [lrange [bus ant_data] 0 127] ant_valid slot_strobe slot_subframe [lrange [bus ant_data] 128 end]]
dict set expected east [concat [bus fft_rd_data] fft_rd_valid [bus fft_sym_ready] fft_rd_en [bus fft_rd_lane] [bus fft_rd_addr]]
dict set expected north [concat [fields ring_in] ring_clk ring_rst_n [fields ring_out]]
# The ring chain is the last of the design's scan ports, at the west end, and the clock stands after
# the first half of the core chains.
set core_chains [expr {[llength [bus scan_in]] - 1}]
set south [list "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {$chain == $core_chains / 2} {
    lappend south rst_n clk scan_en
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict set expected south $south

set listed 0
foreach edge {west east north south} {
  set found [lmap entry [lsort -integer -index 1 [dict get $pins $edge]] { lindex $entry 0 }]
  set order [dict get $expected $edge]
  incr listed [llength $order]
  set first_difference -1
  for {set index 0} {$index < max([llength $found], [llength $order])} {incr index} {
    if {[lindex $found $index] ne [lindex $order $index]} {
      set first_difference $index
      break
    }
  }
  set detail [expr {$first_difference < 0 ? "" : ", first difference at position $first_difference: [lindex $found $first_difference] where [lindex $order $first_difference] belongs"}]
  check {$first_difference < 0} "$edge edge holds its [llength $order] pins in order ([llength $found] found$detail)"
}
check {$listed == [llength $port_names]} "$listed of [llength $port_names] signal pins in the documented order"

set high_east 0
foreach entry [dict get $pins east] {
  if {[lindex $entry 2] > $sram_bottom} {
    incr high_east
  }
}
check {$high_east == 0} [format "east pins below the SRAM row at %.2f um (%d above)" [expr {double($sram_bottom) / $dbu}] $high_east]
set east_of_row 0
foreach entry [dict get $pins north] {
  if {[lindex $entry 2] > $sram_row_left} {
    incr east_of_row
  }
}
check {$east_of_row == 0} [format "north pins west of the SRAM row at %.2f um (%d east of it)" [expr {double($sram_row_left) / $dbu}] $east_of_row]

puts "not checked here: clock skew, insertion delay and the SRAM clock advance (check_clock.tcl, after the clock tree)"
puts "$failures failed"
if {$failures} {
  exit 1
}
