set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
# The timer gives names without the escapes that the database keeps.
set ring_flops [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [get_full_name $cell] 1
}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set plain [string map {\\ {}} [$inst getName]]
  dict set domain [$inst getName] [expr {[dict exists $ring_flops $plain] ? "ring" : "core"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A flop whose D input comes from a flop of the other domain, through buffers and inverters only,
# is the first stage of a synchronizer. No chain may end on one.
proc first_stage {inst} {
  # Every synchronizer is a bfc_sync, whose first flop is named first. Its D input can pass the
  # synchronizer's own reset gate, which the trace below does not follow.
  if {[string match {*sync.first*} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[dict get $::domain [$driver getName]] ne [dict get $::domain [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}

proc location {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Orders the flops up one column and down the next, so that a chain starts and ends at the south edge.
proc serpentine {names columns} {
  set placed [lmap name $names { concat $name [location $name] }]
  set placed [lsort -real -index 1 $placed]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set slice [lsort -real -index 2 {*}[expr {$column % 2 ? "-decreasing" : ""}] $slice]
    lappend ordered {*}[lmap entry $slice { lindex $entry 0 }]
  }
  return $ordered
}

# Moves a synchronizer's first stage away from the end of a chain.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![first_stage [$::block findInst [lindex $chain $index]]]} break
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Chains run from scan_in through SI and QN, so they invert at every flop, and end on the net that
# drives scan_out (its port buffer, where synthesis left one, else the port itself).
proc stitch {chain index} {
  set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $chain {
    set inst [$::block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$::block findBTerm "scan_out\[$index\]"]
  set driver [driver_of [$port getNet]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
}

# core chains, west to east in strips of equal count
set core [lmap {name kind} $domain { expr {$kind eq "core" ? $name : [continue]} }]
set core [lmap entry [lsort -real -index 1 [lmap name $core { concat $name [location $name] }]] { lindex $entry 0 }]
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
for {set index 0} {$index < $core_chains} {incr index} {
  set strip [lrange $core [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set chain [safe_end [serpentine $strip 4]]
  stitch $chain $index
  puts "scan: chain $index, [llength $chain] flops"
}

# ring chain
set ring [lmap {name kind} $domain { expr {$kind eq "ring" ? $name : [continue]} }]
set chain [safe_end [serpentine $ring 2]]
stitch $chain $ring_chain
puts "scan: chain $ring_chain, [llength $chain] flops"

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
