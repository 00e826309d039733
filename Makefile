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

.PHONY: start eco_apply eco_repair eco-paths picture-patch all synth floorplan place cts grt route eco final gds views picture signoff slack power sram-paths early check fault-floorplan fault-slices counts test clean

all: views

synth:
	$(call stage,synth,$(RTL) $(SDC) $(TOOL_FILES),$(SYNTH))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_DIR)/bfc.v $(COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(LAYOUT) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD_DIR)/floorplan/bfc.odb $(COMMON) flow/place.tcl flow/slices.tcl flow/scan_stitch.tcl flow/slice_report.tcl flow/design_checks.tcl,$(LAYOUT) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD_DIR)/place/bfc.odb $(COMMON) flow/cts.tcl flow/slice_report.tcl,$(LAYOUT) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD_DIR)/cts/bfc.odb $(COMMON) flow/grt.tcl flow/slice_report.tcl,$(LAYOUT) flow/grt.tcl)

route: grt
	$(call stage,route,$(BUILD_DIR)/grt/bfc.odb $(COMMON) flow/route.tcl flow/slice_report.tcl,$(LAYOUT) flow/route.tcl)

eco: route
	$(call stage,eco,$(BUILD_DIR)/route/bfc.odb $(COMMON) flow/eco.tcl flow/slice_report.tcl,$(LAYOUT) flow/eco.tcl)

# Release 1.2's layout is the ECO's, so the final stage follows it. A new layout from the RTL runs
# the stages up to eco and then final with FINAL_SOURCE=eco.
final: eco_repair
	$(call stage,final,$(BUILD_DIR)/eco_repair/bfc.odb $(COMMON) flow/final.tcl flow/slice_report.tcl,FINAL_SOURCE=eco_repair SLOTS_FILE=$(START_DIR)/bfc/place/slots.txt $(LAYOUT) flow/final.tcl)

gds: final
	$(call stage,gds,$(BUILD_DIR)/final/bfc.def flow/gds.py,python3 flow/gds.py $(BUILD_DIR)/final/bfc.def $(BUILD_DIR)/final/bfc.gds)

# Release 1.1's routed layout, the start of the release 1.2 ECO: the flow of commit START_COMMIT is
# taken from git into a folder of its own and run there to its final stage. The folder is kept by
# make clean, and is rebuilt only when START_COMMIT changes or its last stage has not passed.
START_COMMIT := dcd656761c424a4d87aab292567a3898611e25a0
START_DIR := build/release-1.1
start:
	@if [ "$$(cat $(START_DIR)/commit 2>/dev/null)" != "$(START_COMMIT)" ]; then \
	  rm -rf $(START_DIR); mkdir -p $(START_DIR)/src; \
	  git archive $(START_COMMIT) | tar -x -C $(START_DIR)/src || exit 1; \
	  echo $(START_COMMIT) > $(START_DIR)/commit; \
	fi
	$(MAKE) -C $(START_DIR)/src final BUILD_DIR=$(abspath $(START_DIR))/bfc NUM_LANES=3 THREADS=$(THREADS)

# Release 1.2's functional ECO on the start layout: the patch between the start's netlist and the
# changed RTL's, applied with every start cell held, then repaired on the patched paths alone.
SS_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
START_FINAL = $(START_DIR)/bfc/final
eco_apply: synth start
	$(call stage,eco_apply,$(START_FINAL)/bfc.odb $(START_FINAL)/bfc.v $(SYNTH_DIR)/bfc.v $(COMMON) flow/eco_patch.py flow/eco_apply.tcl flow/slice_report.tcl,{ python3 flow/eco_patch.py --start $(START_FINAL)/bfc.v --new $(SYNTH_DIR)/bfc.v --liberty $(SS_LIBERTY) --patch $(BUILD_DIR)/eco_apply/patch.txt --report $(BUILD_DIR)/eco_apply/patch.rpt && START_DB=$(START_FINAL)/bfc.odb PATCH_FILE=$(BUILD_DIR)/eco_apply/patch.txt SLOTS_FILE=$(START_DIR)/bfc/place/slots.txt $(LAYOUT) flow/eco_apply.tcl; })

