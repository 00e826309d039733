set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(BUILD_DIR)/final/bfc.def

# the patch's cells in one colour and its repair buffers in another, over the cells without wires
set block [ord::get_db_block]
set file [open $::env(BUILD_DIR)/eco_repair/added.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  gui::highlight_inst $name [expr {$kind eq "patch" ? 0 : 1}]
}
close $file
save_image -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} $::env(BUILD_DIR)/layout_patch.png
