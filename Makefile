# Tortona-UTP build

# Release 1.3.1 is release 1.3's layout with a change in the metal layers alone. Its RTL is rtl/, and
# release 1.3's RTL is rtl/ with eco/release_1_3_1.patch taken back. Earlier releases build from their
# own commits (README, Releases).
TOP := tortona
BUILD ?= build/$(TOP)

# LAYOUT = base builds the whole layout from $(RTL_DIR); LAYOUT = metal takes release 1.3's routed layout
# and makes the metal-only change of eco/release_1_3_1.eco on it.
LAYOUT ?= base
BASE_BUILD := build/release_1_3
BASE_RTL := $(BASE_BUILD)/rtl
BASE_ECO_RESULTS := $(BASE_BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco
METAL_RTL_PATCH := eco/release_1_3_1.patch
METAL_ECO_FILE := eco/release_1_3_1.eco

# spare-cell islands in the base layers (0 builds release 1.2's layout)
SPARE_CELLS ?= 1
RTL_DIR := rtl
SIGNOFF_CONFIG := signoff/$(TOP).toml
DESIGN_JSON := design.json
EQUIV_DIR ?= $(BUILD)/equiv

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

STAMPS := $(BUILD)/stamps
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# design files
RTL_SOURCES := rtl/tortona_pkg.sv $(filter-out rtl/tortona_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_SOURCES))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
EQUIV_NETLIST := $(BUILD)/placed.v
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(foreach size,512x64 512x32 64x64,$(SRAM_LEF_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

# stock flow, run by the router with the project's settings
FLOW_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base
FLOW_LOGS := $(BUILD)/flow/logs/ihp-sg13g2/$(TOP)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(shell command -v $(PNR_EXE)) SPARE_CELLS=$(SPARE_CELLS) $(PNR_FLOW_ARGS)
PNR = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)
FLOORPLAN_SCRIPTS := flow/config.mk flow/keep_cells.tcl flow/floorplan.py flow/io_placement.tcl flow/tracks.tcl flow/fastroute.tcl flow/clock_root.tcl \
	flow/scan_swap.tcl flow/macro_placement.tcl flow/rows.tcl flow/pdn.tcl flow/export.tcl
PLACE_SCRIPTS := flow/config.mk flow/global_place_hooks.tcl flow/scan_stitch.tcl flow/spare_cells.tcl scripts/spare_sites.py flow/export.tcl

# Each stage's stamp holds the hash of its inputs and is rewritten only when that hash changes, so a
# stage reruns when the content of an input changes and not when only its time does.
define stamp
$(STAMPS)/$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts groute route finish eco timing picture congestion equiv early bench check \
	check-bad-input model ci signoff signoff-command handoff power-workloads clean FORCE

all: finish timing picture check

# Release 1.3's RTL, checked against its file list, from rtl/ as commit 05a5d7a holds it. The unit count reads it.
.PHONY: base-rtl
base-rtl:
	rm -rf $(BASE_RTL).new
	mkdir -p $(BASE_RTL).new
	cp rtl/*.sv rtl/*.vlt $(BASE_RTL).new/
	patch --quiet -R -p1 -d $(BASE_RTL).new < $(METAL_RTL_PATCH)
	cd $(BASE_RTL).new && sha256sum --quiet -c $(CURDIR)/eco/release_1_3_rtl.sha256
	rm -rf $(BASE_RTL)
	mv $(BASE_RTL).new $(BASE_RTL)

# The case's patch takes back all but the line monitor's change, which the file list must catch.
.PHONY: base-rtl-bad
base-rtl-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(MAKE) --no-print-directory base-rtl BASE_RTL=$(CHECK_WORK)/base_rtl_bad \
	  METAL_RTL_PATCH=tests/cases/base_rtl_partial.patch,base_rtl_bad,'usb_line_monitor.sv: FAILED')

# Released layouts. Release 1.3.1 (run 77), and releases 1.3 and 1.2 as that commit rebuilds them, come
# from its own tree and flow scripts, exported into build/release_1_3_1/src, so that later changes to
# flow/ leave them as they were signed off. Each layout folder holds the files that other targets read,
# under the names of build/tortona. The tree is exported and built again only when the commit changes.
RELEASE_COMMIT := 4f6ef7ec3d4602f76cb5ebc0f6f769ebae3d8b03
RELEASE_1_3_1_BUILD := build/release_1_3_1
RELEASE_1_2_BUILD := build/release_1_2
RELEASE_SOURCE := $(RELEASE_1_3_1_BUILD)/src
RELEASE_FILES := final.gds final.odb final.v synth/$(TOP).v

# Run the commit's own make without the variables given to this one, so that its default threads and
# folders hold and the layout repeats exactly. Flags such as -n still pass.
RELEASE_MAKE = MAKEFLAGS="$${MAKEFLAGS%%-- *}" env -u BUILD -u LAYOUT -u SPARE_CELLS -u TOOL_THREADS -u PNR_FLOW_ARGS \
	$(MAKE) --no-print-directory -C $(RELEASE_SOURCE)

# Copy a layout of the exported tree: its folder there, the folder here, the floorplan folder there.
define release_copy
rm -rf $(2)/floorplan $(2)/final.def
mkdir -p $(2)
cd $(RELEASE_SOURCE)/build/$(1) && cp --parents $(RELEASE_FILES) $(CURDIR)/$(2)/
cp -r $(RELEASE_SOURCE)/build/$(3) $(2)/floorplan
cp $(RELEASE_SOURCE)/build/$(1)/final.def $(2)/final.def.new
mv $(2)/final.def.new $(2)/final.def
sha256sum $(2)/final.def
endef

$(RELEASE_1_3_1_BUILD)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(RELEASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "release: commit $(RELEASE_COMMIT)"; fi

$(RELEASE_SOURCE)/Makefile: $(RELEASE_1_3_1_BUILD)/commit
	@echo "release: exporting $(RELEASE_COMMIT) into $(RELEASE_SOURCE)"
	rm -rf $(RELEASE_SOURCE)
	mkdir -p $(RELEASE_SOURCE)
	git archive $(RELEASE_COMMIT) | tar -x -m -C $(RELEASE_SOURCE)

$(RELEASE_1_3_1_BUILD)/final.def: $(RELEASE_SOURCE)/Makefile
	@echo "release-1.3.1: make finish in $(RELEASE_SOURCE)"
	$(RELEASE_MAKE) finish
	$(call release_copy,tortona,$(RELEASE_1_3_1_BUILD),tortona/metal/floorplan)

# Release 1.3's folder also takes the routed database, constraints and seal ring that the metal-only
# stage of LAYOUT = metal starts from.
$(BASE_BUILD)/final.def: $(RELEASE_SOURCE)/Makefile
	@echo "release-1.3: make release-1.3 in $(RELEASE_SOURCE)"
	$(RELEASE_MAKE) release-1.3
	mkdir -p $(BASE_ECO_RESULTS)
	cp $(RELEASE_SOURCE)/$(BASE_ECO_RESULTS)/5_route.odb $(RELEASE_SOURCE)/$(BASE_ECO_RESULTS)/5_route.sdc $(BASE_ECO_RESULTS)/
	cp $(RELEASE_SOURCE)/$(BASE_BUILD)/eco.def $(RELEASE_SOURCE)/$(BASE_BUILD)/sealring.gds $(BASE_BUILD)/
	$(call release_copy,release_1_3,$(BASE_BUILD),release_1_3/floorplan)

$(RELEASE_1_2_BUILD)/final.def: $(RELEASE_SOURCE)/Makefile
	@echo "release-1.2: make release-1.2 in $(RELEASE_SOURCE)"
	$(RELEASE_MAKE) release-1.2
	$(call release_copy,release_1_2,$(RELEASE_1_2_BUILD),release_1_2/floorplan)

.PHONY: release-1.3.1 release-1.3 release-1.2
release-1.3.1: $(RELEASE_1_3_1_BUILD)/final.def
release-1.3: $(BASE_BUILD)/final.def
release-1.2: $(RELEASE_1_2_BUILD)/final.def

# synthesis
$(eval $(call stamp,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES),$(SYNTH_TOP)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(SYNTH_RUN)

synth: $(SYNTH_NETLIST)

# floorplan: outline, pad ring, SRAMs, keep-out, scan flops and power grid
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(SYNTH_NETLIST),$(PNR_FLOW_ARGS) SPARE_CELLS=$(SPARE_CELLS)))

$(BUILD)/floorplan.def: $(STAMPS)/floorplan
	@echo "floorplan: the frozen outline around $(SYNTH_NETLIST)"
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(TOP) --lef $(LEF_FILES) --out $(BUILD)/floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb DEF=$@ $(PNR) flow/export.tcl
	cp $(FLOW_RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

floorplan: $(BUILD)/floorplan.def

# placement, with the scan chains stitched after global placement
$(eval $(call stamp,place,$(BUILD)/floorplan.def $(PLACE_SCRIPTS),$(BUILD)/floorplan.def,$(PNR_FLOW_ARGS)))

$(BUILD)/placed.def: $(STAMPS)/place
	@echo "place: global placement, scan stitching, repair and legalization"
	$(FLOW) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(BUILD)/placed.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(BUILD)/placed.sdc
	cp $(FLOW_RESULTS)/scan_chains.json $(BUILD)/scan_chains.json
	ODB=$(BUILD)/placed.odb DEF=$@ NETLIST=$(EQUIV_NETLIST) $(PNR) flow/export.tcl

# Fail on an unmatched constraint, an unconstrained endpoint, an illegal SRAM or an unconnected supply,
# in each mode as sign-off reads it.
MODES := func shift

$(BUILD)/placed_checks_%.txt: $(BUILD)/placed.def flow/check_place.tcl constraints/$(TOP)_%.sdc
	@echo "place: checking the placed design in mode $*"
	LIBERTY="$(LIBERTY_FILES)" ODB=$(BUILD)/placed.odb SDC=constraints/$(TOP)_$*.sdc REPORT=$@.new \
	  $(PNR) flow/check_place.tcl
	mv $@.new $@

place: $(BUILD)/placed.def $(foreach mode,$(MODES),$(BUILD)/placed_checks_$(mode).txt)

$(EQUIV_NETLIST): $(BUILD)/placed.def

# setup slack at the slow corner, under the flow's own constraints
$(BUILD)/placed_timing.txt: $(BUILD)/placed.def flow/report_timing.tcl
	LIBERTY="$(LIBERTY_FILES)" ODB=$(BUILD)/placed.odb SDC=$(BUILD)/placed.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) flow/report_timing.tcl > $@.new
	grep -E '^(tns|wns)' $@.new
	mv $@.new $@

timing: $(BUILD)/placed_timing.txt

# layout picture and congestion, read by openroad from the DEF
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	LEF_FILES="$(LEF_FILES)" DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl flow/picture_marks.py
	LEF_FILES="$(LEF_FILES)" DEF=$< IMAGE=$@.new.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	$(if $(filter 1,$(SPARE_CELLS)),klayout -b -r flow/picture_marks.py -rd picture=$@.new.png -rd def_file=$< \
	  $(if $(filter metal,$(LAYOUT)),-rd eco_file=$(METAL_ECO_FILE)))
	mv $@.new.png $@

picture: $(BUILD)/placed.png $(BUILD)/final.png

# global routing of the placed design, on the layers and with the adjustments that the flow will use
ROUTING_LAYERS = $(foreach end,MIN MAX,$(end)_ROUTING_LAYER=$(shell sed -n 's/^export $(end)_ROUTING_LAYER = //p' flow/config.mk))

$(BUILD)/congestion.rpt: $(BUILD)/placed.def flow/congestion.tcl flow/global_route.tcl
	$(ROUTING_LAYERS) ODB=$(BUILD)/placed.odb REPORT=$@ $(PNR) flow/congestion.tcl 2>&1 | tee $(BUILD)/congestion.log

congestion: $(BUILD)/congestion.rpt

# clock trees, then timing repair at both corners with the constraints read again on the built trees
CTS_SCRIPTS := flow/config.mk flow/cts_repair.tcl flow/link_clock.tcl flow/clock_root_chains.tcl flow/core_clock_trunk.tcl \
	flow/export.tcl

$(eval $(call stamp,cts,$(BUILD)/placed.def $(CTS_SCRIPTS),$(BUILD)/placed.def,$(PNR_FLOW_ARGS)))

$(BUILD)/cts.def: $(STAMPS)/cts
	@echo "cts: clock trees for core_clk, utmi_clk and link_rx_clk, repair at both corners"
	$(FLOW) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $(BUILD)/cts.odb
	cp $(FLOW_RESULTS)/4_cts.sdc $(BUILD)/cts.sdc
	ODB=$(BUILD)/cts.odb DEF=$@ $(PNR) flow/export.tcl
	grep -hE '^(tns|wns|worst slack)' $(FLOW_LOGS)/4_1_cts.log || true

cts: $(BUILD)/cts.def

# global routing, judged by its overflow before detailed routing starts
GROUTE_SCRIPTS := flow/config.mk flow/fastroute.tcl flow/global_route.tcl

$(eval $(call stamp,groute,$(BUILD)/cts.def $(GROUTE_SCRIPTS),$(BUILD)/cts.def,$(PNR_FLOW_ARGS)))

$(BUILD)/groute.odb: $(STAMPS)/groute
	@echo "groute: global routing and repair on its parasitics"
	$(FLOW) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@
	grep -hE 'GRT-(0096|9038|0018)|^(tns|wns|worst slack)' $(FLOW_LOGS)/5_1_grt.log | tail -8 || true

groute: $(BUILD)/groute.odb

# detailed routing, antenna repair and filler cells
ROUTE_SCRIPTS := flow/config.mk flow/detail_route.tcl flow/export.tcl

$(eval $(call stamp,route,$(BUILD)/groute.odb $(ROUTE_SCRIPTS),$(BUILD)/groute.odb,$(PNR_FLOW_ARGS)))

$(BUILD)/routed.def: $(STAMPS)/route
	@echo "route: detailed routing on Metal1 to Metal5"
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(BUILD)/routed.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(BUILD)/routed.sdc
	ODB=$(BUILD)/routed.odb DEF=$@ $(PNR) flow/export.tcl

route: $(BUILD)/routed.def

# Repair timing on the extracted wires of the routed database, as an ECO that routes only what it
# changed. It runs as a flow variant of its own, so that the finishing steps read its result.
ECO_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco
ECO_SCRIPTS := flow/config.mk flow/eco.tcl flow/eco_timing.tcl flow/extract.tcl flow/scan_input_window.tcl \
	flow/link_capture_clock.tcl flow/metal_fill.tcl flow/fill.json flow/export.tcl flow/handoff_extract.tcl \
	flow/rc_repair.tcl scripts/rc_split.py $(CONSTRAINTS)

# Hold margins on the ECO's extraction, which reads as sign-off's does: a little for each mode.
ECO_HOLD_MARGIN_FUNC := 0.05
ECO_HOLD_MARGIN_SHIFT := 0.02

# Setup in the functional mode is repaired up to the margin of release 1.0 (+0.233 ns at the slow
# corner). The routed slack moves by tenths of a nanosecond between netlists a few registers apart, and
# a repair that stops at the flow's small margin keeps whatever it reaches.
ECO_SETUP_MARGIN_FUNC := 0.3

# The extraction that sign-off runs on the DEF split the wiring of one scan enable net of release 1.2
# in two pieces, with half its loads cut off from the driver, though the wires touch and the router
# reports no open. Each such net gets a buffer ahead of its loads and is routed again.
RC_REPAIR_BUFFER := sg13g2_buf_2
define RC_CHECK
LEF_FILES="$(LEF_FILES)" DEF=$(1) RCX_RULES=$(RCX_RULES) SPEF=$(BUILD)/rc_check.spef \
  openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit flow/handoff_extract.tcl > $(BUILD)/rc_check.log 2>&1 \
  || { tail -20 $(BUILD)/rc_check.log; exit 1; }
$(PYTHON) scripts/rc_split.py $(BUILD)/rc_check.spef --out $(2) $(3)
rm $(BUILD)/rc_check.spef
endef

$(eval $(call stamp,eco,$(BUILD)/routed.def $(ECO_SCRIPTS),$(BUILD)/routed.def,$(PNR_FLOW_ARGS) $(ECO_HOLD_MARGIN_FUNC) $(ECO_HOLD_MARGIN_SHIFT) $(ECO_SETUP_MARGIN_FUNC)))

$(BUILD)/eco.def: $(STAMPS)/eco
	@echo "eco: timing repair on the extracted wires of the routed database"
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_*.odb $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_routed.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func ECO_MODE=func ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_FUNC) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN_FUNC) \
	  ECO_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc ECO_INPUT=5_0_routed ECO_OUTPUT=5_4_eco_func run
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_shift ECO_MODE=shift ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_SHIFT) \
	  ECO_SDC=$(CURDIR)/constraints/$(TOP)_shift.sdc ECO_INPUT=5_4_eco_func ECO_OUTPUT=5_route run
	cp $(ECO_RESULTS)/5_route.odb $(BUILD)/eco.odb
	cp $(ECO_RESULTS)/5_route.sdc $(BUILD)/eco.sdc
	ODB=$(BUILD)/eco.odb DEF=$@ $(PNR) flow/export.tcl
	$(call RC_CHECK,$@,$(BUILD)/rc_split.txt)
	if [ -s $(BUILD)/rc_split.txt ]; then \
	  cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_shift.odb && \
	  $(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/rc_repair.tcl RUN_LOG_NAME_STEM=5_6_rc_repair \
	    RC_SPLIT_NETS=$(CURDIR)/$(BUILD)/rc_split.txt RC_REPAIR_BUFFER=$(RC_REPAIR_BUFFER) \
	    ECO_INPUT=5_5_eco_shift ECO_OUTPUT=5_route run && \
	  cp $(ECO_RESULTS)/5_route.odb $(BUILD)/eco.odb && \
	  ODB=$(BUILD)/eco.odb DEF=$@ $(PNR) flow/export.tcl; \
	fi
	$(call RC_CHECK,$@,$(BUILD)/rc_split_after.txt,--check)

eco: $(BUILD)/eco.def

# Finish: metal fill, the final database and netlist, the GDS merged with the kit's pads and SRAMs
# inside a seal ring, and Activ and GatPoly fill outside the cells. The kit's own fill script ran for
# over 50 minutes on this die, so the metals are filled in the database and the front end by a script
# of the project's. Fill stays out of the monitor keep-out below TopMetal1. The project's fill rules put
# squares and bars of 5, 2 and 1 um on Metal2 to Metal4, 0.42 um from the wires as the rules allow, which
# reach between the wires where the platform's 2 x 5 um shapes left Metal2 under its minimum density.
# Metal5 keeps the smaller set, since its global density must stay under 60%. Metal1 takes only shapes
# too large for the rows, so that no Metal1 fill lands inside a cell. The command line is needed because
# the platform sets them.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FINISH_SCRIPTS := flow/config.mk flow/fill.json flow/metal_fill.tcl flow/fill_front_end.py

ifeq ($(LAYOUT),base)
$(eval $(call stamp,finish,$(BUILD)/eco.def $(FINISH_SCRIPTS),$(BUILD)/eco.def,$(PNR_FLOW_ARGS)))

$(BUILD)/final.gds: $(STAMPS)/finish
	@echo "finish: seal ring, final database and GDS"
	die=$$(sed -n 's/^export DIE_AREA = 0 0 \([0-9.]*\) .*/\1/p' $(BUILD)/floorplan/floorplan.mk); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die -rd output=$(CURDIR)/$(BUILD)/sealring.gds
	$(FLOW) FLOW_VARIANT=eco SEAL_GDS=$(CURDIR)/$(BUILD)/sealring.gds FILL_CONFIG=$(CURDIR)/flow/fill.json \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@echo "finish: Activ and GatPoly fill"
	klayout -zz -r flow/fill_front_end.py -rd input_gds=$(ECO_RESULTS)/6_final.gds \
	  -rd floorplan_json=$(BUILD)/floorplan/floorplan.json -rd output_gds=$(BUILD)/filled.gds
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/final.v
	mv $(BUILD)/filled.gds $@
else

# Metal-only change: the spare cells and pins of the change file are connected on the routed database of
# release 1.3's timing ECO, only the nets whose pins changed are routed again, and the finishing steps
# run as in release 1.3, from the database that they fill, with release 1.3's seal ring. The stage runs
# in a flow folder of its own, with release 1.3's floorplan files.
METAL := $(BUILD)/metal
METAL_RESULTS := $(METAL)/flow/results/ihp-sg13g2/$(TOP)/metal
METAL_FLOW = $(FLOW) BUILD_DIR=$(CURDIR)/$(METAL) FLOW_VARIANT=metal
METAL_SCRIPTS := flow/config.mk flow/metal_eco.tcl flow/eco_timing.tcl flow/extract.tcl $(FINISH_SCRIPTS) $(CONSTRAINTS)

$(eval $(call stamp,metal,$(BASE_BUILD)/eco.def $(METAL_ECO_FILE) $(METAL_SCRIPTS),release-1.3,$(PNR_FLOW_ARGS)))

$(BUILD)/final.gds: $(STAMPS)/metal $(SYNTH_NETLIST)
	@echo "metal: $(METAL_ECO_FILE) on release 1.3's routed layout"
	rm -rf $(METAL)
	mkdir -p $(METAL_RESULTS) $(METAL)/floorplan $(METAL)/synth
	cp $(BASE_BUILD)/floorplan/floorplan.* $(METAL)/floorplan/
	cp $(BASE_BUILD)/synth/$(TOP).v $(METAL)/synth/$(TOP).v
	cp $(BASE_ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_8_metal_eco \
	  METAL_ECO_START=$(CURDIR)/$(BASE_ECO_RESULTS)/5_route.odb METAL_ECO_FILE=$(CURDIR)/$(METAL_ECO_FILE) \
	  ECO_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc run
	test -f $(METAL_RESULTS)/5_route.odb
	@echo "metal: metal fill, final database and GDS"
	$(METAL_FLOW) SEAL_GDS=$(CURDIR)/$(BASE_BUILD)/sealring.gds FILL_CONFIG=$(CURDIR)/flow/fill.json \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@echo "metal: Activ and GatPoly fill"
	klayout -zz -r flow/fill_front_end.py -rd input_gds=$(METAL_RESULTS)/6_final.gds \
	  -rd floorplan_json=$(METAL)/floorplan/floorplan.json -rd output_gds=$(BUILD)/filled.gds
	cp $(METAL_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(METAL_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(METAL_RESULTS)/6_final.v $(BUILD)/final.v
	mv $(BUILD)/filled.gds $@
endif

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds

finish: $(BUILD)/final.gds

# Trial of release 1.4's spare flops, which is never shipped and which make finish does not build. The
# metal stage's script makes eco/trial_1_4.eco on $(BUILD)'s routed database of the timing ECO, in a flow
# folder of its own under $(BUILD)/trial, and the finishing steps run as in the release, with $(BUILD)'s
# seal ring. The change starts the spare clock and takes spare flops of the islands beside two units into
# use. Each flop's clock latency is then reported beside that of its unit's registers, at the slow and
# fast corners, in $(BUILD)/trial/spare_latency_*.tsv.
TRIAL := $(BUILD)/trial
TRIAL_ECO_FILE ?= eco/trial_1_4.eco
TRIAL_RESULTS := $(TRIAL)/flow/results/ihp-sg13g2/$(TOP)/trial
TRIAL_LOGS := $(TRIAL)/flow/logs/ihp-sg13g2/$(TOP)/trial
TRIAL_FLOW = $(FLOW) BUILD_DIR=$(CURDIR)/$(TRIAL) FLOW_VARIANT=trial NUM_CORES=$(TOOL_THREADS)
TRIAL_UNITS := line_monitor=u_core.u_clock_reset.u_line_monitor. device_engine=u_core.u_device_engine.
TRIAL_CORNERS := slow fast

.PHONY: trial trial-bad

trial:
	@test -f $(ECO_RESULTS)/5_route.odb || { echo "trial: $(ECO_RESULTS)/5_route.odb is missing, make eco builds it"; exit 1; }
	@echo "trial: $(TRIAL_ECO_FILE) on the routed layout of $(BUILD)"
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL_RESULTS) $(TRIAL)/floorplan $(TRIAL)/synth
	cp $(BUILD)/floorplan/floorplan.* $(TRIAL)/floorplan/
	cp $(SYNTH_NETLIST) $(TRIAL)/synth/$(TOP).v
	cp $(ECO_RESULTS)/5_route.sdc $(TRIAL_RESULTS)/5_route.sdc
	$(TRIAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_8_metal_eco \
	  METAL_ECO_START=$(CURDIR)/$(ECO_RESULTS)/5_route.odb METAL_ECO_FILE=$(CURDIR)/$(TRIAL_ECO_FILE) \
	  ECO_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc run
	test -f $(TRIAL_RESULTS)/5_route.odb
	@echo "trial: metal fill, final database and GDS"
	$(TRIAL_FLOW) SEAL_GDS=$(CURDIR)/$(BUILD)/sealring.gds FILL_CONFIG=$(CURDIR)/flow/fill.json \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@echo "trial: Activ and GatPoly fill"
	klayout -zz -r flow/fill_front_end.py -rd input_gds=$(TRIAL_RESULTS)/6_final.gds \
	  -rd floorplan_json=$(TRIAL)/floorplan/floorplan.json -rd output_gds=$(TRIAL)/filled.gds
	cp $(TRIAL_RESULTS)/6_final.odb $(TRIAL)/final.odb
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL)/final.def
	cp $(TRIAL_RESULTS)/6_final.v $(TRIAL)/final.v
	mv $(TRIAL)/filled.gds $(TRIAL)/final.gds
	@echo "trial: clock latency of the spare flops in use"
	for corner in $(TRIAL_CORNERS); do \
	  $(TRIAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/spare_latency.tcl RUN_LOG_NAME_STEM=spare_latency_$$corner \
	    SPARE_LATENCY_ODB=$(CURDIR)/$(TRIAL_RESULTS)/5_route.odb SPARE_LATENCY_CORNER=$$corner \
	    SPARE_LATENCY_UNITS='$(TRIAL_UNITS)' SPARE_LATENCY_OUT=$(CURDIR)/$(TRIAL)/spare_latency_$$corner.tsv \
	    ECO_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc run > /dev/null \
	    || { grep -E 'ERROR|Error' $(TRIAL_LOGS)/spare_latency_$$corner.log; exit 1; }; \
	  test -f $(TRIAL)/spare_latency_$$corner.tsv; \
	done
	grep -h '^spare latency:' $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_LOGS)/spare_latency_$(corner).log)

# The stage must stop on the case's change file, whose moved pin names another net than its own.
trial-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(MAKE) --no-print-directory trial TRIAL_ECO_FILE=tests/cases/trial_wrong_net.eco \
	  TRIAL=$(BUILD)/trial_bad,trial_bad,'FLW-7814' 'Line 3: spare_clock_enable/D is on spare_clock_lo')

# Hand-off views: the GDS that DRC and LVS read, the abstract, the netlist, parasitics and a timing model
# at each corner, and the constraints of both modes. Each corner's model is written in a session of its
# own, since with several corners loaded the fast model takes slow delays.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODELS = $(HANDOFF_DIR)/models
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Take the cell timing from the platform's Liberty, which the layout and sign-off read. The kit's newer
# revision moved a hold slack of run 18 by 0.16 ns.
corner_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
	$(foreach size,512x64 512x32 64x64,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(3).lib)
corner_field = $(word $(2),$(subst :, ,$(1)))

# Each corner names its cell, pad and SRAM corners and its capacitance factor. The kit's extraction rules
# are nominal only, and sign-off takes the slow and fast corners' wires at 1.12 and 0.88 times their
# capacitance, so the corners' parasitics are the nominal extraction scaled by the same factors.
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_3p0V_125C:slow_1p08V_125C:1.12 typ_1p20V_25C:typ_1p2V_3p3V_25C:typ_1p20V_25C:1 \
	fast_1p32V_m40C:fast_1p32V_3p6V_m40C:fast_1p32V_m55C:0.88
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Extract the parasitics in OpenROAD with the kit's rules, as sign-off does. On the layout of run 18 the
# router's own extraction gave 15% more wire capacitance and 0.1 ns less setup slack than sign-off's.
# Each model is written under the input edges of its own corner, which the constraints take from
# SIGNOFF_CORNER. The writer gives each link output only its arcs through the multiplexer's clock
# select, so the session also writes the register arcs, which the merge adds to the model less the
# clock reconvergence credit that the flat netlist gives them. The model's tables do not hold the
# board's edges as index points, so it can read a port slack above the flat netlist's. Each arc is then
# timed in the flat netlist and in the model as a block of a board under the functional constraints, and
# every arc that reads optimistic is lowered to the flat figure. The second pass takes up the share of
# the derate on the delay arcs.
handoff: $(BUILD)/final.gds
	@echo "handoff: views of $(BUILD)/final.odb in $(HANDOFF_DIR)"
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_MODELS)
	ODB=$(BUILD)/final.odb OUT=$(HANDOFF_DIR) $(PNR) flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
	LEF_FILES="$(LEF_FILES)" DEF=$(BUILD)/final.def RCX_RULES=$(RCX_RULES) SPEF=$(HANDOFF_DIR)/nominal.spef \
	  openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit flow/handoff_extract.tcl > $(HANDOFF_DIR)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }
	grep -v set_driving_cell constraints/$(TOP)_func.sdc > $(HANDOFF_DIR)/func_without_drivers.sdc
	$(PYTHON) scripts/handoff_liberty.py board --netlist $(HANDOFF_DIR)/$(TOP).v --out $(HANDOFF_MODELS)/board.v
	for corner in $(HANDOFF_CORNERS); do \
	  IFS=: read name pads srams scale <<< "$$corner"; \
	  $(PYTHON) scripts/handoff_spef.py --nominal $(HANDOFF_DIR)/nominal.spef --scale $$scale \
	    --out $(HANDOFF_DIR)/$(TOP)_$$name.spef || exit 1; \
	  LIBERTY="$$(echo $(call corner_liberty,$$name,$$pads,$$srams))" ODB=$(BUILD)/final.odb CORNER=$$name \
	    SIGNOFF_CORNER=$$name SIGNOFF_MODE=func SDC=$(HANDOFF_DIR)/func_without_drivers.sdc \
	    SPEF=$(HANDOFF_DIR)/$(TOP)_$$name.spef MODEL=$(HANDOFF_MODELS)/$$name.lib \
	    REGISTER_MODEL=$(HANDOFF_MODELS)/$${name}_registers.lib CREDIT=$(HANDOFF_MODELS)/$${name}_credits.txt \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$$name.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$name.log; exit 1; }; \
	  $(PYTHON) scripts/handoff_liberty.py merge --model $(HANDOFF_MODELS)/$$name.lib \
	    --register-model $(HANDOFF_MODELS)/$${name}_registers.lib --credits $(HANDOFF_MODELS)/$${name}_credits.txt \
	    --out $(HANDOFF_MODELS)/$${name}_bound_0.lib >> $(HANDOFF_DIR)/$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$name.log; exit 1; }; \
	  LIBERTY="$$(echo $(call corner_liberty,$$name,$$pads,$$srams))" NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    SPEF=$(HANDOFF_DIR)/$(TOP)_$$name.spef SDC=constraints/$(TOP)_func.sdc SIGNOFF_CORNER=$$name SIGNOFF_MODE=func \
	    ARCS=1 sta -no_init -threads 1 -exit flow/handoff_timing.tcl > $(HANDOFF_MODELS)/$${name}_flat_arcs.log 2>&1 \
	    || { tail -20 $(HANDOFF_MODELS)/$${name}_flat_arcs.log; exit 1; }; \
	  for pass in 1 2; do \
	    LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(HANDOFF_DIR)/$(TOP).lef" WRAPPER=$(HANDOFF_MODELS)/board.v \
	      LIBERTY="$(HANDOFF_MODELS)/$${name}_bound_$$((pass - 1)).lib $$(echo $(call corner_liberty,$$name,$$pads,$$srams))" \
	      WRAPPER_TOP=board SDC=constraints/$(TOP)_func.sdc SIGNOFF_CORNER=$$name SIGNOFF_MODE=func ARCS=1 \
	      openroad -no_splash -no_init -threads 1 -exit flow/handoff_model.tcl > $(HANDOFF_MODELS)/$${name}_model_arcs_$$pass.log 2>&1 \
	      || { tail -20 $(HANDOFF_MODELS)/$${name}_model_arcs_$$pass.log; exit 1; }; \
	    $(PYTHON) scripts/handoff_liberty.py bound --model $(HANDOFF_MODELS)/$${name}_bound_$$((pass - 1)).lib \
	      --flat-arcs $(HANDOFF_MODELS)/$${name}_flat_arcs.log --model-arcs $(HANDOFF_MODELS)/$${name}_model_arcs_$$pass.log \
	      --out $(HANDOFF_MODELS)/$${name}_bound_$$pass.lib >> $(HANDOFF_DIR)/$$name.log 2>&1 \
	      || { tail -20 $(HANDOFF_DIR)/$$name.log; exit 1; }; \
	  done; \
	  cp $(HANDOFF_MODELS)/$${name}_bound_2.lib $(HANDOFF_DIR)/$(TOP)_$$name.lib; \
	  grep "timing groups bounded" $(HANDOFF_DIR)/$$name.log; \
	done
	rm $(HANDOFF_DIR)/nominal.spef $(HANDOFF_DIR)/func_without_drivers.sdc
	cp $(BUILD)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(HANDOFF_DIR)/
	sha256sum $(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.gds $(foreach mode,$(MODES),constraints/$(TOP)_$(mode).sdc) \
	  > $(HANDOFF_DIR)/sources.sha256
	ls -l $(HANDOFF_DIR)

# Read each view back with the tool that takes it and compare its figures with the layout's and with
# those of sign-off's report on the same layout.
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds \
	--report $(SIGNOFF_REPORT) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --threads $(TOOL_THREADS) \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(call corner_field,$(corner),1) \
	  $(call corner_liberty,$(call corner_field,$(corner),1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3)))
