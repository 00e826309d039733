source flow/common.tcl
source flow/eco_settings.tcl
set stage eco_apply

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# every start cell stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
global_route -start_incremental

# the patch: removed gates, new cells, their connections and the moved sink pins
set touched [dict create]
set new_cells {}
set new_flops {}
set clocked {}
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
    }
    cell - flop {
      lassign $fields kind name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {$kind eq "flop"} {
        lappend new_flops $inst
      }
    }
    connect - move {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
    clock {
      lappend clocked [lindex $fields 1]
    }
  }
}
close $patch
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# nets that lost every pin
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
  }
}

# first places: the mean of the placed cells on each new cell's nets, repeated so that cells that
# only meet other new cells follow them
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} continue
        lassign [centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
}

# scan of the new flops
# Each new flop stands in the chain of the nearest flop on the free core clock, just ahead of it, and
# takes that flop's scan enable.
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk$} [$clock_net getName]]} {
    lappend chain_flops [list $inst {*}[centre $inst]]
  }
}
foreach inst $new_flops {
  lassign [centre $inst] x y
  set best {}
  set best_distance inf
  foreach entry $chain_flops {
    lassign $entry other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_net [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_net
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list [[$best findITerm SE] getNet] $chain_net [[$inst findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  puts [format "eco: %s in the chain ahead of %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# clock of the new flops
# The new flops get leaf buffers of their own, so that every start leaf keeps the load that the start
# tree was built for. Groups are cut west to east. Each leaf buffer hangs on the tap net nearest to
# its group, directly or through one branch buffer beside the tap's driver, so that it stands at the
# depth of the start tree's own leaves.
proc create_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc create_clock_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}
set sorted [lsort -real -index 1 [lmap inst $new_flops {list $inst {*}[centre $inst]}]]
set group_count [expr {int(ceil([llength $sorted] / double($eco_clock_group_size)))}]
set per_group [expr {int(ceil([llength $sorted] / double($group_count)))}]
set taps {}
foreach tap_name $eco_clock_taps {
  set tap [$block findNet $tap_name]
  if {$tap eq "NULL"} {
    error "eco: no tap net $tap_name"
  }
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_driver [$iterm getInst]
    }
  }
  if {$eco_clock_branch_master ne ""} {
    lassign [centre $tap_driver] x y
    set branch [create_buffer $eco_clock_branch_master eco_clkbuf_branch_[llength $taps] $x $y]
    lappend new_cells $branch
    [$branch findITerm A] connect $tap
    set feed [create_clock_net eco_clknet_branch_[llength $taps] $branch]
  } else {
    set feed $tap
  }
  dict set touched $tap_name 1
  lappend taps [list $tap $feed]
}
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $sorted [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  # the tap whose nearest sink lies closest to the group
  set best_distance inf
  foreach entry $taps {
    lassign $entry tap feed
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] || [string match eco_* [[$iterm getInst] getName]]} continue
      lassign [centre [$iterm getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_feed $feed
      }
    }
  }
  set leaf [create_buffer $eco_clock_leaf_master eco_clkbuf_leaf_$group $x $y]
  lappend new_cells $leaf
  [$leaf findITerm A] connect $best_feed
  set leaf_net [create_clock_net eco_clknet_leaf_$group $leaf]
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $leaf_net
  }
  puts [format "eco: leaf %s with %d flops at %.1f %.1f, fed by %s" [$leaf_net getName] [llength $members] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$best_feed getName]]
}
global_connect

# legal places for the new cells alone
detailed_placement
check_placement -verbose
set moved 0
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
}
puts "eco: $moved start cells unlocked"

# wires of the nets whose pins changed or moved
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_route -output_drc $build/$stage/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1

save_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
read_spef -corner ss $build/$stage/$design.spef
read_spef -corner ff $build/$stage/$design.spef
report_stage $stage
source flow/slice_report.tcl
