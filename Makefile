include tools/tools.mk

# The level is bfc (three lanes, the lane count a parameter) or the four-lane derivative bfc4, each with
# its own design description, settings and build folder.
# Results repeat for one thread count, and the two levels' runs go side by side on 14 threads.
LEVEL ?= bfc
ifeq ($(LEVEL),bfc)
NUM_LANES ?= 3
DESIGN_JSON ?= design.json
THREADS ?= 8
else
NUM_LANES ?= 4
DESIGN_JSON ?= designs/$(LEVEL).json
THREADS ?= 6
endif
DESIGN := $(LEVEL)
BUILD_DIR ?= build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR = $(BUILD_DIR)/synth
export NUM_LANES DESIGN DESIGN_JSON THREADS BUILD_DIR FLOW_HOME SYNTH_DIR

RTL := $(DESIGN_JSON) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC := constraints/bfc_flow.sdc constraints/bfc_func.sdc
COMMON := flow/common.tcl flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl) $(SDC) $(TOOL_FILES)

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

.PHONY: eco-tree eco-synth bench-lanes2 eco_patch eco_spares eco_trial eco_repair eco-final eco-gds eco-views eco-paths eco-sram-paths picture-eco release-1.2.1 release-1.3.1 release-1.4 fault-chains compare-abstract all synth floorplan place cts grt route eco final gds views picture signoff slack power sram-paths early check spares fault-floorplan fault-slices counts test clean

all: views

synth:
	$(call stage,synth,$(RTL) $(SDC) $(TOOL_FILES),$(SYNTH))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_DIR)/$(DESIGN).v $(COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(LAYOUT) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD_DIR)/floorplan/$(DESIGN).odb $(COMMON) flow/place.tcl flow/slices.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/slice_report.tcl flow/design_checks.tcl,$(LAYOUT) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD_DIR)/place/$(DESIGN).odb $(COMMON) flow/cts.tcl flow/scan_chains.tcl flow/scan_order.tcl flow/slice_report.tcl,$(LAYOUT) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD_DIR)/cts/$(DESIGN).odb $(COMMON) flow/grt.tcl flow/slice_report.tcl,$(LAYOUT) flow/grt.tcl)

route: grt
	$(call stage,route,$(BUILD_DIR)/grt/$(DESIGN).odb $(COMMON) flow/route.tcl flow/slice_report.tcl,$(LAYOUT) flow/route.tcl)

eco: route
	$(call stage,eco,$(BUILD_DIR)/route/$(DESIGN).odb $(COMMON) flow/eco.tcl flow/slice_report.tcl,$(LAYOUT) flow/eco.tcl)

final: eco
	$(call stage,final,$(BUILD_DIR)/eco/$(DESIGN).odb $(COMMON) flow/final.tcl flow/slice_report.tcl,$(LAYOUT) flow/final.tcl)

gds: final
	$(call stage,gds,$(BUILD_DIR)/final/$(DESIGN).def flow/gds.py,python3 flow/gds.py $(BUILD_DIR)/final/$(DESIGN).def $(BUILD_DIR)/final/$(DESIGN).gds)

# A metal-only ECO takes the patches in eco/ to a copy of this tree in its own build folder, runs the
# changed design's synthesis and bench in that copy, and patches this build's final layout with its
# spare cells. Release 1.3.1 was made so, and its patches are part of the RTL since release 1.4.
ECO_DIR ?= build/bfc_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
START_FINAL = $(BUILD_DIR)/final
SS_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

eco-tree:
	@[ -n "$(ECO_PATCHES)" ] || { echo "FAIL: no patches in eco/"; exit 1; }
	@python3 scripts/eco_tree.py --build $(ECO_DIR) --patches $(ECO_PATCHES)

eco-synth: eco-tree
	$(MAKE) -C $(ECO_SRC) synth BUILD_DIR=$(abspath $(ECO_DIR)) NUM_LANES=$(NUM_LANES) THREADS=$(THREADS)

