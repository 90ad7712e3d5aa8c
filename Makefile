DESIGN := kufstein_gbx
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := $(CURDIR)/build/$(DESIGN)
NETLIST := $(BUILD)/synth/$(DESIGN).v

RTL := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN).sdc
SIGNOFF_MODE ?= func

ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD) SIGNOFF_MODE=$(SIGNOFF_MODE) $(LAYOUT_FLOW_ARGS)

LIBERTY_SLOW := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.py flow/layer_rc.tcl flow/post_floorplan.tcl \
	flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/post_detail_place.tcl flow/report_timing.tcl flow/write_def.tcl

all: place

# A stage runs again when the content of its inputs changes. Each stamp holds
# the hashes of its inputs and is rewritten only when they differ.
# $(1): input files, $(2): settings
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(RTL) $(SYNTHESIS_VERSION))

$(NETLIST): $(BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D))
	@cat $(@D)/results.txt

# floorplan: outline, pins, macros, scan flops and power grid
floorplan: $(BUILD)/floorplan.done

$(BUILD)/floorplan.inputs: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_VERSION) $(SIGNOFF_MODE))

$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	python3 flow/outline.py $(NETLIST) --liberty $(LIBERTY_SLOW) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --utilization 0.54 --aspect 1.6 \
	  --output $(BUILD)/outline.mk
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
	$(call stamp,$(BUILD)/floorplan.inputs $(PLACE_SCRIPTS) flow/config.mk,$(LAYOUT_VERSION))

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

# checks
check: $(BUILD)/place.done
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def \
	  --outline $(BUILD)/outline.mk --config flow/config.mk --limits signoff/$(DESIGN).limits.toml \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

early: $(BUILD)/place.done
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

# picture of the placed design, reduced to a few colours to stay small
doc/images/placed.png: $(BUILD)/place.done flow/image.tcl
	@mkdir -p $(@D)
	DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placed.png IMAGE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	convert $(BUILD)/placed.png -colors 16 PNG8:$@

image: doc/images/placed.png

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: all synth floorplan place check early image clean FORCE
