CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tools/sim.mk tools/equiv.mk
ifndef LAYOUT
include tools/tools.mk
endif

NUM_LANES ?= 3
DESIGN ?= bfc
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= $(BUILD_DIR)/synth
export NUM_LANES DESIGN DESIGN_JSON FLOW_HOME

# bfc keeps its folders, and another level's checks work beside them
LEVEL_SUFFIX := $(if $(filter bfc,$(DESIGN)),,-$(DESIGN))
CHECK_DIR ?= build/checks$(LEVEL_SUFFIX)
FAULT_DIR ?= $(CHECK_DIR)/faults
CHECKS := xprop scan chains layout clock equiv views
# These fault targets look for their own expected lines and pass when they see them.
STAGE_FAULTS := floorplan slices views spares-used parent chains
CHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# instance path of bfc's own cells, and the ring chain, the last of the scan ports
CORE_PREFIX := $(shell echo 'source flow/settings.tcl; puts $$core_prefix' | DESIGN=$(DESIGN) FLOW_HOME=$(FLOW_HOME) tclsh)
RING_CHAIN = $(shell sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;$$/\1/p' $(SYNTH_DIR)/$(DESIGN).v)

# inputs, each replaceable on the command line
# The scan and clock checks take the routed design once it exists.
XPROP_RTL ?= $(CHECK_RTL)
XPROP_DIR ?= $(CHECK_DIR)/xprop
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final/$(DESIGN).v) $(BUILD_DIR)/place/$(DESIGN).v)
SCAN_DIR ?= $(CHECK_DIR)/scan
LAYOUT_DEF ?= $(BUILD_DIR)/place/$(DESIGN).def
CLOCK_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/$(DESIGN).def) $(BUILD_DIR)/cts/$(DESIGN).def)
EQUIV_NETLIST ?= $(BUILD_DIR)/place/$(DESIGN).v
EQUIV_DIR ?= $(realpath build)/checks$(LEVEL_SUFFIX)/equiv
EQUIV_RENAME ?=
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def

.PHONY: checks faults $(addprefix check-,$(CHECKS)) $(addprefix fault-,$(CHECKS))

# every check, with a count at the end
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MK) check-$$check; then \
	    passed=$$((passed + 1)); echo "pass: check-$$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL: check-$$check"; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# four-state simulation of the RTL after reset
# A derivative's top module sets its lane count, and bfc takes it as a parameter.
XPROP_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
XPROP_DEFINES := $(if $(filter bfc,$(XPROP_TOP)),,+define+XPROP_TOP=$(XPROP_TOP) +define+XPROP_LANES=$(NUM_LANES))
check-xprop:
	@mkdir -p $(XPROP_DIR)
	@[ -n "$(XPROP_TOP)" ] || { echo "xprop: FAIL, no top module in $(DESIGN_JSON)"; exit 1; }
	@{ for define in $(XPROP_DEFINES); do echo $$define; done; \
	for file in $(XPROP_RTL) tests/xprop/fakeram7_256x256.sv tests/xprop/ICGx1_ASAP7_75t_R.sv tests/xprop/clock_gate_watch.sv tests/xprop/xprop_tb.sv; do \
	  [ -f $$file ] || { echo "xprop: FAIL, $$file is missing"; exit 1; }; echo $$file; \
	done; } > $(XPROP_DIR)/files.f
	@echo "xprop: $(words $(XPROP_RTL)) RTL files$(if $(XPROP_DEFINES), of $(XPROP_TOP)), log in $(XPROP_DIR)/sim.log"
	@$(call simulate,xprop_tb,$(XPROP_DIR)/files.f,tests/xprop,$(XPROP_DIR)/sim.log); status=$$?; \
	grep -h "^xprop:\|ERROR" $(XPROP_DIR)/sim.log | head -40; \
	grep -q "^xprop: PASS" $(XPROP_DIR)/sim.log && [ $$status -eq 0 ]