# The patch between the start's netlist and the changed RTL's, mapped onto the spare kinds and given
# to spares near the pins that it joins.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef
ECO_TOP_LAYER = M4
eco_patch: final eco-synth
	$(call stage_in,$(ECO_DIR),eco_patch,$(START_FINAL)/$(DESIGN).v $(START_FINAL)/$(DESIGN).def $(ECO_DIR)/synth/$(DESIGN).v flow/eco_patch.py,python3 flow/eco_patch.py --start $(START_FINAL)/$(DESIGN).v --new $(ECO_DIR)/synth/$(DESIGN).v --liberty $(SS_LIBERTY) --spares spare_ --def $(START_FINAL)/$(DESIGN).def --top-layer $(ECO_TOP_LAYER) --patch $(ECO_DIR)/eco_patch/patch.txt --report $(ECO_DIR)/eco_patch/patch.rpt)

eco_spares: eco_patch
	$(call stage_in,$(ECO_DIR),eco_spares,$(ECO_DIR)/eco_patch/patch.txt $(START_FINAL)/$(DESIGN).def flow/eco_patch.py flow/eco_spares.py $(TOOL_FILES) tools/spare_map.tcl,python3 flow/eco_spares.py --patch $(ECO_DIR)/eco_patch/patch.txt --liberty $(SS_LIBERTY) --def $(START_FINAL)/$(DESIGN).def --lef $(CELL_LEF) --map-command "$(SPARE_MAP)" --work $(ECO_DIR)/eco_spares --assign $(ECO_DIR)/eco_spares/assign.txt --rewire $(ECO_DIR)/eco_spares/rewire.txt --report $(ECO_DIR)/eco_spares/spares.rpt)

# The used spares are rewired on the start database, and the touched nets are routed in a scratch
# layout that holds every other wire, then spliced back. A trial pass finds the nets that break the
# slew or capacitance limits, the patch's loads on them move behind spare buffers, and the final pass
# rewires and routes again from the start. The slice report reads the start's slot list.
# $(call eco_pass,rewire stage,route stage,layout stage,rewire file)
define eco_pass
	$(call stage_in,$(ECO_DIR),$(1),$(START_FINAL)/$(DESIGN).odb $(4) $(COMMON) flow/eco_rewire.tcl,BUILD_DIR=$(ECO_DIR) ECO_STAGE=$(1) START_DB=$(START_FINAL)/$(DESIGN).odb REWIRE_FILE=$(4) $(LAYOUT) flow/eco_rewire.tcl)
	$(call stage_in,$(ECO_DIR),$(2),$(ECO_DIR)/$(1)/$(DESIGN).def $(ECO_DIR)/$(1)/touched.txt $(ECO_DIR)/$(1)/branches.txt flow/settings.tcl flow/eco_settings.tcl flow/eco_hold.py flow/eco_route.tcl $(TOOL_FILES),{ python3 flow/eco_hold.py hold --rewired $(ECO_DIR)/$(1)/$(DESIGN).def --touched $(ECO_DIR)/$(1)/touched.txt --branches $(ECO_DIR)/$(1)/branches.txt --branched $(ECO_DIR)/$(2)/branched.txt --lef $(TECH_LEF) --out $(ECO_DIR)/$(2)/held.def && BUILD_DIR=$(ECO_DIR) ECO_STAGE=$(2) $(LAYOUT) flow/eco_route.tcl && python3 flow/eco_hold.py splice --rewired $(ECO_DIR)/$(1)/$(DESIGN).def --touched $(ECO_DIR)/$(1)/touched.txt --branched $(ECO_DIR)/$(2)/branched.txt --routed $(ECO_DIR)/$(2)/routed.def --out $(ECO_DIR)/$(2)/$(DESIGN).def; })
	@mkdir -p $(ECO_DIR)/place && cp $(BUILD_DIR)/place/slots.txt $(ECO_DIR)/place/
	$(call stage_in,$(ECO_DIR),$(3),$(ECO_DIR)/$(2)/$(DESIGN).def $(COMMON) flow/eco_layout.tcl flow/slice_report.tcl,BUILD_DIR=$(ECO_DIR) ECO_STAGE=$(3) ROUTED_DEF=$(ECO_DIR)/$(2)/$(DESIGN).def $(LAYOUT) flow/eco_layout.tcl)
endef

eco_trial: eco_spares
	$(call eco_pass,eco_rewire_trial,eco_route_trial,eco_trial,$(ECO_DIR)/eco_spares/rewire.txt)

