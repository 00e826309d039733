set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# rows and cells already placed, by the row's lower edge
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# keep-outs
# SRAM halos as drawn, and each sliced register's column of bits, grown by a margin so that its logic
# can still be placed around it. The sliced registers are the locked cells.
set keep_outs {}
set channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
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
set margin [expr {round($spare_slice_margin * $dbu)}]
dict for {column box} $columns {
  lassign $box left bottom right top
  lappend keep_outs [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
}

# cluster layout
# The cells of a cluster are packed into a few abutting rows, widest first, each into the row with the
# least width so far. Gives the rows and the cluster's width.
set members {}
foreach {master kind count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $master $kind $index [[[ord::get_db] findMaster $master] getWidth]]
  }
}
lappend members [list $spare_tie_high tiehi 0 [[[ord::get_db] findMaster $spare_tie_high] getWidth]]
lappend members [list $spare_tie_low tielo 0 [[[ord::get_db] findMaster $spare_tie_low] getWidth]]
proc cluster_layout {rows} {
  set layout [lrepeat $rows {}]
  set widths [lrepeat $rows 0]
  foreach member [lsort -integer -decreasing -index 3 $::members] {
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $row]} {
        set row $index
      }
    }
    lset layout $row [concat [lindex $layout $row] [list $member]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $member 3]}]
  }
  list $layout [tcl::mathfunc::max {*}$widths]
}

