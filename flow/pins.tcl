set block [ord::get_db_block]
set port_names [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]]

proc ports {args} {
  set found {}
  foreach pattern $args {
    foreach name $::port_names {
      if {[string match $pattern $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# Spreads the pins evenly from one point to another along an edge, on the layer's track grid.
proc place_edge {edge names from to} {
  set count [llength $names]
  set step [expr {($to - $from) / ($count + 1)}]
  set layer [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
  set index 0
  foreach name $names {
    incr index
    set along [expr {0.012 + 0.048 * round(($from + $index * $step - 0.012) / 0.048)}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# west: antenna port, least significant bit to the south
set low [ports {ant_data\[*\]}]
set west [concat [lrange $low 0 127] [ports ant_valid slot_strobe slot_subframe] [lrange $low 128 end]]
place_edge west $west $core_bottom $core_top

# east: read port below the SRAM row, data bits from the south, the request nearest the lane channels
set east [concat [ports {fft_rd_data\[*\]} fft_rd_valid fft_sym_ready*] [ports fft_rd_en fft_rd_lane* fft_rd_addr*]]
place_edge east $east [expr {$core_bottom + $pin_edge_margin}] [expr {$sram_bottom - $pin_edge_margin}]

# north: ring west of the SRAM row, clock in the middle
set ring [concat [ports ring_in_*] [ports ring_clk ring_rst_n] [ports ring_out_*]]
place_edge north $ring [expr {$core_left + $pin_edge_margin}] [expr {$sram_row_left - $pin_edge_margin}]

# south: the ring chain at the west end, core chains in their placement order, clock near the middle
# The last chain is the ring chain.
set core_chains [expr {[llength [ports {scan_in\[*\]}]] - 1}]
set south [ports "scan_in\\\[$core_chains\\\]" "scan_out\\\[$core_chains\\\]"]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {$chain == $core_chains / 2} {
    lappend south {*}[ports rst_n clk scan_en]
  }
  lappend south {*}[ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]
}
place_edge south $south $core_left $core_right