HANDOFF_BAD := $(HANDOFF_DIR)/bad

.PHONY: handoff-check handoff-check-bad pinout pinout-check pinout-bad

handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --work $(HANDOFF_DIR)/readback

# The check must fail on a copy of the views with the typical parasitics cut in half, the typical model
# as written before its register arcs were added, and the slow model standing in for the fast one.
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) $(CHECK_WORK)
	@for view in $(HANDOFF_DIR)/$(TOP)*.* $(HANDOFF_DIR)/sources.sha256; do ln -s $$(realpath $$view) $(HANDOFF_BAD)/; done
	@rm $(HANDOFF_BAD)/$(TOP)_typ_1p20V_25C.spef $(HANDOFF_BAD)/$(TOP)_typ_1p20V_25C.lib $(HANDOFF_BAD)/$(TOP)_fast_1p32V_m40C.lib
	@head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(TOP)_typ_1p20V_25C.spef) / 2 )) $(HANDOFF_DIR)/$(TOP)_typ_1p20V_25C.spef \
	  > $(HANDOFF_BAD)/$(TOP)_typ_1p20V_25C.spef
	@cp $(HANDOFF_MODELS)/typ_1p20V_25C.lib $(HANDOFF_BAD)/$(TOP)_typ_1p20V_25C.lib
	@cp $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.lib $(HANDOFF_BAD)/$(TOP)_fast_1p32V_m40C.lib
	@$(call expect_failure,$(HANDOFF_CHECK) --handoff $(HANDOFF_BAD) --work $(HANDOFF_BAD)/readback,handoff_bad,\
	  'FAIL spef typ_1p20V_25C nets' 'FAIL liberty typ_1p20V_25C link output arcs' 'FAIL liberty fast_1p32V_m40C cell' \
	  'FAIL liberty fast_1p32V_m40C port slacks' 'FAIL liberty fast_1p32V_m40C optimism')

