BLOCK := kufstein_gbx
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# layouts
# Targets build release 1.2 unless RELEASE=1.0, 1.4 or 2.0 is given.
# Release 1.0 is the database on which the release 1.1 ECO is made, and its
# settings stay as they were, so that its DEF does not move. RELEASE=1.4 is
# the twelve-lane block with the mends of release 1.4, and RELEASE=2.0 the
# sixteen-lane derivative kufstein_gbx16, which has them too.
RELEASE ?= 1.2
DESIGN := $(if $(filter 2.0,$(RELEASE)),kufstein_gbx16,$(BLOCK))
RTL_1_0 := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BUILD_1_0 := $(CURDIR)/build/$(BLOCK)
SOURCE_1_1 := build/$(BLOCK)_lane_lock_lost/source
SOURCE_1_4 := build/$(BLOCK)_1_4/source
SOURCE_2_0 := build/kufstein_gbx16/source
# benches of the own checks, the patched copies for RELEASE=1.4 and 2.0
BENCH_DIR := $(if $(filter 1.4,$(RELEASE)),$(SOURCE_1_4)/tests,$(if $(filter 2.0,$(RELEASE)),$(SOURCE_2_0)/tests,tests))
RTL_2_0 := $(RTL_1_0:rtl/$(BLOCK).sv=rtl/kufstein_gbx16.sv)

ifeq ($(RELEASE),1.0)
BUILD_NAME := $(BLOCK)
RTL := $(RTL_1_0)
SDC := constraints/$(BLOCK).sdc
FLOW_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
TARGETS_FILE := signoff/$(BLOCK).targets.toml
SYNTHESIS_FRACTIONAL :=
EXTRACTION := layout
RTL_SOURCE_DONE :=
else ifeq ($(RELEASE),1.2)
BUILD_NAME := $(BLOCK)_1_2
RTL := $(addprefix $(SOURCE_1_1)/,$(RTL_1_0))
SDC := build/$(BUILD_NAME)/$(BLOCK).sdc
SDC_SOURCES := constraints/$(BLOCK).sdc constraints/$(BLOCK)_scan.sdc
FLOW_CONFIG := flow/config_1_2.mk
SIGNOFF_CONFIG := signoff/$(BLOCK)_1_2.toml
TARGETS_FILE := signoff/$(BLOCK)_1_2.targets.toml
SYNTHESIS_FRACTIONAL := 1
EXTRACTION := signoff
RTL_SOURCE_DONE := $(CURDIR)/$(SOURCE_1_1)/source.done
else ifeq ($(RELEASE),1.4)
BUILD_NAME := $(BLOCK)_1_4
RTL := $(addprefix $(SOURCE_1_4)/,$(RTL_1_0))
SDC := build/$(BUILD_NAME)/$(BLOCK).sdc
SDC_SOURCES := constraints/$(BLOCK)_1_4.sdc constraints/$(BLOCK)_scan.sdc
FLOW_CONFIG := flow/config_1_4.mk
SIGNOFF_CONFIG := signoff/$(BLOCK)_1_4.toml
TARGETS_FILE := signoff/$(BLOCK)_1_4.targets.toml
SYNTHESIS_FRACTIONAL := 1
EXTRACTION := signoff
RTL_SOURCE_DONE := $(CURDIR)/$(SOURCE_1_4)/source.done
else ifeq ($(RELEASE),2.0)
BUILD_NAME := $(DESIGN)
RTL := $(addprefix $(SOURCE_2_0)/,$(RTL_2_0))
SDC := build/$(BUILD_NAME)/$(DESIGN).sdc
SDC_SOURCES := constraints/$(BLOCK)_1_4.sdc constraints/$(BLOCK)_scan.sdc
FLOW_CONFIG := flow/config_gbx16.mk
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
TARGETS_FILE := signoff/$(DESIGN).targets.toml
SYNTHESIS_FRACTIONAL := 1
EXTRACTION := signoff
RTL_SOURCE_DONE := $(CURDIR)/$(SOURCE_2_0)/source.done
else
$(error RELEASE must be 1.0, 1.2, 1.4 or 2.0)
endif

BUILD := $(CURDIR)/build/$(BUILD_NAME)
NETLIST := $(BUILD)/synth/$(DESIGN).v
# Releases 1.0 to 1.3 keep their constraints. Release 1.4 and kufstein_gbx16
# bound the reset ports only at the synchronizers' clear pins.
RELEASED_SDC := constraints/$(BLOCK).sdc
BASE_SDC := $(if $(filter 1.4 2.0,$(RELEASE)),constraints/$(BLOCK)_1_4.sdc,$(RELEASED_SDC))
SYNTHESIS_SDC := $(BASE_SDC)
FLOW_CONFIGS := $(sort flow/config.mk $(if $(filter 1.4 2.0,$(RELEASE)),flow/config_1_2.mk) $(FLOW_CONFIG))
SIGNOFF_MODE ?= func

ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base

.DEFAULT_GOAL := all
include tools/tools.mk
include model/model.mk

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD) SIGNOFF_MODE=$(SIGNOFF_MODE) $(LAYOUT_FLOW_ARGS)

LIBERTY_SLOW := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)

# outline of a netlist, as typed into flow/config.mk at the RTL freeze
outline: $(NETLIST)
	python3 scripts/outline.py $(NETLIST) --liberty $(LIBERTY_SLOW) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --utilization 0.54 --aspect 1.6
FLOORPLAN_SCRIPTS := $(FLOW_CONFIGS) flow/layer_rc.tcl flow/post_floorplan.tcl \
	flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/macro_lef.py
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/post_detail_place.tcl flow/report_timing.tcl flow/write_def.tcl
GRT_SCRIPTS := $(if $(filter 1.2 1.4 2.0,$(RELEASE)),flow/pre_global_route.tcl flow/post_global_route.tcl)
# kufstein_gbx16 has a schedule of its own, planned from its placed design
SKEW_SCHEDULE_FILE := flow/$(if $(filter 2.0,$(RELEASE)),skew_schedule_gbx16.tcl,skew_schedule.tcl)
export SKEW_SCHEDULE := $(CURDIR)/$(SKEW_SCHEDULE_FILE)
CTS_SCRIPTS := $(SKEW_SCHEDULE_FILE) flow/clock_sinks.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/shift_hold.tcl

all: place

# A stage runs again when the content of its inputs changes. Each stamp holds
# the hashes of its inputs and is rewritten only when they differ. Paths are
# kept relative, so that a build folder brought under a new checkout is still
# current.
# $(1): input files, $(2): settings
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(BUILD)/synth.inputs: $(RTL_SOURCE_DONE) FORCE
	$(call stamp,$(RTL) $(SYNTHESIS_SDC) tools/synth.tcl,$(RTL) $(SYNTHESIS_VERSION) $(SYNTHESIS_DONT_USE) $(SYNTHESIS_THREADS)$(if $(SYNTHESIS_FRACTIONAL), fractional-drive cells))

ifdef SDC_SOURCES
$(SDC): $(SDC_SOURCES)
	@mkdir -p $(@D)
	cat $^ > $@
endif

$(NETLIST): $(BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D))
	@cat $(@D)/results.txt

# floorplan: outline, pins, macros, scan flops and power grid
floorplan: $(BUILD)/floorplan.done

$(BUILD)/floorplan.inputs: $(NETLIST) $(SDC) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_VERSION) $(SIGNOFF_MODE))

$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	python3 flow/macro_lef.py $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --supply-start 0.120 \
	  --output $(BUILD)/fakeregfile_128x64.lef
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	ODB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$(BUILD)/floorplan.def $(call run_layout,flow/write_def.tcl)
	touch $@

# placement: global placement, scan stitching, repair and detailed placement
place: $(BUILD)/place.done

$(BUILD)/place.inputs: $(BUILD)/floorplan.done FORCE
	$(call stamp,$(BUILD)/floorplan.inputs $(PLACE_SCRIPTS) $(FLOW_CONFIGS),$(LAYOUT_VERSION))

$(BUILD)/place.done: $(BUILD)/place.inputs
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) place
	ODB=$(ORFS_RESULTS)/3_place.odb DEF=$(BUILD)/placed.def $(call run_layout,flow/write_def.tcl)
	ODB=$(ORFS_RESULTS)/3_place.odb SDC_FILE=$(CURDIR)/$(SDC) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SIGNOFF_MODE=$(SIGNOFF_MODE) REPORT=$(BUILD)/place_timing.rpt $(call run_layout,flow/report_timing.tcl)
	python3 scripts/path_summary.py $(BUILD)/place_timing.rpt > $(BUILD)/place_paths.txt
	@head -4 $(BUILD)/place_timing.rpt
	@cat $(BUILD)/place_paths.txt
	touch $@

# Timing of a stage at SS and FF in both modes, with the tree's latency and
# the schedule's offsets once the tree is built.
# $(1): stage, $(2): database, $(3): parasitics, $(4): 1 behind the tree,
# $(5): report folder, the build folder if empty
define stage_timing
	@for mode in func shift; do for corner in SS FF; do \
	  ODB=$(2) SDC_FILE=$(CURDIR)/$(SDC) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner PARASITICS=$(3) CLOCK_TREE_BUILT=$(4) \
	  REPORT=$(or $(5),$(BUILD))/$(1)_timing_$${mode}_$$corner.rpt \
	  $(call run_layout,flow/report_timing.tcl) > $(or $(5),$(BUILD))/$(1)_timing_$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(or $(5),$(BUILD))/$(1)_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@grep -H "^tns\|^worst\|^clock \|^group \|^hold " $(or $(5),$(BUILD))/$(1)_timing_*.rpt | sed 's|$(or $(5),$(BUILD))/||'
endef

# clock tree: early sinks detached, tree built, early sinks hung on it, then
# setup and hold repaired against the built tree
cts: $(BUILD)/cts.done

$(BUILD)/cts.inputs: $(BUILD)/place.done FORCE
	$(call stamp,$(BUILD)/place.inputs $(CTS_SCRIPTS) $(FLOW_CONFIGS) $(SDC),$(LAYOUT_VERSION))

$(BUILD)/cts.done: $(BUILD)/cts.inputs
	rm -f $(ORFS_RESULTS)/4_*
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold HOLD_STAGE=4_cts
	$(call stage_timing,cts,$(ORFS_RESULTS)/4_cts.odb,placement,1)
	touch $@

# global route, with the flow's repair on its parasitics, and shift-mode
# hold once more
grt: $(BUILD)/grt.done

$(BUILD)/grt.inputs: $(BUILD)/cts.done FORCE
	$(call stamp,$(BUILD)/cts.inputs $(FLOW_CONFIGS) flow/shift_hold.tcl $(GRT_SCRIPTS),$(LAYOUT_VERSION))

$(BUILD)/grt.done: $(BUILD)/grt.inputs
	rm -f $(ORFS_RESULTS)/5_*
	$(ORFS) grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold HOLD_STAGE=5_1_grt
	$(call stage_timing,grt,$(ORFS_RESULTS)/5_1_grt.odb,global_routing,1)
	touch $@

# detailed route on the run-time copy of the SRAM abstract, a second pass of
# the router on the kit's own abstract, and fill
route: $(BUILD)/route.done

$(BUILD)/route.inputs: $(BUILD)/grt.done FORCE
	$(call stamp,$(BUILD)/grt.inputs flow/macro_eco.tcl $(FLOW_CONFIGS),$(LAYOUT_VERSION))

$(BUILD)/route.done: $(BUILD)/route.inputs
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	$(ORFS) $(ORFS_RESULTS)/5_2_route.odb
	ODB=$(ORFS_RESULTS)/5_2_route.odb DEF=$(BUILD)/route_abstract.def $(call run_layout,flow/write_def.tcl)
	DEF=$(BUILD)/route_abstract.def ODB=$(ORFS_RESULTS)/5_2_route.odb REPORT=$(BUILD)/route_macro_drc.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout,flow/macro_eco.tcl) > $(BUILD)/route_macro_eco.log 2>&1
	$(ORFS) route
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route_before_eco.odb
	touch $@

# Extraction of a routed database. Release 1.2 extracts as sign-off does, with
# OpenROAD's extractor on the DEF and the cut resistances, since the layout
# tool's own extraction read hold up to 2.9 ps better than sign-off at its
# worst endpoints (run m03).
# $(1): database, $(2): SPEF, $(3): log
ifeq ($(EXTRACTION),signoff)
define run_extraction
ODB=$(1) DEF=$(2).def $(call run_layout,flow/write_def.tcl) > $(3) 2>&1 && \
	  DEF=$(2).def SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/extract_rcx.tcl >> $(3) 2>&1
endef
else
define run_extraction
ODB=$(1) SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout,flow/extract.tcl) > $(3) 2>&1
endef
endif

# Release 1.2 mends each mode one corner a session, as sign-off times it. With
# both corners loaded, the port budgets of the fast corner counted from
# another register's clock, which read a receive input's hold 6 ps better
# than a session of the fast corner alone (run m03).
ECO_SESSIONS := $(if $(filter 1.2 1.4 2.0,$(RELEASE)),fast slow,both)

# ECO on the routed database: nets left with router violations routed again,
# then hold, slew and capacitance misses mended one mode at a time, each on
# parasitics extracted after the last change
eco: $(BUILD)/eco.done

$(BUILD)/eco.inputs: $(BUILD)/route.done FORCE
	$(call stamp,$(BUILD)/route.inputs flow/eco_markers.tcl flow/eco.tcl flow/extract.tcl flow/report_timing.tcl \
	  $(if $(filter signoff,$(EXTRACTION)),flow/extract_rcx.tcl),$(LAYOUT_VERSION))

