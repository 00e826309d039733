source flow/common.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_rewire"}]

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the used spares and the moved sinks
# Used spares and the tie nets that they leave are freed from dont-touch for the edit, and the spares
# are held again after it.
set touched [dict create]
set losing [dict create]
set gained [dict create]
set used [dict create]
set rewire [open $::env(REWIRE_FILE)]
while {[gets $rewire line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no instance $name or net $net_name"
      }
      $inst setDoNotTouch false
      if {[string match spare_* $name]} {
        dict set used $name 1
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch false
        dict set touched [$old getName] 1
        dict set losing [$old getName] 1
        $iterm disconnect
      }
      $net setDoNotTouch false
      $iterm connect $net
      dict set touched $net_name 1
      dict lappend gained $net_name [list $name $pin]
    }
    default {
      error "eco: unparsed line: $line"
    }
  }
}
close $rewire
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch true
}
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# A net that loses a pin has its wire taken up and is routed again, since the old wire still reaches
# the pin. A net that only gains pins keeps its wire, and the router adds the branches.
set routed [open $build/$stage/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $losing $name]} {
    odb::dbWire_destroy $wire
  }
  puts $routed $name
}
close $routed

# pins that nets with kept wires gain, which the router joins to those wires as branches
set branches [open $build/$stage/branches.txt w]
foreach name [lsort [dict keys $gained]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  foreach pin [dict get $gained $name] {
    puts $branches [join [list $name {*}$pin] \t]
  }
}
close $branches
write_def $build/$stage/$design.def