# Pinout tables of the integration notes, from the final layout
PINOUT = $(PYTHON) scripts/pinout.py --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	--rst doc/integration.rst

pinout: $(BUILD)/final.def
	$(PINOUT) --def $(BUILD)/final.def --chains $(BUILD)/scan_chains.json

pinout-check: $(BUILD)/final.def
	$(PINOUT) --def $(BUILD)/final.def --chains $(BUILD)/scan_chains.json --check

# The check must fail on the case's pad ring, in which two link receive pads trade places.
pinout-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(PINOUT) --def tests/cases/pinout_swapped_pads.def --chains tests/cases/pinout_chains.json \
	  --check,pinout_bad,'FAIL east 13' 'FAIL east 14')

# Spare-cell islands of the final layout: their reach from the logic cells, the recipe and place of each
# island, the spare clock of release 1.4's recipe, and the report of what each spare pin is tied to,
# written to doc/spare_cells.rst. Both scripts read release 1.3's recipe and release 1.4's. SPARE_ECO is
# the change file whose spares the layout uses (release 1.3.1's on the metal-only layout, none on base
# layers), and SPARE_SYNTH the synthesized netlist that the base layers were placed from. The kinds of
# gate counted for each unit are those that release 1.3.1's change used. Both targets read the layout
# that $(BUILD) holds and never build one, so that they can run on a copy of another build's layout.
SPARE_REACH_UM ?= 150
SPARE_ECO ?= $(if $(filter metal,$(LAYOUT)),$(METAL_ECO_FILE))
SPARE_SYNTH ?= $(if $(filter metal,$(LAYOUT)),$(BASE_BUILD),$(BUILD))/synth/$(TOP).v
SPARE_REACH = $(PYTHON) scripts/spare_reach.py --lef $(LEF_FILES) --fix-kinds $(METAL_ECO_FILE)
SPARE_REPORT = $(PYTHON) scripts/spare_report.py --lef $(LEF_FILES)
SPARE_CASE_1_4 = $(PYTHON) tests/cases/spare_islands_1_4.py
SPARE_USE_1_4 := tests/cases/spare_use_1_4.eco