$(BUILD)/eco.done: $(BUILD)/eco.inputs
	cp $(ORFS_RESULTS)/5_route_before_eco.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_markers.tcl RUN_LOG_NAME_STEM=5_4_eco_markers \
	  ECO_MARKERS=$(BUILD)/route_macro_drc.rpt
	$(call run_extraction,$(ORFS_RESULTS)/5_route.odb,$(BUILD)/route.spef,$(BUILD)/route_extract.log) \
	  || { tail -5 $(BUILD)/route_extract.log; exit 1; }
	$(call stage_timing,route,$(ORFS_RESULTS)/5_route.odb,$(BUILD)/route.spef,1)
	for mode in func shift; do for corners in $(ECO_SESSIONS); do \
	  session=$${mode}$(if $(filter 1.2 1.4 2.0,$(RELEASE)),_$${corners}); \
	  $(call run_extraction,$(ORFS_RESULTS)/5_route.odb,$(BUILD)/eco_$$session.spef,$(BUILD)/eco_extract_$$session.log) || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$session \
	    ECO_MODE=$$mode ECO_SPEF=$(BUILD)/eco_$$session.spef $(if $(filter 1.2 1.4 2.0,$(RELEASE)),CORNERS=$$corners) || exit 1; \
	done; done
	$(call run_extraction,$(ORFS_RESULTS)/5_route.odb,$(BUILD)/eco.spef,$(BUILD)/eco_extract.log)
	$(call stage_timing,eco,$(ORFS_RESULTS)/5_route.odb,$(BUILD)/eco.spef,1)
	touch $@

# final report, GDS and the hand-off files: GDS, DEF, netlist and SDC
gds: $(BUILD)/gds.done

$(BUILD)/gds.inputs: $(BUILD)/eco.done FORCE
	$(call stamp,$(BUILD)/eco.inputs flow/write_def.tcl,$(LAYOUT_VERSION))

$(BUILD)/gds.done: $(BUILD)/gds.inputs
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	ODB=$(ORFS_RESULTS)/6_final.odb DEF=$(BUILD)/final.def $(call run_layout,flow/write_def.tcl)
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(BUILD)/final.sdc
ifeq ($(EXTRACTION),signoff)
	$(call run_extraction,$(ORFS_RESULTS)/6_final.odb,$(ORFS_RESULTS)/6_final.spef,$(BUILD)/final_extract.log) \
	  || { tail -5 $(BUILD)/final_extract.log; exit 1; }
endif
	$(call stage_timing,final,$(ORFS_RESULTS)/6_final.odb,$(ORFS_RESULTS)/6_final.spef,1)
	touch $@

# hand-off views: GDS, netlist, SPEF, abstract LEF, a timing model for each
# mode and corner, and the constraints of each mode
# Each timing model is written in a session of its own, from constraints
# without driving cells. With both corners loaded the FF model takes the SS
# clock-to-output, and a driving cell on the clock port adds its delay to
# every arc. The kit's extraction rules hold one model, so one SPEF serves
# both corners.
VIEWS := $(BUILD)/views
VIEWS_SDC := $(BUILD)/views.sdc
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
FINAL_SPEF := $(ORFS_RESULTS)/6_final.spef
corner_liberty = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# The library inside each model is named after its file, so that a top which
# loads several models can tell them apart. The cell keeps the block's name.
# $(1): mode, $(2): corner, $(3): the flow's corner name, $(4): abstract LEF to write
define write_timing_model
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC_FILE=$(VIEWS_SDC) SIGNOFF_MODE=$(1) LIBERTY="$(call corner_liberty,$(3))" \
	  LIBRARY_NAME=$(DESIGN)_$(1)_$(2) TIMING_MODEL=$(VIEWS)/$(DESIGN)_$(1)_$(2).lib $(if $(4),LEF=$(4)) \
	  $(call run_layout,flow/write_views.tcl) > $(VIEWS)/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/$(1)_$(2).log; exit 1; }
endef

views: $(VIEWS)/views.done

$(BUILD)/views.inputs: $(BUILD)/gds.done FORCE
	$(call stamp,$(BUILD)/gds.inputs flow/write_views.tcl flow/write_mode_sdc.tcl $(SDC),$(LAYOUT_VERSION))

$(VIEWS)/views.done: $(BUILD)/views.inputs
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/final.v $(VIEWS)/$(DESIGN).v
	cp $(FINAL_SPEF) $(VIEWS)/$(DESIGN).spef
	grep -v '^[[:space:]]*set_driving_cell' $(SDC) > $(VIEWS_SDC)
	$(call write_timing_model,func,SS,SLOW,$(VIEWS)/$(DESIGN).lef)
	$(call write_timing_model,func,FF,FAST)
	$(call write_timing_model,shift,SS,SLOW)
	$(call write_timing_model,shift,FF,FAST)
	@for mode in func shift; do \
	  ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC_FILE=$(CURDIR)/$(SDC) SIGNOFF_MODE=$$mode LIBERTY="$(call corner_liberty,SLOW)" \
	    MODE_SDC=$(VIEWS)/$(DESIGN)_$$mode.sdc $(call run_layout,flow/write_mode_sdc.tcl) > $(VIEWS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	@ls -l $(VIEWS)
	touch $@

# Read-back of the views as chip integration reads them: the GDS against the
# abstract's outline, and the LEF and each model in the layout tool and the
# model alone in the static timer, each under a wrapper netlist, against the
# routed block's own port timing in the model's mode and corner.
VIEWS_CHECK := $(BUILD)/views_check
VIEWS_TOLERANCE_PS := 5
VIEWS_MODELS := func_SS func_FF shift_SS shift_FF
WRAPPER_TOP := $(DESIGN)_wrapper

# $(1): mode, $(2): corner, $(3): the flow's corner name
define views_check_timing
	SIDE=block SIGNOFF_MODE=$(1) CORNER=$(2) LIBERTY="$(call corner_liberty,$(3))" ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) \
	  SDC_FILE=$(VIEWS_SDC) CONTEXT=$(VIEWS_CHECK)/context_$(1)_$(2).tcl OUTPUT=$(VIEWS_CHECK)/block_$(1)_$(2).tsv \
	  $(call run_layout,scripts/views_timing.tcl) > $(VIEWS_CHECK)/block_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/block_$(1)_$(2).log; exit 1; }
	SIDE=model SIGNOFF_MODE=$(1) CORNER=$(2) LIBERTY="$(call corner_liberty,$(3))" MODEL=$(VIEWS)/$(DESIGN)_$(1)_$(2).lib \
	  LEF=$(VIEWS)/$(DESIGN).lef TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  WRAPPER=$(VIEWS_CHECK)/$(WRAPPER_TOP).v WRAPPER_TOP=$(WRAPPER_TOP) CONTEXT=$(VIEWS_CHECK)/context_$(1)_$(2).tcl \
	  OUTPUT=$(VIEWS_CHECK)/model_$(1)_$(2).tsv $(call run_layout,scripts/views_timing.tcl) > $(VIEWS_CHECK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/model_$(1)_$(2).log; exit 1; }
	SIDE=model SIGNOFF_MODE=$(1) CORNER=$(2) LIBERTY="$(call corner_liberty,$(3))" MODEL=$(VIEWS)/$(DESIGN)_$(1)_$(2).lib \
	  WRAPPER=$(VIEWS_CHECK)/$(WRAPPER_TOP).v WRAPPER_TOP=$(WRAPPER_TOP) CONTEXT=$(VIEWS_CHECK)/context_$(1)_$(2).tcl \
	  OUTPUT=$(VIEWS_CHECK)/timer_$(1)_$(2).tsv sta -no_init -exit scripts/views_timing.tcl > $(VIEWS_CHECK)/timer_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/timer_$(1)_$(2).log; exit 1; }
endef

views-check: $(VIEWS)/views.done scripts/views_timing.tcl scripts/views_wrapper.py scripts/views_compare.py scripts/views_gds.py
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	python3 scripts/views_gds.py $(VIEWS)/$(DESIGN).gds --lef $(VIEWS)/$(DESIGN).lef \
	  --allow-empty $(shell $(ORFS) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')
	python3 scripts/views_wrapper.py $(VIEWS)/$(DESIGN).v --block $(DESIGN) --top $(WRAPPER_TOP) \
	  --output $(VIEWS_CHECK)/$(WRAPPER_TOP).v
	$(call views_check_timing,func,SS,SLOW)
	$(call views_check_timing,func,FF,FAST)
	$(call views_check_timing,shift,SS,SLOW)
	$(call views_check_timing,shift,FF,FAST)
	python3 scripts/views_compare.py --block $(VIEWS_MODELS:%=$(VIEWS_CHECK)/block_%.tsv) \
	  --model $(VIEWS_MODELS:%=$(VIEWS_CHECK)/model_%.tsv) --timer $(VIEWS_MODELS:%=$(VIEWS_CHECK)/timer_%.tsv) \
	  --tolerance $(VIEWS_TOLERANCE_PS) --output $(VIEWS_CHECK)/port_timing.rst

# generated tables of the documents, from the final routed database: the
# skew schedule's arrivals at SS and FF, the hold buffers and the PHY pin
# orders (release 1.4 keeps release 1.2's pins and pin order table)
DOC_TABLES := $(BUILD)/doc_tables
# the tables of release 1.4 and kufstein_gbx16 stand beside release 1.2's
DOC_SUFFIX := $(if $(filter 2.0,$(RELEASE)),_gbx16,$(if $(filter 1.4,$(RELEASE)),_1_4))

doc-tables: $(BUILD)/gds.done scripts/targets.tcl scripts/check_targets.py scripts/skew_table.py scripts/hold_buffers.py scripts/pin_order.py
	rm -rf $(DOC_TABLES)
	mkdir -p $(DOC_TABLES)
	@for corner in SS FF; do \
	  $(TARGETS_ENV) ODB=$(FINAL_ODB) MODE=func CORNER=$$corner SPEF=$(FINAL_SPEF) OUTPUT=$(DOC_TABLES)/func_$$corner.tsv \
	    $(call run_layout,scripts/targets.tcl) > $(DOC_TABLES)/func_$$corner.log 2>&1 \
	    || { tail -20 $(DOC_TABLES)/func_$$corner.log; exit 1; }; \
	done
	python3 scripts/skew_table.py --slow $(DOC_TABLES)/func_SS.tsv --fast $(DOC_TABLES)/func_FF.tsv \
	  --targets $(TARGETS_FILE) --release $(RELEASE) --schedule $(SKEW_SCHEDULE_FILE) --output doc/skew_schedule$(DOC_SUFFIX).rst
	@for stage in 3_place 4_1_cts 4_cts 5_1_grt 5_route_before_eco 6_final; do \
	  ODB=$(ORFS_RESULTS)/$$stage.odb PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(DOC_TABLES)/cells_$$stage.tsv \
	    $(call run_layout,scripts/targets.tcl) > $(DOC_TABLES)/cells_$$stage.log 2>&1 || { tail -20 $(DOC_TABLES)/cells_$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_buffers.py $(DOC_TABLES)/cells_6_final.tsv --targets $(TARGETS_FILE) --release $(RELEASE) \
	  --last-stage "$(if $(filter 1.2 1.4 2.0,$(RELEASE)),post-route repair$(comma) each mode and corner in a session of its own,ECO on the routed database$(comma) both modes)" \
	  --stage "floorplan and placement repair" $(DOC_TABLES)/cells_3_place.tsv \
	  --stage "clock tree, func-mode repair" $(DOC_TABLES)/cells_4_1_cts.tsv \
	  --stage "clock tree, shift-mode repair" $(DOC_TABLES)/cells_4_cts.tsv \
	  --stage "global route, func- and shift-mode repair" $(DOC_TABLES)/cells_5_1_grt.tsv \
	  --stage "detailed route" $(DOC_TABLES)/cells_5_route_before_eco.tsv --output doc/hold_buffers$(DOC_SUFFIX).rst
	$(if $(filter 1.4,$(RELEASE)),@echo "release 1.4 keeps the pin order table of release 1.2 (doc/pin_order.rst)",python3 scripts/pin_order.py write $(BUILD)/final.def --release $(RELEASE) $(if $(DOC_SUFFIX),--design $(DESIGN)) --output doc/pin_order$(DOC_SUFFIX).rst)

# whole sign-off from a clean checkout of every configuration whose figures
# runs/signoff.csv records: releases 1.0 to 1.4 and kufstein_gbx16. The
# layouts and views run in two lanes side by side, release 1.0, the release
# 1.1 ECO on its database and release 1.4 in one, and release 1.2, release
# 1.3 on its database and kufstein_gbx16 in the other. The stock flow's
# makefile is not safe to run in parallel, so each layout runs as a job of its
# own and it is called with -j1. The own checks of each configuration and the
# Murphi models run before the sign-off runs, each into a log of its own, and
# the sign-off runs then go one at a time with the machine to themselves.
# Every part runs, and any failed part fails the target. The sign-off runs
# write their figures to runs/signoff.csv. The DEFs of releases 1.0 to 1.4
# must be those of their release runs (s03, s05, s06, s07 and n02), and
# kufstein_gbx16's that of run g04, whose figures runs/signoff.csv holds.
# signoff-1.3, signoff-1.4 and signoff-gbx16 sign off one configuration each,
# with the layouts that it starts from or is compared with.
RELEASE_DEF_SHA256 := b732912cab94ae4647b0d3bf0167cd74e076a187cfdcfa8f4ed1bea2b0c1d7ce
ECO_DEF_SHA256 := ee845fcc155f2badccd16074d244b9140490b106716a211ba17feda436263122
RELEASE_1_2_DEF_SHA256 := 414a19846efac54b93bcbd9e068ac17b9a65f1589348f3fdfe9255b4bb5cc42c
RELEASE_1_3_DEF_SHA256 := 4411a156902e5aa2f57513a587cd59be974d55b8eaf814fd71657b35da91fde9
# runs n02 and g04 recorded the first 16 hexadecimal digits of these hashes
RELEASE_1_4_DEF_SHA256_PREFIX := 6bb43ed35b46dfd8
GBX16_DEF_SHA256_PREFIX := 048bd58cdbb16102
SIGNOFF_OWN_CHECKS := check scan-sim targets xcheck views-check
SIGNOFF_ECO_CHECKS := eco-check eco-scan-sim eco-targets eco-xcheck eco-views-check
SIGNOFF_1_2_CHECKS := $(SIGNOFF_OWN_CHECKS) scan-enable-check equiv hold-compare
SIGNOFF_1_3_CHECKS := check-1.3 scan-sim-1.3 targets-1.3 xcheck-1.3 views-check-1.3 scan-enable-check-1.3
SIGNOFF_LOGS := build/signoff/logs

# Every command and Python module that make signoff needs, checked before
# any layout starts. Where a command is missing and a Debian package serves,
# packages installs it with apt-get (as root, or through sudo without a
# password); a missing Python module it installs with pip for the python3 on
# PATH, or else from its Debian package. It then checks everything again and
# fails on whatever is still missing. PACKAGES_INSTALL=0 only lists.
REQUIRED_COMMANDS := signoff openroad sta patch sha256sum cc:gcc rumur:rumur \
	$(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL)
REQUIRED_MODULES := pytest:python3-pytest klayout.db
PIP_MODULES := pytest
PACKAGES_INSTALL ?= 1

# prints the missing commands and modules, and sets debs to the Debian
# packages of the missing commands and pips to the missing modules that pip
# may install
define missing_packages
	missing=0; debs=; pips=; \
	for entry in $(REQUIRED_COMMANDS); do \
	  command -v $${entry%%:*} >/dev/null 2>&1 && continue; \
	  missing=1; \
	  case $$entry in \
	    *:*) echo "missing command $${entry%%:*} (Debian package $${entry#*:})"; debs="$$debs $${entry#*:}";; \
	    *) echo "missing command $$entry (no Debian package; see Building in the README)";; \
	  esac; \
	done; \
	for entry in $(REQUIRED_MODULES); do \
	  python3 -c "import $${entry%%:*}" 2>/dev/null && continue; \
	  missing=1; \
	  case $$entry in \
	    *:*) echo "missing Python module $${entry%%:*} (Debian package $${entry#*:})";; \
	    *) echo "missing Python module $$entry";; \
	  esac; \
	  case " $(PIP_MODULES) " in *" $${entry%%:*} "*) pips="$$pips $${entry%%:*}";; \
	    *) case $$entry in *:*) debs="$$debs $${entry#*:}";; esac;; esac; \
	done; \
	test -f $(FLOW_HOME)/Makefile || { echo "missing the layout flow's makefile in FLOW_HOME=$(FLOW_HOME)"; missing=1; }
