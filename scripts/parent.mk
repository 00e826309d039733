ifndef LAYOUT
include tools/tools.mk
endif

DESIGN ?= bfc
BUILD_DIR ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
# bfc keeps its folder, and another level's parent runs beside it
PARENT_DIR ?= build/parent$(if $(filter bfc,$(DESIGN)),,-$(DESIGN))
PARENT_THREADS = 4
export FLOW_HOME

.PHONY: parent-timing fault-parent

# $(call parent_session,folder,view,mode,corner,log,environment)
parent_session = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) PARENT_DIR=$(1) PARENT_VIEW=$(2) PARENT_MODE=$(3) CORNER=$(4) \
  THREADS=$(PARENT_THREADS) $(6) $(LAYOUT) scripts/parent_timing.tcl > $(5) 2>&1

# Two copies of the block under one parent, timed flat and on the views, each mode and corner in a
# session of its own. The views sessions read the flat results of their mode and corner.
parent-timing:
	@mkdir -p $(PARENT_DIR)
	@rm -f $(PARENT_DIR)/*.rpt $(PARENT_DIR)/*.tsv $(PARENT_DIR)/*.log
	python3 scripts/parent_netlist.py --build $(BUILD_DIR) --module $(DESIGN) --out $(PARENT_DIR)
	@status=0; \
	for mode in func shift; do for corner in ss ff; do for view in flat views; do \
	  run=$${view}_$${mode}_$$corner; \
	  echo "parent: $$view $$mode $$corner, log in $(PARENT_DIR)/$$run.log"; \
	  $(call parent_session,$(PARENT_DIR),$$view,$$mode,$$corner,$(PARENT_DIR)/$$run.log) || \
	    { status=1; grep -h "^FAIL\|^Error" $(PARENT_DIR)/$$run.log; }; \
	  [ -f $(PARENT_DIR)/$$run.rpt ] && cat $(PARENT_DIR)/$$run.rpt >> $(PARENT_DIR)/parent_timing.rpt; \
	done; done; done; \
	echo "parent: clock driver sweep, log in $(PARENT_DIR)/sweep_func_ff.log"; \
	$(call parent_session,$(PARENT_DIR),sweep,func,ff,$(PARENT_DIR)/sweep_func_ff.log) || \
	  { status=1; grep -h "^FAIL\|^Error" $(PARENT_DIR)/sweep_func_ff.log; }; \
	[ -f $(PARENT_DIR)/sweep_func_ff.rpt ] && cat $(PARENT_DIR)/sweep_func_ff.rpt >> $(PARENT_DIR)/parent_timing.rpt; \
	grep -h "^FAIL" $(PARENT_DIR)/*.log >> $(PARENT_DIR)/parent_timing.rpt; \
	cat $(PARENT_DIR)/parent_timing.rpt; \
	exit $$status

# A parent run with one copy's SPEF left out or cut short must stop on the annotation check. Each
# case passes only when the run fails with its expected line and no other failed item.
PARENT_FAULT_DIR = $(PARENT_DIR)/faults
PARENT_LEFT_OUT_LINE = FAIL: u_carrier1 nets lack parasitics
PARENT_CUT_LINE = FAIL: u_carrier0 nets lack parasitics

# $(call parent_fault,case,environment,expected line)
define parent_fault
	@rm -rf $(PARENT_FAULT_DIR)/$(1) && mkdir -p $(PARENT_FAULT_DIR)/$(1)
	@python3 scripts/parent_netlist.py --build $(BUILD_DIR) --module $(DESIGN) --out $(PARENT_FAULT_DIR)/$(1) > /dev/null
	@$(call parent_session,$(PARENT_FAULT_DIR)/$(1),flat,func,ff,$(PARENT_FAULT_DIR)/$(1)/check.log,$(2)); status=$$?; \
	grep -h "^FAIL\|^Error\|^parasitics:" $(PARENT_FAULT_DIR)/$(1)/check.log; \
	if [ $$status -ne 0 ] && grep -qxF "$(3)" $(PARENT_FAULT_DIR)/$(1)/check.log && \
	  ! grep "^FAIL" $(PARENT_FAULT_DIR)/$(1)/check.log | grep -qvxF "$(3)"; then \
	  echo "parent $(1): failed as expected"; \
	else \
	  echo "parent $(1): FAIL, exit $$status, expected only the line: $(3)"; exit 1; \
	fi
endef

fault-parent:
	$(call parent_fault,spef_left_out,PARENT_SPEF_u_carrier1=none,$(PARENT_LEFT_OUT_LINE))
	@mkdir -p $(PARENT_FAULT_DIR)
	@python3 tests/faults/parent/cut_spef.py $(BUILD_DIR)/final/$(DESIGN).spef $(PARENT_FAULT_DIR)/cut.spef
	$(call parent_fault,spef_cut,PARENT_SPEF_u_carrier0=$(PARENT_FAULT_DIR)/cut.spef,$(PARENT_CUT_LINE))
