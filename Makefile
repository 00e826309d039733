include tools/tools.mk

NUM_LANES ?= 3
THREADS ?= 8
BUILD_DIR ?= build/bfc
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR = $(BUILD_DIR)/synth
export NUM_LANES THREADS BUILD_DIR FLOW_HOME SYNTH_DIR

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl flow/settings.tcl $(SDC) $(TOOL_FILES)

# A stage runs again only when the content of its inputs, or the lane count, has changed since it last
# passed: its stamp is a hash of those files.
define stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@stamp=$$(cat $(2) | sha256sum | cut -c1-32)-lanes$(NUM_LANES); \
	if [ -f $(BUILD_DIR)/$(1)/stamp ] && [ "$$(cat $(BUILD_DIR)/$(1)/stamp)" = "$$stamp" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1)/stamp; \
	  echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"; \
	  $(3) > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }; \
	  echo $$stamp > $(BUILD_DIR)/$(1)/stamp; \
	fi
endef

.PHONY: all synth floorplan place early check counts ci clean

all: place

synth:
	$(call stage,synth,$(RTL) $(SDC) $(TOOL_FILES),$(SYNTH))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_DIR)/bfc.v $(COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(LAYOUT) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD_DIR)/floorplan/bfc.odb $(COMMON) flow/place.tcl flow/slices.tcl flow/scan_stitch.tcl flow/slice_report.tcl,$(LAYOUT) flow/place.tcl)

early: place
	signoff run signoff/bfc.toml --early $(BUILD_DIR)/place/bfc.def --out build/flow/early

check: place
	$(LAYOUT) scripts/check_floorplan.tcl

# cell counts of the first synthesis for each lane count
counts:
	@for lanes in 2 3 4; do \
	  $(MAKE) synth NUM_LANES=$$lanes BUILD_DIR=build/lanes$$lanes || exit 1; \
	  grep -m1 cells build/lanes$$lanes/synth/cells.rpt | sed "s/^/NUM_LANES=$$lanes /"; \
	done

ci: early check

clean:
	rm -rf $(BUILD_DIR) build/flow