endef

packages:
	@$(missing_packages); \
	test $$missing -eq 0 && { echo "packages: every command and module that make signoff needs is present"; exit 0; }; \
	test "$(PACKAGES_INSTALL)" = 1 && test -n "$$debs$$pips" || exit 1; \
	if [ "$$(id -u)" = 0 ]; then as_root=; elif sudo -n true 2>/dev/null; then as_root="sudo -n"; else as_root=none; fi; \
	for module in $$pips; do \
	  echo "packages: python3 -m pip install $$module"; \
	  python3 -m pip install -q --disable-pip-version-check $$module \
	    || { echo "packages: pip could not install $$module; adding its Debian package"; \
	         for entry in $(REQUIRED_MODULES); do test "$${entry%%:*}" = "$$module" && debs="$$debs $${entry#*:}"; done; }; \
	done; \
	if [ -n "$$debs" ]; then \
	  if [ "$$as_root" = none ] || ! command -v apt-get >/dev/null 2>&1; then \
	    echo "packages: cannot install Debian packages here; run as root: apt-get install$$debs"; \
	  else \
	    echo "packages: apt-get install$$debs"; \
	    DEBIAN_FRONTEND=noninteractive $$as_root apt-get update -qq \
	      && DEBIAN_FRONTEND=noninteractive $$as_root apt-get install -y -qq $$debs >/dev/null \
	      || echo "packages: apt-get install$$debs failed"; \
	  fi; \
	fi; \
	$(missing_packages); \
	test $$missing -eq 0 && echo "packages: every command and module that make signoff needs is present"

layouts-1.0:
	$(MAKE) --no-print-directory gds views RELEASE=1.0
	$(MAKE) --no-print-directory eco-lane-lock-lost

layouts-1.2:
	$(MAKE) --no-print-directory gds views RELEASE=1.2

layouts-1.3: layouts-1.2
	$(MAKE) --no-print-directory layout-1.3 views-1.3

# $(1): log name, $(2): make arguments, $(3): targets
define own_checks
	status=0; for check in $(3); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(2) || { echo "== $$check FAILED"; status=1; }; \
	done > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	grep '^== ' $(SIGNOFF_LOGS)/$(1).log | sed 's/^/$(1) /'; exit $$status
endef

# $(1): DEF, $(2): its hash, $(3): release
define release_def
	echo "$(2)  $(1)" | sha256sum --check || { echo "== release $(3) DEF differs from its release run's"; status=1; }
endef

# $(1): abstract LEF to compare with release 1.0's, $(2): release
define release_abstract
	cmp $(BUILD_1_0)/views/$(BLOCK).lef $(1) && echo "release $(2)'s abstract LEF equals release 1.0's" \
	  || { echo "== release $(2)'s abstract LEF differs from release 1.0's"; status=1; }
endef

# Flags of the sign-off runs of make signoff and make signoff-1.3:
# --record writes their figures to runs/signoff.csv; a release run gives
# SIGNOFF_FLAGS=--release, which applies the release bars and compares the
# figures with that file.
SIGNOFF_FLAGS := --record

# hold by class and flow correlation from release 1.3's sign-off run, with
# status set by the calling recipe
define hold_1_3
	echo "== hold-classes-1.3"; $(MAKE) --no-print-directory hold-classes-1.3 || { echo "== hold-classes-1.3 FAILED"; status=1; }; \
	echo "== hold-compare-1.3"; $(MAKE) --no-print-directory hold-compare-1.3 || { echo "== hold-compare-1.3 FAILED"; status=1; }
endef

# $(1): the background jobs to wait for, as name:pid, with status set by the
# calling recipe
define wait_parts
	for part in $(1); do \
	  wait $${part#*:} && echo "== $${part%:*} passed" || { echo "== $${part%:*} FAILED, see $(SIGNOFF_LOGS)/$${part%:*}.log"; status=1; }; \
	done
endef

# $(1): DEF, $(2): the first 16 hexadecimal digits of its hash, $(3): name
define def_prefix
	sum=$$(sha256sum $(1) | cut -c1-16); \
	test "$$sum" = "$(2)" && echo "$(1): $$sum... as recorded" \
	  || { echo "== $(3) DEF ($$sum...) differs from its recorded run's ($(2)...)"; status=1; }
endef

# $(1): lanes of layout targets that run side by side, the targets of a lane
# joined by '+' and run one after another, each into a log of its own
define layout_lanes
	status=0; pids=; \
	for lane in $(1); do \
	  ( for target in $$(echo $$lane | tr '+' ' '); do \
	      $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 \
	        || { echo "== $$target FAILED"; tail -20 $(SIGNOFF_LOGS)/$$target.log; exit 1; }; \
	      echo "== $$target done"; \
	    done ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
endef

# The own checks and the models run first, two configurations' checks at a
# time (1.0 with 1.2; 1.1 and 1.3, which stand on them; then 1.4 with
# kufstein_gbx16), and each sign-off run then has the machine to itself:
# beside other work, the proof step of its rtl check can be cut off by its
# time-out (runs/q01.rst).
# releases: the layouts of releases 1.0 to 1.4, then their DEFs against the
# release runs' and their abstracts against release 1.0's.
RELEASE_LANES := layouts-1.0+layout-1.4 layouts-1.3

release-layouts: packages
	$(MAKE) --no-print-directory eco-source source-1.3 source-1.4
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "== layouts of releases 1.0 to 1.4 in two lanes ($(RELEASE_LANES)), logs in $(SIGNOFF_LOGS)"; \
	$(call layout_lanes,$(RELEASE_LANES))

signoff-layouts: packages
	$(MAKE) --no-print-directory eco-source source-1.3 source-1.4 source-gbx16
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "== layouts of releases 1.0 to 1.4 and kufstein_gbx16 in two lanes ($(RELEASE_LANES)+layout-gbx16), logs in $(SIGNOFF_LOGS)"; \
	$(call layout_lanes,$(RELEASE_LANES)+layout-gbx16)

release-defs:
	@status=0; \
	echo "== abstracts and release DEFs"; \
	$(call release_abstract,$(BUILD_1_2)/views/$(BLOCK).lef,1.2); \
	$(call release_abstract,$(R13_BUILD)/views/$(BLOCK).lef,1.3); \
	$(call release_abstract,$(R14_BUILD)/views/$(BLOCK).lef,1.4); \
	$(call release_def,$(BUILD_1_0)/final.def,$(RELEASE_DEF_SHA256),1.0); \
	$(call release_def,$(ECO_BUILD)/final.def,$(ECO_DEF_SHA256),1.1); \
	$(call release_def,$(BUILD_1_2)/final.def,$(RELEASE_1_2_DEF_SHA256),1.2); \
	$(call release_def,$(R13_BUILD)/final.def,$(RELEASE_1_3_DEF_SHA256),1.3); \
	$(call def_prefix,$(R14_BUILD)/final.def,$(RELEASE_1_4_DEF_SHA256_PREFIX),release 1.4); \
	exit $$status

releases: release-layouts
	@$(MAKE) --no-print-directory release-defs

signoff: signoff-layouts
	@status=0; \
	$(MAKE) --no-print-directory release-defs || status=1; \
	$(call def_prefix,$(D16_BUILD)/final.def,$(GBX16_DEF_SHA256_PREFIX),kufstein_gbx16); \
	echo "== own checks and models, logs in $(SIGNOFF_LOGS)"; \
	( $(MAKE) --no-print-directory model > $(SIGNOFF_LOGS)/model.log 2>&1 ) & model=$$!; \
	( $(call own_checks,checks_1_0,RELEASE=1.0,$(SIGNOFF_OWN_CHECKS)) ) & checks_1_0=$$!; \
	( $(call own_checks,checks_1_2,RELEASE=1.2,$(filter-out hold-compare,$(SIGNOFF_1_2_CHECKS))) ) & checks_1_2=$$!; \
	$(call wait_parts,checks_1_0:$$checks_1_0 checks_1_2:$$checks_1_2); \
	( $(call own_checks,checks_1_1,,$(SIGNOFF_ECO_CHECKS)) ) & checks_1_1=$$!; \
	( $(call own_checks,checks_1_3,,$(SIGNOFF_1_3_CHECKS)) ) & checks_1_3=$$!; \
	$(call wait_parts,checks_1_1:$$checks_1_1 checks_1_3:$$checks_1_3); \
	( $(call own_checks,checks_1_4,,$(R14_OWN_CHECKS)) ) & checks_1_4=$$!; \
	( $(call own_checks,checks_gbx16,,$(GBX16_OWN_CHECKS)) ) & checks_gbx16=$$!; \
	$(call wait_parts,checks_1_4:$$checks_1_4 checks_gbx16:$$checks_gbx16 model:$$model); \
	tail -6 $(SIGNOFF_LOGS)/model.log; \
	echo "== sign-off runs ($(SIGNOFF_FLAGS)), one at a time"; \
	signoff run signoff/$(BLOCK).toml $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	signoff run signoff/$(BLOCK)_$(ECO_NAME).toml $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_NAME) || status=1; \
	signoff run signoff/$(BLOCK)_1_2.toml $(SIGNOFF_FLAGS) --out build/signoff/$(BLOCK)_1_2 || status=1; \
	signoff run signoff/$(BLOCK)_1_3.toml $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF) || status=1; \
	signoff run signoff/$(BLOCK)_1_4.toml $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF) || status=1; \
	signoff run signoff/kufstein_gbx16.toml $(SIGNOFF_FLAGS) --out $(D16_SIGNOFF) || status=1; \
	echo "== hold-compare"; $(MAKE) --no-print-directory hold-compare RELEASE=1.2 || { echo "== hold-compare FAILED"; status=1; }; \
	$(hold_1_3); \
	echo "== hold-classes-1.4"; $(MAKE) --no-print-directory hold-classes-1.4 || { echo "== hold-classes-1.4 FAILED"; status=1; }; \
	echo "== hold-classes-gbx16"; $(MAKE) --no-print-directory hold-classes-gbx16 || { echo "== hold-classes-gbx16 FAILED"; status=1; }; \
	echo "== make signoff $$( test $$status -eq 0 && echo passed || echo FAILED)"; \
	exit $$status

