include = "signoff/bfc.limits.toml"
name = "bfc_subframe"
# the released design: release 1.3's tree with the patches of eco/, copied by make eco-tree
design = "$build/design.json"

# The locked planned size is twice the requirements' estimate of about 47,000 cells, so the size bar is
# tightened to hold the netlist to 1.5 times the estimate (70,500 cells).
[limits]
size_ratio = 0.75

# the ECO's build folder (make's ECO_DIR) and the start layout's (BUILD_DIR)
[vars]
build = "build/bfc_subframe"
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

# the changed RTL's synthesis, in the patched copy
[files]
synth = "$build/synth/bfc.v"
def = "$build/final/bfc.def"
gds = "$build/final/bfc.gds"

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

# release 1.3's power goal, on the workload run
[[goal]]
figure = "power_mw"
max = 38.0

# hand-off margins of release 1.3, which the ECO must keep
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0065

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0065

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "port_skew_ns"
max = 0.0155

[[goal]]
figure = "clock_slew_ps"
max = 55

# a metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the half subframe bit as a metal-only ECO on release 1.3's routed layout, as make builds it
[frozen]
start = "$start/final/bfc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
