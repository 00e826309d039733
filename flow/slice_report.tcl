set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set worst 0.0
set over 0
set missing 0
set file [open $build/place/slots.txt]
set out [open $build/$stage/slices.rpt w]
puts $out [format "%-72s %10s %10s %8s" register x_um y_um moved_um]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $out [format "%-72s %10s %10s %8s" $name - - missing]
    incr missing
    continue
  }
  set location [$inst getLocation]
  set moved [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) / $dbu}]
  set worst [expr {max($worst, $moved)}]
  if {$moved > $slice_limit} {
    incr over
  }
  puts $out [format "%-72s %10.3f %10.3f %8.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved]
}
close $file
set summary [format "slices: worst displacement %.3f um, %d over %.1f um, %d missing" $worst $over $slice_limit $missing]
puts $out $summary
close $out
puts $summary
if {$over || $missing} {
  error $summary
}