.PHONY: spare-reach spare-report spare-reach-bad spare-report-bad spare-case-1.4

spare-reach:
	$(SPARE_REACH) --def $(BUILD)/final.def --floorplan $(BUILD)/floorplan/floorplan.json --limit $(SPARE_REACH_UM) \
	  --synth $(SPARE_SYNTH) $(if $(SPARE_ECO),--eco $(SPARE_ECO))

spare-report:
	$(SPARE_REPORT) --def $(BUILD)/final.def $(if $(SPARE_ECO),--eco $(SPARE_ECO)) --out doc/spare_cells.rst

# The case of release 1.4's recipe must match its script. The same layout is also written without its
# faults, and once more with the spares and the pin of the case's change file connected.
spare-case-1.4:
	@mkdir -p $(CHECK_WORK)
	@$(SPARE_CASE_1_4) --out $(CHECK_WORK)/spare_islands_1_4.def
	@cmp $(CHECK_WORK)/spare_islands_1_4.def tests/cases/spare_islands_1_4.def || \
	  { echo "spare-case-1.4: tests/cases/spare_islands_1_4.def differs from what its script writes"; exit 1; }
	@$(SPARE_CASE_1_4) --clean --out $(CHECK_WORK)/spare_islands_1_4_clean.def
	@$(SPARE_CASE_1_4) --clean --use $(SPARE_USE_1_4) --out $(CHECK_WORK)/spare_islands_1_4_use.def

