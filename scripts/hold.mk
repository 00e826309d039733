HOLD_BUILD ?= $(BUILD_DIR)
HOLD_DIR ?= build/hold
HOLD_CORNERS ?= ff ss
HOLD_MODES = func shift
HOLD_STAGES = cts grt route eco

# The stage databases tell which repair added each buffer. A metal-only ECO's build has none of its
# own and keeps the hold buffers of its start, so name the start's build here for it.
HOLD_STAGE_BUILD ?= $(if $(wildcard $(HOLD_BUILD)/cts/$(DESIGN).def),$(HOLD_BUILD))

.PHONY: hold-buffers

# hold buffers of a final layout by chain and class, each mode and corner in a session of its own
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/paths_*.tsv $(HOLD_DIR)/classes.rpt $(HOLD_DIR)/classes.csv $(HOLD_DIR)/chains.csv
	@for corner in $(HOLD_CORNERS); do for mode in $(HOLD_MODES); do \
	  echo "hold-buffers: $$mode at $$corner, log in $(HOLD_DIR)/$${mode}_$$corner.log"; \
	  BUILD_DIR=$(HOLD_BUILD) CORNER=$$corner HOLD_MODE=$$mode HOLD_SDC=constraints/bfc_$$mode.sdc \
	  HOLD_DB=$(HOLD_BUILD)/final/$(DESIGN).odb HOLD_SPEF=$(HOLD_BUILD)/final/$(DESIGN).spef \
	  HOLD_OUT=$(HOLD_DIR)/paths_$${mode}_$$corner.tsv \
	  $(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 || \
	  { tail -20 $(HOLD_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/hold_classes.py $(HOLD_BUILD)/final --design $(DESIGN) \
	  --paths $(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/paths_$(mode)_$(corner).tsv)) \
	  --constraints $(foreach mode,$(HOLD_MODES),constraints/bfc_$(mode).sdc) \
	  $(if $(HOLD_STAGE_BUILD),--stages $(foreach stage,$(HOLD_STAGES),$(stage)=$(HOLD_STAGE_BUILD)/$(stage)/$(DESIGN).def)) \
	  --report $(HOLD_DIR)/classes.rpt --csv $(HOLD_DIR)/classes.csv --chains $(HOLD_DIR)/chains.csv

.PHONY: chain-ends

# shift timing and wire of every chain's ends on the final layout, the ring chain against the core
# chains' worst
CHAIN_REPORT ?= $(BUILD_DIR)/final/chain_ends.rpt
chain-ends:
	@[ -f $(BUILD_DIR)/final/$(DESIGN).odb ] || { echo "chain-ends: FAIL, $(BUILD_DIR)/final/$(DESIGN).odb is missing"; exit 1; }
	CHAIN_REPORT=$(CHAIN_REPORT) $(LAYOUT) scripts/chain_ends.tcl > $(BUILD_DIR)/final/chain_ends.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/final/chain_ends.log; exit 1; }
	@cat $(CHAIN_REPORT)
