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

# clock and scan of the new flops from the nearest flop on a leaf of the free core clock, which the
# new flop joins, taking its scan enable and standing in its chain just ahead of it
# A leaf takes new flops only up to the tree's cluster size, since a leaf that gained 34 flops
# arrived about 45 ps later and took the hold of its own flops down to 0.25 ps.
set leaf_flops {}
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk$} [$clock_net getName]]} {
    lappend leaf_flops [list $inst {*}[centre $inst]]
    dict set leaf_sinks [$clock_net getName] [llength [$clock_net getITerms]]
  }
}
foreach inst $new_flops {
  lassign [centre $inst] x y
  set best {}
  set best_distance inf
  foreach entry $leaf_flops {
    lassign $entry other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance &&
        [dict get $leaf_sinks [[[$other findITerm CLK] getNet] getName]] < $clock_cluster_size + 1} {
      set best_distance $distance
      set best $other
    }
  }
  dict incr leaf_sinks [[[$best findITerm CLK] getNet] getName]
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_net [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_net
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $clock_net [[$best findITerm SE] getNet] $chain_net [[$inst findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  puts [format "eco: %s on %s ahead of %s, %.1f um away" [$inst getName] [$clock_net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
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
