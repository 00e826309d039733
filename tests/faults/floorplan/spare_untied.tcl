source flow/settings.tcl
set build $::env(BUILD_DIR)
read_db $build/place/$design.odb
set block [ord::get_db_block]

# first input of the first spare NAND2, moved from its cluster's tie to the neighbouring cluster's
set gate [$block findInst spare_01_nand2_0]
set other [$block findNet spare_00_low]
if {$gate eq "NULL" || $other eq "NULL"} {
  error "no spare_01_nand2_0 or spare_00_low"
}
$gate setDoNotTouch 0
[$block findNet spare_01_low] setDoNotTouch 0
$other setDoNotTouch 0
set input [$gate findITerm A]
$input disconnect
$input connect $other
puts "damage: spare_01_nand2_0/A tied by spare_00_tielo"

write_db $build/place/$design.odb
