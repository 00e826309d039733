source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build/$stage/$design.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
check {abs([um [$core dx]] - $core_width) < 0.01 && abs([um [$core dy]] - $core_height) < 0.01} \
  [format "core %.2f x %.2f um, as frozen" [um [$core dx]] [um [$core dy]]]
check {abs($ratio - 2.0) < 0.06} [format "core aspect %.3f, west to east" $ratio]

# utilization
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set used [expr {$cell_area / $core_area}]
check {$used <= $utilization + 0.10} [format "utilization %.1f%% (start %.0f%%)" [expr {100 * $used}] [expr {100 * $utilization}]]

# SRAM row
set srams [lsort -dictionary $srams]
set lanes [expr {[llength $srams] / 2}]
check {[llength $srams] == 2 * $lanes && $lanes >= 2} "[llength $srams] SRAMs, $lanes pairs"
set east_edge [$core xMax]
for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
  set west [$block findInst [lindex $srams [expr {2 * $lane}]]]
  set east [$block findInst [lindex $srams [expr {2 * $lane + 1}]]]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  check {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} "lane $lane SRAMs face each other ([$west getOrient], [$east getOrient])"
  check {[$west isFixed] && [$east isFixed]} "lane $lane SRAMs are fixed"
  check {[$west_box yMax] == [$core yMax] && [$east_box yMax] == [$core yMax]} "lane $lane SRAMs flush with the north edge"
  check {[$east_box xMax] == $east_edge} "lane $lane pair in order from the east edge"
  check {abs([um [expr {[$east_box xMin] - [$west_box xMax]}]] - $sram_channel) < 0.01} "lane $lane channel [um [expr {[$east_box xMin] - [$west_box xMax]}]] um"
  set east_edge [$west_box xMin]
}
set sram_bottom [[[$block findInst [lindex $srams 0]] getBBox] yMin]
set sram_row_left $east_edge

# legal macros and keep-outs
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name inside the core"
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach name $srams {
    set macro [[$block findInst $name] getBBox]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within the $macro_halo um halo of an SRAM ($intruders)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check {$soft == $lanes} "$soft soft blockages over the lane channels"

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
check {$open == 0} "every supply pin on VDD or VSS ($open open)"
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  check {$supply ne "NULL" && [$supply isSpecial] && [llength [$supply getBTerms]] > 0} "$net has block pins"
}

# pin sides
proc side {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set misplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set where [side $term]
  set box [[lindex [$term getBPins] 0] getBBox]
  switch -glob $name {
    ant_* - slot_* { set good [expr {$where eq "west"}] }
    fft_* { set good [expr {$where eq "east" && [$box yMax] < $sram_bottom}] }
    ring_* { set good [expr {$where eq "north" && [$box xMax] < $sram_row_left}] }
    default { set good [expr {$where eq "south"}] }
  }
  if {!$good} {
    lappend misplaced "$name ($where)"
  }
}
check {[llength $misplaced] == 0} "pins on their edges [lrange $misplaced 0 5]"

# routing layers
set top [lindex [split $signal_layers -] end]
check {[[[ord::get_db] getTech] findLayer $top] ne "NULL" && [[[[ord::get_db] getTech] findLayer $top] getRoutingLevel] <= 7} "signals on $signal_layers"

source scripts/check_chains.tcl

# spare cells
set expected [dict create tiehi 1 tielo 1]
foreach {master kind count} $spare_kinds {
  dict set expected $kind $count
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)} [$inst getName] -> cluster kind]} continue
  dict lappend clusters $cluster $kind $inst
}
set wrong {}
dict for {cluster members} $clusters {
  set counts [dict create]
  foreach {kind inst} $members {
    dict incr counts [expr {$kind eq "ringflop" ? "flop" : $kind}]
  }
  if {[lsort -stride 2 [dict get $counts]] ne [lsort -stride 2 [dict get $expected]]} {
    lappend wrong $cluster
  }
}
check {[dict size $clusters] > 0 && [llength $wrong] == 0} "[dict size $clusters] spare clusters, each with its kinds [lrange $wrong 0 3]"

# Whether a net follows scan_en, through the enable's buffer tree, or inverts it.
proc scan_enable_polarity {net} {
  set inverted 0
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    if {[lsearch [lmap term [$net getBTerms] { $term getName }] scan_en] >= 0} {
      return [expr {$inverted ? "inverted" : "true"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} break
    set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return none
}

set clocked [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set clocked [get_full_name $cell] clk
}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set clocked [get_full_name $cell] ring_clk
}
set ring_spares 0
set loose 0
set untied 0
set driven 0
set unclocked 0
set spare_flops {}
dict for {cluster members} $clusters {
  set ties [dict create]
  foreach {kind inst} $members {
    if {$kind in {tiehi tielo}} {
      dict set ties [$inst getName] 1
    }
  }
  foreach {kind inst} $members {
    if {![$inst isFixed]} {
      incr loose
    }
    if {$kind in {flop ringflop}} {
      lappend spare_flops [$inst getName]
      set clock [expr {$kind eq "flop" ? "clk" : "ring_clk"}]
      if {![dict exists $clocked [$inst getName]] || [dict get $clocked [$inst getName]] ne $clock} {
        incr unclocked
      }
      if {$kind eq "ringflop"} {
        incr ring_spares
      }
      if {[scan_enable_polarity [[$inst findITerm SE] getNet]] ne "true"} {
        incr unclocked
      }
      set pins {D}
    } elseif {$kind in {tiehi tielo}} {
      continue
    } else {
      set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
          incr driven
        }
      }
    }
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      set source [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      if {$source eq "NULL" || ![dict exists $ties [$source getName]]} {
        incr untied
      }
    }
  }
}
check {$loose == 0} "every spare cell fixed ($loose not)"
check {$untied == 0} "every spare input tied within its own cluster ($untied not)"
check {$driven == 0} "every spare gate output open ($driven loaded)"
check {$unclocked == 0} "every spare flop clocked by clk, or ring_clk beside the ring node, with SE on scan_en ($unclocked not)"
check {$ring_spares > 0} "$ring_spares spare flops on ring_clk"
set chained_spares [llength [lmap name $spare_flops { expr {[dict exists $on_chain $name] ? $name : [continue]} }]]
check {$chained_spares == [llength $spare_flops]} "$chained_spares of [llength $spare_flops] spare flops on chains"

# slices and halos
# A slice column is the box of its sliced bits, grown by the margin that the spare placement keeps.
set columns [dict create]
set slots [open $build/place/slots.txt]
while {[gets $slots line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} continue
  set column [regsub {\[[0-9]+\][^.]*$} [string map {\\ {}} [$inst getName]] {}]
  set box [$inst getBBox]
  if {[dict exists $columns $column]} {
    lassign [dict get $columns $column] left bottom right top
    dict set columns $column [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set columns $column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $slots
set margin [expr {round($spare_slice_margin * $dbu)}]
set keep_outs [lmap {column box} $columns { lassign $box left bottom right top; list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}] }]
set halo [expr {round($macro_halo * $dbu)}]
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set inside 0
dict for {cluster members} $clusters {
  foreach {kind inst} $members {
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        incr inside
        break
      }
    }
  }
}
check {[dict size $columns] > 0 && $inside == 0} "no spare cell in a slice column or SRAM halo ($inside inside)"

puts "$failures failed"
if {$failures} {
  exit 1
}
