source flow/scan_chains.tcl

# Chains are stitched again in the order of the clock tree, so that neighbours on a chain share a leaf
# buffer wherever they can. A shift path then sees almost no clock path that is not common to both
# flops, and only the steps between leaves and between gates carry the skew and derate of the tree.

# scan flops by clock, in the tree's order
# Each node's loads are taken nearest first from where the walk stands, so the order stays local.
proc tree_order {net} {
  set order {}
  set pending [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  while {[llength $pending]} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $pending]} {incr index} {
      lassign [location [[lindex $pending $index] getName]] x y
      set distance [expr {abs($x - $::walk_x) + abs($y - $::walk_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lassign [location [$inst getName]] ::walk_x ::walk_y
      lappend order [$inst getName]
    } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend order {*}[tree_order [$iterm getNet]]
        }
      }
    }
  }
  return $order
}

set domain [dict create]
set order [dict create]
foreach {clock kind} {clk core ring_clk ring} {
  set port [$block findBTerm $clock]
  lassign [lmap value [[$port getBBox] xMin] { expr {$value / double($dbu)} }] ::walk_x
  set ::walk_y 0.0
  set flops [tree_order [$port getNet]]
  foreach name $flops {
    dict set domain $name $kind
  }
  dict set order $kind $flops
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {[dict size $domain] != $scan_flops} {
  error "scan order: [dict size $domain] of $scan_flops scan flops found on the clock trees"
}

# buffers that only fed scan inputs or the nets to the scan_out port buffers
set chain_buffers {}
set fed_nets [lmap name [dict keys $domain] { [[$block findInst $name] findITerm SI] getNet }]
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]]} continue
  set port_buffer [driver_of [$term getNet]]
  if {$port_buffer ne "NULL" && [string match BUF* [[$port_buffer getMaster] getName]]} {
    lappend fed_nets [[$port_buffer findITerm A] getNet]
  }
}
foreach net $fed_nets {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [string match spare_* [$driver getName]]} break
    lappend chain_buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}

# Each chain's part of the walk is turned to begin at the flop nearest its scan_in pin. Its last flop
# was that one's neighbour on the walk, so both ends of the chain lie near the pins.
proc near_pins {chain index} {
  set box [[$::block findBTerm "scan_in\[$index\]"] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set nearest 0
  set nearest_distance inf
  set position 0
  foreach name $chain {
    lassign [location $name] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $position
      set nearest_distance $distance
    }
    incr position
  }
  concat [lrange $chain $nearest end] [lrange $chain 0 [expr {$nearest - 1}]]
}

proc report_ends {chain index} {
  set port_box [[$::block findBTerm "scan_in\[$index\]"] getBBox]
  lassign [location [lindex $chain 0]] first_x first_y
  lassign [location [lindex $chain end]] last_x last_y
  set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::dbu}]
  format "first flop %.1f um and last flop %.1f um from scan_in\[%d\]" \
    [expr {abs($first_x - $pin_x) + abs($first_y - $pin_y)}] [expr {abs($last_x - $pin_x) + abs($last_y - $pin_y)}] $index
}

# core chains
# The walk is cut into parts of equal count, the last taking the rest. The chains' pins stand on the
# south edge in chain order from west to east, so the parts go to the chains in the order of their
# mean place from west to east.
set core [dict get $order core]
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
set parts {}
for {set index 0} {$index < $core_chains} {incr index} {
  set part [lrange $core [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set sum 0.0
  foreach name $part {
    set sum [expr {$sum + [lindex [location $name] 0]}]
  }
  lappend parts [list [expr {$sum / [llength $part]}] $part]
}
set parts [lsort -real -index 0 $parts]
for {set index 0} {$index < $core_chains} {incr index} {
  set part [lindex $parts $index 1]
  set chain [safe_end [near_pins $part $index]]
  stitch $chain $index
  puts "scan: chain $index, [llength $chain] flops in the tree's order, [report_ends $chain $index]"
}

# ring chain
set chain [safe_end [near_pins [dict get $order ring] $ring_chain]]
stitch $chain $ring_chain
puts "scan: chain $ring_chain, [llength $chain] flops in the tree's order, [report_ends $chain $ring_chain]"

# buffers left without loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $chain_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([$output getITermCount] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
}
puts "scan: $removed chain buffers left without loads removed"
