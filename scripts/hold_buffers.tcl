source flow/common.tcl

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set mode $::env(HOLD_MODE)
set corner $::env(CORNER)

proc plain {name} {
  string map {\\ {}} $name
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# hold buffers
set holds {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  if {[llength [signal_pins $inst in]] != 1 || [llength [signal_pins $inst out]] != 1} {
    error "hold: [$inst getName] ([[$inst getMaster] getName]) is not a buffer"
  }
  lappend holds $inst
}
if {![llength $holds]} {
  error "hold: no instance named hold* in $::env(HOLD_DB)"
}

# chains
# A chain starts at the first hold buffer behind an ordinary driver and takes in every hold buffer
# that its outputs reach. Its loads are the other pins on those outputs.
set chains {}
foreach head $holds {
  set input_net [[lindex [signal_pins $head in] 0] getNet]
  set driver [driver_of $input_net]
  if {$driver eq ""} {
    set driver_pin [join [lmap bterm [$input_net getBTerms] { $bterm getName }]]
  } elseif {[is_hold [$driver getInst]]} {
    continue
  } else {
    set driver_pin [plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]
  }
  set members {}
  set tails {}
  set loads {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    lappend members $buffer
    set output [lindex [signal_pins $buffer out] 0]
    set net [$output getNet]
    set ends 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend loads "[plain [$load getName]]/[[$iterm getMTerm] getName]"
        incr ends
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
      incr ends
    }
    if {$ends} {
      lappend tails "[plain [$buffer getName]]/[[$output getMTerm] getName]"
    }
  }
  lappend chains [list $driver_pin $members $tails $loads]
}

proc pin_kind {pin side} {
  if {[get_property $pin is_port]} {
    return [expr {$side eq "start" ? "input port" : "output port"}]
  }
  set master [get_property [get_property $pin instance] ref_name]
  set port [get_property [get_property $pin liberty_port] name]
  if {$master eq $::sram_master} {
    return [expr {$side eq "start" ? "SRAM [regsub {\[.*} $port {}]" : "SRAM input"}]
  }
  if {[string match ICG* $master]} {
    return "clock gate $port"
  }
  if {[string match *DF* $master]} {
    return [expr {$side eq "start" ? "flop" : "flop $port"}]
  }
  return "$master $port"
}

# Walks up the clock net from a register's clock pin, and gives the cell that drives the pin (its leaf)
# and the nearest clock gate above it.
proc clock_branch {pin} {
  set leaf -
  set gate -
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {$leaf eq "-"} {
      set leaf [plain [$cell getName]]
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [plain [$cell getName]]
      break
    }
    set net [[lindex [signal_pins $cell in] 0] getNet]
  }
  list $leaf $gate
}

proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  lindex [get_pins -of_objects [get_property $pin instance] -filter "is_clock==1"] 0
}

proc picoseconds {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

# worst hold path through each chain to each of its endpoints
set out [open $::env(HOLD_OUT) w]
set paths 0
set untimed 0
set index 0
foreach chain $chains {
  lassign $chain driver members tails loads
  set names [lmap buffer $members { plain [$buffer getName] }]
  puts $out [join [list chain $mode $corner $index $driver [join $names] [join $loads]] "\t"]
  set ends [find_timing_paths -path_delay min -through [get_pins $tails] -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $out [join [list untimed $mode $corner $index] "\t"]
    incr untimed
  }
  foreach end $ends {
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]

    # Hold times the launch on its early clock and the capture on its late one. The other arrival of
    # each gives the nominal skew, and the gap between the two is the derate.
    set start_clock [clock_pin $start]
    if {$start_clock ne ""} {
      lassign [clock_branch [sta::sta_to_db_pin $start_clock]] launch_leaf launch_gate
      set launch [list [get_property $start_clock arrival_min_rise] [get_property $start_clock arrival_max_rise]]
    } else {
      # an input port launches at its input delay
      lassign {- -} launch_leaf launch_gate
      set launch [lrepeat 2 [get_property [lindex [get_property $end points] 0] arrival]]
    }
    set end_clock [clock_pin $endpoint]
    if {$end_clock ne ""} {
      lassign [clock_branch [sta::sta_to_db_pin $end_clock]] capture_leaf capture_gate
      set capture [list [get_property $end_clock arrival_min_rise] [picoseconds [[$end target_clk_path] arrival]]]
    } else {
      lassign {- -} capture_leaf capture_gate
      set capture [lrepeat 2 [picoseconds [$end target_clk_arrival]]]
    }

    # The delay of each hold buffer is its cell delay and the wire to the next hold buffer.
    set points [get_property $end points]
    set delays {}
    for {set at 0} {$at < [llength $points]} {incr at} {
      set pin [get_property [lindex $points $at] pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set inst [get_property $pin instance]
      if {![string match hold* [get_full_name $inst]]} continue
      set arrival [get_property [lindex $points $at] arrival]
      set last [expr {$at + 1}]
      set next [lindex $points [expr {$at + 2}]]
      if {$next ne "" && ![get_property [get_property $next pin] is_port]
          && [string match hold* [get_full_name [get_property [get_property $next pin] instance]]]} {
        set last [expr {$at + 2}]
      }
      set delay [expr {[get_property [lindex $points $last] arrival] - $arrival}]
      lappend delays "[get_full_name $inst]=[format %.3f $delay]"
    }

    puts $out [join [list path $mode $corner $index \
      [get_full_name $endpoint] [pin_kind $endpoint end] [get_full_name $start] [pin_kind $start start] \
      $launch_leaf $launch_gate $capture_leaf $capture_gate \
      {*}[lmap time [concat $launch $capture] { format %.3f $time }] \
      [format %.3f [expr {abs([picoseconds [$end check_crpr]])}]] \
      [format %.3f [get_property $end slack]] [join $delays ,]] "\t"]
    incr paths
  }
  incr index
}

# scan links
# Every SI pin is traced back through buffers and inverters to the flop that shifts into it, so that
# the links without hold buffers are counted too.
set links 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set net [$scan_in getNet]
  set buffers 0
  set source -
  set kind -
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source [join [lmap bterm [$net getBTerms] { $bterm getName }]]
      set kind [expr {$source eq "" ? "none" : "port"}]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr buffers [is_hold $cell]
      set net [[lindex [signal_pins $cell in] 0] getNet]
      continue
    }
    set source [plain [$cell getName]]
    set kind [expr {[$cell findITerm CLK] ne "NULL" && [$cell findITerm SI] ne "NULL" ? "flop" : $master}]
    break
  }
  set branches [list - -]
  if {$kind eq "flop"} {
    set branches [clock_branch [$cell findITerm CLK]]
  }
  puts $out [join [list link $mode $corner [plain [$inst getName]] $source $kind {*}$branches \
    {*}[clock_branch [$inst findITerm CLK]] $buffers] "\t"]
  incr links
}

puts $out [join [list total $mode $corner [llength $holds] [llength $chains] $paths $untimed $links] "\t"]
close $out
puts "hold: $mode at $corner, [llength $holds] hold buffers in [llength $chains] chains, $paths paths,\
  $untimed chains without a timed path"
