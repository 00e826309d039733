include tools/tools.mk

NUM_LANES ?= 3
THREADS ?= 8
BUILD_DIR ?= build/bfc
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR = $(BUILD_DIR)/synth
export NUM_LANES THREADS BUILD_DIR FLOW_HOME SYNTH_DIR

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC := constraints/bfc_flow.sdc constraints/bfc_func.sdc
COMMON := flow/common.tcl flow/settings.tcl $(SDC) $(TOOL_FILES)

# A stage runs again only when the content of its inputs, or the lane count, has changed since it last
# passed: its stamp is a hash of those files.
# $(call stage_in,folder,name,inputs,command)
define stage_in
	@mkdir -p $(1)/$(2)
	@stamp=$$(cat $(3) | sha256sum | cut -c1-32)-lanes$(NUM_LANES); \
	if [ -f $(1)/$(2)/stamp ] && [ "$$(cat $(1)/$(2)/stamp)" = "$$stamp" ]; then \
	  echo "$(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2)/stamp; \
	  echo "$(2): running, log in $(1)/$(2)/$(2).log"; \
	  $(4) > $(1)/$(2)/$(2).log 2>&1 || { tail -30 $(1)/$(2)/$(2).log; exit 1; }; \
	  echo $$stamp > $(1)/$(2)/stamp; \
	fi
endef
stage = $(call stage_in,$(BUILD_DIR),$(1),$(2),$(3))

.PHONY: release-1.2.1 compare-abstract all synth floorplan place cts grt route eco final gds views picture signoff slack power sram-paths early check spares fault-floorplan fault-slices counts test clean

all: views

synth:
	$(call stage,synth,$(RTL) $(SDC) $(TOOL_FILES),$(SYNTH))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_DIR)/bfc.v $(COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(LAYOUT) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD_DIR)/floorplan/bfc.odb $(COMMON) flow/place.tcl flow/slices.tcl flow/spares.tcl flow/scan_stitch.tcl flow/slice_report.tcl flow/design_checks.tcl,$(LAYOUT) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD_DIR)/place/bfc.odb $(COMMON) flow/cts.tcl flow/slice_report.tcl,$(LAYOUT) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD_DIR)/cts/bfc.odb $(COMMON) flow/grt.tcl flow/slice_report.tcl,$(LAYOUT) flow/grt.tcl)

route: grt
	$(call stage,route,$(BUILD_DIR)/grt/bfc.odb $(COMMON) flow/route.tcl flow/slice_report.tcl,$(LAYOUT) flow/route.tcl)

eco: route
	$(call stage,eco,$(BUILD_DIR)/route/bfc.odb $(COMMON) flow/eco.tcl flow/slice_report.tcl,$(LAYOUT) flow/eco.tcl)

final: eco
	$(call stage,final,$(BUILD_DIR)/eco/bfc.odb $(COMMON) flow/final.tcl flow/slice_report.tcl,$(LAYOUT) flow/final.tcl)

gds: final
	$(call stage,gds,$(BUILD_DIR)/final/bfc.def flow/gds.py,python3 flow/gds.py $(BUILD_DIR)/final/bfc.def $(BUILD_DIR)/final/bfc.gds)

# hand-off views in one folder, each timing view in a session with its own corner alone
# The stages keep their logs and stamps in folders of their own, so the views folder holds only what
# is handed off.
# $(call views_of,build folder)
define views_of
	$(call stage_in,$(1),views_layout,$(1)/final/bfc.odb $(1)/final/bfc.spef $(COMMON) constraints/bfc_shift.sdc flow/views.tcl flow/pin_order.tcl,BUILD_DIR=$(1) $(LAYOUT) flow/views.tcl)
	$(call stage_in,$(1),views_ss,$(1)/final/bfc.odb $(1)/final/bfc.spef $(COMMON) flow/timing_view.tcl constraints/bfc_views.sdc,BUILD_DIR=$(1) CORNER=ss $(LAYOUT) flow/timing_view.tcl)
	$(call stage_in,$(1),views_ff,$(1)/final/bfc.odb $(1)/final/bfc.spef $(COMMON) flow/timing_view.tcl constraints/bfc_views.sdc,BUILD_DIR=$(1) CORNER=ff $(LAYOUT) flow/timing_view.tcl)
	cp $(1)/final/bfc.gds $(1)/final/bfc.v $(1)/final/bfc.spef $(1)/final/slices.rpt flow/slices.tcl $(1)/views/
endef

views: gds
	$(call views_of,$(BUILD_DIR))

# layout picture for the documents, and the spare cells over the placed cells
picture: final
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/layout.png -colors 48 PNG8:doc/layout.png
	python3 scripts/spare_picture.py $(BUILD_DIR)/final/bfc.def $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef doc/layout_spares.png

# Release 1.2.1 rebuilt from its commit in a folder of its own (this needs the repository's history),
# and this build's outline, pin shapes and pin order compared with its abstract
RELEASE_121 = build/release-1.2.1
release-1.2.1:
	rm -rf $(RELEASE_121) && mkdir -p $(RELEASE_121)
	git archive cf7201a | tar -x -C $(RELEASE_121)
	$(MAKE) -C $(RELEASE_121) gds eco-views

compare-abstract: views
	@[ -d $(RELEASE_121)/build/bfc_status/views ] || { echo "FAIL: no views of release 1.2.1, run make release-1.2.1"; exit 1; }
	python3 scripts/compare_abstract.py $(RELEASE_121)/build/bfc_status/views $(BUILD_DIR)/views