eco_repair: eco_apply
	$(call stage,eco_repair,$(BUILD_DIR)/eco_apply/bfc.odb $(COMMON) flow/eco_repair.tcl flow/slice_report.tcl,PATCH_FILE=$(BUILD_DIR)/eco_apply/patch.txt SLOTS_FILE=$(START_DIR)/bfc/place/slots.txt $(LAYOUT) flow/eco_repair.tcl)

# hand-off views in one folder, each timing view in a session with its own corner alone
# The stages keep their logs and stamps in folders of their own, so the views folder holds only what
# is handed off.
VIEWS = $(BUILD_DIR)/views
VIEW_INPUTS = $(BUILD_DIR)/final/bfc.odb $(BUILD_DIR)/final/bfc.spef $(COMMON)
views: gds
	$(call stage,views_layout,$(VIEW_INPUTS) constraints/bfc_shift.sdc flow/views.tcl flow/pin_order.tcl,$(LAYOUT) flow/views.tcl)
	$(call stage,views_ss,$(VIEW_INPUTS) flow/timing_view.tcl constraints/bfc_views.sdc,CORNER=ss $(LAYOUT) flow/timing_view.tcl)
	$(call stage,views_ff,$(VIEW_INPUTS) flow/timing_view.tcl constraints/bfc_views.sdc,CORNER=ff $(LAYOUT) flow/timing_view.tcl)
	cp $(BUILD_DIR)/final/bfc.gds $(BUILD_DIR)/final/bfc.v $(BUILD_DIR)/final/bfc.spef $(BUILD_DIR)/final/slices.rpt \
	  flow/slices.tcl $(VIEWS)/

# layout picture for the documents
picture: final
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/layout.png -colors 48 PNG8:doc/layout.png

# the whole build from a clean tree, sign-off and the project's own checks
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

# slack into the pins that the ECO's patch drives, on the patched layout and on the start layout
eco-paths: final
	PATHS_DB=$(BUILD_DIR)/final/bfc.odb PATHS_SPEF=$(BUILD_DIR)/final/bfc.spef PATCH_FILE=$(BUILD_DIR)/eco_apply/patch.txt \
	  PATHS_REPORT=$(BUILD_DIR)/final/eco_paths.rpt $(LAYOUT) flow/eco_paths.tcl > $(BUILD_DIR)/final/eco_paths.log 2>&1 || { tail -20 $(BUILD_DIR)/final/eco_paths.log; exit 1; }
	PATHS_DB=$(START_FINAL)/bfc.odb PATHS_SPEF=$(START_FINAL)/bfc.spef PATCH_FILE=$(BUILD_DIR)/eco_apply/patch.txt \
	  PATHS_REPORT=$(BUILD_DIR)/final/eco_paths_start.rpt $(LAYOUT) flow/eco_paths.tcl > $(BUILD_DIR)/final/eco_paths_start.log 2>&1 || { tail -20 $(BUILD_DIR)/final/eco_paths_start.log; exit 1; }
	@echo "patched layout:"; cat $(BUILD_DIR)/final/eco_paths.rpt; echo "start layout:"; cat $(BUILD_DIR)/final/eco_paths_start.rpt

# layout picture with the patch's cells and its repair buffers marked
picture-patch: final
	python3 scripts/patch_picture.py $(BUILD_DIR)/final/bfc.def $(BUILD_DIR)/eco_repair/added.txt \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef doc/layout_patch.png

# power of the final netlist on the workload, with the static drop at that power
power:
	signoff run signoff/bfc.toml -D build=$(BUILD_DIR) --only power,ir --out build/signoff/power-$(notdir $(BUILD_DIR))
	python3 scripts/power_groups.py build/signoff/power-$(notdir $(BUILD_DIR))/power/instances.tsv \
	  --macro-mw fakeram7_256x256=3.0

early: place
	signoff run signoff/bfc.toml -D build=$(BUILD_DIR) --early $(BUILD_DIR)/place/bfc.def --out build/flow/early

check: place
	$(LAYOUT) scripts/check_floorplan.tcl

# floorplan check and slice report on damaged copies
FAULT_BUILD = build/faults
SRAM_FAULT_LINE = FAIL: lane 1 SRAMs face each other (R0, R0)
SCAN_FAULT_LINE = FAIL: chain 10 does not end on a synchronizer's first stage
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
