include = "signoff/bfc4.limits.toml"
design = "designs/bfc4.json"

# The locked planned size is twice the lane count run's 61,500 cells, so the size bar is tightened to
# hold the netlist to 1.5 times the derivative's first synthesis of 62,312 cells (93,480 cells).
[limits]
size_ratio = 0.76

# the build folder that the flow wrote (make's BUILD_DIR); another is judged with -D build=FOLDER
[vars]
build = "build/bfc4"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, so functional mode holds scan_en low"

[[crossing]]
scheme = "synchroniser"
from = ["u_bfc.u_control.u_ring_node.access_req", "u_bfc.u_control.u_core_regs.core_reset_hold"]
reason = "the ring request and the core's reset status each cross through a two-flop bfc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bfc.u_control.u_core_regs.access_ack"]
gated_by = ["u_bfc.u_control.u_ring_node.ring_rst_stage"]
reason = "the core's acknowledge crosses through a two-flop bfc_sync that the ring's own synchronized reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_bfc.u_control.u_ring_node.access_addr", "u_bfc.u_control.u_ring_node.access_write", "u_bfc.u_control.u_ring_node.access_data"]
reason = "address, write flag and data are held while the request is high and are taken in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bfc.u_control.u_core_regs.return_data", "u_bfc.u_control.u_core_regs.access_error"]
reason = "read data and the error flag are held while the acknowledge is high and are taken in the ring node only after the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/bfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_shift.sdc"]

[files]
synth = "$build/synth/bfc4.v"
def = "$build/final/bfc4.def"
gds = "$build/final/bfc4.gds"

[[fault]]
patch = "tests/faults/rtl/reset_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rtl/ring_reset_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rtl/apply_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rtl/halfband_history_reset.patch"
fails = "bench"

# the derivative's own power budget on the four-lane workload, about 42 mW expected
[[goal]]
figure = "power_mw"
max = 50.0

# the hand-off margins of bfc, which the integration's timing is built on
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