signoff-1.3: packages
	$(MAKE) --no-print-directory eco-source source-1.3
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "== layouts of releases 1.2 and 1.3, logs in $(SIGNOFF_LOGS)"
	@$(MAKE) --no-print-directory layouts-1.3 > $(SIGNOFF_LOGS)/layouts_1_3.log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/layouts_1_3.log; exit 1; }
	@status=0; \
	echo "== abstract and release 1.2 DEF"; \
	cmp $(BUILD_1_2)/views/$(BLOCK).lef $(R13_BUILD)/views/$(BLOCK).lef && echo "release 1.3's abstract LEF equals release 1.2's" \
	  || { echo "== release 1.3's abstract LEF differs from release 1.2's"; status=1; }; \
	$(call release_def,$(BUILD_1_2)/final.def,$(RELEASE_1_2_DEF_SHA256),1.2); \
	echo "== own checks, logs in $(SIGNOFF_LOGS)"; \
	( $(call own_checks,checks_1_3,,$(SIGNOFF_1_3_CHECKS)) ) & checks_1_3=$$!; \
	$(call wait_parts,checks_1_3:$$checks_1_3); \
	echo "== sign-off run ($(SIGNOFF_FLAGS))"; \
	signoff run signoff/$(BLOCK)_1_3.toml $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF) || status=1; \
	$(hold_1_3); \
	exit $$status

# kufstein_gbx16 from a clean checkout: its layout and views, its own
# checks and then its whole sign-off run alone, and hold by class of end from
# that run. It is kept apart from make signoff, which the twelve-lane
# releases fill for about three hours.
D16_SIGNOFF_LOGS := build/signoff/logs_gbx16
D16_SIGNOFF := build/signoff/kufstein_gbx16

signoff-gbx16: SIGNOFF_LOGS := $(D16_SIGNOFF_LOGS)
signoff-gbx16: packages
	@rm -rf $(D16_SIGNOFF_LOGS) && mkdir -p $(D16_SIGNOFF_LOGS)
	@echo "== kufstein_gbx16 layout and views, log in $(D16_SIGNOFF_LOGS)"
	@$(MAKE) --no-print-directory layout-gbx16 > $(D16_SIGNOFF_LOGS)/layout.log 2>&1 || { tail -20 $(D16_SIGNOFF_LOGS)/layout.log; exit 1; }
	@status=0; \
	echo "== own checks, log in $(D16_SIGNOFF_LOGS)"; \
	( $(call own_checks,checks_gbx16,,$(GBX16_OWN_CHECKS)) ) || status=1; \
	echo "== sign-off run ($(SIGNOFF_FLAGS))"; \
	signoff run signoff/kufstein_gbx16.toml $(SIGNOFF_FLAGS) --out $(D16_SIGNOFF) || status=1; \
	echo "== hold-classes-gbx16"; $(MAKE) --no-print-directory hold-classes-gbx16 || { echo "== hold-classes-gbx16 FAILED"; status=1; }; \
	exit $$status

# functional ECO "lane lock lost" on the routed 1.0 database
# The committed rtl/, tb/ and model/ stay the 1.0 design. The ECO's patches
# are applied to a copy in its own build folder, which is synthesized with the
# same script.
# The ECO starts from the release 1.0 layout, which a run with RELEASE=1.0
# builds.
NETLIST_1_0 := $(BUILD_1_0)/synth/$(BLOCK).v
RESULTS_1_0 := $(BUILD_1_0)/orfs/results/asap7/$(BLOCK)/base

ifneq ($(RELEASE),1.0)
$(BUILD_1_0)/gds.done $(BUILD_1_0)/place.done: FORCE
	$(MAKE) --no-print-directory $(if $(findstring gds,$(@F)),gds,place) RELEASE=1.0
endif

ECO_NAME := lane_lock_lost
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := $(CURDIR)/build/$(BLOCK)_$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_NETLIST := $(ECO_BUILD)/synth/$(BLOCK).v
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_1_0))

eco-source: $(ECO_SOURCE)/source.done