# scan shift through every chain of the stitched netlist
check-scan:
	@mkdir -p $(SCAN_DIR)
	@[ -f $(SCAN_NETLIST) ] || { echo "scan: FAIL, $(SCAN_NETLIST) is missing"; exit 1; }
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/$(DESIGN).v
	@python3 scripts/check_scan.py $(SCAN_DIR)/$(DESIGN).v $(SCAN_DIR) --top $(DESIGN)
	@TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir \
	  $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))))); \
	  write_verilog -noattr $(SCAN_DIR)/cells.v" > $(SCAN_DIR)/cells.log 2>&1 || { echo "scan: FAIL, no cell models"; exit 1; }
	@printf '%s\n' $(SCAN_DIR)/cells.v tests/xprop/ICGx1_ASAP7_75t_R.sv tests/xprop/fakeram7_256x256.sv \
	  $(SCAN_DIR)/extra_cells.v $(SCAN_DIR)/$(DESIGN).v tests/scan/scan_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan: $(SCAN_NETLIST), cells from the SS Liberty files, log in $(SCAN_DIR)/sim.log"
	@$(call simulate,scan_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR),$(SCAN_DIR)/sim.log); status=$$?; \
	grep -h "^scan:\|ERROR" $(SCAN_DIR)/sim.log | head -40; \
	grep -q "^scan: PASS" $(SCAN_DIR)/sim.log && [ $$status -eq 0 ]

# chains as the clock tree stage stitched them, on the final layout once it exists
CHAINS_STAGE ?= $(if $(wildcard $(BUILD_DIR)/final/$(DESIGN).odb),final,cts)
check-chains:
	@mkdir -p $(CHECK_DIR)
	@STAGE=$(CHAINS_STAGE) $(LAYOUT) scripts/check_chains.tcl > $(CHECK_DIR)/chains.log 2>&1; status=$$?; \
	grep -h "^FAIL\|^Error\|failed$$" $(CHECK_DIR)/chains.log; \
	grep -c "^pass" $(CHECK_DIR)/chains.log | sed 's/^/chains: passed items /'; exit $$status

# utilization, threshold voltage mix, pin sides and order of the placed design
check-layout:
	@mkdir -p $(CHECK_DIR)/layout
	@CHECK_DEF=$(LAYOUT_DEF) CHECK_SYNTH=$(SYNTH_DIR)/$(DESIGN).v openroad -no_init -threads 1 -exit scripts/check_layout.tcl \
	  > $(CHECK_DIR)/layout/check.log 2>&1; status=$$?; \
	grep -h "^pass\|^FAIL\|^read\|^placed\|^not checked\|failed$$\|^Error" $(CHECK_DIR)/layout/check.log; \
	exit $$status

# clock skew, insertion delay and SRAM clock advance, once a tree exists
check-clock:
	@mkdir -p $(CHECK_DIR)/clock
	@[ -f $(CLOCK_DEF) ] || { echo "clock: FAIL, $(CLOCK_DEF) is missing, so skew, insertion delay and the SRAM clock advance are not checked"; exit 1; }
	@status=0; \
	for corner in ss ff; do \
	  CHECK_DEF=$(CLOCK_DEF) CHECK_CORNER=$$corner openroad -no_init -threads 1 -exit scripts/check_clock.tcl \
	    > $(CHECK_DIR)/clock/$$corner.log 2>&1 || status=1; \
	  grep -h "^pass\|^FAIL\|^read\|^info\|^clk\|^ring_clk\|skew$$\|failed$$\|^Error" $(CHECK_DIR)/clock/$$corner.log; \
	done; \
	exit $$status

# equivalence of the last netlist through global placement to the RTL
check-equiv:
	@[ -n "$(EQUIV_DIR)" ] || { echo "equiv: FAIL, no build folder"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	@$(call equivalence,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR),$(EQUIV_RENAME))

# hand-off views against the final layout and the mode constraints
check-views:
	@python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_DEF) --design $(DESIGN)

