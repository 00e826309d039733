include = "signoff/bfc.limits.toml"
name = "bfc_status"
# the released design: release 1.1's tree with the patches of eco/, copied by make eco-tree
design = "$build/design.json"

# The locked planned size is twice the requirements' estimate of about 47,000 cells, so the size bar is
# tightened to hold the netlist to 1.5 times the estimate (70,500 cells).
[limits]
size_ratio = 0.75

# the ECO's build folder (make's ECO_DIR) and the start layout's (BUILD_DIR)
[vars]
build = "build/bfc_status"
start = "build/bfc"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, so functional mode holds scan_en low"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.access_req", "u_control.u_core_regs.core_reset_hold"]
reason = "the ring request and the core's reset status each cross through a two-flop bfc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_regs.access_ack"]
gated_by = ["u_control.u_ring_node.ring_rst_stage"]
reason = "the core's acknowledge crosses through a two-flop bfc_sync that the ring's own synchronized reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.access_addr", "u_control.u_ring_node.access_write", "u_control.u_ring_node.access_data"]
reason = "address, write flag and data are held while the request is high and are taken in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_regs.return_data", "u_control.u_core_regs.access_error"]
reason = "read data and the error flag are held while the acknowledge is high and are taken in the ring node only after the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/bfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_shift.sdc"]

# the released design's synthesis, in the patched copy
[files]
synth = "$build/synth/bfc.v"
def = "$build/final/bfc.def"
gds = "$build/final/bfc.gds"

# A planted fault in the frozen RTL reaches the released design when make eco-tree copies and
# patches the tree again.
[[fault]]
patch = "tests/faults/rtl/reset_hold.patch"
build = "make eco-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/rtl/ring_reset_flag.patch"
build = "make eco-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/rtl/apply_count.patch"
build = "make eco-tree"
fails = "bench"

# release 1.1's power goal, on the workload run
[[goal]]
figure = "power_mw"
max = 38.0

# the status read as a functional ECO on release 1.1's routed layout, as make builds it
[frozen]
start = "$start/final/bfc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The added flops are the status registers and selects, and the added clock cells are their own branch
# and leaf buffers. The removed cells are the gates of the old east select that the patch leaves
# without loads, as eco_apply/patch.rpt lists them.
except = [
  "u_read_path.g_status*", "u_read_path.status_hit*", "eco_clkbuf_*",
  "_070403_", "_070402_", "rebuffer3442", "_071792_", "_071791_", "_070798_", "_070797_",
  "rebuffer1096", "rebuffer1095", "rebuffer6187", "rebuffer6186", "_070796_", "_070795_",
  "rebuffer1094", "rebuffer1093", "rebuffer710", "rebuffer711", "_070790_", "_070789_",
  "rebuffer1087", "rebuffer1088", "rebuffer6185", "rebuffer6184", "_070788_", "_070787_",
  "rebuffer1085", "rebuffer1086", "rebuffer706", "rebuffer707", "_070786_", "_070785_",
  "rebuffer1083", "rebuffer1084", "rebuffer6183", "rebuffer6182", "_070784_", "_070783_",
  "rebuffer1081", "rebuffer1082", "rebuffer6181", "rebuffer6180", "_070782_", "_070781_",
  "rebuffer1079", "rebuffer1080", "rebuffer6179", "rebuffer6178", "_070810_", "_070809_",
  "rebuffer1108", "rebuffer1107", "rebuffer6193", "rebuffer6192", "_070808_", "_070807_",
  "rebuffer1106", "rebuffer1105", "rebuffer717", "rebuffer716", "_070806_", "_070805_",
  "rebuffer1103", "rebuffer1104", "rebuffer6191", "rebuffer6190", "_070804_", "_070803_",
  "rebuffer1102", "rebuffer1101", "rebuffer714", "rebuffer715", "_070802_", "_070801_",
  "rebuffer1100", "rebuffer1099", "rebuffer6189", "rebuffer6188", "_070800_", "_070799_",
  "rebuffer1098", "rebuffer1097", "rebuffer713", "rebuffer712", "_070780_", "_070779_",
  "rebuffer1077", "rebuffer1078", "rebuffer6177", "rebuffer6176"
]
reason = "release 1.2 adds the status read's 72 flops on four leaf buffers of their own, fed by one branch buffer from the existing tree, and removes the 89 gates that the patched east select no longer uses"

[[goal]]
figure = "cells_added"
max = 463

[[goal]]
figure = "cells_moved"
max = 0

# clock margins that the ECO must leave as release 1.1 had them
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0065

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0065

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0259

[[goal]]
figure = "port_skew_ns"
max = 0.0155

[[goal]]
figure = "clock_slew_ps"
max = 55