eco_repair: eco_trial
	$(call stage_in,$(ECO_DIR),eco_repair,$(ECO_DIR)/eco_trial/$(DESIGN).odb $(ECO_DIR)/eco_trial/$(DESIGN).spef $(ECO_DIR)/eco_spares/rewire.txt $(ECO_DIR)/eco_spares/assign.txt $(COMMON) flow/eco_repair.tcl flow/eco_buffers.py,{ BUILD_DIR=$(ECO_DIR) CORNER=ss $(LAYOUT) flow/eco_repair.tcl && python3 flow/eco_buffers.py --violations $(ECO_DIR)/eco_repair/violations.rpt --trial $(ECO_DIR)/eco_trial/$(DESIGN).def --start $(START_FINAL)/$(DESIGN).def --lef $(CELL_LEF) --rewire $(ECO_DIR)/eco_spares/rewire.txt --assign $(ECO_DIR)/eco_spares/assign.txt --out-rewire $(ECO_DIR)/eco_repair/rewire.txt --out-assign $(ECO_DIR)/eco_repair/assign.txt --report $(ECO_DIR)/eco_repair/repair.rpt; })

eco-final: eco_repair
	$(call eco_pass,eco_rewire,eco_route,final,$(ECO_DIR)/eco_repair/rewire.txt)
	python3 scripts/wire_changes.py $(START_FINAL)/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).def --lef $(TECH_LEF) --report $(ECO_DIR)/final/wire_changes.rpt

eco-gds: eco-final
	$(call stage_in,$(ECO_DIR),gds,$(ECO_DIR)/final/$(DESIGN).def flow/gds.py,python3 flow/gds.py $(ECO_DIR)/final/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).gds)

eco-views: eco-gds
	$(call views_of,$(ECO_DIR))

# The half subframe bit's cases with two lanes. The simulator exits 0 on a failed bench, so its last
# line decides.
bench-lanes2:
	@mkdir -p $(BUILD_DIR)/bench_lanes2
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + ["tests/xprop/fakeram7_256x256.sv", "tests/xprop/ICGx1_ASAP7_75t_R.sv"] + design["bench"]["files"]))' \
	  design.json > $(BUILD_DIR)/bench_lanes2/files.f
	@$(call simulate_bench,bfc_tb,$(BUILD_DIR)/bench_lanes2/files.f,+define+BENCH_LANES=2 +test=status_lanes2 +period_ns=1,$(BUILD_DIR)/bench_lanes2/sim.log); \
	tail -3 $(BUILD_DIR)/bench_lanes2/sim.log; tail -1 $(BUILD_DIR)/bench_lanes2/sim.log | grep -qx "BENCH PASS"

# worst slack through the patch's pins, by mode and corner, each corner in a session of its own
eco-paths: eco-final
	@rm -f $(ECO_DIR)/final/eco_paths.rpt
	@for mode in func shift; do for corner in ss ff; do \
	  PATHS_DB=$(ECO_DIR)/final/$(DESIGN).odb PATHS_SPEF=$(ECO_DIR)/final/$(DESIGN).spef PATHS_SDC=constraints/bfc_$$mode.sdc \
	  PATHS_MODE=$$mode CORNER=$$corner ASSIGN_FILE=$(ECO_DIR)/eco_repair/assign.txt \
	  REWIRE_FILE=$(ECO_DIR)/eco_repair/rewire.txt PATHS_REPORT=$(ECO_DIR)/final/eco_paths.rpt \
	  $(LAYOUT) flow/eco_paths.tcl > $(ECO_DIR)/final/eco_paths_$${mode}_$$corner.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/final/eco_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(ECO_DIR)/final/eco_paths.rpt

eco-sram-paths: eco-final
	BUILD_DIR=$(ECO_DIR) $(LAYOUT) flow/sram_paths.tcl > $(ECO_DIR)/final/sram_paths.log 2>&1 || { tail -20 $(ECO_DIR)/final/sram_paths.log; exit 1; }
	@cat $(ECO_DIR)/final/sram_paths.rpt