# Each check runs once on a damaged copy of its input and must fail there.
faults:
	@passed=0; failed=0; \
	for check in $(filter-out $(STAGE_FAULTS),$(CHECKS)); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MK) fault-$$check > $(FAULT_DIR)/$$check.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL: check-$$check passed on its fault"; \
	  else \
	    passed=$$((passed + 1)); echo "pass: check-$$check failed on its fault"; \
	  fi; \
	  grep -h "^make_faults:\|^FAIL\|FAIL,\|Verdict\|equiv: exit" $(FAULT_DIR)/$$check.log | head -8 | sed 's/^/  /'; \
	done; \
	for fault in $(STAGE_FAULTS); do \
	  if $(MAKE) --no-print-directory fault-$$fault > $(FAULT_DIR)/$$fault.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass: fault-$$fault"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL: fault-$$fault"; \
	  fi; \
	  grep -h "^damage:\|as expected$$\|FAIL," $(FAULT_DIR)/$$fault.log | head -8 | sed 's/^/  /'; \
	done; \
	echo "faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(FAULT_DIR):
	@mkdir -p $@

faults: | $(FAULT_DIR)

fault-xprop:
	@python3 tests/faults/make_faults.py xprop $(FAULT_DIR)/xprop --design $(DESIGN_JSON)
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) check-xprop XPROP_DIR=$(FAULT_DIR)/xprop XPROP_RTL="$$(cat $(FAULT_DIR)/xprop/rtl.txt)"

fault-scan:
	@python3 tests/faults/make_faults.py scan $(FAULT_DIR)/scan --source $(SCAN_NETLIST)
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) check-scan SCAN_NETLIST=$(FAULT_DIR)/scan/$(DESIGN).v SCAN_DIR=$(FAULT_DIR)/scan/run

fault-layout:
	@python3 tests/faults/make_faults.py layout $(FAULT_DIR)/layout --source $(LAYOUT_DEF)
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) check-layout LAYOUT_DEF=$(FAULT_DIR)/layout/$(DESIGN).def CHECK_DIR=$(FAULT_DIR)/layout

fault-clock:
	@python3 tests/faults/make_faults.py clock $(FAULT_DIR)/clock --source $(CLOCK_DEF) --prefix '$(CORE_PREFIX)'
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) check-clock CLOCK_DEF=$(FAULT_DIR)/clock/$(DESIGN).def CHECK_DIR=$(FAULT_DIR)/clock

fault-equiv:
	@python3 tests/faults/make_faults.py equiv $(FAULT_DIR)/equiv --source $(EQUIV_NETLIST)
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) check-equiv EQUIV_NETLIST=$(FAULT_DIR)/equiv/$(DESIGN).v EQUIV_DIR=$(realpath build)/checks$(LEVEL_SUFFIX)/faults/equiv/run

# Each damage gets its own copy of the views and must make the check fail with the one line that it
# names and no other, because a crash or a second fault would hide whether the item under test saw it.
# The copy links the unchanged files, and every damage replaces the file that it changes.
VIEW_DAMAGES := missing_file lef_pin lef_size lef_pin_shape lef_obstruction netlist_port model_port model_arc model_period sdc_source pin_order

fault-views:
	@mkdir -p $(FAULT_DIR)/views
	@failed=0; \
	for damage in $(VIEW_DAMAGES); do \
	  copy=$(FAULT_DIR)/views/$$damage; \
	  rm -rf $$copy; cp -rl $(VIEWS_DIR) $$copy || exit 1; \
	  python3 tests/faults/views/damage.py $$damage $$copy $(DESIGN) > $$copy.damage || { cat $$copy.damage; failed=1; continue; }; \
	  grep "^damage:" $$copy.damage; \
	  expected=$$(sed -n 's/^expect: //p' $$copy.damage); \
	  python3 scripts/check_views.py $$copy $(VIEWS_DEF) --design $(DESIGN) > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -qxF "$$expected" $$copy.log && [ $$(grep -c "^FAIL" $$copy.log) -eq 1 ]; then \
	    echo "$$damage: failed as expected"; rm -rf $$copy; \
	  else \
	    echo "$$damage: FAIL, exit $$status, expected only the line: $$expected"; grep "^FAIL\|^Traceback" $$copy.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