proc overlaps {left right spans} {
  foreach span $spans {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# Whether the cluster fits with its lower left corner at x in the row at y, clear of placed cells,
# keep-outs and row ends. Gives the rows' orientations if it does.
proc cluster_fits {x y width rows keep_outs} {
  set right [expr {$x + $width}]
  set top [expr {$y + $rows * $::row_step}]
  foreach box $keep_outs {
    lassign $box box_left box_bottom box_right box_top
    if {$x < $box_right && $right > $box_left && $y < $box_top && $top > $box_bottom} {
      return {}
    }
  }
  set orients {}
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [expr {$y + $row * $::row_step}]
    if {![dict exists $::spare_rows $row_y]} {
      return {}
    }
    set inside {}
    foreach span [dict get $::spare_rows $row_y] {
      lassign $span row_left row_right orient
      if {$x >= $row_left && $right <= $row_right} {
        set inside $orient
      }
    }
    if {$inside eq ""} {
      return {}
    }
    if {[dict exists $::spare_taken $row_y] && [overlaps $x $right [dict get $::spare_taken $row_y]]} {
      return {}
    }
    lappend orients $inside
  }
  return $orients
}

# Places one cluster nearest to a point, searching outwards on the site and row grid, and fixes it.
proc place_cluster {cluster x_um y_um rows keep_outs ring_flops} {
  lassign [cluster_layout $rows] layout width
  set core $::core
  set x0 [expr {[$core xMin] + $::site_step * int(round(($x_um * $::dbu - $width / 2.0 - [$core xMin]) / double($::site_step)))}]
  set y0 [expr {[$core yMin] + $::row_step * int(round(($y_um * $::dbu - [$core yMin]) / double($::row_step)))}]
  set reach [expr {round($::spare_search * $::dbu)}]
  set near {}
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$right > $x0 - 2 * $reach && $left < $x0 + 2 * $reach && $top > $y0 - 2 * $reach && $bottom < $y0 + 2 * $reach} {
      lappend near $box
    }
  }
  set candidates {}
  set x_steps [expr {$reach / $::site_step / 4}]
  set y_steps [expr {$reach / $::row_step}]
  for {set dy [expr {-$y_steps}]} {$dy <= $y_steps} {incr dy} {
    for {set dx [expr {-$x_steps}]} {$dx <= $x_steps} {incr dx} {
      set x [expr {$x0 + 4 * $dx * $::site_step}]
      set y [expr {$y0 + $dy * $::row_step}]
      lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set orients [cluster_fits $x $y $width $rows $near]
    if {[llength $orients]} break
  }
  if {![llength $orients]} {
    error "spares: no room for cluster $cluster near $x_um $y_um um"
  }

  set high [odb::dbNet_create $::block ${cluster}_high]
  set low [odb::dbNet_create $::block ${cluster}_low]
  set cells {}
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [expr {$y + $row * $::row_step}]
    set cell_x $x
    foreach member [lindex $layout $row] {
      lassign $member master kind index width
      if {$kind eq "flop" && $index < $ring_flops} {
        set kind ringflop
      }
      set name [expr {$kind in {tiehi tielo} ? "${cluster}_$kind" : "${cluster}_${kind}_$index"}]
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
      $inst setOrient [lindex $orients $row]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $row_y [list $cell_x [expr {$cell_x + $width}]]
      set cell_x [expr {$cell_x + $width}]
      lappend cells $inst $kind
    }
  }

  # ties and clock
  # Inputs of AND-like gates are tied low and those of OR-like gates high, so that the off transistors
  # stand in series and leak least. Spare flops take D low, SE from scan_en and the free core clock, or
  # the ring clock in the clusters beside the ring node, and their SI is stitched into a chain with the
  # other flops of their domain.
  foreach {inst kind} $cells {
    switch $kind {
      tiehi { [$inst findITerm H] connect $high; continue }
      tielo { [$inst findITerm L] connect $low; continue }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      switch -glob $kind,$pin {
        flop,CLK { $iterm connect $::spare_clock }
        ringflop,CLK { $iterm connect $::spare_ring_clock }
        *flop,SE { $iterm connect $::spare_scan_enable }
        *flop,SI { }
        nor2,* - or2,* - oai21,* { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
    if {$kind in {flop ringflop}} {
      [$inst findITerm QN] connect [odb::dbNet_create $::block [$inst getName]_q]
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $high $low] {
    $net setDoNotTouch 1
  }
  foreach {inst kind} $cells {
    if {$kind in {tiehi tielo}} {
      $inst setDoNotTouch 1
    }
  }
  incr ::spare_clusters
  lappend ::spare_places [list $cluster [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set spare_clock [[$block findBTerm clk] getNet]
set spare_ring_clock [[$block findBTerm ring_clk] getNet]
set spare_scan_enable [[$block findBTerm scan_en] getNet]
set spare_clusters 0
set spare_places {}

# cluster grid
# A coarse grid covers the whole standard-cell area, and a grid offset by half a pitch adds clusters in
# the west part, where the ring node, the core registers and the lanes' tag and apply flags stand, and in
# the band below the SRAM row, where symbol timing, word assembly and the lane read paths stand. Points inside the SRAM row are dropped, and a cluster goes to
# the free place nearest its point.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set sram_bottom [expr {[tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]] / double($dbu)}]
set sram_row_left [expr {[tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]] / double($dbu)}]
set ring_pins [lmap term [$block getBTerms] { expr {[string match ring_* [$term getName]] ? [[$term getBBox] xMax] : [continue]} }]
set ring_right [expr {[tcl::mathfunc::max {*}$ring_pins] / double($dbu)}]

# The pitches are stretched to divide the core, so that the edges lie half a pitch from the grid too.
set pitch_x [expr {($core_right - $core_left) / max(1, round(($core_right - $core_left) / $spare_pitch_x))}]
set pitch_y [expr {($core_top - $core_bottom) / max(1, round(($core_top - $core_bottom) / $spare_pitch_y))}]
set points {}
for {set x [expr {$core_left + $pitch_x / 2.0}]} {$x < $core_right} {set x [expr {$x + $pitch_x}]} {
  for {set y [expr {$core_bottom + $pitch_y / 2.0}]} {$y < $core_top} {set y [expr {$y + $pitch_y}]} {
    lappend points [list $x $y]
    set dense_x [expr {$x + $pitch_x / 2.0}]
    set dense_y [expr {$y + $pitch_y / 2.0}]
    set control [expr {$dense_x < max($ring_right, $sram_row_left) && $dense_y < $core_top}]
    set below_srams [expr {$dense_x > $sram_row_left && $dense_x < $core_right && $dense_y < $sram_bottom && $dense_y > $sram_bottom - 1.5 * $pitch_y}]
    if {$control || $below_srams} {
      lappend points [list $dense_x $dense_y]
    }
  }
}
# A west part narrower than half a pitch gets no grid point, so it gets a column of its own at the
# dense grid's spacing, down its middle. The ring node then lies anywhere in the column's part beside
# the SRAM row, so every cluster there gives flops to the ring clock.
if {$core_left + $pitch_x / 2.0 > $sram_row_left} {
  for {set y [expr {$core_bottom + $pitch_y / 4.0}]} {$y < $core_top} {set y [expr {$y + $pitch_y / 2.0}]} {
    lappend points [list [expr {($core_left + $sram_row_left) / 2.0}] $y west]
  }
}
set index 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
  lassign $point x y column
  if {$x > $sram_row_left && $y > $sram_bottom - $spare_cluster_rows * $row_height} continue
  # The clusters in the upper half of the west part, beside the ring node, give some of their flops to
  # the ring clock, so that a fix in the ring node needs no flop taken from the core clock's tree.
  set ring [expr {$x < max($ring_right, $sram_row_left) && $y > ($sram_bottom + $core_top) / 2.0}]
  if {$column eq "west" && $y > $sram_bottom} {
    set ring 1
  }
  place_cluster [format "spare_%02d" $index] $x $y $spare_cluster_rows [concat $keep_outs $channel_blockages] \
    [expr {$ring ? $spare_ring_flops : 0}]
  incr index
}

# Two clusters stand in each lane channel, a quarter and three quarters up the SRAM height, since its
# read data, clock gates and SRAM pin drivers are farther from the band below than any other cell. The
# channel blockage keeps the global placer's logic out. These clusters are narrower, so that they fit
# beside the channel's read data bits.
foreach channel [lsort -integer -index 0 $channel_blockages] {
  lassign $channel left bottom right top
  set x [expr {($left + $right) / 2.0 / $dbu}]
  foreach share {0.25 0.75} {
    place_cluster [format "spare_%02d" $index] $x [expr {$sram_bottom + $share * ($core_top - $sram_bottom)}] \
      $spare_channel_rows $keep_outs 0
    incr index
  }
}

global_connect

file mkdir $build/place
set file [open $build/place/spares.txt w]
foreach place $spare_places {
  puts $file $place
}
close $file
puts "spares: $spare_clusters clusters of [expr {[llength $members] - 2}] spare cells and two ties each, fixed"
