set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# signal pins by edge
set edges [dict create north {} east {} south {} west {}]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
  if {[llength $boxes] != 1} {
    error "pin order: [$term getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set touched {}
  if {[$box yMax] == [$die yMax]} { lappend touched north }
  if {[$box xMax] == [$die xMax]} { lappend touched east }
  if {[$box yMin] == [$die yMin]} { lappend touched south }
  if {[$box xMin] == [$die xMin]} { lappend touched west }
  if {[llength $touched] != 1} {
    error "pin order: [$term getName] is on the edges {$touched}"
  }
  set edge [lindex $touched 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  dict lappend edges $edge [list $along [$term getName] [[$box getTechLayer] getName] $x $y]
}

# west to east on north and south, south to north on east and west
set out [open $views/${design}_pins.csv w]
puts $out "pin,edge,order,layer,x_um,y_um"
dict for {edge pins} $edges {
  set order 0
  foreach entry [lsort -real -index 0 $pins] {
    lassign $entry along name layer x y
    puts $out [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge [incr order] $layer $x $y]
  }
}
close $out
puts "pin order: [llength [concat {*}[dict values $edges]]] signal pins in $views/${design}_pins.csv"