# hand-off views in one folder, each timing view in a session with its own corner alone
# The stages keep their logs and stamps in folders of their own, so the views folder holds only what
# is handed off.
# $(call views_of,build folder)
define views_of
	$(call stage_in,$(1),views_layout,$(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).spef $(COMMON) constraints/bfc_shift.sdc flow/views.tcl flow/pin_order.tcl,BUILD_DIR=$(1) $(LAYOUT) flow/views.tcl)
	$(call stage_in,$(1),views_ss,$(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).spef $(COMMON) flow/timing_view.tcl constraints/bfc_views.sdc,BUILD_DIR=$(1) CORNER=ss $(LAYOUT) flow/timing_view.tcl)
	$(call stage_in,$(1),views_ff,$(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).spef $(COMMON) flow/timing_view.tcl constraints/bfc_views.sdc,BUILD_DIR=$(1) CORNER=ff $(LAYOUT) flow/timing_view.tcl)
	cp $(1)/final/$(DESIGN).gds $(1)/final/$(DESIGN).v $(1)/final/$(DESIGN).spef $(1)/final/slices.rpt flow/slices.tcl $(1)/views/
	python3 scripts/check_scan.py $(1)/final/$(DESIGN).v $(1)/final/chains --top $(DESIGN) --list $(1)/views/$(DESIGN)_chains.csv
endef

views: gds
	$(call views_of,$(BUILD_DIR))

# layout picture for the documents, and the spare cells over the placed cells
# bfc's pictures are doc/layout.png and doc/layout_spares.png, a derivative's carry its name
PICTURE_NAME = $(if $(filter bfc,$(DESIGN)),layout,layout_$(DESIGN))
picture: final
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/layout.png -colors 48 PNG8:doc/$(PICTURE_NAME).png
	python3 scripts/spare_picture.py $(BUILD_DIR)/final/$(DESIGN).def $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef doc/$(PICTURE_NAME)_spares.png

# used spares and the new wires over the patched layout
picture-eco: eco-final
	python3 scripts/eco_picture.py $(START_FINAL)/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).def $(ECO_DIR)/eco_repair/assign.txt \
	  $(ECO_DIR)/final/wire_changes.rpt $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef doc/layout_eco.png

# Release 1.2.1 rebuilt from its commit in a folder of its own (this needs the repository's history),
# and this build's outline, pin shapes and pin order compared with its abstract
RELEASE_121 = build/release-1.2.1
release-1.2.1:
	rm -rf $(RELEASE_121) && mkdir -p $(RELEASE_121)
	git archive cf7201a | tar -x -C $(RELEASE_121)
	$(MAKE) -C $(RELEASE_121) gds eco-views

# Release 1.3.1 rebuilt from its commit in a folder of its own: release 1.3's layout and the metal-only
# ECO on it, each final DEF checked against its sign-off run's. In a tree without history, RELEASE_GIT
# names a clone that has it.
RELEASE_GIT ?= .
RELEASE_131 = build/release-1.3.1
RELEASE_131_BASE = c79ca450c490153148ae0b37eefc4949250292137dd8bdb1b89c1d2505eae078
RELEASE_131_ECO = cab70c4ebbeae42f1ecb8a7eac709ca05edbf40091805742423608f7f68d9b9d
release-1.3.1:
	rm -rf $(RELEASE_131) && mkdir -p $(RELEASE_131)
	git -C $(RELEASE_GIT) archive 808a99b | tar -x -C $(RELEASE_131)
	$(MAKE) -C $(RELEASE_131) views eco-views
	@echo "$(RELEASE_131_BASE)  $(RELEASE_131)/build/bfc/final/bfc.def" | sha256sum -c
	@echo "$(RELEASE_131_ECO)  $(RELEASE_131)/build/bfc_subframe/final/bfc.def" | sha256sum -c

# Release 1.4 rebuilt from its commit in a folder of its own, with its views, and its final DEF checked
# against signoff-12's. The layout depends on the thread count, so the export is built with release
# 1.4's level, lane count and threads whatever this build's are. In a tree without history,
# RELEASE_GIT names a clone that has it.
RELEASE_14 = build/release-1.4
RELEASE_14_DEF = $(RELEASE_14)/build/bfc/final/bfc.def
RELEASE_14_SHA = 2393226cf195dbe5945420f4de692554347c150b4ba0849161debde7c45053e1
release-1.4:
	rm -rf $(RELEASE_14) && mkdir -p $(RELEASE_14)
	git -C $(RELEASE_GIT) archive c07dc15 | tar -x -C $(RELEASE_14)
	$(MAKE) -C $(RELEASE_14) views LEVEL=bfc DESIGN=bfc DESIGN_JSON=design.json NUM_LANES=3 THREADS=8 BUILD_DIR=build/bfc
	@echo "$(RELEASE_14_SHA)  $(RELEASE_14_DEF)" | sha256sum -c

