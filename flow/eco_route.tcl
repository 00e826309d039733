source flow/settings.tcl
source flow/eco_settings.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_route"}]
set_thread_count $::env(THREADS)

# A scratch layout in which every untouched net is special wiring, so that the router takes only the
# touched nets and leaves every other wire as it was. Their routing is spliced back into the rewired
# layout.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $build/$stage/held.def

set_routing_layers -signal $eco_signal_layers
global_route -congestion_report_file $build/$stage/congestion.rpt
detailed_route -output_drc $build/$stage/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $eco_top_routing_layer -droute_end_iter 64 -verbose 1
write_def $build/$stage/routed.def
