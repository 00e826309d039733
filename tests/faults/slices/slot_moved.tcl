source flow/settings.tcl
set build $::env(BUILD_DIR)
read_db $build/place/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first sliced register 2 um east of its slot
set file [open $build/place/slots.txt]
lassign [split [string trim [read $file]] \n] line
close $file
lassign $line name x y
set register [$block findInst $name]
if {$register eq "NULL"} {
  error "$name is missing"
}
# The slices are locked, and the database moves no locked instance.
$register setPlacementStatus PLACED
$register setLocation [expr {$x + 2 * $dbu}] $y
$register setPlacementStatus LOCKED
puts "damage: $name moved from ($x, $y) to ([join [$register getLocation] {, }])"

write_db $build/place/$design.odb