# outline, pin shapes and pin order of this build's views against release 1.4's
ABSTRACT_REFERENCE ?= $(RELEASE_14)/build/bfc/views
ABSTRACT_BUILD ?= $(BUILD_DIR)/views
compare-abstract:
	@[ -d $(ABSTRACT_REFERENCE) ] || { echo "FAIL: no views in $(ABSTRACT_REFERENCE)"; exit 1; }
	@[ -d $(ABSTRACT_BUILD) ] || { echo "FAIL: no views in $(ABSTRACT_BUILD)"; exit 1; }
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_BUILD)

# The level's whole build from a clean tree, its sign-off, and the project's own checks on the layout,
# its views, its spares and its parent, with the two-lane cases for bfc. SIGNOFF_FLAGS adds options to
# sign-off, such as --release or --record.
# make -n runs every recipe line that holds $(MAKE), so the sign-off command stands on a line of its
# own, and a failed step leaves a mark that lets the later steps run.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = build/signoff/full$(LEVEL_SUFFIX)
SIGNOFF_EXTRAS = $(if $(filter bfc,$(DESIGN)),bench-lanes2) spares parent-timing
SIGNOFF_FAILED = $(BUILD_DIR)/signoff.failed
signoff:
	$(MAKE) clean
	$(MAKE) views
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD_DIR) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || touch $(SIGNOFF_FAILED)
	$(MAKE) checks || touch $(SIGNOFF_FAILED)
	$(MAKE) $(SIGNOFF_EXTRAS) || touch $(SIGNOFF_FAILED)
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL, a step above failed"; exit 1; fi

slack:
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD_DIR) --only slack,electrical --out build/signoff/slack-$(notdir $(BUILD_DIR))

# paths around the SRAMs and their clock gates on the final layout
sram-paths: final
	$(LAYOUT) flow/sram_paths.tcl > $(BUILD_DIR)/final/sram_paths.log 2>&1 || { tail -20 $(BUILD_DIR)/final/sram_paths.log; exit 1; }
	@cat $(BUILD_DIR)/final/sram_paths.rpt

# power of the final netlist on the workload, with the static drop at that power
power:
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD_DIR) --only power,ir --out build/signoff/power-$(notdir $(BUILD_DIR))
	python3 scripts/power_groups.py build/signoff/power-$(notdir $(BUILD_DIR))/power/instances.tsv \
	  --macro-mw fakeram7_256x256=3.0

early: place
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD_DIR) --early $(BUILD_DIR)/place/$(DESIGN).def --out build/flow/early$(LEVEL_SUFFIX)

check: place
	$(LAYOUT) scripts/check_floorplan.tcl

# spare clusters, their ties and the largest distance from a standard cell to a spare of each kind
SPARE_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/$(DESIGN).def) $(BUILD_DIR)/place/$(DESIGN).def)
SPARE_DISTANCE_LIMIT = 40
spares:
	python3 scripts/spare_report.py $(SPARE_DEF) --limit $(SPARE_DISTANCE_LIMIT) --report $(BUILD_DIR)/spares.rpt --prefix '$(CORE_PREFIX)' \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

# spares taken by the metal-only change, its new and changed nets, and the spares left in each cluster
SPARE_START_DEF ?= $(START_FINAL)/$(DESIGN).def
SPARE_PATCHED_DEF ?= $(ECO_DIR)/final/$(DESIGN).def
SPARE_ASSIGNMENT ?= $(ECO_DIR)/eco_repair/assign.txt
SPARE_USED_REPORT ?= $(ECO_DIR)/spares_used.rpt
SPARE_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef
.PHONY: spares-used check-spares-used fault-spares-used
spares-used:
	python3 scripts/spares_used.py $(SPARE_START_DEF) $(SPARE_PATCHED_DEF) $(SPARE_ASSIGNMENT) --lef $(SPARE_LEF) \
	  --report $(SPARE_USED_REPORT)

check-spares-used:
	python3 scripts/spares_used.py $(SPARE_START_DEF) $(SPARE_PATCHED_DEF) $(SPARE_ASSIGNMENT) --lef $(SPARE_LEF)

