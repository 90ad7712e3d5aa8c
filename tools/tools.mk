# tools and their versions
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck
SYNTHESIS_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0
SIMULATOR_VERSION := poppy 2026-12-14
EQUIVALENCE_VERSION := eqcheck 0.14.0

# thread counts are pinned so that runs repeat exactly
SYNTHESIS_THREADS := 6
LAYOUT_THREADS := 6

# synthesis
SYNTHESIS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DFFHQx4_ASAP7_75t_R

# $(1): output folder
define run_synthesis
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(1) RTL_FILES="$(RTL)" SDC_FILE=$(SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	DONT_USE_CELLS="$(SYNTHESIS_DONT_USE)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# layout: the flow's makefile runs the layout tool in place of OpenROAD, and
# its own synthesis step is kept from running again
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# $(1): script, with the layout tool's command line
define run_layout
	$(LAYOUT_EXE) -no_init -threads $(LAYOUT_THREADS) -exit $(1)
endef

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions
