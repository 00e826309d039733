source flow/settings.tcl
set build $::env(BUILD_DIR)
read_db $build/place/$design.odb
set block [ord::get_db_block]

# west SRAM of lane 1 turned to R0 in its own box
set sram [$block findInst "${core_prefix}g_lane\\\[1\\\].u_lane.g_sram\\\[0\\\].u_sram.u_ram"]
if {$sram eq "NULL" || [$sram getOrient] ne "MY"} {
  error "no west SRAM in MY for lane 1"
}
set box [$sram getBBox]
set corner [list [$box xMin] [$box yMin]]
# The database refuses to turn a FIRM instance, and keeps the origin rather than the box when it turns one.
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$corner
$sram setPlacementStatus FIRM
puts "damage: [$sram getName] turned from MY to [$sram getOrient] at $corner"

write_db $build/place/$design.odb