# The whole build from a clean tree: layout, views, sign-off and the project's own checks.
signoff:
	$(MAKE) clean
	$(MAKE) views
	@status=0; \
	signoff run signoff/bfc.toml -D build=$(BUILD_DIR) --out build/signoff/full || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

slack:
	signoff run signoff/bfc.toml -D build=$(BUILD_DIR) --only slack,electrical --out build/signoff/slack-$(notdir $(BUILD_DIR))

# paths around the SRAMs and their clock gates on the final layout
sram-paths: final
	$(LAYOUT) flow/sram_paths.tcl > $(BUILD_DIR)/final/sram_paths.log 2>&1 || { tail -20 $(BUILD_DIR)/final/sram_paths.log; exit 1; }
	@cat $(BUILD_DIR)/final/sram_paths.rpt

# power of the final netlist on the workload, with the static drop at that power
power:
	signoff run signoff/bfc.toml -D build=$(BUILD_DIR) --only power,ir --out build/signoff/power-$(notdir $(BUILD_DIR))
	python3 scripts/power_groups.py build/signoff/power-$(notdir $(BUILD_DIR))/power/instances.tsv \
	  --macro-mw fakeram7_256x256=3.0

early: place
	signoff run signoff/bfc.toml -D build=$(BUILD_DIR) --early $(BUILD_DIR)/place/bfc.def --out build/flow/early

check: place
	$(LAYOUT) scripts/check_floorplan.tcl

# spare clusters, their ties and the largest distance from a standard cell to a spare of each kind
SPARE_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/bfc.def) $(BUILD_DIR)/place/bfc.def)
SPARE_DISTANCE_LIMIT = 40
spares:
	python3 scripts/spare_report.py $(SPARE_DEF) --limit $(SPARE_DISTANCE_LIMIT) --report $(BUILD_DIR)/spares.rpt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

# floorplan check and slice report on damaged copies
FAULT_BUILD = build/faults
SRAM_FAULT_LINE = FAIL: lane 1 SRAMs face each other (R0, R0)
SCAN_FAULT_LINE = FAIL: chain 10 does not end on a synchronizer's first stage
SPARE_FAULT_LINE = FAIL: every spare input tied within its own cluster (1 not)
SLICE_FAULT_LINE = slices: worst displacement 2.000 um, 1 over 1.0 um, 0 missing

# Copies the placed design to $(FAULT_BUILD)/$(1), damages it with $(2) and runs $(3) on the copy. It
# passes when the run fails with the line named by $(4) and with no other failed item, because a crash
# or a second failure would hide whether the item under test caught the damage.
define fault
	@rm -rf $(FAULT_BUILD)/$(1)
	@mkdir -p $(FAULT_BUILD)/$(1)/place
	@cp $(BUILD_DIR)/place/bfc.odb $(BUILD_DIR)/place/slots.txt $(FAULT_BUILD)/$(1)/place/
	@BUILD_DIR=$(FAULT_BUILD)/$(1) $(LAYOUT) $(2) > $(FAULT_BUILD)/$(1)/damage.log 2>&1 || { tail -20 $(FAULT_BUILD)/$(1)/damage.log; exit 1; }
	@grep -h "^damage:" $(FAULT_BUILD)/$(1)/damage.log
	@BUILD_DIR=$(FAULT_BUILD)/$(1) $(LAYOUT) $(3) > $(FAULT_BUILD)/$(1)/check.log 2>&1; status=$$?; \
	grep -h "^FAIL\|^Error\|^slices:\|failed$$" $(FAULT_BUILD)/$(1)/check.log; \
	if [ $$status -ne 0 ] && grep -qxF "$($(4))" $(FAULT_BUILD)/$(1)/check.log && \
	  ! grep "^FAIL" $(FAULT_BUILD)/$(1)/check.log | grep -qvxF "$($(4))"; then \
	  echo "$(1): failed as expected"; \
	else \
	  echo "$(1): FAIL, exit $$status, expected only the line: $($(4))"; exit 1; \
	fi
endef

fault-floorplan: place
	$(call fault,floorplan/sram,tests/faults/floorplan/sram_turned.tcl,scripts/check_floorplan.tcl,SRAM_FAULT_LINE)
	$(call fault,floorplan/scan,tests/faults/floorplan/scan_end.tcl,scripts/check_floorplan.tcl,SCAN_FAULT_LINE)
	$(call fault,floorplan/spare,tests/faults/floorplan/spare_untied.tcl,scripts/check_floorplan.tcl,SPARE_FAULT_LINE)

fault-slices: place
	$(call fault,slices,tests/faults/slices/slot_moved.tcl,tests/faults/slices/report.tcl,SLICE_FAULT_LINE)

# cell counts of the first synthesis for each lane count
counts:
	@for lanes in 2 3 4; do \
	  $(MAKE) synth NUM_LANES=$$lanes BUILD_DIR=build/lanes$$lanes || exit 1; \
	  grep -m1 cells build/lanes$$lanes/synth/cells.rpt | sed "s/^/NUM_LANES=$$lanes /"; \
	done

# the test command that CI runs
test:
	bash scripts/test.sh

-include scripts/checks.mk

clean:
	rm -rf $(BUILD_DIR) build/flow build/signoff/full build/signoff/slack
