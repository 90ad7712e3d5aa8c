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
# Release 1.2 frees the fractional-drive cells (SYNTHESIS_FRACTIONAL).
SYNTHESIS_DONT_USE = $(strip $(if $(SYNTHESIS_FRACTIONAL),,*x1p*_ASAP7* *xp*_ASAP7*) SDF* ICG* DLL* DFFHQx4_ASAP7_75t_R)

# $(1): output folder
define run_synthesis
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(1) RTL_FILES="$(RTL)" SDC_FILE=$(SYNTHESIS_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	DONT_USE_CELLS="$(SYNTHESIS_DONT_USE)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# layout: the flow's makefile runs the layout tool in place of OpenROAD, and
# its own synthesis step is kept from running again
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Release 1.2's hold repair mends only the ends that miss their margin. By
# default the layout tool's repair also pads ends that meet it: release 1.0's
# post-route stage added 1,903 hold buffers where 56 ends missed (run m01).
HOLD_REPAIR_ARGS = $(if $(filter 1.2 2.0,$(RELEASE)),-hold_missed_only)

# $(1): script, with the layout tool's command line
define run_layout
	$(LAYOUT_EXE) -no_init -threads $(LAYOUT_THREADS) -exit $(1)
endef

# equivalence of a netlist with the RTL: the reference is the RTL as the
# synthesis tool reads it, and the synthesis stages guide the search
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_S := 1200
EQUIVALENCE_LIBERTY := $(sort $(foreach flavour,RVT LVT SLVT, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIBERTY_LIST := [$(subst $(space),$(comma)$(space),$(foreach file,$(EQUIVALENCE_LIBERTY),'$(file)'))]

# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with its inputs one level below. Several
# clocks need control_rule off, which leaves glitches and crossings to the
# sign-off crossing check. Only exit 0 is a proof.
# $(1): work folder, $(2): netlist without the scan outputs
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: $(EQUIVALENCE_LIBERTY_LIST)" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, reg_clk, scan_clk]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIVALENCE_THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd "$$(realpath $(1))" && start=$$(date +%s) && \
	  { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  grep -h 'Verdict' run.log || tail -5 run.log; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

# four-state simulation: registers and memories start unknown, and the bench
# ends with XCHECK PASS only when no watched output was unknown
SIMULATION_THREADS := 4
SIMULATION_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so renamed run-time copies stand in for them.
# $(1): work folder, $(2): design and bench files, $(3): bench top
define run_four_state
	rm -rf $(1)
	mkdir -p $(1)/cells
	for flavour in L SL; do for model in $(SIMULATION_CELL_MODELS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(1)/cells/$$(basename $$model .v)_$$flavour.v; \
	done; done
	printf '%s\n' $(2) $(SIMULATION_CELL_MODELS) $(1)/cells/*.v > $(1)/files.f
	{ $(SIMULATOR) sim -f $(1)/files.f --top $(3) --seed 1 -nospecify --threads $(SIMULATION_THREADS) \
	  > $(1)/sim.log 2>&1; status=$$?; } ; \
	  grep -E 'xcheck:|XCHECK' $(1)/sim.log | head -10; echo "$$(grep -c '^ERROR' $(1)/sim.log) errors"; \
	  test $$status -eq 0 && grep -qx 'XCHECK PASS' $(1)/sim.log
endef

# One run of the top-level bench in the simulator, with the kit's models of
# the clock gate and clock mux cells. It passes only when the last bench line
# is BENCH PASS and no assertion failed, as a sign-off bench run does.
# $(1): work folder, $(2): design and bench files, $(3): plusargs
SIMULATION_BENCH_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

define run_bench
$(SIMULATOR) sim $(2) $(SIMULATION_BENCH_CELLS) --top kufstein_gbx_tb --timescale 1ns/1ps -nospecify --seed 1 \
	  --threads $(SIMULATION_THREADS) $(3) > $(1)/sim.log 2>&1; \
	  grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -12; \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -1)" = "BENCH PASS" && \
	  ! grep -m1 'assertion failed' $(1)/sim.log
endef

# Reset edges inside a reg_clk setup window, on a synthesized netlist. The
# bench's flop model stands in for the kit's sequential cells and takes a
# random value where D changed within the window before the clock edge, so
# the netlist must be the synthesis output (RVT cells, no scan flops).
# $(1): work folder, $(2): netlist, $(3): seed
RESET_SPLIT_TRIALS := 12
RESET_SPLIT_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

define run_reset_split
rm -rf $(1) && mkdir -p $(1); \
	$(SIMULATOR) sim tests/meta_cells.v tests/reset_split_tb.sv $(2) rtl/models/fakeregfile_128x64.sv \
	  $(RESET_SPLIT_CELLS) --top reset_split_tb --timescale 1ns/1ps -nospecify --seed $(3) \
	  --threads $(SIMULATION_THREADS) +trials=$(RESET_SPLIT_TRIALS) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|RESET SPLIT)' $(1)/sim.log | tail -12; \
	  test $$status -eq 0 && grep -q '^RESET SPLIT PASS' $(1)/sim.log
endef

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions

# own checks: scan shift simulation and the targets that sign-off does not
# measure, on the newest layout database unless CHECK_ODB names another
CHECK_DIR := $(BUILD)/owncheck
STAGE_DATABASES = $(wildcard $(addprefix $(ORFS_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
CHECK_ODB ?= $(if $(STAGE_DATABASES),$(shell ls -t $(STAGE_DATABASES) | head -1))
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_ODB)).spef)
STITCH_REPORT := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/scan_chains.rpt
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_SIM_DIR := $(CHECK_DIR)/scan
TARGETS_DIR := $(CHECK_DIR)/targets

scan-sim: $(BUILD)/place.done
	@test -f "$(CHECK_ODB)" || { echo "scan-sim: no layout database in $(ORFS_RESULTS)"; exit 1; }
	@rm -rf $(SCAN_SIM_DIR) && mkdir -p $(SCAN_SIM_DIR)/models
	@echo "scan-sim: $(CHECK_ODB)"
	ODB=$(CHECK_ODB) NETLIST=$(SCAN_SIM_DIR)/netlist.v \
	  $(call run_layout,scripts/write_netlist.tcl) > $(SCAN_SIM_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	@for flavour in L SL; do \
	  if grep -q "_ASAP7_75t_$$flavour " $(SCAN_SIM_DIR)/netlist.v; then \
	    for model in $(CELL_MODELS); do \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_SIM_DIR)/models/$${flavour}_$$(basename $$model); \
	    done; \
	  fi; \
	done
	@python3 scripts/scan_chains.py --netlist $(SCAN_SIM_DIR)/netlist.v --stitch-report $(STITCH_REPORT) \
	  --output $(SCAN_SIM_DIR); trace=$$?; \
	test -s $(SCAN_SIM_DIR)/cycles || exit 1; \
	$(SIMULATOR) sim $(BENCH_DIR)/scan_shift_tb.sv $(SCAN_SIM_DIR)/netlist.v rtl/models/fakeregfile_128x64.sv \
	  $(CELL_MODELS) $$(find $(SCAN_SIM_DIR)/models -name '*.v') --top scan_shift_tb --timescale 1ns/10ps \
	  +notimingchecks +scan_dir=$(SCAN_SIM_DIR) +cycles=$$(cat $(SCAN_SIM_DIR)/cycles) \
	  > $(SCAN_SIM_DIR)/sim.log 2>&1; simulation=$$?; \
	grep -v ': warning: ' $(SCAN_SIM_DIR)/sim.log | tail -24; \
	if [ $$trace -ne 0 ] || [ $$simulation -ne 0 ]; then echo "SCAN SHIFT FAILED"; exit 1; fi; \
	echo "SCAN SHIFT PASSED"

TARGETS_ENV = SKEW_SCHEDULE=$(SKEW_SCHEDULE) SDC_FILE=$(CURDIR)/$(SDC) \
	PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR)

targets: $(BUILD)/place.done
	@test -f "$(CHECK_ODB)" || { echo "targets: no layout database in $(ORFS_RESULTS)"; exit 1; }
	@rm -rf $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR)
	@echo "targets: $(CHECK_ODB) $(CHECK_SPEF)"
	$(TARGETS_ENV) ODB=$(ORFS_RESULTS)/2_floorplan.odb OUTPUT=$(TARGETS_DIR)/floorplan.tsv \
	  $(call run_layout,scripts/targets.tcl) > $(TARGETS_DIR)/floorplan.log 2>&1 || { tail -20 $(TARGETS_DIR)/floorplan.log; exit 1; }
	@for mode in func shift; do for corner in SS FF; do \
	  $(TARGETS_ENV) ODB=$(CHECK_ODB) MODE=$$mode CORNER=$$corner SPEF=$(CHECK_SPEF) OUTPUT=$(TARGETS_DIR)/$${mode}_$$corner.tsv \
	    $(call run_layout,scripts/targets.tcl) > $(TARGETS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TARGETS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/check_targets.py --floorplan $(TARGETS_DIR)/floorplan.tsv \
	  --layout $(TARGETS_DIR)/func_SS.tsv $(TARGETS_DIR)/func_FF.tsv $(TARGETS_DIR)/shift_SS.tsv $(TARGETS_DIR)/shift_FF.tsv \
	  --limits $(TARGETS_FILE) --design $(DESIGN)

.PHONY: scan-sim targets
