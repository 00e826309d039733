source flow/common.tcl

# shift timing of each chain's two ends on the final layout
read_db $build/final/$design.odb
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $build/final/$design.spef
}
read_constraints constraints/bfc_shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc place_of {pin} {
  if {[get_property $pin is_port]} {
    return [centre [[$::block findBTerm [get_full_name $pin]] getBBox]]
  }
  centre [[[sta::sta_to_db_pin $pin] getInst] getBBox]
}

proc distance {from to} {
  lassign [place_of $from] from_x from_y
  lassign [place_of $to] to_x to_y
  expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

# The one path from a chain's scan_in port or to its scan_out port, in one scene. A port that reaches
# more than one end, or none, stops the run.
proc end_path {side port delay scene} {
  set direction [expr {$side eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay -scenes $scene \
    -group_path_count 100 -endpoint_path_count 1]
  set ends [lsort -unique [lmap path $paths {
    get_full_name [get_property $path [expr {$side eq "in" ? "endpoint" : "startpoint"}]]
  }]]
  if {[llength $ends] != 1} {
    error "$port: [llength $ends] timed ends at $scene ($delay), expected one: [lrange $ends 0 3]"
  }
  lindex $paths 0
}

proc path_delay {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

# Routed wire of the nets along a path. A net that also serves pins off the path counts with the
# distance between its two pins on the path, so that functional loads on the last flop's output do
# not add to the chain's wire.
proc path_wire {path} {
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  set length 0.0
  set cells 0
  set holds 0
  for {set at 0} {$at < [llength $pins] - 1} {incr at} {
    set from [lindex $pins $at]
    set to [lindex $pins [expr {$at + 1}]]
    if {![get_property $from is_port] && [get_property $from direction] eq "input"} {
      if {$at > 0} {
        incr cells
        incr holds [string match hold* [get_full_name [get_property $from instance]]]
      }
      continue
    }
    if {[get_property $to is_port]} {
      set net [[$::block findBTerm [get_full_name $to]] getNet]
    } else {
      set net [[sta::sta_to_db_pin $to] getNet]
    }
    set sinks [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set wire [$net getWire]
    if {$sinks == 1 && $wire ne "NULL"} {
      set length [expr {$length + [$wire getLength] / double($::dbu)}]
    } else {
      set length [expr {$length + [distance $from $to]}]
    }
  }
  list $length $cells $holds
}

set out [open $::env(CHAIN_REPORT) w]
file delete $::env(CHAIN_REPORT).paths
set rows {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  foreach side {in out} {
    set port [expr {$side eq "in" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]
    set hold [end_path $side $port min ff]
    set setup [end_path $side $port max ss]
    set flop_pin [get_property $hold [expr {$side eq "in" ? "endpoint" : "startpoint"}]]
    set port_pin [get_property $hold [expr {$side eq "in" ? "startpoint" : "endpoint"}]]
    lassign [path_wire $setup] wire cells holds
    set row [list $chain $side [get_full_name [get_property $flop_pin instance]] \
      [get_property $hold slack] [get_property $setup slack] $wire [distance $port_pin $flop_pin] $cells $holds \
      [path_delay $hold] [path_delay $setup]]
    lappend rows $row
    puts $out [format "chain %2d %-3s hold at ff %7.2f ps, setup at ss %8.2f ps, wire %5.1f um, flop %5.1f um from the pin,\
%d cells (%d hold), path %5.1f ps at ff and %5.1f ps at ss, %s" $chain $side {*}[lrange $row 3 end] [lindex $row 2]]
    if {$chain == $ring_chain} {
      report_checks [expr {$side eq "in" ? "-from" : "-to"}] [get_ports $port] -path_delay min -scenes ff \
        -format full_clock_expanded -fields {slew capacitance} -digits 2 >> $::env(CHAIN_REPORT).paths
      report_checks [expr {$side eq "in" ? "-from" : "-to"}] [get_ports $port] -path_delay max -scenes ss \
        -format full_clock_expanded -fields {slew capacitance} -digits 2 >> $::env(CHAIN_REPORT).paths
    }
  }
}

# ring chain against the core chains' worst
foreach side {in out} {
  set core [lsearch -all -inline -index 1 [lsearch -all -inline -not -index 0 $rows $ring_chain] $side]
  set ring [lsearch -inline -index 1 [lsearch -all -inline -index 0 $rows $ring_chain] $side]
  set worst_hold [lindex [lsort -real -index 3 $core] 0]
  set worst_setup [lindex [lsort -real -index 4 $core] 0]
  set longest [lindex [lsort -real -index 5 $core] end]
  puts $out [format "%-3s ring chain %d: hold at ff %.2f ps, setup at ss %.2f ps, wire %.1f um;\
core chains' worst: hold %.2f ps (chain %d), setup %.2f ps (chain %d), wire %.1f um (chain %d)" \
    $side $ring_chain [lindex $ring 3] [lindex $ring 4] [lindex $ring 5] \
    [lindex $worst_hold 3] [lindex $worst_hold 0] [lindex $worst_setup 4] [lindex $worst_setup 0] \
    [lindex $longest 5] [lindex $longest 0]]
}
close $out
