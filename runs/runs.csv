run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,power_mw,record
place-1,place,-14.01,-14.01,5.38,,,24730,,place_requantizer.rst
place-2,place,0.31,0.00,5.46,,,24813,,place_requantizer.rst
cts-1,cts,-80.44,-10146.89,5.16,,,25270,,cts_scan_enable.rst
cts-2,cts,24.61,0.00,5.20,,,25009,,cts_sram_branch.rst
cts-3,cts,26.36,0.00,5.57,,,24893,,cts_sram_branch.rst
cts-4,cts,29.30,0.00,5.06,,,24881,,cts_sram_branch.rst
fault-1,place,,,,,,,,place_faults.rst
cts-5,cts,27.54,0.00,5.31,,,24886,,floorplan_rails.rst
grt-1,grt,21.92,0.00,7.01,67,,25036,,route_first.rst
route-1,route,25.48,0.00,7.02,,0,25036,,route_first.rst
final-1,final,25.48,0.00,7.73,,0,25042,,route_first.rst
signoff-1,final,37.28,0.00,7.63,,0,25042,,route_first.rst
hold-1,final,25.29,0.00,7.53,,0,25029,,hold_margin.rst
hold-2-cts,cts,29.12,0.00,1.91,,,24883,,hold_margin.rst
hold-2-grt,grt,23.14,0.00,1.85,88,,24925,,hold_margin.rst
hold-2-route,route,24.70,0.00,1.08,,0,24925,,hold_margin.rst
hold-2,final,24.69,0.00,7.41,,0,24955,,hold_margin.rst
final-2,final,30.25,0.00,7.70,,0,25000,,crossings_scan_end.rst
signoff-2,final,38.41,0.00,7.49,,0,25000,,crossings_scan_end.rst
clean-1,final,30.25,0.00,7.70,,0,25000,,clean_checkout.rst
lanes-2,synth,-102.27,-15169.75,,,,15678,,synth_lanes.rst
lanes-3,synth,-101.21,-12160.06,,,,23365,,synth_lanes.rst
lanes-4,synth,-97.60,-19434.41,,,,30981,,synth_lanes.rst
signoff-2,signoff,38.41,0.00,7.49,,0,25000,,signoff_pass.rst
signoff-3,signoff,38.41,0.00,7.49,,0,25000,,signoff_pass.rst
grt-channel-0,grt,21.94,0.00,2.02,88,,24954,,grt_channel.rst
grt-channel-0,final,28.26,0.00,7.25,,0,24996,,grt_channel.rst
grt-channel-0,signoff,38.29,,7.00,,,,,grt_channel.rst
grt-channel-1,grt,22.11,0.00,2.09,67,,25005,,grt_channel.rst
grt-channel-2,grt,21.49,0.00,1.86,40,,24991,,grt_channel.rst
grt-channel-3,grt,20.82,0.00,3.49,3,,24973,,grt_channel.rst
grt-channel-4,grt,20.77,0.00,3.51,1,,24972,,grt_channel.rst
grt-channel-4,route,22.55,0.00,2.70,,0,24972,,grt_channel.rst
grt-channel-4,final,22.56,0.00,7.36,,0,24997,,grt_channel.rst
grt-channel-4,signoff,31.12,,7.10,,,,,grt_channel.rst
grt-channel-5,grt,29.76,0.00,3.51,2,,24972,,grt_channel.rst
grt-channel-5,final,33.05,0.00,7.38,,0,24997,,grt_channel.rst
signoff-4,signoff,31.12,0.00,7.10,1,0,24997,51.28,signoff_release.rst
release-1,signoff,31.12,0.00,7.10,1,0,24997,51.28,signoff_release.rst
power-1,grt,23.89,0.00,6.07,4,,25027,,power_recovery.rst
power-1,final,39.45,0.00,6.43,,0,25048,,power_recovery.rst
power-1,signoff,46.19,,6.21,,,,35.53,power_recovery.rst
power-2,grt,22.42,0.00,3.71,7,,24965,,power_recovery.rst
power-2,final,29.65,0.00,7.77,,0,25031,30.73,power_recovery.rst
power-3,grt,26.35,0.00,3.34,5,,25069,,power_recovery.rst
power-3,final,36.41,0.00,7.96,,0,25161,,power_recovery.rst
signoff-5,signoff,40.96,0.00,7.74,5,0,25161,31.13,power_recovery.rst
release-2,signoff,40.96,0.00,7.74,5,0,25161,31.13,power_recovery.rst
power-4,grt,21.81,0.00,0.78,5,,24852,,power_recovery.rst
power-4,final,22.07,0.00,7.70,,0,25001,30.44,power_recovery.rst
signoff-6,signoff,25.93,0.00,6.50,5,0,25001,30.44,power_recovery.rst
release-3,signoff,25.93,0.00,6.50,5,0,25001,30.44,power_recovery.rst
eco1,final,22.07,0.00,1.09,,0,25045,,eco_symbol_status.rst
eco2,final,22.07,0.00,4.77,56,0,25045,,eco_symbol_status.rst
eco3,final,22.08,0.00,1.91,,0,25046,,eco_symbol_status.rst
signoff-7,signoff,25.93,0.00,3.63,56,0,25045,30.60,eco_symbol_status.rst
release-4,signoff,25.93,0.00,3.63,56,0,25045,30.60,eco_symbol_status.rst
signoff-8,signoff,25.93,0.00,6.50,5,0,25001,30.44,eco_clock_margins.rst
eco4,final,22.07,0.00,7.16,55,0,25046,,eco_clock_margins.rst
eco5,final,22.07,0.00,2.25,37,0,25046,,eco_clock_margins.rst
eco6,final,22.07,0.00,2.45,50,0,25046,,eco_clock_margins.rst
eco7,final,22.07,0.00,6.90,55,0,25046,,eco_clock_margins.rst
eco8,final,22.07,0.00,7.69,59,0,25047,,eco_clock_margins.rst
eco9,final,22.07,0.00,7.70,56,0,25047,,eco_clock_margins.rst
signoff-9,signoff,25.93,0.00,6.54,59,0,25047,30.60,eco_clock_margins.rst
release-5,signoff,25.93,0.00,6.54,59,0,25047,30.60,eco_clock_margins.rst
release-6,signoff,25.93,0.00,6.54,59,0,25047,30.60,eco_clock_margins.rst
rebuild-1.2.1,final,22.07,0.00,7.69,59,0,25047,,spare_cells.rst
spare-1,final,29.51,0.00,7.13,,0,25213,,spare_cells.rst
spare-2,final,31.24,0.00,7.44,9,0,25226,,spare_cells.rst
spare-3,final,31.02,0.00,7.01,2,0,25205,,spare_cells.rst
nospare,final,21.06,0.00,8.39,6,0,25094,31.00,spare_cells.rst
signoff-10,signoff,38.69,0.00,6.77,2,0,25205,31.04,spare_cells.rst
release-7,signoff,38.69,0.00,6.77,2,0,25205,31.04,spare_cells.rst
eco-1,final,30.99,0.00,7.01,,0,25205,,eco_subframe.rst
eco-2,final,30.57,0.00,7.01,,0,25205,,eco_subframe.rst
eco-3,final,30.49,0.00,7.01,,0,25205,,eco_subframe.rst
eco-4,final,31.02,0.00,7.01,,0,25205,,eco_subframe.rst
signoff-11,signoff,37.94,0.00,6.77,,0,25205,31.04,eco_subframe.rst
release-8,signoff,37.94,0.00,6.77,,0,25205,31.04,eco_subframe.rst
hold-0,final,21.71,0.00,7.19,,,25232,,hold_buffers.rst
hold-1,final,31.49,0.00,7.54,,,25099,,hold_buffers.rst
hold-2,final,31.49,0.00,8.33,,,25007,,hold_buffers.rst
hold-3,final,30.36,0.00,8.81,,,25015,,hold_buffers.rst
hold-4,final,26.57,0.00,9.01,,,25025,,hold_buffers.rst
hold-5,final,26.85,0.00,9.06,,,24980,,hold_buffers.rst
signoff-12,signoff,31.98,0.00,7.95,,0,24980,31.21,hold_buffers.rst
release-9,signoff,31.98,0.00,7.95,,0,24980,31.21,hold_buffers.rst
release-10,signoff,31.98,0.00,7.95,,0,24980,31.21,hold_buffers.rst
bfc4-synth-1,synth,-156.65,-30795.12,,,,31060,,bfc4_first_pass.rst
bfc4-place-1,place,14.46,0.00,6.82,,,32979,,bfc4_first_pass.rst
bfc4-grt-1,grt,21.42,0.00,4.67,30,,33278,,bfc4_first_pass.rst
bfc4-grt-2,grt,22.86,0.00,1.65,5,,33268,,bfc4_first_pass.rst
bfc4-grt-3,grt,24.60,0.00,3.31,7,,33351,,bfc4_first_pass.rst
bfc4-final-1,final,22.77,0.00,8.66,,0,33353,,bfc4_first_pass.rst
bfc4-signoff-1,signoff,32.48,0.00,8.16,,0,33353,41.59,bfc4_first_pass.rst
bfc4-grt-4,grt,21.48,0.00,4.15,7,,33348,,bfc4_first_pass.rst
bfc4-final-2,final,23.67,0.00,7.60,,0,33350,,bfc4_first_pass.rst
bfc4-grt-5,grt,27.42,0.00,1.27,7,,33349,,bfc4_first_pass.rst
bfc4-final-3,final,31.41,0.00,7.80,,0,33351,,bfc4_first_pass.rst
release-11,signoff,31.98,0.00,7.95,,0,24980,31.21,bfc4_first_pass.rst
bfc4-signoff-2,signoff,35.99,0.00,6.90,,0,33351,41.34,bfc4_first_pass.rst
bfc4-grt-6,grt,24.38,0.00,2.90,3,,33335,,bfc4_first_pass.rst
bfc4-final-4,final,21.03,0.00,8.66,,0,33337,,bfc4_first_pass.rst
bfc4-signoff-3,signoff,25.09,0.00,8.18,,0,33337,41.40,bfc4_first_pass.rst
bfc4-b1a,final,28.43,,,,,,,bfc4_closure.rst
bfc4-b1b,final,33.72,,8.66,,,,,bfc4_closure.rst
bfc4-b1c,final,25.45,0.00,8.53,,0,33253,,bfc4_closure.rst
bfc4-b1d,final,26.53,0.00,8.81,,,,,bfc4_closure.rst
bfc4-final-5,final,25.45,0.00,8.53,,0,33253,,bfc4_closure.rst
bfc4-signoff-4,signoff,30.68,0.00,8.01,,0,33253,41.30,bfc4_closure.rst
signoff-13,signoff,31.98,0.00,7.95,,0,24980,31.21,bfc4_closure.rst
release-12-bfc4,signoff,30.68,0.00,8.01,,0,33253,41.30,bfc4_closure.rst
release-12-bfc,signoff,31.98,0.00,7.95,,0,24980,31.21,bfc4_closure.rst
halfband-0,bench,,,,,,,,halfband_history.rst
halfband-1,bench,,,,,,,,halfband_history.rst
halfband-2,synth,,,,,,,,halfband_history.rst