# Both checks must fail on the cases' islands, each for every fault that the case was written for, and
# pass on release 1.4's case without its faults, with and without its change file connected. The change
# file on the layout without it must fail, since the spare clock then stays stopped under a spare flop.
spare-reach-bad: spare-case-1.4
	@$(call expect_failure,$(SPARE_REACH) --def tests/cases/spare_islands.def \
	  --floorplan tests/cases/spare_islands_floorplan.json --limit 150,spare_reach_bad,\
	  'FAIL names: spare_i7_inv' 'FAIL island 004: no tiehi' 'FAIL island 005: .* SRAM halo' \
	  'FAIL island 006: not FIXED: flop1' 'FAIL island 006: .* monitor keep-out' \
	  'FAIL island 007: buf_strong is sg13g2_buf_1' 'FAIL island 007: .* outside the core' \
	  'FAIL reach: 1 logic cell farther than 150 um' 'FAIL unit spi_registers')
	@$(call expect_failure,$(SPARE_REACH) --def tests/cases/spare_use.def --eco tests/cases/spare_use.eco \
	  --floorplan tests/cases/spare_islands_floorplan.json --limit 150,spare_reach_use_bad,\
	  'FAIL spare_i001_or2/B: on u_core.u_host_engine.token_next.* the change file gives u_core.u_utmi_port' \
	  'FAIL spare_i002_xor2: listed but still on its ties' 'FAIL spare_i005_inv: in the change file .* not in the layout' \
	  'FAIL spare_i003_buf_weak/X: output connected' \
	  'PASS unit line_monitor .* 39 free gates and 8 free flops against 20 and 8. 5 in use; free by kind inv 4. nor2 4. and2 3' \
	  'nand2 *3 islands')
	@$(call expect_failure,$(SPARE_REACH) --def tests/cases/spare_islands_1_4.def \
	  --floorplan tests/cases/spare_islands_floorplan.json --limit 150,spare_reach_1_4_bad,\
	  'release 1.4.s recipe' 'FAIL names: spare_clock_buf' 'FAIL names: spare_i008_flop4' 'FAIL names: spare_i006_cgate' \
	  'FAIL island 002: no flop1' \
	  'FAIL spare clock: spare_i003_flop2/CLK: on u_core.u_clock_reset.host_engine_clock. which leads back to u_core.u_clock_reset.u_host_engine_gate.u_cell/GCLK' \
	  'FAIL spare clock: spare_i004_flop0/CLK: spare_clock_gate/GCLK reaches it through 1 inverter' \
	  'FAIL spare clock: spare_i005_flop3/CLK: on clknet_leaf_26__00879_. which leads back to u_pad_south_core_clk.u_cell/p2c' \
	  'FAIL spare clock: spare_clock_gate/GCLK: the spare clock reaches 1 pin beyond .* first u_core.u_device_engine.retry_count/CLK' \
	  'FAIL spare clock: spare_clock_gate/CLK: .* but not through core_clock_shared_buffer' \
	  'FAIL spare clock: spare_clock_gate/GATE: on spare_clock_hi. which spare_clock_tiehi/L_HI drives. not spare_clock_enable/Q' \
	  'FAIL spare clock: spare_clock_enable/D: on u_core.u_host_engine.token_next' \
	  'FAIL spare clock: spare_clock_enable/CLK: on u_core.u_clock_reset.host_engine_clock. which leads back to u_core.u_clock_reset.u_host_engine_gate.u_cell/GCLK' \
	  'FAIL unit spi_registers .* 18 free gates and 4 free flops' 'PASS unit device_engine .* 54 free gates and 11 free flops' \
	  'reach: 1 logic cell farther than 150 um .*reported')
	@! grep 'FAIL \(spare clock: \)\?spare_i00[01]_\|FAIL island 00[01]\|FAIL reach' $(CHECK_WORK)/spare_reach_1_4_bad.log || \
	  { echo "spare_reach_1_4_bad: islands 000 or 001 or the reach of every logic cell failed"; exit 1; }
	@$(call expect_failure,$(SPARE_REACH) --def $(CHECK_WORK)/spare_islands_1_4_clean.def --eco $(SPARE_USE_1_4) \
	  --floorplan tests/cases/spare_islands_floorplan.json --limit 150,spare_reach_1_4_unused_bad,\
	  'FAIL spare clock: spare_clock_enable/D: on spare_clock_lo. so the spare clock is stopped. but the change file uses 1 spare flop' \
	  'FAIL spare_i000_flop0: listed but still on its ties')
	@for variant in clean use; do \
	  log=$(CHECK_WORK)/spare_reach_1_4_$$variant.log; \
	  $(SPARE_REACH) --def $(CHECK_WORK)/spare_islands_1_4_$$variant.def --floorplan tests/cases/spare_islands_floorplan.json \
	    --limit 150 $$(test $$variant = use && echo --eco $(SPARE_USE_1_4)) > $$log 2>&1 || \
	    { tail -20 $$log; echo "spare_reach_1_4_$$variant: the check failed on the case without its faults"; exit 1; }; \
	  echo "spare_reach_1_4_$$variant: the check passed on the case without its faults"; \
	done
	@grep -q 'spare clock .* running, 0 faults' $(CHECK_WORK)/spare_reach_1_4_use.log || \
	  { echo "spare_reach_1_4_use: the spare clock is not reported running"; exit 1; }

