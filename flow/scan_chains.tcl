set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains from the design's scan ports, the last one on the ring clock
set ring_chain [expr {[llength [lmap term [$block getBTerms] { expr {[string match {scan_in\[*} [$term getName]] ? $term : [continue]} }]] - 1}]
set core_chains $ring_chain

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

# Moves a synchronizer's first stage away from the end of a chain, and a spare flop too, since a late
# fix may make one a first stage.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set name [lindex $chain $index]
    if {![string match spare_* $name] && ![first_stage [$::block findInst $name]]} break
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Chains run from scan_in through SI and QN, so they invert at every flop, and end on the net that
# drives scan_out (its port buffer, where one stands, else the port itself).
proc stitch {chain index} {
  set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$previous getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      set previous [[$load findITerm Y] getNet]
      break
    }
  }
  foreach name $chain {
    set inst [$::block findInst $name]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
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
