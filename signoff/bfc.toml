include = "signoff/bfc.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, so functional mode holds scan_en low"

[[mode]]
name = "func"
sdc = ["constraints/bfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_shift.sdc"]

[files]
synth = "build/bfc/synth/bfc.v"
def = "build/bfc/final/bfc.def"
gds = "build/bfc/final/bfc.gds"