spare-report-bad: spare-case-1.4
	@$(call expect_failure,$(SPARE_REPORT) --def tests/cases/spare_islands.def --out $(CHECK_WORK)/spare_cells_bad.rst,\
	  spare_report_bad,'FAIL net spare_i004_hi: driven by nothing' 'FAIL spare_i001_nand2/B: floating' \
	  'FAIL spare_i002_and2/A: on u_core.u_host_engine.token_next' 'FAIL spare_i002_inv/Y: output connected' \
	  'FAIL spare_i003_flop1/CLK: on spare_i003_lo')
	@$(call expect_failure,$(SPARE_REPORT) --def tests/cases/spare_use.def --eco tests/cases/spare_use.eco \
	  --out $(CHECK_WORK)/spare_use_bad.rst,spare_report_use_bad,\
	  'FAIL spare_i001_or2/B: on u_core.u_host_engine.token_next.* the change file gives u_core.u_utmi_port' \
	  'FAIL spare_i002_xor2: listed but still on its ties' 'FAIL spare_i005_inv: in the change file .* not in the layout' \
	  'FAIL spare_i003_buf_weak/A: on u_core.u_device_engine.retry_next\[0\].* not a tie net' \
	  'FAIL spare_i003_buf_weak/X: output connected')
	@! grep 'FAIL .*spare_i000_\|FAIL .*match_index' $(CHECK_WORK)/spare_report_use_bad.log || \
	  { echo "spare_report_use_bad: island 000 or the moved pin failed, though the case connects them as the change file gives"; exit 1; }
	@$(call expect_failure,$(SPARE_REPORT) --def tests/cases/spare_islands_1_4.def --out $(CHECK_WORK)/spare_cells_1_4_bad.rst,\
	  spare_report_1_4_bad,'FAIL spare_clock_buf starts with spare_' 'FAIL spare_i008_flop4 starts with spare_' \
	  'FAIL spare_i006_cgate starts with spare_' 'FAIL island 002: no flop1' \
	  'FAIL spare_i003_flop2/CLK: on u_core.u_clock_reset.host_engine_clock. which leads back to u_core.u_clock_reset.u_host_engine_gate.u_cell/GCLK' \
	  'FAIL spare_i004_flop0/CLK: spare_clock_gate/GCLK reaches it through 1 inverter' \
	  'FAIL spare_i005_flop3/CLK: on clknet_leaf_26__00879_. which leads back to u_pad_south_core_clk.u_cell/p2c' \
	  'FAIL spare_clock_gate/GCLK: the spare clock reaches 1 pin beyond .* first u_core.u_device_engine.retry_count/CLK' \
	  'FAIL spare_clock_gate/CLK: .* but not through core_clock_shared_buffer' \
	  'FAIL spare_clock_gate/GATE: on spare_clock_hi. which spare_clock_tiehi/L_HI drives. not spare_clock_enable/Q' \
	  'FAIL spare_clock_enable/D: on u_core.u_host_engine.token_next' \
	  'FAIL spare_clock_enable/CLK: on u_core.u_clock_reset.host_engine_clock. which leads back to u_core.u_clock_reset.u_host_engine_gate.u_cell/GCLK')
	@! grep 'FAIL spare_i00[01]_\|FAIL island 00[01]' $(CHECK_WORK)/spare_report_1_4_bad.log || \
	  { echo "spare_report_1_4_bad: island 000 or 001 failed, though the case wires them as the recipe says"; exit 1; }
	@$(call expect_failure,$(SPARE_REPORT) --def $(CHECK_WORK)/spare_islands_1_4_clean.def --eco $(SPARE_USE_1_4) \
	  --out $(CHECK_WORK)/spare_cells_1_4_unused.rst,spare_report_1_4_unused_bad,\
	  'FAIL spare_clock_enable/D: on spare_clock_lo. so the spare clock is stopped. but the change file uses 1 spare flop' \
	  'FAIL spare_clock_enable/D: still on spare_clock_lo. which the change file (line [0-9]*) moves it from' \
	  'FAIL spare_i000_flop0: listed but still on its ties')
	@for variant in clean use; do \
	  log=$(CHECK_WORK)/spare_report_1_4_$$variant.log; \
	  $(SPARE_REPORT) --def $(CHECK_WORK)/spare_islands_1_4_$$variant.def --out $(CHECK_WORK)/spare_cells_1_4_$$variant.rst \
	    $$(test $$variant = use && echo --eco $(SPARE_USE_1_4)) > $$log 2>&1 || \
	    { tail -20 $$log; echo "spare_report_1_4_$$variant: the check failed on the case without its faults"; exit 1; }; \
	  grep -q '^Spare clock root' $(CHECK_WORK)/spare_cells_1_4_$$variant.rst || \
	    { echo "spare_report_1_4_$$variant: the report has no section on the spare clock root"; exit 1; }; \
	  echo "spare_report_1_4_$$variant: the check passed on the case without its faults"; \
	done
	@grep -q 'spare clock running' $(CHECK_WORK)/spare_report_1_4_use.log || \
	  { echo "spare_report_1_4_use: the spare clock is not reported running"; exit 1; }