$(ECO_BUILD)/source.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/* model/*.py tests/*.sv tests/cases/*),)

$(ECO_SOURCE)/source.done: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE)/model/__pycache__ $(ECO_SOURCE)/model/.pytest_cache
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth.inputs: $(ECO_SOURCE)/source.done FORCE
	$(call stamp,$(ECO_RTL) $(SYNTHESIS_SDC) tools/synth.tcl,$(notdir $(ECO_RTL)) $(SYNTHESIS_VERSION) $(SYNTHESIS_DONT_USE) $(SYNTHESIS_THREADS))

$(ECO_NETLIST): RTL := $(ECO_RTL)
$(ECO_NETLIST) $(ECO_BUILD)/synth.inputs: SYNTHESIS_FRACTIONAL :=
$(ECO_NETLIST) $(ECO_BUILD)/synth.inputs: SYNTHESIS_SDC := $(RELEASED_SDC)
$(ECO_NETLIST): $(ECO_BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D))
	@cat $(@D)/results.txt

# The ECO's layout works on a copy of the routed release database in a flow
# folder of its own. Each step saves its database, so that a change reruns
# only the steps from it on.
ECO_WORK := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(BLOCK)/base
ECO_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) BUILD_DIR=$(BUILD_1_0) SIGNOFF_MODE=$(SIGNOFF_MODE) $(LAYOUT_FLOW_ARGS) HOLD_REPAIR_ARGS=
ECO_LIBERTY := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
ECO_PATCH := $(ECO_BUILD)/patch.tsv
# release 1.2 uses LVT cells too
ECO_LIBERTY_1_2 := $(sort $(foreach flavour,RVT LVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the ECO is timed with release 1.0's constraints
$(ECO_BUILD)/repair.done $(ECO_BUILD)/gds.done: SDC := constraints/$(BLOCK).sdc

eco-lane-lock-lost: $(ECO_BUILD)/gds.done

# registers added or changed, and the logic that the release lacks
eco-patch: $(ECO_PATCH)

$(ECO_BUILD)/patch.inputs: $(ECO_NETLIST) $(BUILD_1_0)/gds.done FORCE
	$(call stamp,$(NETLIST_1_0) $(ECO_NETLIST) $(BUILD_1_0)/final.v $(BUILD_1_0)/gds.inputs scripts/eco_patch.py,$(notdir $(ECO_LIBERTY)))

$(ECO_PATCH): $(ECO_BUILD)/patch.inputs
	python3 scripts/eco_patch.py --old $(NETLIST_1_0) --new $(ECO_NETLIST) --layout $(BUILD_1_0)/final.v \
	  --liberty $(ECO_LIBERTY) --name eco --patch $@.new --record $(ECO_BUILD)/patch.log
	mv $@.new $@

# the patch in the layout: cells, registers, scan and clock, placement, dead
# gates and the global route of the touched nets
$(ECO_BUILD)/edit.inputs: $(ECO_PATCH) FORCE
	$(call stamp,$(ECO_BUILD)/patch.inputs $(ECO_PATCH) flow/eco_patch.tcl flow/skew_schedule.tcl flow/config.mk,$(LAYOUT_VERSION))

$(ECO_BUILD)/edit.done: $(ECO_BUILD)/edit.inputs
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS_1_0)/6_final.odb $(ECO_RESULTS)/release.odb
	cp $(RESULTS_1_0)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=1_patch \
	  ECO_START=$(ECO_RESULTS)/release.odb ECO_PATCH=$(ECO_PATCH) ECO_OUTPUT=$(ECO_RESULTS)/1_patch.odb \
	  ECO_SCAN_REPORT=$(ECO_BUILD)/scan_chains.rpt ECO_REMOVED=$(ECO_BUILD)/removed_cells.txt \
	  ECO_TOUCHED=$(ECO_BUILD)/touched_nets.txt ECO_RELEASE_CELLS=$(ECO_BUILD)/release_cells.txt \
	  > $(ECO_BUILD)/patch_layout.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/patch_layout.log; exit 1; }
	@grep -h "FLW-09[67]" $(ECO_BUILD)/patch_layout.log | grep -v "FLW-0969\|FLW-0973"
	touch $@

# detailed route of the touched nets, then fill
$(ECO_BUILD)/route.inputs: $(ECO_BUILD)/edit.done FORCE
	$(call stamp,$(ECO_BUILD)/edit.inputs flow/eco_route.tcl,$(LAYOUT_VERSION))

$(ECO_BUILD)/route.done: $(ECO_BUILD)/route.inputs
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=2_route \
	  ECO_INPUT=$(ECO_RESULTS)/1_patch.odb ECO_OUTPUT=$(ECO_RESULTS)/2_route.odb > $(ECO_BUILD)/route.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	@grep -h "FLW-09\|DRT-0199\|Number of violations" $(ECO_BUILD)/route.log | tail -6
	touch $@

# setup, hold, slew and capacitance mended one mode at a time on extracted
# parasitics, with the release's ECO margins and its cells held
$(ECO_BUILD)/repair.inputs: $(ECO_BUILD)/route.done FORCE
	$(call stamp,$(ECO_BUILD)/route.inputs flow/eco_repair.tcl flow/extract.tcl flow/report_timing.tcl,$(LAYOUT_VERSION))

$(ECO_BUILD)/repair.done: $(ECO_BUILD)/repair.inputs
	cp $(ECO_RESULTS)/2_route.odb $(ECO_RESULTS)/5_route.odb
	ODB=$(ECO_RESULTS)/5_route.odb SPEF=$(ECO_BUILD)/route.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout,flow/extract.tcl) > $(ECO_BUILD)/route_extract.log 2>&1 || { tail -5 $(ECO_BUILD)/route_extract.log; exit 1; }
	$(call stage_timing,route,$(ECO_RESULTS)/5_route.odb,$(ECO_BUILD)/route.spef,1,$(ECO_BUILD))
	for mode in func shift; do \
	  ODB=$(ECO_RESULTS)/5_route.odb SPEF=$(ECO_BUILD)/repair_$$mode.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call run_layout,flow/extract.tcl) > $(ECO_BUILD)/repair_extract_$$mode.log 2>&1 || exit 1; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=3_repair_$$mode \
	    ECO_MODE=$$mode ECO_SPEF=$(ECO_BUILD)/repair_$$mode.spef ECO_RELEASE_CELLS=$(ECO_BUILD)/release_cells.txt \
	    > $(ECO_BUILD)/repair_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/repair_$$mode.log; exit 1; }; \
	  grep -h "FLW-099\|RSZ-00[0-9][0-9]\]" $(ECO_BUILD)/repair_$$mode.log; \
	done
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/3_repair.odb
	touch $@

# final report, GDS and the hand-off files, through the flow's own final steps
$(ECO_BUILD)/gds.inputs: $(ECO_BUILD)/repair.done FORCE
	$(call stamp,$(ECO_BUILD)/repair.inputs flow/write_def.tcl,$(LAYOUT_VERSION))

$(ECO_BUILD)/gds.done: $(ECO_BUILD)/gds.inputs
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_RESULTS)/3_repair.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1 || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_BUILD)/final.def $(call run_layout,flow/write_def.tcl)
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/final.spef
	$(call stage_timing,final,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,1,$(ECO_BUILD))
	touch $@

# Release 1.3 keeps the release 1.1 function and adds bench cases. Its
# patches apply to a copy of the release 1.1 sources, so that the bench of
# each earlier release stays as it was released.
R13_DIR := eco/release_1_3
R13_BUILD := $(CURDIR)/build/$(BLOCK)_1_3
R13_SOURCE := $(R13_BUILD)/source
R13_PATCHES := $(sort $(wildcard $(R13_DIR)/*.patch))

source-1.3: $(R13_SOURCE)/source.done

$(R13_BUILD)/source.inputs: $(ECO_SOURCE)/source.done FORCE
	$(call stamp,$(ECO_BUILD)/source.inputs $(R13_PATCHES),)

$(R13_SOURCE)/source.done: $(R13_BUILD)/source.inputs
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(R13_SOURCE)/
	rm -rf $(R13_SOURCE)/model/__pycache__ $(R13_SOURCE)/model/.pytest_cache
	for patch in $(R13_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(R13_SOURCE) < $$patch || exit 1; done
	touch $@

# Release 1.4 mends four faults of release 1.3 and is laid out anew with
# RELEASE=1.4, in release 1.3's outline and pins. Its patches apply to a copy
# of the release 1.3 sources.
R14_DIR := patches/release_1_4
R14_BUILD := $(CURDIR)/build/$(BLOCK)_1_4
R14_SOURCE := $(CURDIR)/$(SOURCE_1_4)
R14_PATCHES := $(sort $(wildcard $(R14_DIR)/*.patch))

source-1.4: $(R14_SOURCE)/source.done

$(R14_BUILD)/source.inputs: $(R13_SOURCE)/source.done FORCE
	$(call stamp,$(R13_BUILD)/source.inputs $(R14_PATCHES),)

$(R14_SOURCE)/source.done: $(R14_BUILD)/source.inputs
	rm -rf $(R14_SOURCE)
	mkdir -p $(R14_SOURCE)
	cp -r $(R13_SOURCE)/rtl $(R13_SOURCE)/tb $(R13_SOURCE)/model $(R13_SOURCE)/tests $(R14_SOURCE)/
	rm -rf $(R14_SOURCE)/model/__pycache__ $(R14_SOURCE)/model/.pytest_cache
	for patch in $(R14_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(R14_SOURCE) < $$patch || exit 1; done
	touch $@

# release 1.4's layout from its sources to GDS and views
layout-1.4: source-1.4
	$(MAKE) --no-print-directory gds views RELEASE=1.4

# kufstein_gbx16, the sixteen-lane derivative, is release 1.4's function at
# RX_LANES = 16 under a top of its own name. Its patches apply to a copy of
# the release 1.4 sources, and its layout is made with RELEASE=2.0.
D16_DIR := derivative/kufstein_gbx16
D16_BUILD := $(CURDIR)/$(SOURCE_2_0:%/source=%)
D16_SOURCE := $(CURDIR)/$(SOURCE_2_0)
D16_PATCHES := $(sort $(wildcard $(D16_DIR)/*.patch))

source-gbx16: $(D16_SOURCE)/source.done

$(D16_BUILD)/source.inputs: $(R14_SOURCE)/source.done FORCE
	$(call stamp,$(R14_BUILD)/source.inputs $(D16_PATCHES),)

$(D16_SOURCE)/source.done: $(D16_BUILD)/source.inputs
	rm -rf $(D16_SOURCE)
	mkdir -p $(D16_SOURCE)
	cp -r $(R14_SOURCE)/rtl $(R14_SOURCE)/tb $(R14_SOURCE)/model $(R14_SOURCE)/tests $(D16_SOURCE)/
	rm -rf $(D16_SOURCE)/model/__pycache__ $(D16_SOURCE)/model/.pytest_cache
	for patch in $(D16_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(D16_SOURCE) < $$patch || exit 1; done
	touch $@

# kufstein_gbx16's layout from its sources to GDS and views
layout-gbx16: source-gbx16
	$(MAKE) --no-print-directory gds views RELEASE=2.0

# Release 1.3's layout is a functional ECO on a copy of the routed release
# 1.2 database, by the steps of release 1.1's ECO, followed by a hold ECO.
# Its targets run from the default release.
BUILD_1_2 := $(CURDIR)/build/$(BLOCK)_1_2
RESULTS_1_2 := $(BUILD_1_2)/orfs/results/asap7/$(BLOCK)/base
R13_WORK := $(R13_BUILD)/orfs
R13_RESULTS := $(R13_WORK)/results/asap7/$(BLOCK)/base
R13_RTL := $(addprefix $(R13_SOURCE)/,$(RTL_1_0))
R13_NETLIST := $(R13_BUILD)/synth/$(BLOCK).v
R13_PATCH := $(R13_BUILD)/patch.tsv
R13_SDC := $(R13_BUILD)/$(BLOCK).sdc
R13_SDC_SOURCES := constraints/$(BLOCK).sdc constraints/$(BLOCK)_scan.sdc
R13_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_1_3.mk \
	WORK_HOME=$(R13_WORK) BUILD_DIR=$(R13_BUILD) SIGNOFF_MODE=$(SIGNOFF_MODE) $(LAYOUT_FLOW_ARGS)

# The patch's logic is sized for setup at SS first. Hold is then mended at
# FF, where it binds, and setup is read at SS again, one mode and one corner
# a session as in release 1.2's ECO.
R13_SESSIONS := func:slow shift:fast func:fast shift:slow func:slow

ifneq ($(RELEASE),1.2)
$(BUILD_1_2)/gds.done: FORCE
	$(MAKE) --no-print-directory gds RELEASE=1.2
endif

layout-1.3: $(R13_BUILD)/gds.done

$(R13_SDC): $(R13_SDC_SOURCES)
	@mkdir -p $(@D)
	cat $^ > $@

# the release 1.3 sources, synthesized as release 1.2's
synth-1.3: $(R13_NETLIST)

$(R13_BUILD)/synth.inputs: $(R13_SOURCE)/source.done FORCE
	$(call stamp,$(R13_RTL) $(SYNTHESIS_SDC) tools/synth.tcl,$(notdir $(R13_RTL)) $(SYNTHESIS_VERSION) $(SYNTHESIS_DONT_USE) $(SYNTHESIS_THREADS))

$(R13_NETLIST): RTL := $(R13_RTL)
$(R13_NETLIST) $(R13_BUILD)/synth.inputs: SYNTHESIS_FRACTIONAL := 1
$(R13_NETLIST) $(R13_BUILD)/synth.inputs: SYNTHESIS_SDC := $(RELEASED_SDC)
$(R13_NETLIST): $(R13_BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D))
	@cat $(@D)/results.txt

# registers added or changed, and the logic that release 1.2 lacks
# The fix changes a register input only when a lane's count lies exactly 64
# rows past the pointer, which 4,096 random states reached in one or two
# patterns for each input, and some inputs in none. Four draws of 32,768
# patterns find most of them. Every register input of the gbx_unstripe
# instance with the fix in its fan-in is patched as well: the instance's
# outputs are its registers or logic of registers that the fix leaves as they
# were, so nothing outside it changes.
R13_PATTERNS := 32768
R13_SCOPE := u_unstripe

patch-1.3: $(R13_PATCH)

$(R13_BUILD)/patch.inputs: $(R13_NETLIST) $(BUILD_1_2)/gds.done FORCE
	$(call stamp,$(BUILD_1_2)/synth/$(BLOCK).v $(R13_NETLIST) $(BUILD_1_2)/final.v $(BUILD_1_2)/gds.inputs scripts/eco_patch.py,$(notdir $(ECO_LIBERTY_1_2)) $(R13_PATTERNS) 4 $(R13_SCOPE))

$(R13_PATCH): $(R13_BUILD)/patch.inputs
	python3 scripts/eco_patch.py --old $(BUILD_1_2)/synth/$(BLOCK).v --new $(R13_NETLIST) --layout $(BUILD_1_2)/final.v \
	  --liberty $(ECO_LIBERTY_1_2) --name eco --patterns $(R13_PATTERNS) --draws 4 --scope $(R13_SCOPE) --patch $@.new --record $(R13_BUILD)/patch.log
	mv $@.new $@

# the patch in the layout, its cells placed again and sized for setup, then a
# detailed route of the touched nets and fill
$(R13_BUILD)/edit.inputs: $(R13_PATCH) $(R13_SDC) FORCE
	$(call stamp,$(R13_BUILD)/patch.inputs $(R13_PATCH) $(R13_SDC) flow/eco_patch.tcl flow/eco_place.tcl flow/eco_route.tcl flow/skew_schedule.tcl \
	  flow/config.mk flow/config_1_2.mk flow/config_1_3.mk,$(LAYOUT_VERSION))

$(R13_BUILD)/edit.done: $(R13_BUILD)/edit.inputs
	rm -rf $(R13_WORK)
	mkdir -p $(R13_RESULTS)
	cp $(RESULTS_1_2)/6_final.odb $(R13_RESULTS)/release.odb
	cp $(RESULTS_1_2)/5_route.sdc $(R13_RESULTS)/5_route.sdc
	$(R13_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=1_patch \
	  ECO_START=$(R13_RESULTS)/release.odb ECO_PATCH=$(R13_PATCH) ECO_OUTPUT=$(R13_RESULTS)/1_patch.odb \
	  ECO_SCAN_REPORT=$(R13_BUILD)/scan_chains.rpt ECO_REMOVED=$(R13_BUILD)/removed_cells.txt \
	  ECO_TOUCHED=$(R13_BUILD)/touched_nets.txt ECO_RELEASE_CELLS=$(R13_BUILD)/release_cells.txt ECO_HARD_CHANNELS=1 \
	  > $(R13_BUILD)/patch_layout.log 2>&1 \
	  || { tail -20 $(R13_BUILD)/patch_layout.log; exit 1; }
	@grep -h "FLW-09[67]" $(R13_BUILD)/patch_layout.log | grep -v "FLW-0969\|FLW-0973"
	$(R13_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_place.tcl RUN_LOG_NAME_STEM=1_place CORNERS=slow SIGNOFF_MODE=func \
	  ECO_INPUT=$(R13_RESULTS)/1_patch.odb ECO_OUTPUT=$(R13_RESULTS)/1_place.odb ECO_RELEASE_CELLS=$(R13_BUILD)/release_cells.txt \
	  > $(R13_BUILD)/place.log 2>&1 || { tail -20 $(R13_BUILD)/place.log; exit 1; }
	@grep -h "FLW-095" $(R13_BUILD)/place.log
	$(R13_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=2_route \
	  ECO_INPUT=$(R13_RESULTS)/1_place.odb ECO_OUTPUT=$(R13_RESULTS)/2_route.odb > $(R13_BUILD)/route.log 2>&1 \
	  || { tail -20 $(R13_BUILD)/route.log; exit 1; }
	@grep -h "FLW-09\|DRT-0199\|Number of violations" $(R13_BUILD)/route.log | tail -6
	touch $@

# The patch's route leaves spacing violations at the SRAM pin columns. As in
# release 1.2's own route, the layout is routed again on the run-time copy of
# the SRAM abstract, then on the kit's abstract, and the nets still marked are
# routed again from a new global route. Then hold, and any setup, slew or
# capacitance miss, is mended with new cells only.
$(R13_BUILD)/hold.inputs: $(R13_BUILD)/edit.done FORCE
	$(call stamp,$(R13_BUILD)/edit.inputs $(BUILD_1_2)/fakeregfile_128x64.lef flow/eco_abstract_route.tcl flow/macro_eco.tcl \
	  flow/eco_markers.tcl flow/hold_eco.tcl flow/extract_rcx.tcl flow/write_def.tcl,$(LAYOUT_VERSION) $(R13_SESSIONS) $(HOLD_REPAIR_ARGS))

$(R13_BUILD)/hold.done: $(R13_BUILD)/hold.inputs
	ODB=$(R13_RESULTS)/2_route.odb DEF=$(R13_BUILD)/route_patch.def $(call run_layout,flow/write_def.tcl) > $(R13_BUILD)/route_patch_def.log 2>&1
	DEF=$(R13_BUILD)/route_patch.def SRAM_LEF=$(BUILD_1_2)/fakeregfile_128x64.lef OUTPUT_DEF=$(R13_BUILD)/route_abstract.def \
	  REPORT=$(R13_BUILD)/route_abstract_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout,flow/eco_abstract_route.tcl) > $(R13_BUILD)/route_abstract.log 2>&1 \
	  || { tail -20 $(R13_BUILD)/route_abstract.log; exit 1; }
	@grep -h "FLW-0979\|DRT-0199" $(R13_BUILD)/route_abstract.log | tail -2
	DEF=$(R13_BUILD)/route_abstract.def ODB=$(R13_RESULTS)/5_route.odb REPORT=$(R13_BUILD)/route_macro_drc.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout,flow/macro_eco.tcl) > $(R13_BUILD)/route_macro_eco.log 2>&1 \
	  || { tail -20 $(R13_BUILD)/route_macro_eco.log; exit 1; }
	@grep -h "FLW-0981\|DRT-0199" $(R13_BUILD)/route_macro_eco.log | tail -2
	$(R13_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_markers.tcl RUN_LOG_NAME_STEM=2_markers \
	  ECO_MARKERS=$(R13_BUILD)/route_macro_drc.rpt > $(R13_BUILD)/markers.log 2>&1 \
	  || { tail -20 $(R13_BUILD)/markers.log; exit 1; }
	@grep -h "FLW-099[56]\|DRT-0199" $(R13_BUILD)/markers.log | tail -3
	step=0; for session in $(R13_SESSIONS); do \
	  step=$$((step + 1)); mode=$${session%:*}; corners=$${session#*:}; name=$${step}_$${mode}_$$corners; \
	  $(call run_extraction,$(R13_RESULTS)/5_route.odb,$(R13_BUILD)/hold_$$name.spef,$(R13_BUILD)/hold_extract_$$name.log) \
	    || { tail -5 $(R13_BUILD)/hold_extract_$$name.log; exit 1; }; \
	  $(R13_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=3_hold_$$name \
	    ECO_MODE=$$mode ECO_SPEF=$(R13_BUILD)/hold_$$name.spef CORNERS=$$corners ECO_RELEASE_CELLS=$(R13_BUILD)/release_cells.txt \
	    > $(R13_BUILD)/hold_$$name.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/hold_$$name.log; exit 1; }; \
	  grep -h "FLW-098\|RSZ-00[0-9][0-9]\]" $(R13_BUILD)/hold_$$name.log; \
	done
	cp $(R13_RESULTS)/5_route.odb $(R13_RESULTS)/3_hold.odb
	touch $@

# final report, GDS and the hand-off files, through the flow's own final steps
$(R13_BUILD)/gds.inputs: $(R13_BUILD)/hold.done FORCE
	$(call stamp,$(R13_BUILD)/hold.inputs,$(LAYOUT_VERSION))

$(R13_BUILD)/gds.done: $(R13_BUILD)/gds.inputs
	rm -f $(R13_RESULTS)/6_*
	cp $(R13_RESULTS)/3_hold.odb $(R13_RESULTS)/6_1_fill.odb
	cp $(R13_RESULTS)/5_route.sdc $(R13_RESULTS)/6_1_fill.sdc
	cp $(R13_RESULTS)/5_route.sdc $(R13_RESULTS)/6_final.sdc
	$(R13_ORFS) do-6_report do-gds > $(R13_BUILD)/final.log 2>&1 || { tail -20 $(R13_BUILD)/final.log; exit 1; }
	cp $(R13_RESULTS)/6_final.gds $(R13_BUILD)/final.gds
	ODB=$(R13_RESULTS)/6_final.odb DEF=$(R13_BUILD)/final.def $(call run_layout,flow/write_def.tcl)
	cp $(R13_RESULTS)/6_final.v $(R13_BUILD)/final.v
	cp $(R13_RESULTS)/6_final.sdc $(R13_BUILD)/final.sdc
	$(call run_extraction,$(R13_RESULTS)/6_final.odb,$(R13_RESULTS)/6_final.spef,$(R13_BUILD)/final_extract.log) \
	  || { tail -5 $(R13_BUILD)/final_extract.log; exit 1; }
	$(call stage_timing,final,$(R13_RESULTS)/6_final.odb,$(R13_RESULTS)/6_final.spef,1,$(R13_BUILD))
	touch $@

# hand-off views and own checks of release 1.3, by release 1.2's rules on
# release 1.3's build folder, with the chains as the patch left them
R13_VIEWS = RELEASE=1.2 BUILD=$(R13_BUILD) ORFS_WORK=$(R13_WORK) ORFS_RESULTS=$(R13_RESULTS) -o $(R13_BUILD)/gds.done
R13_CHECKS = RELEASE=1.2 CHECK_ODB=$(R13_RESULTS)/6_final.odb CHECK_SPEF=$(R13_RESULTS)/6_final.spef CHECK_DIR=$(R13_BUILD)/owncheck
R13_SIGNOFF := build/signoff/$(BLOCK)_1_3

views-1.3: $(R13_BUILD)/gds.done
	$(MAKE) --no-print-directory views $(R13_VIEWS)

views-check-1.3: views-1.3
	$(MAKE) --no-print-directory views-check $(R13_VIEWS)

scan-sim-1.3: $(R13_BUILD)/gds.done
	$(MAKE) --no-print-directory scan-sim $(R13_CHECKS) STITCH_REPORT=$(R13_BUILD)/scan_chains.rpt

targets-1.3: $(R13_BUILD)/gds.done
	$(MAKE) --no-print-directory targets $(R13_CHECKS)

scan-enable-check-1.3: $(R13_BUILD)/gds.done
	$(MAKE) --no-print-directory scan-enable-check $(R13_CHECKS)

xcheck-1.3: $(R13_BUILD)/gds.done source-1.3
	$(call run_four_state,$(R13_BUILD)/xcheck/rtl,$(addprefix $(R13_SOURCE)/,$(RTL_1_0)) $(XCHECK_FILES),xcheck_tb)
	$(call run_four_state,$(R13_BUILD)/xcheck/final,$(R13_BUILD)/final.v $(XCHECK_FILES),xcheck_tb)

check-1.3: $(R13_BUILD)/gds.done
	@status=0; \
	python3 scripts/check_floorplan.py --floorplan $(BUILD_1_2)/floorplan.def --placed $(R13_BUILD)/final.def \
	  --config flow/config.mk --limits signoff/$(BLOCK).limits.toml --targets signoff/$(BLOCK)_1_2.targets.toml \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef || status=1; \
	python3 scripts/pin_order.py check $(R13_BUILD)/final.def --table doc/pin_order.rst || status=1; \
	exit $$status

# the flow's hold against sign-off's, and sign-off's hold by class of end
hold-compare-1.3: $(R13_BUILD)/gds.done
	$(MAKE) --no-print-directory hold-compare $(R13_CHECKS) HOLD_COMPARE_SIGNOFF=$(R13_SIGNOFF)

hold-classes-1.3:
	python3 scripts/hold_classes.py $(R13_SIGNOFF)/timing --below 8 --output $(R13_BUILD)/hold_classes.rst

# The limits run of release 1.3's bench on the RTL of releases 1.1 and 1.2,
# which carries the read pointer fault, must fail at its checks, and on
# release 1.3's RTL it must pass.
LIMITS_DIR := $(R13_BUILD)/limits
LIMITS_FILES = rtl/models/fakeregfile_128x64.sv \
	$(addprefix $(R13_SOURCE)/tb/,gbx_tb_pkg.sv gbx_tb_transmitter.sv gbx_tb_receiver.sv gbx_tb_reg_master.sv kufstein_gbx_tb.sv)

limits-case: source-1.3
	@rm -rf $(LIMITS_DIR) && mkdir -p $(LIMITS_DIR)/release_1_1 $(LIMITS_DIR)/release_1_3
	@status=0; \
	echo "== limits on the release 1.1 RTL, which must fail"; \
	if ( $(call run_bench,$(LIMITS_DIR)/release_1_1,$(ECO_RTL) $(LIMITS_FILES),+test=limits +period_ns=0.931) ); then \
	  echo "== the release 1.1 RTL passed limits"; status=1; \
	elif ! grep -q '^BENCH FAIL: [0-9]* checks failed in limits' $(LIMITS_DIR)/release_1_1/sim.log; then \
	  echo "== limits did not run to its end on the release 1.1 RTL"; status=1; \
	fi; \
	echo "== limits on the release 1.3 RTL, which must pass"; \
	( $(call run_bench,$(LIMITS_DIR)/release_1_3,$(R13_RTL) $(LIMITS_FILES),+test=limits +period_ns=0.931) ) \
	  || { echo "== the release 1.3 RTL failed limits"; status=1; }; \
	exit $$status

# release 1.3's patches still apply, its model tests and bench runs pass, and
# the limits run tells the released RTL from release 1.3's
bench-1.3: source-1.3
	python3 -m pytest -q $(R13_SOURCE)/model/test_lock.py $(R13_SOURCE)/model/test_lock_lost.py
	signoff run signoff/$(BLOCK)_1_3.toml --only design,bench --out build/ci/bench_1_3

# four-state simulation of the patched RTL and of the ECO's routed netlist
eco-xcheck: $(ECO_BUILD)/gds.done
	$(call run_four_state,$(ECO_BUILD)/xcheck/rtl,$(ECO_RTL) $(XCHECK_FILES),xcheck_tb)
	$(call run_four_state,$(ECO_BUILD)/xcheck/final,$(ECO_BUILD)/final.v $(XCHECK_FILES),xcheck_tb)

# hand-off views of the ECO's layout and their read-back, by the release's
# rules on the ECO's build folder
ECO_VIEWS = RELEASE=1.0 BUILD=$(ECO_BUILD) ORFS_WORK=$(ECO_WORK) ORFS_RESULTS=$(ECO_RESULTS) -o $(ECO_BUILD)/gds.done

eco-views: $(ECO_BUILD)/gds.done
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check: eco-views
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

# own checks on the ECO's layout: scan shift through the chains as the patch
# left them, the targets file and the floorplan and pin order of its DEF
ECO_CHECKS = RELEASE=1.0 CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_DIR=$(ECO_BUILD)/owncheck

eco-scan-sim: $(ECO_BUILD)/gds.done
	$(MAKE) --no-print-directory scan-sim $(ECO_CHECKS) STITCH_REPORT=$(ECO_BUILD)/scan_chains.rpt

eco-targets: $(ECO_BUILD)/gds.done
	$(MAKE) --no-print-directory targets $(ECO_CHECKS)

eco-check: $(ECO_BUILD)/gds.done $(BUILD_1_0)/place.done
	@status=0; \
	python3 scripts/check_floorplan.py --floorplan $(BUILD_1_0)/floorplan.def --placed $(ECO_BUILD)/final.def \
	  --config flow/config.mk --limits signoff/$(BLOCK).limits.toml --targets signoff/$(BLOCK).targets.toml \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef || status=1; \
	python3 scripts/pin_order.py check $(ECO_BUILD)/final.def --table doc/pin_order.rst || status=1; \
	exit $$status

# hold slack per endpoint in the flow's timer against a sign-off run's, at
# FF in both modes, on the flow's extraction unless CHECK_SPEF names another
HOLD_COMPARE_DIR = $(CHECK_DIR)/hold_compare
HOLD_COMPARE_SIGNOFF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
HOLD_COMPARE_SDC = $(or $(SDC_SOURCES),$(SDC))

hold-compare: scripts/hold_compare.tcl scripts/hold_compare.py
	@test -f "$(CHECK_ODB)" || { echo "hold-compare: no layout database in $(ORFS_RESULTS)"; exit 1; }
	@rm -rf $(HOLD_COMPARE_DIR) && mkdir -p $(HOLD_COMPARE_DIR)
	@echo "hold-compare: $(CHECK_ODB) $(CHECK_SPEF) against $(HOLD_COMPARE_SIGNOFF)"
	@for mode in func shift; do \
	  ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) MODE=$$mode CORNER=FF SDC_FILES="$(HOLD_COMPARE_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUTPUT=$(HOLD_COMPARE_DIR)/$$mode.tsv $(call run_layout,scripts/hold_compare.tcl) > $(HOLD_COMPARE_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(HOLD_COMPARE_DIR)/$$mode.log; exit 1; }; \
	  echo "== $$mode FF"; \
	  python3 scripts/hold_compare.py $(HOLD_COMPARE_DIR)/$$mode.tsv $(HOLD_COMPARE_SIGNOFF)/timing/$$mode/FF/sta.tsv || exit 1; \
	done

# distinct DRC windows of several sign-off draws (--only drc --seed N), with
# their judged markers; DRC_RUNS names the draws' output folders
drc-windows: scripts/drc_windows.py
	@test -n "$(DRC_RUNS)" || { echo "drc-windows: DRC_RUNS names no sign-off output folder"; exit 1; }
	python3 scripts/drc_windows.py --map $(DRC_RUNS)

# checks: floorplan, scan and the PHY pin orders against their tables
# Both checks run, and either fails the target. The floorplan check follows
# no include, so it is given every settings file in the order that make
# reads them. Releases 1.0 to 1.2 are held to flow/config.mk alone.
FLOORPLAN_CHECK_CONFIGS := $(strip flow/config.mk $(if $(filter 1.4 2.0,$(RELEASE)),flow/config_1_2.mk $(FLOW_CONFIG)))
# kufstein_gbx16's outline goal stands in its sign-off configuration
FLOORPLAN_CHECK_LIMITS := $(strip --limits signoff/$(DESIGN).limits.toml $(if $(filter 2.0,$(RELEASE)),--goals $(SIGNOFF_CONFIG)))
PIN_ORDER_TABLE := doc/pin_order$(if $(filter 2.0,$(RELEASE)),_gbx16).rst

check: $(BUILD)/place.done
	@status=0; \
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def \
	  --config $(FLOORPLAN_CHECK_CONFIGS) $(FLOORPLAN_CHECK_LIMITS) --targets $(TARGETS_FILE) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef || status=1; \
	python3 scripts/pin_order.py check $(BUILD)/placed.def $(wildcard $(BUILD)/final.def) --table $(PIN_ORDER_TABLE) || status=1; \
	exit $$status

# scan enable held at 0 in func mode, on which the hold exception at the scan
# inputs rests, and the hold checks that the exception takes away
SCAN_ENABLE_DIR := $(CHECK_DIR)/scan_enable
SCAN_EXCEPTION_SDC := constraints/$(BLOCK)_scan.sdc
SCAN_SDC_FILES ?= $(BASE_SDC) $(SCAN_EXCEPTION_SDC)
SCAN_CORNER ?= FF
SCAN_ENABLE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(SCAN_CORNER)

scan-enable-check: scripts/scan_enable_case.tcl scripts/scan_hold_endpoints.tcl $(SCAN_SDC_FILES)
	@test -f "$(CHECK_ODB)" || { echo "scan-enable-check: no layout database in $(ORFS_RESULTS)"; exit 1; }
	@rm -rf $(SCAN_ENABLE_DIR) && mkdir -p $(SCAN_ENABLE_DIR)
	@echo "scan-enable-check: $(CHECK_ODB) $(CHECK_SPEF)"
	@ODB=$(CHECK_ODB) SDC_FILES="$(SCAN_SDC_FILES)" $(SCAN_ENABLE_ENV) \
	  $(call run_layout,scripts/scan_enable_case.tcl) > $(SCAN_ENABLE_DIR)/case.log 2>&1; status=$$?; \
	  sed -n '/^scan flops:/,$$p' $(SCAN_ENABLE_DIR)/case.log; exit $$status
	@ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) SDC_FILES="$(filter-out $(SCAN_EXCEPTION_SDC),$(SCAN_SDC_FILES))" \
	  EXCEPTION_SDC=$(SCAN_EXCEPTION_SDC) $(SCAN_ENABLE_ENV) \
	  $(call run_layout,scripts/scan_hold_endpoints.tcl) > $(SCAN_ENABLE_DIR)/endpoints.log 2>&1; status=$$?; \
	  sed -n '/-checked endpoints:/,$$p' $(SCAN_ENABLE_DIR)/endpoints.log; exit $$status

# The same check on bad inputs must fail: constraints without the func-mode
# case analysis on scan_en, copies of the database with one scan flop's SE on
# a tie-low cell or on its own D net, and an empty database file.
SCAN_ENABLE_BAD_DIR := $(SCAN_ENABLE_DIR)_bad
SCAN_ENABLE_BAD := without_case tie functional empty

scan-enable-check-bad: scripts/scan_enable_case.tcl tests/scan_enable_bad_database.tcl $(SCAN_SDC_FILES)
	@test -f "$(CHECK_ODB)" || { echo "scan-enable-check-bad: no layout database in $(ORFS_RESULTS)"; exit 1; }
	@rm -rf $(SCAN_ENABLE_BAD_DIR) && mkdir -p $(SCAN_ENABLE_BAD_DIR)
	@sed '/set_case_analysis 0 \[get_ports scan_en\]/d' $(BASE_SDC) > $(SCAN_ENABLE_BAD_DIR)/without_case.sdc
	@test $$(( $$(wc -l < $(BASE_SDC)) - $$(wc -l < $(SCAN_ENABLE_BAD_DIR)/without_case.sdc) )) -eq 1 \
	  || { echo "scan-enable-check-bad: the case analysis on scan_en is not one line of $(BASE_SDC)"; exit 1; }
	@for net in tie functional; do \
	  ODB=$(CHECK_ODB) SE_NET=$$net OUTPUT=$(SCAN_ENABLE_BAD_DIR)/$$net.odb \
	    $(call run_layout,tests/scan_enable_bad_database.tcl) > $(SCAN_ENABLE_BAD_DIR)/$$net.edit.log 2>&1 \
	    || { tail -5 $(SCAN_ENABLE_BAD_DIR)/$$net.edit.log; exit 1; }; \
	  grep 'SE moved' $(SCAN_ENABLE_BAD_DIR)/$$net.edit.log; \
	done
	@: > $(SCAN_ENABLE_BAD_DIR)/empty.odb
	@caught=0; \
	for bad in $(SCAN_ENABLE_BAD); do \
	  if [ $$bad = without_case ]; then \
	    odb=$(CHECK_ODB); sdc="$(SCAN_ENABLE_BAD_DIR)/without_case.sdc $(filter-out $(BASE_SDC),$(SCAN_SDC_FILES))"; \
	  else \
	    odb=$(SCAN_ENABLE_BAD_DIR)/$$bad.odb; sdc="$(SCAN_SDC_FILES)"; \
	  fi; \
	  ODB=$$odb SDC_FILES="$$sdc" $(SCAN_ENABLE_ENV) \
	    $(call run_layout,scripts/scan_enable_case.tcl) > $(SCAN_ENABLE_BAD_DIR)/$$bad.log 2>&1; status=$$?; \
	  echo "== $$bad: exit $$status"; \
	  grep -E '^(SE pins at 0|SI pins|failures|  [^ ]+: )' $(SCAN_ENABLE_BAD_DIR)/$$bad.log | head -7; \
	  tail -1 $(SCAN_ENABLE_BAD_DIR)/$$bad.log; \
	  if [ $$status -ne 0 ] && grep -qx 'SCAN ENABLE CASE FAIL' $(SCAN_ENABLE_BAD_DIR)/$$bad.log; then \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$$caught of $(words $(SCAN_ENABLE_BAD)) bad inputs failed the check"; \
	test $$caught -eq $(words $(SCAN_ENABLE_BAD))

early: $(BUILD)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/ci/early_$(BUILD_NAME)

# crossings and netlist structure, on the placed design until a final one exists
crossings: $(BUILD)/place.done
	signoff run $(SIGNOFF_CONFIG) --only crossings,structure -D layout=$(BUILD)/placed.def --out build/ci/crossings_$(BUILD_NAME)

# netlists of the placed design, one as placed and one without the scan outputs
NETLIST_DIR := $(BUILD)/netlist
PLACED_NETLIST := $(NETLIST_DIR)/placed.v
PLACED_NETLIST_WITHOUT_SCAN_OUT := $(NETLIST_DIR)/placed_without_scan_out.v

$(PLACED_NETLIST) $(PLACED_NETLIST_WITHOUT_SCAN_OUT) &: $(BUILD)/place.done scripts/placed_netlists.tcl
	@mkdir -p $(NETLIST_DIR)
	ODB=$(ORFS_RESULTS)/3_place.odb NETLIST=$(PLACED_NETLIST) NETLIST_WITHOUT_SCAN_OUT=$(PLACED_NETLIST_WITHOUT_SCAN_OUT) \
	  $(call run_layout,scripts/placed_netlists.tcl) > $(NETLIST_DIR)/write.log 2>&1 || { tail -5 $(NETLIST_DIR)/write.log; exit 1; }

# equivalence of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= $(PLACED_NETLIST_WITHOUT_SCAN_OUT)
EQUIV_DIR ?= $(BUILD)/equiv

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call run_equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST))

# four-state simulation from an unknown start, of the RTL and of the placed netlist
XCHECK_FILES := rtl/models/fakeregfile_128x64.sv $(BENCH_DIR)/xcheck_tb.sv

xcheck: xcheck-rtl xcheck-placed

xcheck-rtl: $(RTL_SOURCE_DONE)
	$(call run_four_state,$(BUILD)/xcheck/rtl,$(RTL) $(XCHECK_FILES),xcheck_tb)

xcheck-placed: $(PLACED_NETLIST)
	$(call run_four_state,$(BUILD)/xcheck/placed,$(PLACED_NETLIST) $(XCHECK_FILES),xcheck_tb)

# continuous integration
# Every step runs, in order, and any failed step fails the target. A sign-off
# run passes with SIGNOFF PARTIAL or OPEN, which exit 0. Coverage and mutants
# run with the bench since the RTL freeze. The layout steps place release 1.4.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := packages packages-bad model-tests bench eco-bench bench-1.3 limits-case model-tests-1.4 bench-1.4 mend-cases \
	place-1.4 check-1.4 scan-enable-check-1.4 scan-enable-check-bad-1.4 equiv-1.4 early-1.4 crossings-1.4 xcheck-1.4 \
	model-tests-gbx16 bench-gbx16 early-gbx16

# make packages must fail on a command that no package gives
packages-bad:
	@if $(MAKE) --no-print-directory packages REQUIRED_COMMANDS=kufstein-no-such-command REQUIRED_MODULES=; then \
	  echo "make packages passed without kufstein-no-such-command"; exit 1; \
	else echo "make packages failed on a missing command, as it must"; fi

model-tests:
	python3 -m pytest -q model

bench:
	signoff run signoff/$(BLOCK).toml --only $(CI_BENCH_CHECKS) --out build/ci/bench

# the ECO's patches still apply, and its model tests and bench runs pass
eco-bench: eco-source
	python3 -m pytest -q $(ECO_SOURCE)/model/test_lock_lost.py
	signoff run signoff/$(BLOCK)_$(ECO_NAME).toml --only design,bench --out build/ci/eco_bench

# release 1.4: model tests, bench, coverage and mutants on its patched sources
model-tests-1.4: source-1.4
	python3 -m pytest -q $(R14_SOURCE)/model

bench-1.4: source-1.4
	signoff run signoff/$(BLOCK)_1_4.toml --only $(CI_BENCH_CHECKS) --out build/ci/bench_1_4

# kufstein_gbx16: model tests, bench, coverage and mutants on its patched
# sources, and the early sign-off checks on its placed design
CI_BENCH_CHECKS_GBX16 ?= lock,design,bench,coverage,mutants

model-tests-gbx16: source-gbx16
	python3 -m pytest -q $(D16_SOURCE)/model

bench-gbx16: source-gbx16
	signoff run signoff/kufstein_gbx16.toml --only $(CI_BENCH_CHECKS_GBX16) --out build/ci/bench_gbx16

early-gbx16:
	$(MAKE) --no-print-directory early RELEASE=2.0

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# picture of the placed design, reduced to a few colours to stay small
doc/images/placed.png: $(BUILD)/place.done flow/image.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placed.png IMAGE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	python3 scripts/png_palette.py $(BUILD)/placed.png $@

# picture of the routed design with its clock wires
doc/images/routed.png: $(BUILD)/gds.done flow/image.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	DEF=$(BUILD)/final.def IMAGE=$(BUILD)/routed.png IMAGE_WIDTH=800 IMAGE_CLOCK=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	python3 scripts/png_palette.py $(BUILD)/routed.png $@

# picture of the lane lock lost ECO's layout with the cells it added marked
ECO_IMAGE_DIR := $(CURDIR)/build/images

doc/images/eco_lane_lock_lost.png: $(ECO_BUILD)/gds.done flow/image.tcl scripts/eco_cells.py scripts/png_palette.py
	@mkdir -p $(@D) $(ECO_IMAGE_DIR)
	python3 scripts/eco_cells.py $(BUILD_1_0)/final.def $(ECO_BUILD)/final.def --output $(ECO_IMAGE_DIR)/eco_added_cells.txt
	DEF=$(ECO_BUILD)/final.def IMAGE=$(ECO_IMAGE_DIR)/eco_marks.png IMAGE_BASE=$(ECO_IMAGE_DIR)/eco_cells.png IMAGE_WIDTH=800 \
	  IMAGE_HIGHLIGHT=$(ECO_IMAGE_DIR)/eco_added_cells.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	python3 scripts/png_palette.py $(ECO_IMAGE_DIR)/eco_cells.png $@ --marks $(ECO_IMAGE_DIR)/eco_marks.png

# picture of release 1.3's layout with the cells that its ECOs added marked
doc/images/release_1_3.png: $(R13_BUILD)/gds.done flow/image.tcl scripts/eco_cells.py scripts/png_palette.py
	@mkdir -p $(@D) $(ECO_IMAGE_DIR)
	python3 scripts/eco_cells.py $(BUILD_1_2)/final.def $(R13_BUILD)/final.def --output $(ECO_IMAGE_DIR)/release_1_3_added_cells.txt
	DEF=$(R13_BUILD)/final.def IMAGE=$(ECO_IMAGE_DIR)/release_1_3_marks.png IMAGE_BASE=$(ECO_IMAGE_DIR)/release_1_3_cells.png \
	  IMAGE_WIDTH=800 IMAGE_HIGHLIGHT=$(ECO_IMAGE_DIR)/release_1_3_added_cells.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	python3 scripts/png_palette.py $(ECO_IMAGE_DIR)/release_1_3_cells.png $@ --marks $(ECO_IMAGE_DIR)/release_1_3_marks.png

# picture of kufstein_gbx16's routed design with its clock wires
D16_FINAL_DEF := $(D16_BUILD)/final.def

doc/images/kufstein_gbx16_routed.png: $(D16_BUILD)/gds.done flow/image.tcl scripts/png_palette.py
	@mkdir -p $(@D) $(ECO_IMAGE_DIR)
	DEF=$(D16_FINAL_DEF) IMAGE=$(ECO_IMAGE_DIR)/kufstein_gbx16_routed.png IMAGE_WIDTH=800 IMAGE_CLOCK=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	python3 scripts/png_palette.py $(ECO_IMAGE_DIR)/kufstein_gbx16_routed.png $@

# picture of release 1.4's routed design with its clock wires
ifneq ($(RELEASE),1.4)
$(R14_BUILD)/gds.done: FORCE
	$(MAKE) --no-print-directory gds RELEASE=1.4
endif

doc/images/release_1_4.png: $(R14_BUILD)/gds.done flow/image.tcl scripts/png_palette.py
	@mkdir -p $(@D) $(ECO_IMAGE_DIR)
	DEF=$(R14_BUILD)/final.def IMAGE=$(ECO_IMAGE_DIR)/release_1_4.png IMAGE_WIDTH=800 IMAGE_CLOCK=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	python3 scripts/png_palette.py $(ECO_IMAGE_DIR)/release_1_4.png $@

image: doc/images/release_1_4.png doc/images/placed.png doc/images/kufstein_gbx16_routed.png doc/images/routed.png doc/images/eco_lane_lock_lost.png doc/images/release_1_3.png

# census of a routed release: cell area, power and hold buffers by class of
# cell, and a shift-mode hold repair on a copy without the scan hop hold buffers
CENSUS_DIR := $(CURDIR)/build/census
CENSUS_RELEASE ?= $(CURDIR)/build/$(BLOCK)_$(ECO_NAME)
CENSUS_PREVIOUS ?= $(CURDIR)/build/$(BLOCK)
CENSUS_POWER ?= $(CURDIR)/build/signoff/census_1_1/power/instances.tsv
CENSUS_PREVIOUS_POWER ?= $(CURDIR)/build/signoff/full/power/instances.tsv
CENSUS_CELL_AREA ?= 12449.2
CENSUS_ODB = $(CENSUS_RELEASE)/orfs/results/asap7/$(BLOCK)/base/6_final.odb
CENSUS_SPEF = $(CENSUS_RELEASE)/orfs/results/asap7/$(BLOCK)/base/6_final.spef
CENSUS_STAGES = $(CENSUS_PREVIOUS)/orfs/results/asap7/$(BLOCK)/base
CENSUS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) SDC_FILE=$(CURDIR)/$(BASE_SDC)

# four threads, so that the census can run beside a sign-off run
census: LAYOUT_THREADS := 4
census: scripts/census.tcl scripts/census.py
	@for input in $(CENSUS_ODB) $(CENSUS_SPEF) $(CENSUS_POWER) \
	  $(addprefix $(CENSUS_STAGES)/,4_1_cts.odb 4_cts.odb 5_1_grt.odb 5_route_before_eco.odb 6_final.odb); do \
	  test -f $$input || { echo "census: no $$input"; exit 1; }; \
	done
	rm -rf $(CENSUS_DIR)
	mkdir -p $(CENSUS_DIR)
	$(CENSUS_ENV) ODB=$(CENSUS_ODB) OUTPUT=$(CENSUS_DIR)/cells.tsv \
	  $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/cells.log 2>&1 || { tail -20 $(CENSUS_DIR)/cells.log; exit 1; }
	@for stage in 3_place 4_1_cts 4_cts 5_1_grt 5_route_before_eco 6_final; do \
	  $(CENSUS_ENV) ODB=$(CENSUS_STAGES)/$$stage.odb OUTPUT=$(CENSUS_DIR)/cells_$$stage.tsv \
	    $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/cells_$$stage.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/cells_$$stage.log; exit 1; }; \
	done
	$(CENSUS_ENV) CENSUS=path ODB=$(CENSUS_ODB) SPEF=$(CENSUS_SPEF) CENSUS_TABLE=$(CENSUS_DIR)/cells.tsv \
	  OUTPUT=$(CENSUS_DIR)/scan_hop_func_FF.rpt \
	  $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/scan_hop.log 2>&1 || { tail -20 $(CENSUS_DIR)/scan_hop.log; exit 1; }
	$(CENSUS_ENV) CENSUS=repair MODE=shift CORNER=FF ODB=$(CENSUS_ODB) CENSUS_TABLE=$(CENSUS_DIR)/cells.tsv \
	  OUTPUT=$(CENSUS_DIR)/repair_shift_FF.tsv OUTPUT_ODB=$(CENSUS_DIR)/repair_shift_FF.odb \
	  $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/repair_shift_FF.log 2>&1 || { tail -20 $(CENSUS_DIR)/repair_shift_FF.log; exit 1; }
	$(CENSUS_ENV) CENSUS=repair MODE=shift CORNER=SS ODB=$(CENSUS_DIR)/repair_shift_FF.odb \
	  OUTPUT=$(CENSUS_DIR)/repair_shift_SS.tsv \
	  $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/repair_shift_SS.log 2>&1 || { tail -20 $(CENSUS_DIR)/repair_shift_SS.log; exit 1; }
	@for run in func_10 func_15 shift_15; do \
	  $(CENSUS_ENV) CENSUS=repair MODE=$${run%_*} HOLD_MARGIN=$${run#*_} CORNER=FF ODB=$(CENSUS_ODB) \
	    CENSUS_TABLE=$(CENSUS_DIR)/cells.tsv OUTPUT=$(CENSUS_DIR)/repair_$${run}_FF.tsv \
	    $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/repair_$${run}_FF.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/repair_$${run}_FF.log; exit 1; }; \
	done
	$(CENSUS_ENV) CENSUS=repair MODE=func CORNER=FF ODB=$(CENSUS_ODB) OUTPUT=$(CENSUS_DIR)/repair_kept_FF.tsv \
	  $(call run_layout,scripts/census.tcl) > $(CENSUS_DIR)/repair_kept_FF.log 2>&1 || { tail -20 $(CENSUS_DIR)/repair_kept_FF.log; exit 1; }
	python3 scripts/census.py $(CENSUS_DIR)/cells.tsv --release $(CENSUS_DIR)/cells_6_final.tsv \
	  --stage "clock tree, func-mode repair" $(CENSUS_DIR)/cells_4_1_cts.tsv \
	  --stage "clock tree, shift-mode repair" $(CENSUS_DIR)/cells_4_cts.tsv \
	  --stage "global route, both modes" $(CENSUS_DIR)/cells_5_1_grt.tsv \
	  --stage "detailed route" $(CENSUS_DIR)/cells_5_route_before_eco.tsv \
	  --power $(CENSUS_POWER) $(if $(wildcard $(CENSUS_PREVIOUS_POWER)),--release-power $(CENSUS_PREVIOUS_POWER)) \
	  --cell-area $(CENSUS_CELL_AREA) --repair $(addprefix $(CENSUS_DIR)/repair_,kept_FF.tsv shift_FF.tsv shift_SS.tsv func_10_FF.tsv func_15_FF.tsv shift_15_FF.tsv) \
	  --timing $(CENSUS_PREVIOUS) --output $(CENSUS_DIR)/census.rst

# kufstein_gbx16: own checks
# Each runs the generic check with RELEASE=2.0. The scan shift and four-state
# benches are the derivative's copies, patched to its top. GBX16_OWN_CHECKS,
# which make signoff and make signoff-gbx16 run, are those of release 1.4
# with the views built first, and need the final database.
GBX16_OWN_CHECKS := check-gbx16 scan-sim-gbx16 targets-gbx16 xcheck-gbx16 scan-enable-check-gbx16 \
	scan-enable-check-bad-gbx16 equiv-gbx16 views-gbx16 views-check-gbx16

check-gbx16:
	$(MAKE) --no-print-directory check RELEASE=2.0

scan-sim-gbx16: source-gbx16
	$(MAKE) --no-print-directory scan-sim RELEASE=2.0

targets-gbx16:
	$(MAKE) --no-print-directory targets RELEASE=2.0

xcheck-gbx16: source-gbx16
	$(MAKE) --no-print-directory xcheck RELEASE=2.0

scan-enable-check-gbx16:
	$(MAKE) --no-print-directory scan-enable-check RELEASE=2.0

scan-enable-check-bad-gbx16:
	$(MAKE) --no-print-directory scan-enable-check-bad RELEASE=2.0

equiv-gbx16:
	$(MAKE) --no-print-directory equiv RELEASE=2.0

# sign-off's hold by class of end, failing under 8 ps at FF
hold-classes-gbx16:
	python3 scripts/hold_classes.py $(D16_SIGNOFF)/timing --below 8 --output $(D16_BUILD)/hold_classes.rst

views-gbx16:
	$(MAKE) --no-print-directory views RELEASE=2.0

views-check-gbx16:
	$(MAKE) --no-print-directory views-check RELEASE=2.0

.PHONY: check-gbx16 scan-sim-gbx16 targets-gbx16 xcheck-gbx16 scan-enable-check-gbx16 scan-enable-check-bad-gbx16 \
	equiv-gbx16 hold-classes-gbx16 views-gbx16 views-check-gbx16

# The mends of release 1.4 and kufstein_gbx16, each shown by a test that
# fails on the RTL or netlist that carries the fault and passes on the mended
# one: the limits run of release 1.4's bench on release 1.3's RTL and on its
# own (framing words from position 2 on, a locked lane's first scrambler
# state), the reset split bench and the reset reach on both synthesized
# netlists (resets used as data), and the rate_6g25 run of kufstein_gbx16's
# bench with ten credits and with its own twelve (row latency at sixteen
# lanes). Every part runs, and any that tells the two apart wrongly fails the
# target.
MEND_DIR := $(R14_BUILD)/mends
R14_RTL := $(addprefix $(R14_SOURCE)/,$(RTL_1_0))
MEND_BENCH_FILES = rtl/models/fakeregfile_128x64.sv \
	$(addprefix $(R14_SOURCE)/tb/,gbx_tb_pkg.sv gbx_tb_transmitter.sv gbx_tb_receiver.sv gbx_tb_reg_master.sv kufstein_gbx_tb.sv)
R14_NETLIST := $(R14_BUILD)/synth/$(BLOCK).v

D16_RTL := $(addprefix $(D16_SOURCE)/,$(RTL_2_0))
D16_RTL_TEN_CREDITS := $(foreach file,$(D16_RTL),$(if $(filter %/gbx_tx_lane.sv %/gbx_unstripe.sv,$(file)),$(R14_SOURCE)/rtl/$(notdir $(file)),$(file)))
MEND_GBX16_BENCH_FILES = rtl/models/fakeregfile_128x64.sv \
	$(addprefix $(D16_SOURCE)/tb/,gbx_tb_pkg.sv gbx_tb_transmitter.sv gbx_tb_receiver.sv gbx_tb_reg_master.sv kufstein_gbx_tb.sv)

# $(1): name, $(2): the design that carries the fault, $(3): the command on
# it, which must fail, $(4): the command on the mended design, which must pass
define mend_case
	echo "== $(1): on $(2), which must fail"; \
	if ( $(3) ); then echo "== $(1) passed on $(2)"; status=1; fi; \
	echo "== $(1): mended, which must pass"; \
	( $(4) ) || { echo "== $(1) failed mended"; status=1; }
endef

mend-cases: source-1.4 source-gbx16
	$(MAKE) --no-print-directory synth-1.3
	$(MAKE) --no-print-directory synth RELEASE=1.4
	@rm -rf $(MEND_DIR) && mkdir -p $(MEND_DIR)/limits_1_3 $(MEND_DIR)/limits_1_4 $(MEND_DIR)/credits_10 $(MEND_DIR)/credits_12
	@status=0; \
	$(call mend_case,limits,release 1.3,\
	  $(call run_bench,$(MEND_DIR)/limits_1_3,$(R13_RTL) $(MEND_BENCH_FILES),+test=limits +period_ns=0.931),\
	  $(call run_bench,$(MEND_DIR)/limits_1_4,$(R14_RTL) $(MEND_BENCH_FILES),+test=limits +period_ns=0.931)); \
	grep -q '^BENCH FAIL: [0-9]* checks failed in limits' $(MEND_DIR)/limits_1_3/sim.log \
	  || { echo "== limits did not run to its end on release 1.3"; status=1; }; \
	$(call mend_case,reset split,release 1.3,\
	  $(call run_reset_split,$(MEND_DIR)/split_1_3,$(R13_NETLIST),1),\
	  $(call run_reset_split,$(MEND_DIR)/split_1_4,$(R14_NETLIST),1)); \
	grep -q '^RESET SPLIT FAIL' $(MEND_DIR)/split_1_3/sim.log \
	  || { echo "== the reset split bench did not run to its end on release 1.3"; status=1; }; \
	$(call mend_case,reset reach,release 1.3,\
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(R13_NETLIST) sta -no_init -exit tests/reset_reach.tcl > $(MEND_DIR)/reach_1_3.log 2>&1; \
	    tail -3 $(MEND_DIR)/reach_1_3.log; grep -qx 'RESET REACH PASS' $(MEND_DIR)/reach_1_3.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(R14_NETLIST) sta -no_init -exit tests/reset_reach.tcl > $(MEND_DIR)/reach_1_4.log 2>&1; \
	    tail -3 $(MEND_DIR)/reach_1_4.log; grep -qx 'RESET REACH PASS' $(MEND_DIR)/reach_1_4.log); \
	$(call mend_case,row latency at sixteen lanes,kufstein_gbx16 with ten credits,\
	  $(call run_bench,$(MEND_DIR)/credits_10,$(D16_RTL_TEN_CREDITS) $(MEND_GBX16_BENCH_FILES),+test=rate_6g25 +period_ns=0.931),\
	  $(call run_bench,$(MEND_DIR)/credits_12,$(D16_RTL) $(MEND_GBX16_BENCH_FILES),+test=rate_6g25 +period_ns=0.931)); \
	grep -q 'row_latency_bound\|ROW_LATENCY_MAX reads' $(MEND_DIR)/credits_10/sim.log \
	  || { echo "== rate_6g25 with ten credits did not fail at the row latency"; status=1; }; \
	exit $$status

# release 1.4: own checks
# Each runs the generic check with RELEASE=1.4 on release 1.4's own layout.
R14_SIGNOFF := build/signoff/$(BLOCK)_1_4
R14_OWN_CHECKS := check-1.4 scan-sim-1.4 targets-1.4 xcheck-1.4 scan-enable-check-1.4 scan-enable-check-bad-1.4 \
	equiv-1.4 views-check-1.4

place-1.4 check-1.4 scan-sim-1.4 targets-1.4 xcheck-1.4 scan-enable-check-1.4 scan-enable-check-bad-1.4 equiv-1.4 \
views-1.4 views-check-1.4 early-1.4 crossings-1.4: source-1.4
	$(MAKE) --no-print-directory $(@:%-1.4=%) RELEASE=1.4

hold-classes-1.4:
	python3 scripts/hold_classes.py $(R14_SIGNOFF)/timing --below 8 --output $(R14_BUILD)/hold_classes.rst

# release 1.4 from a clean checkout: its layout and views beside release
# 1.2's layout, on whose DEF its frozen ports, pins and outline are checked,
# then its own checks and its whole sign-off run alone, and hold by class of
# end
R14_SIGNOFF_LOGS := build/signoff/logs_1_4

signoff-1.4: SIGNOFF_LOGS := $(R14_SIGNOFF_LOGS)
signoff-1.4: packages
	$(MAKE) --no-print-directory source-1.4
	@rm -rf $(R14_SIGNOFF_LOGS) && mkdir -p $(R14_SIGNOFF_LOGS)
	@echo "== layouts of releases 1.2 and 1.4, logs in $(R14_SIGNOFF_LOGS)"; \
	( $(MAKE) --no-print-directory layouts-1.2 > $(R14_SIGNOFF_LOGS)/layouts_1_2.log 2>&1 ) & first=$$!; \
	( $(MAKE) --no-print-directory layout-1.4 > $(R14_SIGNOFF_LOGS)/layout_1_4.log 2>&1 ) & second=$$!; \
	status=0; \
	wait $$first || { tail -20 $(R14_SIGNOFF_LOGS)/layouts_1_2.log; status=1; }; \
	wait $$second || { tail -20 $(R14_SIGNOFF_LOGS)/layout_1_4.log; status=1; }; \
	exit $$status
	@status=0; \
	$(call release_def,$(BUILD_1_2)/final.def,$(RELEASE_1_2_DEF_SHA256),1.2); \
	cmp $(BUILD_1_2)/views/$(BLOCK).lef $(R14_BUILD)/views/$(BLOCK).lef && echo "release 1.4's abstract LEF equals release 1.2's" \
	  || { echo "== release 1.4's abstract LEF differs from release 1.2's"; status=1; }; \
	echo "== own checks, log in $(R14_SIGNOFF_LOGS)"; \
	( $(call own_checks,checks_1_4,,$(R14_OWN_CHECKS)) ) || status=1; \
	echo "== sign-off run ($(SIGNOFF_FLAGS))"; \
	signoff run signoff/$(BLOCK)_1_4.toml $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF) || status=1; \
	echo "== hold-classes-1.4"; $(MAKE) --no-print-directory hold-classes-1.4 || { echo "== hold-classes-1.4 FAILED"; status=1; }; \
	exit $$status

.PHONY: mend-cases model-tests-1.4 bench-1.4 place-1.4 source-1.4 layout-1.4 signoff-1.4 hold-classes-1.4 check-1.4 scan-sim-1.4 targets-1.4 xcheck-1.4 \
	scan-enable-check-1.4 scan-enable-check-bad-1.4 equiv-1.4 views-1.4 views-check-1.4 early-1.4 crossings-1.4

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: packages-bad signoff-gbx16 layout-gbx16 model-tests-gbx16 bench-gbx16 early-gbx16 source-gbx16 packages release-layouts signoff-layouts release-defs releases layouts-1.0 layouts-1.2 layouts-1.3 signoff-1.3 all synth outline floorplan place cts check early crossings equiv xcheck xcheck-rtl xcheck-placed \
	model-tests bench eco-bench test image clean views views-check doc-tables signoff eco eco-source eco-synth \
	eco-patch eco-lane-lock-lost source-1.3 synth-1.3 patch-1.3 layout-1.3 limits-case bench-1.3 views-1.3 views-check-1.3 \
	scan-sim-1.3 targets-1.3 scan-enable-check-1.3 xcheck-1.3 check-1.3 hold-compare-1.3 hold-classes-1.3 eco-scan-sim eco-targets eco-check eco-xcheck eco-views eco-views-check \
	scan-enable-check scan-enable-check-bad census hold-compare drc-windows FORCE
