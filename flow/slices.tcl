set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# rows and fixed cells, by the row's lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# register bits by name, without the escapes of the netlist
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
}

# Finds the free site nearest to x in the row at y, moving east, then west.
proc free_site {y x width} {
  foreach direction {1 -1} {
    for {set step 0} {$step < 200} {incr step} {
      set left [expr {$x + $direction * $step * $::site_step}]
      set right [expr {$left + $width}]
      set inside 0
      foreach span [dict get $::rows $y] {
        lassign $span row_left row_right orient
        if {$left >= $row_left && $right <= $row_right} {
          set inside 1
          break
        }
      }
      if {!$inside} continue
      set clear 1
      if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return [list $left $orient]
      }
    }
  }
  error "slices: no free site near [expr {$x / double($::dbu)}] um in the row at [expr {$y / double($::dbu)}] um"
}

# Puts one register bit on the free site nearest to a point, in the row that holds the point, and locks it.
set slots {}
proc place_bit {inst x_um y_um} {
  set y [expr {[$::core yMin] + $::row_step * int(round(($y_um * $::dbu - [$::core yMin]) / double($::row_step)))}]
  set x [expr {[$::core xMin] + $::site_step * int(round(($x_um * $::dbu - [$::core xMin]) / double($::site_step)))}]
  set width [[$inst getMaster] getWidth]
  lassign [free_site $y $x $width] x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
  lappend ::slots [list [$inst getName] $x $y]
}

proc quote {text} {
  string map {\[ \\\[ \] \\\] . \\. $ \\$} $text
}

# Places bit b of every register whose name matches the pattern (with the bit index as its last part)
# at x, b rows above the bottom, least significant bit to the south.
proc slice {pattern x_um bottom_um} {
  set placed 0
  dict for {name inst} $::flops {
    if {![regexp "^$pattern\\\[(\[0-9\]+)\\\]\\\$" $name -> bit]} continue
    place_bit $inst $x_um [expr {$bottom_um + $bit * $::row_height}]
    incr placed
  }
  if {!$placed} {
    error "slices: no register matches $pattern"
  }
}

set srams [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set srams [lmap name $srams { $block findInst $name }]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set sram_bottom [expr {[[[lindex $srams 0] getBBox] yMin] / double($dbu)}]
set sram_row_left [expr {[[[lindex $srams 0] getBBox] xMin] / double($dbu)}]

# input vector register
# Each bit sits at the height of its pin on the west edge, which spreads 256 data and 3 control pins
# over the core height.
set pin_step [expr {$core_height / 260.0}]
set input_pattern "^[quote ${core_prefix}u_input.ant_vec]\\\[(\[0-9\]+)\\\]\\\$"
dict for {name inst} $flops {
  if {![regexp $input_pattern $name -> bit]} continue
  set pin [expr {$bit < 128 ? $bit + 1 : $bit + 4}]
  place_bit $inst [expr {$core_left + 2.0}] [expr {$core_bottom + $pin * $pin_step}]
}

# MAC and requantizer bands
# Each lane has a band of 48 rows, in the west part with lane 0 to the south, or at the south edge under
# the lane's own SRAM pair where the SRAM row leaves no west part for them. Its registers stand in
# pipeline order from west to east, and the arithmetic between them is placed around them.
set band_columns {
  u_mac.product_ii u_mac.product_iq u_mac.product_qi u_mac.product_qq u_mac.term_i u_mac.term_q
  u_mac.out_sum_i u_mac.out_sum_q
  u_requant.g_channel[0].low_part u_requant.g_channel[0].middle_part u_requant.g_channel[0].high_part
  u_requant.g_channel[1].low_part u_requant.g_channel[1].middle_part u_requant.g_channel[1].high_part
  u_requant.scaled[0] u_requant.scaled[1] u_requant.saturated[0] u_requant.saturated[1]
}

# Under a lane's SRAM pair the band also holds the lane's copy of the shared sample and of the antenna's
# weight, ahead of the products, and its active weights (eight antennas of 20 bits) folded into four
# columns of 40 rows at its west end, so that the lane's multiplier inputs stay in its own share.
if {$mac_bands ne "west"} {
  set band_columns [concat {u_mac.copy_i u_mac.copy_q u_mac.copy_weight_i u_mac.copy_weight_q} $band_columns]
}
set weight_bits 20
set weight_columns 4
set weight_rows 40
set band_rows 48
set lanes [expr {[llength $srams] / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$mac_bands eq "west"} {
    set band_left [expr {$core_left + 8.0}]
    set band_right [expr {$sram_row_left - 4.0}]
    set bottom [expr {$core_bottom + 4.0 + $lane * $band_rows * $row_height}]
  } else {
    set band_left [expr {[[[lindex $srams [expr {2 * $lane}]] getBBox] xMin] / double($dbu) + 2.0}]
    set band_right [expr {[[[lindex $srams [expr {2 * $lane + 1}]] getBBox] xMax] / double($dbu) - 2.0}]
    set bottom [expr {$core_bottom + 4.0}]
    set weight_step 2.0
    set pattern [quote "${core_prefix}g_lane\[$lane\].u_lane.u_mac.active_weight"]
    set placed 0
    dict for {name inst} $flops {
      if {![regexp "^$pattern\\\[(\[0-9\]+)\\\]\\\[(\[0-9\]+)\\\]\\\$" $name -> antenna bit]} continue
      set row [expr {$antenna * $weight_bits + $bit}]
      set x [expr {$band_left + ($row / $weight_rows + 0.5) * $weight_step}]
      place_bit $inst $x [expr {$bottom + ($row % $weight_rows) * $row_height}]
      incr placed
    }
    if {!$placed} {
      error "slices: no active weight register in lane $lane"
    }
    set band_left [expr {$band_left + $weight_columns * $weight_step}]
  }
  set column_step [expr {($band_right - $band_left) / [llength $band_columns]}]
  set column 0
  foreach register $band_columns {
    slice [quote "${core_prefix}g_lane\[$lane\].u_lane.$register"] [expr {$band_left + ($column + 0.5) * $column_step}] $bottom
    incr column
  }
}

# word assembly
# The 256-bit word register is folded into its 8 sample columns of 32 rows, centered under the channel
# of its lane's SRAM pair, so that the write data runs straight up the channel. The fold stands back from
# the SRAM halo and leaves the rows beneath the SRAM row to the read data that runs east to the output stage.
set fold_step 2.4
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west_sram [[lindex $srams [expr {2 * $lane}]] getBBox]
  set channel_middle [expr {([$west_sram xMax] / double($dbu)) + $sram_channel / 2.0}]
  set bottom [expr {$sram_bottom - $macro_halo - $fold_setback - 32 * $row_height}]
  for {set sample 0} {$sample < 8} {incr sample} {
    slice [quote "${core_prefix}g_lane\[$lane\].u_lane.u_word_assembly.g_slot\[$sample\].slot_data"] [expr {$channel_middle + ($sample - 3.5) * $fold_step}] $bottom
  }
}

