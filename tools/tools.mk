SYNTH := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
SIMULATOR := poppy
EQUIVALENCE := eqcheck

FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

TOOL_FILES := tools/tools.mk tools/synth.tcl $(wildcard tools/hooks/*.tcl)
SPARE_MAP := gatesyn tools/spare_map.tcl