# equivalence of the placed netlist with the RTL
equiv: $(EQUIV_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	$(EQUIV_RUN)

# the testbench with its coverage and mutants, on the RTL
bench: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# sign-off checks that run before routing
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(SYNTH_NETLIST) --lef $(LEF_FILES)

check: $(BUILD)/placed.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/placed.def --settings flow/config.mk --pending signoff/pending

# The check must fail on the case's settings, which route signals on TopMetal1.
check-bad-input: $(BUILD)/placed.def
	@echo "check-bad-input: expecting the floorplan check to fail on tests/cases/routing_above_metal5.mk"
	! $(CHECK_FLOORPLAN) --def $(BUILD)/placed.def --settings tests/cases/routing_above_metal5.mk
	@mkdir -p $(CHECK_WORK)
	@echo "check-bad-input: expecting it to fail there with the open items, which list no routing layer miss"
	@$(call expect_failure,$(CHECK_FLOORPLAN) --def $(BUILD)/placed.def --settings tests/cases/routing_above_metal5.mk \
	  --pending signoff/pending,pending_bad,'routing layers: .*FAILED')
	@echo "check-bad-input: expecting it to fail on a unit gate's test enable tied and a chain flop on the spare clock"
	@mkdir -p $(CHECK_WORK)
	sed -e 's/ ( u_core.u_clock_reset.u_device_engine_gate.u_cell SCE )//' \
	  -e 's/^\( *- spare_clock_lo ( spare_clock_tielo L_LO )\)/\1 ( u_core.u_clock_reset.u_device_engine_gate.u_cell SCE )/' \
	  -e 's/ ( u_core.u_host_engine.finish_op\\\[2\\\]$$_DFFE_PN1P_ CLK )//' \
	  -e 's/^\( *- spare_clock ( spare_clock_gate GCLK )\)/\1 ( u_core.u_host_engine.finish_op\\[2\\]$$_DFFE_PN1P_ CLK )/' \
	  $(BUILD)/placed.def > $(CHECK_WORK)/gate_enables_bad.def
	@$(call expect_failure,$(CHECK_FLOORPLAN) --def $(CHECK_WORK)/gate_enables_bad.def --settings flow/config.mk,\
	  gate_enables_bad,'not: .*spare_clock_gate.*u_device_engine_gate.u_cell')

# the project's own sign-off checks, on the placed netlist until the final one exists
CHECK_NETLIST ?= $(EQUIV_NETLIST)
CHECK_CHAINS ?= $(BUILD)/scan_chains.json
CHECK_WORK := build/checks
CELL_MODELS := tb/cells/sg13g2_cell_models.sv tb/cells/sg13g2_io_models.sv
PAD_MODELS := tb/cells/sg13g2_io_models.sv
SCAN_SHIFT = $(PYTHON) scripts/scan_shift_sim.py --simulator '$(SIM_COMMAND)' --models $(CELL_MODELS)
XPROP = $(PYTHON) scripts/xprop_check.py --simulator '$(SIM_COMMAND)' --models $(PAD_MODELS)
GATING = $(PYTHON) scripts/gating_share.py
BIST = $(PYTHON) scripts/bist_netlist.py --design design.json --threads $(TOOL_THREADS) --models $(CELL_MODELS)

.PHONY: check-scan check-xprop check-gating check-bist check-scan-bad check-xprop-bad check-gating-bad check-bist-bad rc-split-bad

check-scan: $(CHECK_NETLIST)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(CHECK_WORK)/scan

check-xprop: $(CHECK_NETLIST)
	$(XPROP) --rtl $(RTL_FILES) --work $(CHECK_WORK)/xprop_rtl
	$(XPROP) --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/xprop_netlist

check-gating: $(CHECK_NETLIST)
	$(GATING) --netlist $(CHECK_NETLIST)

check-bist: $(CHECK_NETLIST)
	$(BIST) --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/bist

# Each bad case must make its check fail, and for the reason that the case was written for.
expect_failure = log=$(CHECK_WORK)/$(strip $(2)).log; \
	if $(1) 2>&1 | tee $$log; then echo "$(strip $(2)): the check passed"; exit 1; fi; \
	for reason in $(3); do grep -q "$$reason" $$log || { echo "$(strip $(2)): no line with '$$reason'"; exit 1; }; done; \
	echo "$(strip $(2)): the check failed as expected"

# The split check must fail on the case's net, whose wiring the extraction left in two pieces.
rc-split-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(PYTHON) scripts/rc_split.py tests/cases/rc_split_net.spef --out $(CHECK_WORK)/rc_split_bad.txt \
	  --check,rc_split_bad,'net9861: 9 pins in 2 pieces')

# The second case's chains shift, and its spare flops stay off them, but one more flop has no scan pins.
check-scan-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(SCAN_SHIFT) --netlist tests/cases/scan_broken_chain.v \
	  --chains tests/cases/scan_broken_chain.json --work $(CHECK_WORK)/scan_bad,scan_bad,\
	  'FAIL strap 0 chain 3' 'FAIL strap 1 chain 3' 'FAIL reset net chain5_stage0_q')
	@$(call expect_failure,$(SCAN_SHIFT) --netlist tests/cases/scan_spare_flops.v \
	  --chains tests/cases/scan_broken_chain.json --work $(CHECK_WORK)/scan_spare_bad,scan_spare_bad,\
	  'scan: 2 spare flops' 'SCAN PASS' 'without scan pins that are not spares: stray_reg' \
	  'on no chain of the list: stray_reg')

check-xprop-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(XPROP) --netlist tests/cases/xprop_unreset_output.v --work $(CHECK_WORK)/xprop_bad,\
	  xprop_bad,'FAIL head utmi_txvalid unknown' 'FAIL far utmi_txvalid unknown')

# In the second case the gated spare flops would carry the share over the limit.
check-gating-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(GATING) --netlist tests/cases/gating_ungated_group.v,gating_bad,\
	  'ungated *6 in group_reg' 'FAIL ram: gate ram_gate')
	@$(call expect_failure,$(GATING) --netlist tests/cases/gating_spare_flops.v,gating_spare_bad,\
	  '12 spare flops' 'FAIL without the 12 spare flops: 80.0% gated')

check-bist-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(BIST) --netlist $(CHECK_NETLIST) --patch tests/cases/bist_bank5_swapped_enables.txt \
	  --work $(CHECK_WORK)/bist_bad,bist_bad,'memory test of memory 5' 'the memory test run did not pass')

# The testbench from random start values, in both roles. Any seed that fails stays in the list.
RANDOM_START = $(PYTHON) scripts/random_start.py --design $(DESIGN_JSON) --build '$(RANDOM_BENCH_BUILD)' \
	--run '$(RANDOM_BENCH_RUN)' --models $(CELL_MODELS) --jobs $(TOOL_THREADS)
RANDOM_START_TESTS := workload far
RANDOM_START_SEEDS := 1 2 3 4

.PHONY: random-start random-start-bad

random-start: $(RTL_FILES)
	@mkdir -p $(CHECK_WORK)
	$(RANDOM_START) --tests $(RANDOM_START_TESTS) --seeds $(RANDOM_START_SEEDS) --work $(CHECK_WORK)/random_start

# The far runs must fail with the assertions armed at time zero, before the reset has acted.
random-start-bad: $(RTL_FILES)
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(RANDOM_START) --tests far --seeds $(RANDOM_START_SEEDS) --define ASSERT_FROM_START \
	  --work $(CHECK_WORK)/random_start_bad,random_start_bad,'FAIL test=far seed 3' 'state_ram_clocked')

# The framer read and the writes must take turns at the bank arbiter, read first after reset. The check
# watches the arbiter's ports in a testbench top of its own, on the RTL, in both roles.
BANK_ORDER = $(RANDOM_START) --top bank_order_tb --files tb/bank_order_tb.sv --tests far linkerr --seeds 1

.PHONY: bank-order bank-order-bad

bank-order: $(RTL_FILES)
	@mkdir -p $(CHECK_WORK)
	$(BANK_ORDER) --work $(CHECK_WORK)/bank_order

# The check must fail in both roles on the case's arbiter, which leaves the turn with the writes.
bank-order-bad: $(RTL_FILES)
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(BANK_ORDER) --patch tests/cases/mutant_bank_read_order.patch \
	  --work $(CHECK_WORK)/bank_order_bad,bank_order_bad,'FAIL test=far seed 1' 'FAIL test=linkerr seed 1' \
	  'clash 3 after reset on bank 0 served the write')

# protocol models, outside CI
model:
	bash model/run_models.sh

# continuous integration
CI_STEPS := bench random-start random-start-bad bank-order bank-order-bad place equiv early check \
	check-bad-input rc-split-bad spare-reach-bad spare-report-bad spare-cost-bad wide-space-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the finished die, the project's own checks on its final netlist, and the hand-off views
# of the same layout read back against sign-off's report. Every step runs even when an earlier one
# fails, so that one run lists every miss. The whole run takes about two and a half hours.
SIGNOFF_STEPS := signoff-command wide-space check check-scan check-xprop check-gating check-bist power-workloads \
	handoff handoff-check pinout-check

signoff: $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.png
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  if $(MAKE) --no-print-directory $$step CHECK_NETLIST=$(BUILD)/final.v; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RELEASE=1 runs the command with the release bars, under which nothing may stay open.
signoff-command: $(BUILD)/final.gds release-1.3.1
	signoff run $(SIGNOFF_CONFIG) $(if $(filter 1,$(RELEASE)),--release)

# Space beside wide TopMetal2 lines (the kit's rule TM2.bR) on the final GDS, measured between every line
# and every wide line: the kit's deck, and with it the sign-off command's DRC, measures a line beside a
# wide one with the wide line's own edges shielding it, and so never two wide lines side by side.
WIDE_SPACE = $(PYTHON) scripts/wide_space.py
WIDE_SPACE_CASES := $(CHECK_WORK)/wide_space_cases

.PHONY: wide-space wide-space-bad
wide-space: $(BUILD)/final.gds
	@mkdir -p $(CHECK_WORK)
	$(WIDE_SPACE) --gds $(BUILD)/final.gds --top $(TOP) --report $(CHECK_WORK)/wide_space.txt

