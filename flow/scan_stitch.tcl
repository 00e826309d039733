source flow/scan_chains.tcl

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
