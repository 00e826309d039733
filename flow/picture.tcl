set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(BUILD_DIR)/final/$::env(DESIGN).def

# routing without the supply mesh, which would hide it
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(BUILD_DIR)/layout.png