# The check must pass on two 10 um TopMetal2 lines 200 um long and 5.0 um apart, and fail on the same
# lines 3.0 um apart.
wide-space-bad:
	@mkdir -p $(WIDE_SPACE_CASES)
	$(PYTHON) tests/cases/tm2_ring_pair.py 5.0 $(WIDE_SPACE_CASES)/apart.gds
	$(PYTHON) tests/cases/tm2_ring_pair.py 3.0 $(WIDE_SPACE_CASES)/close.gds
	$(WIDE_SPACE) --gds $(WIDE_SPACE_CASES)/apart.gds --top tm2_ring_pair --report $(WIDE_SPACE_CASES)/apart.txt
	@$(call expect_failure,$(WIDE_SPACE) --gds $(WIDE_SPACE_CASES)/close.gds --top tm2_ring_pair \
	  --report $(WIDE_SPACE_CASES)/close.txt,wide_space_bad,'TM2.bR: 1 marker' '(100.00, 11.50)')

# Standard-cell power of the idle and partial workloads against full load, each from the sign-off
# command's power check on the final netlist with that workload's run and window.
POWER_WORK ?= build/power
POWER_WORKLOADS := workload idle partial
POWER_CORNER ?= typ_1p20V_25C

power-workloads: $(BUILD)/final.gds
	@mkdir -p $(POWER_WORK)
	@echo "power: running $(POWER_WORKLOADS) side by side, logs in $(POWER_WORK)"
	@pids=""; for workload in $(POWER_WORKLOADS); do \
	  signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_WORK)/$$workload -D workload=$$workload \
	    -D window_start=$${workload}_start_ns -D window_end=$${workload}_end_ns -D power_corner=$(POWER_CORNER) \
	    > $(POWER_WORK)/$$workload.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for workload in $(POWER_WORKLOADS); do tail -n 2 $(POWER_WORK)/$$workload.log; done; test $$failed -eq 0
	$(PYTHON) scripts/power_trace.py $(foreach workload,$(POWER_WORKLOADS),$(POWER_WORK)/$(workload)) > $(POWER_WORK)/trace.txt
	$(PYTHON) scripts/power_ratio.py --full $(POWER_WORK)/workload/report.json --idle $(POWER_WORK)/idle/report.json \
	  --partial $(POWER_WORK)/partial/report.json

# the same workloads at the slow corner, for the hand-off figures
power-workloads-slow:
	$(MAKE) --no-print-directory power-workloads POWER_CORNER=slow_1p08V_125C POWER_WORK=build/power_slow

.PHONY: power-workloads-slow power-ratio-bad
power-ratio-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(PYTHON) scripts/power_ratio.py --full tests/cases/power_ratio_idle_high/full.json \
	  --idle tests/cases/power_ratio_idle_high/idle.json --partial tests/cases/power_ratio_idle_high/partial.json,\
	  power_bad,'FAIL idle')

clean:
	rm -rf $(BUILD)

# Cost of the spare flops: core clock skew over register pairs, hold buffers by unit, each spare flop's
# clock latency beside the nearest unit's registers, and slow-corner power, of release 1.3.1's layout
# against release 1.4's. The full-load activity of each layout comes from sign-off's power check, which
# the target runs on that layout, and each layout is then timed in a session of its own with the ECO
# stage's extraction.
SPARE_COST_BEFORE ?= $(RELEASE_1_3_1_BUILD)
SPARE_COST_AFTER ?= build/tortona
SPARE_COST_WORK ?= build/spare_cost
SPARE_COST = $(PYTHON) scripts/spare_cost.py
SPARE_COST_FILES := final.odb final.def final.gds synth/$(TOP).v floorplan/floorplan.mk floorplan/floorplan.tcl

spare_cost_power = rm -rf $(SPARE_COST_WORK)/$(1)/power && mkdir -p $(SPARE_COST_WORK)/$(1) && \
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) --only power --out $(SPARE_COST_WORK)/$(1)/power -D layout=$(2) \
	  -D workload=workload -D window_start=workload_start_ns -D window_end=workload_end_ns -D power_corner=$(POWER_CORNER) \
	  > $(SPARE_COST_WORK)/$(1)/power.log 2>&1

spare_cost_layout = mkdir -p $(SPARE_COST_WORK)/$(1)/floorplan && \
	cp $(2)/floorplan/floorplan.mk $(2)/floorplan/floorplan.tcl $(SPARE_COST_WORK)/$(1)/floorplan/ && \
	$(FLOW) BUILD_DIR=$(abspath $(SPARE_COST_WORK)/$(1)) FLOW_VARIANT=spare_cost NUM_CORES=$(TOOL_THREADS) \
	  RUN_SCRIPT=$(CURDIR)/flow/spare_cost.tcl RUN_LOG_NAME_STEM=spare_cost SPARE_COST_ODB=$(abspath $(2)/final.odb) \
	  SPARE_COST_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc \
	  SPARE_COST_ACTIVITY=$(abspath $(SPARE_COST_WORK)/$(1)/power/activity/activity.tcl) \
	  SPARE_COST_OUT=$(abspath $(SPARE_COST_WORK)/$(1)/dump) run > $(SPARE_COST_WORK)/$(1).log 2>&1

.PHONY: spare-cost spare-cost-layouts spare-cost-bad

spare-cost-layouts: $(if $(filter $(RELEASE_1_3_1_BUILD),$(SPARE_COST_BEFORE) $(SPARE_COST_AFTER)),release-1.3.1)
	@for file in $(foreach layout,$(SPARE_COST_BEFORE) $(SPARE_COST_AFTER),$(addprefix $(layout)/,$(SPARE_COST_FILES))); do \
	  test -f $$file || { echo "spare-cost: FAIL $$file is missing"; exit 1; }; done
	@echo "spare-cost: full-load power of both layouts side by side, logs in $(SPARE_COST_WORK)"
	{ $(call spare_cost_power,before,$(SPARE_COST_BEFORE)); } & before=$$!; \
	{ $(call spare_cost_power,after,$(SPARE_COST_AFTER)); } & after=$$!; \
	failed=0; wait $$before || failed=1; wait $$after || failed=1; \
	tail -n 2 $(SPARE_COST_WORK)/before/power.log $(SPARE_COST_WORK)/after/power.log; test $$failed -eq 0
	@echo "spare-cost: timing both layouts side by side"
	rm -rf $(SPARE_COST_WORK)/before/dump $(SPARE_COST_WORK)/after/dump
	{ $(call spare_cost_layout,before,$(SPARE_COST_BEFORE)); } & before=$$!; \
	{ $(call spare_cost_layout,after,$(SPARE_COST_AFTER)); } & after=$$!; \
	failed=0; wait $$before || failed=1; wait $$after || failed=1; \
	tail -n 3 $(SPARE_COST_WORK)/before.log $(SPARE_COST_WORK)/after.log; test $$failed -eq 0

spare-cost: spare-cost-layouts
	$(SPARE_COST) --before $(SPARE_COST_WORK)/before/dump --after $(SPARE_COST_WORK)/after/dump \
	  --out $(SPARE_COST_WORK)/spare_cost.txt

# The report must fail on the first pair of dumps: the earlier lists no register and no hold buffer, and
# the later holds no spare cell, a hold skew report cut short and a power figure that is not a number. On
# the second pair it must fail on the later layout's spare clock alone: a unit register on an island clock,
# an island gate and a spare flop off the spare clock, and a spare flop that no clock reaches with the
# spare clock gates on.
spare-cost-bad:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,$(SPARE_COST) --before tests/cases/spare_cost/before --after tests/cases/spare_cost/after \
	  --out $(CHECK_WORK)/spare_cost_bad.txt,spare_cost_bad,\
	  'FAIL before: no register on core_clk' 'FAIL before: no hold buffers' 'FAIL after: power.tsv line 3' \
	  'FAIL after: skew_hold.rpt: no skew' 'FAIL after: no spare cells')
	@$(call expect_failure,$(SPARE_COST) --before tests/cases/spare_cost/unit_clock \
	  --after tests/cases/spare_cost/spare_clock --out $(CHECK_WORK)/spare_clock_bad.txt,spare_clock_bad,\
	  'FAIL after: register u_core.u_host_engine.wake on the spare clock' \
	  'FAIL after: spare_i001_cgate: clock not from spare_clock_gate' \
	  'FAIL after: spare_i000_flop1: clock from u_core.u_clock_reset.u_host_engine_gate.u_cell' \
	  'FAIL after: spare_i000_flop0: no clock at its clock pin')
	@! grep 'FAIL before' $(CHECK_WORK)/spare_clock_bad.log || \
	  { echo "spare_clock_bad: the earlier layout failed, though its spare flop hangs on a unit clock as release 1.3.1's do"; exit 1; }