# lane read data
# Each bit of a lane's read data register sits in its channel beside the two rd_out pins that feed it, so
# the SRAM outputs end inside the channel and only the registered data leaves through its south end.
# Two pins share a row (0.144 um apart), and of each pair the even bit goes west of the channel's middle.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west_sram [lindex $srams [expr {2 * $lane}]]
  set channel_middle [expr {([[$west_sram getBBox] xMax] / double($dbu)) + $sram_channel / 2.0}]
  set pattern [quote "${core_prefix}g_lane\[$lane\].u_lane.u_channel.read_data"]
  set placed 0
  dict for {name inst} $flops {
    if {![regexp "^$pattern\\\[(\[0-9\]+)\\\]\\\$" $name -> bit]} continue
    lassign [[$west_sram findITerm "rd_out\[$bit\]"] getAvgXY] found pin_x pin_y
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$bit % 2 ? $channel_middle + 0.2 : $channel_middle - 0.2 - $width}]
    place_bit $inst $x [expr {$pin_y / double($dbu) - $row_height / 2.0}]
    incr placed
  }
  if {!$placed} {
    error "slices: no read data register in lane $lane"
  }
}

# synchronizers
# Both stages of each two-flop synchronizer stand in abutting rows of one column under the ring pins, so
# that no wire between them eats into the time to resolve.
if {$synchronizer_column ne ""} {
  set row [expr {$core_bottom + $core_height - 4.0}]
  foreach name [lsort [dict keys $flops]] {
    if {![regexp {^(.*\.u_[a-z_]*sync)\.first} $name -> synchronizer]} continue
    foreach flop {first q} {
      set found [lmap key [dict keys $flops] { expr {[string match "$synchronizer.$flop*" $key] ? $key : [continue]} }]
      if {[llength $found] != 1} {
        error "slices: [llength $found] flops for $synchronizer.$flop"
      }
      place_bit [dict get $flops [lindex $found 0]] [expr {$core_left + $synchronizer_column}] $row
      set row [expr {$row - $row_height}]
    }
    set row [expr {$row - $row_height}]
  }
}

# read port output registers
# Each bit of the read data stands beside its pin on the east edge.
if {$output_column ne ""} {
  set core_right [expr {[$core xMax] / double($dbu)}]
  set pattern [quote "${core_prefix}u_read_path.fft_rd_data"]
  set placed 0
  dict for {name inst} $flops {
    if {![regexp "^$pattern\\\[(\[0-9\]+)\\\]\\\$" $name -> bit]} continue
    set pin [$block findBTerm "fft_rd_data\[$bit\]"]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_bit $inst [expr {$core_right - $output_column - $width}] [expr {$pin_y - $row_height / 2.0}]
    incr placed
  }
  if {!$placed} {
    error "slices: no read port output register"
  }
}

# ring node region
if {$ring_node_region ne ""} {
  set region [odb::dbRegion_create $block ring_node]
  odb::dbBox_create $region [expr {[$core xMin] + round($ring_node_region * $dbu)}] [expr {round($sram_bottom * $dbu)}] \
    [expr {round($sram_row_left * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region ring_node]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "${core_prefix}u_control.u_ring_node.*" [$inst getName]] && ![$inst isFixed]} {
      $group addInst $inst
      incr members
    }
  }
  puts "slices: $members ring node cells held to the west part"
}

# slots for the displacement report
file mkdir $build/place
set file [open $build/place/slots.txt w]
foreach slot $slots {
  puts $file $slot
}
close $file
puts "slices: [llength $slots] registers placed and locked"
