source flow/common.tcl
source flow/eco_settings.tcl
set stage eco_repair

read_db $build/eco_apply/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss $build/eco_apply/$design.spef
read_spef -corner ff $build/eco_apply/$design.spef

# Only the patch's cells may be sized or moved, and repair buffers go only on the paths that miss,
# which after the patch are the patched ones. Every start cell keeps its size and place.
set block [ord::get_db_block]
set patched [dict create]
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind in {cell flop}} {
    dict set patched $name 1
  }
}
close $patch
set held {}
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] 1
  if {[dict exists $patched [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
  $inst setDoNotTouch 1
}

# Start nets are held too, except where they meet the patch, so that the hold repair pads only the
# paths into and out of the patch and can take a margin like the start layout's worst path.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set held_net 1
  foreach iterm [$net getITerms] {
    if {[dict exists $patched [[$iterm getInst] getName]]} {
      set held_net 0
      break
    }
  }
  if {$held_net} {
    $net setDoNotTouch 1
  }
}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $patch_setup_margin
repair_timing -hold -hold_margin $patch_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# cells of the patch and of its repair, for the layout picture
file mkdir $build/$stage
set out [open $build/$stage/added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $patched $name]} {
    puts $out "patch $name"
  } elseif {[string match eco_clkbuf_* $name]} {
    puts $out "clock $name"
  } elseif {![dict exists $kept $name]} {
    puts $out "repair $name"
  }
}
close $out
detailed_route -output_drc $build/$stage/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1

save_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
read_spef -corner ss $build/$stage/$design.spef
read_spef -corner ff $build/$stage/$design.spef
report_stage $stage
source flow/slice_report.tcl