# The check on a damaged copy of the patched layout passes only when it fails with the expected line
# alone. Until the patch exists the start layout stands in for it, with no spare used.
SPARE_USED_FAULT_LINE = FAIL: unused spare_01_xnor2_0/A is on spare_00_low, not on a tie of spare_01
SPARE_USED_FAULT = $(FAULT_BUILD)/spares_used
fault-spares-used:
	@rm -rf $(SPARE_USED_FAULT) && mkdir -p $(SPARE_USED_FAULT)
	@if [ -f $(SPARE_PATCHED_DEF) ]; then \
	  cp $(SPARE_PATCHED_DEF) $(SPARE_USED_FAULT)/$(DESIGN).def && cp $(SPARE_ASSIGNMENT) $(SPARE_USED_FAULT)/assign.txt; \
	else \
	  echo "no $(SPARE_PATCHED_DEF), damaging a copy of $(SPARE_START_DEF)"; \
	  cp $(SPARE_START_DEF) $(SPARE_USED_FAULT)/$(DESIGN).def && : > $(SPARE_USED_FAULT)/assign.txt; \
	fi
	@python3 tests/faults/spares_used/tie_crossed.py $(SPARE_USED_FAULT)/$(DESIGN).def $(SPARE_USED_FAULT)/assign.txt
	@python3 scripts/spares_used.py $(SPARE_START_DEF) $(SPARE_USED_FAULT)/$(DESIGN).def $(SPARE_USED_FAULT)/assign.txt \
	  --lef $(SPARE_LEF) > $(SPARE_USED_FAULT)/check.log 2>&1; status=$$?; \
	grep -h "^FAIL\|^Traceback\|^spares used:" $(SPARE_USED_FAULT)/check.log; \
	if [ $$status -ne 0 ] && grep -qxF "$(SPARE_USED_FAULT_LINE)" $(SPARE_USED_FAULT)/check.log && \
	  ! grep "^FAIL" $(SPARE_USED_FAULT)/check.log | grep -qvxF "$(SPARE_USED_FAULT_LINE)"; then \
	  echo "spares_used: failed as expected"; \
	else \
	  echo "spares_used: FAIL, exit $$status, expected only the line: $(SPARE_USED_FAULT_LINE)"; exit 1; \
	fi

# floorplan check and slice report on damaged copies
FAULT_BUILD = build/faults$(LEVEL_SUFFIX)
SRAM_FAULT_LINE = FAIL: lane 1 SRAMs face each other (R0, R0)
SCAN_FAULT_LINE = FAIL: chain $(RING_CHAIN) does not end on a synchronizer's first stage
SPARE_FAULT_LINE = FAIL: every spare input tied within its own cluster (1 not)
SLICE_FAULT_LINE = slices: worst displacement 2.000 um, 1 over 1.0 um, 0 missing

# Copies the placed design to $(FAULT_BUILD)/$(1), damages it with $(2) and runs $(3) on the copy. It
# passes when the run fails with the line named by $(4) and with no other failed item, because a crash
# or a second failure would hide whether the item under test caught the damage.
define fault
	@rm -rf $(FAULT_BUILD)/$(1)
	@mkdir -p $(FAULT_BUILD)/$(1)/place $(FAULT_BUILD)/$(1)/$(or $(5),place)
	@cp $(BUILD_DIR)/place/slots.txt $(FAULT_BUILD)/$(1)/place/
	@cp $(BUILD_DIR)/$(or $(5),place)/$(DESIGN).odb $(FAULT_BUILD)/$(1)/$(or $(5),place)/
	@STAGE=$(or $(5),place) BUILD_DIR=$(FAULT_BUILD)/$(1) $(LAYOUT) $(2) > $(FAULT_BUILD)/$(1)/damage.log 2>&1 || { tail -20 $(FAULT_BUILD)/$(1)/damage.log; exit 1; }
	@grep -h "^damage:" $(FAULT_BUILD)/$(1)/damage.log
	@STAGE=$(or $(5),place) BUILD_DIR=$(FAULT_BUILD)/$(1) $(LAYOUT) $(3) > $(FAULT_BUILD)/$(1)/check.log 2>&1; status=$$?; \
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

# the chains as the clock tree stage stitched them, on the final layout
fault-chains: final
	$(call fault,chains,tests/faults/floorplan/scan_end.tcl,scripts/check_chains.tcl,SCAN_FAULT_LINE,final)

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

-include scripts/checks.mk scripts/parent.mk scripts/hold.mk

# Each level removes only its own folders, so the other level's build and results stay.
clean:
	rm -rf $(BUILD_DIR) build/flow/early$(LEVEL_SUFFIX) $(SIGNOFF_OUT) $(if $(filter bfc,$(DESIGN)),$(ECO_DIR) build/signoff/slack)
