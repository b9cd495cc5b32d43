# Marquetry-WPE build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := build/flow
RESULTS   := $(WORK_HOME)/results/asap7/wpe/base
LOGS      := $(WORK_HOME)/logs/asap7/wpe/base
REPORTS   := $(WORK_HOME)/reports/asap7/wpe/base

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The list is passed on the command
# line, because the platform overwrites DONT_USE_CELLS in its config.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Give unchanged inputs their recorded dates before each flow call, so that a new checkout redoes
# only the stages whose inputs changed.
INPUT_DATES := flow/scripts/input_dates.sh $(WORK_HOME)/input_dates.txt

ORFS := $(INPUT_DATES) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/stages.mk \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place cts route final gds eco
.PHONY: ci-flow placed-timing tree-trial clean-flow
.PHONY: clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish

# Flow stages
# The default goal stops at the flow's GDS. The ECO on the routed block is a target of its own, and
# sign-off reads its layout.
all: final gds

synth floorplan place cts route gds:
	$(ORFS) $@

final:
	$(ORFS) finish

# Flow for CI, through global placement
# The flow log check reads the metrics report of global placement, which the settings skip later on.
ci-flow:
	$(ORFS) 3_3_place_gp SKIP_REPORT_METRICS=0
	$(ORFS) run RUN_SCRIPT=flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing \
		PLACED_ODB=$(RESULTS)/3_3_place_gp.odb TIMING_REPORT=$(REPORTS)/3_3_placed_timing.rpt

# Placed timing and the tree trial, on the legal placement
placed-timing: place
	$(ORFS) run RUN_SCRIPT=flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing \
		PLACED_ODB=$(RESULTS)/3_place.odb TIMING_REPORT=$(REPORTS)/3_placed_timing.rpt

tree-trial: place
	$(ORFS) run RUN_SCRIPT=flow/scripts/tree_trial.tcl RUN_LOG_NAME_STEM=4_tree_trial \
		PLACED_ODB=$(RESULTS)/3_place.odb TREE_ODB=$(RESULTS)/4_tree_trial.odb
	rm -f $(REPORTS)/4_tree_trial.rpt
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=flow/scripts/tree_measure.tcl RUN_LOG_NAME_STEM=4_tree_$${mode}_$${corner} \
	      TREE_ODB=$(RESULTS)/4_tree_trial.odb TREE_REPORT=$(REPORTS)/4_tree_trial.rpt \
	      TREE_MODE=$$mode TREE_CORNER=$$corner || exit 1; \
	  done; \
	done

# ECO on the routed block
# The ECO writes its database as the fill result of its own flow variant, and the stock flow then
# makes the final report and the GDS. The stage is redone only when the content of an input
# changes, because the stamp keeps its date until then.
ECO_ORFS    := $(ORFS) FLOW_VARIANT=eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/wpe/eco
ECO_LOGS    := $(WORK_HOME)/logs/asap7/wpe/eco
ECO_IN_ODB  ?= $(RESULTS)/6_final.odb
ECO_SPEF    ?= $(RESULTS)/6_final.spef
ECO_SDC     ?= $(RESULTS)/6_final.sdc
ECO_STAMP   := $(ECO_RESULTS)/eco_inputs.md5
# Run a hold step in each sign-off mode after the stage, func last, so that its first timing shows
# what the test modes' swaps did to functional setup.
ECO_MODES   := shift capture func
ECO_RUN     := $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	ECO_IN_ODB=$(abspath $(ECO_IN_ODB)) ECO_SPEF=$(abspath $(ECO_SPEF)) \
	ECO_OUT_ODB=$(abspath $(ECO_RESULTS))/6_1_fill.odb

.PHONY: eco-force
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_STAMP): eco-force all
	mkdir -p $(ECO_RESULTS)
	md5sum $(ECO_IN_ODB) $(ECO_SPEF) $(ECO_SDC) flow/scripts/eco.tcl flow/scripts/eco_swaps.tcl \
	  flow/scripts/eco_modes.tcl flow/constraints/wpe.sdc flow/config.mk > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	rm -f $@
	cp $(ECO_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_RUN)
	grep -q '^eco: written to' $(ECO_LOGS)/eco.log
	for mode in $(ECO_MODES); do \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_modes.tcl RUN_LOG_NAME_STEM=eco_$$mode ECO_MODE=$$mode \
	    ECO_OUT_ODB=$(abspath $(ECO_RESULTS))/6_1_fill.odb; \
	  grep -q "^eco $$mode: written to" $(ECO_LOGS)/eco_$$mode.log || exit 1; \
	done

# Stream the GDS from the DEF as the stage wrote it. Once the database was written ahead of the
# extraction, a filter that dropped short end stubs took metal that the database holds (3 wires
# missing from the GDS in sign-off).
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds

# Restart a stage
# The flow tracks its inputs and the hook scripts, not flow/config.mk, so after a change of settings
# the stage they belong to is cleaned by hand (clean_floorplan, for example) and rebuilt.
clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish:
	$(ORFS) $@

clean-flow:
	rm -rf $(WORK_HOME)

# CI checks
SIGNOFF_JOBS    ?= 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
PLACED_ODB      := $(RESULTS)/3_3_place_gp.odb
TURNED_ODB      := build/ci/turned_macro.odb

.PHONY: check check-function check-flow-logs check-flow-logs-bad check-early check-floorplan check-floorplan-bad
.PHONY: check-grid-bad

check: check-flow-logs-bad check-function ci-flow check-flow-logs check-early check-floorplan \
	check-floorplan-bad check-grid-bad workload-streams workload-streams-bad
	@echo "check: every CI check passed"

check-function:
	signoff run signoff/wpe.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

check-flow-logs: ci-flow
	tests/floorplan/flow_logs.sh $(LOGS) $(REPORTS)

# The log check must fail on a misspelt port and an unconstrained output.
check-flow-logs-bad:
	mkdir -p build/ci
	! tests/floorplan/flow_logs.sh tests/cases/flow_logs/logs tests/cases/flow_logs/reports > build/ci/flow_logs_bad.log
	grep -q '^FAIL  constraints that match nothing' build/ci/flow_logs_bad.log
	grep -q '^FAIL  unconstrained paths' build/ci/flow_logs_bad.log
	@echo "check-flow-logs-bad: both faults were caught"

check-early: ci-flow
	signoff run signoff/wpe.toml --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# The verdict is read from the log's last line too, so a crash that leaves no summary fails.
check-floorplan: ci-flow
	$(ORFS) run RUN_SCRIPT=tests/floorplan/check.tcl RUN_LOG_NAME_STEM=floorplan_check PLACED_ODB=$(PLACED_ODB)
	grep -q '^floorplan check: 0 failed' $(LOGS)/floorplan_check.log

# The check must fail on a turned translation way, and name it. Make ignores the check's own exit
# status, because the failure is expected.
check-floorplan-bad: ci-flow
	mkdir -p $(dir $(TURNED_ODB))
	$(ORFS) run RUN_SCRIPT=tests/cases/floorplan/turned_macro.tcl RUN_LOG_NAME_STEM=floorplan_turn \
		PLACED_ODB=$(PLACED_ODB) DAMAGED_ODB=$(TURNED_ODB)
	-$(ORFS) run RUN_SCRIPT=tests/floorplan/check.tcl RUN_LOG_NAME_STEM=floorplan_check_turned PLACED_ODB=$(TURNED_ODB)
	grep -q '^FAIL  macro_plan/u_xlat_way0' $(LOGS)/floorplan_check_turned.log
	grep -q '^floorplan check: [1-9][0-9]* failed' $(LOGS)/floorplan_check_turned.log
	@echo "check-floorplan-bad: the turned macro was caught"

# The grid check runs in the floorplan's grid step. It must fail on a via that overhangs a strap
# end, and name the short edges. It waits for the flow of CI, which builds the floorplan, because
# two makes that build the same stage side by side lose each other's logs.
check-grid-bad: ci-flow
	! $(ORFS) run RUN_SCRIPT=tests/cases/grid/strap_end_via.tcl RUN_LOG_NAME_STEM=grid_check_strap_end \
		GRID_ODB=$(RESULTS)/2_floorplan.odb
	grep -q '^grid: M8 edge of 0.011 um' $(LOGS)/grid_check_strap_end.log
	grep -q 'grid: [1-9][0-9]* M8 edges shorter' $(LOGS)/grid_check_strap_end.log
	@echo "check-grid-bad: the overhanging via was caught"

# Ingress rate of the workload over many random streams
# Each stream is the workload run of the bench with its own seed, and each must reach the target.
WORKLOAD_STREAMS ?= 16
WORKLOAD_JOBS    ?= 4
WORKLOAD_BAD     := build/workload-bad

.PHONY: workload-streams workload-streams-bad
workload-streams:
	tests/workload/run.sh $(abspath build/workload) $(WORKLOAD_STREAMS) $(WORKLOAD_JOBS)

# The check must fail on the design with 16 write records, whose records run short on this workload.
workload-streams-bad:
	rm -rf $(WORKLOAD_BAD)
	mkdir -p $(WORKLOAD_BAD)/tree
	cp -r rtl tb model models tests design.json $(WORKLOAD_BAD)/tree/
	patch -s -d $(WORKLOAD_BAD)/tree -p1 < tests/cases/workload/records16.patch
	! $(WORKLOAD_BAD)/tree/tests/workload/run.sh $(abspath $(WORKLOAD_BAD))/out $(WORKLOAD_STREAMS) \
	  $(WORKLOAD_JOBS) > $(WORKLOAD_BAD)/run.log
	grep -q '^FAIL  stream' $(WORKLOAD_BAD)/run.log
	grep -q 'streams failed$$' $(WORKLOAD_BAD)/run.log
	@echo "workload-streams-bad: the design with 16 write records was caught"

# Interleaved messages at the delivered slot count, a probe outside CI
.PHONY: interleave
interleave:
	tests/interleave/run.sh $(abspath build/interleave) 4 $(WORKLOAD_JOBS)

# Ingress rate of streams of small packets, a probe outside CI
.PHONY: small-packets
small-packets:
	tests/small_packets/run.sh $(abspath build/small_packets) 4 $(WORKLOAD_JOBS)

# Hold misses by mode on the tree trial (a probe outside CI)
# Lists the hold endpoints below zero in the flow's mode and in each sign-off mode, and sums them
# by pin and startpoint, so that the hold that the tree step repairs can be set against what
# sign-off checks.
.PHONY: hold-modes
hold-modes: tree-trial
	for mode in flow func shift capture; do \
	  rm -f $(REPORTS)/hold_$$mode.txt; \
	  $(ORFS) run RUN_SCRIPT=tests/hold_modes/list.tcl RUN_LOG_NAME_STEM=4_hold_$$mode \
	    HOLD_ODB=$(RESULTS)/4_tree_trial.odb HOLD_MODE=$$mode HOLD_LIST=$(abspath $(REPORTS))/hold_$$mode.txt; \
	  grep -q "^hold modes: $$mode, " $(LOGS)/4_hold_$$mode.log || exit 1; \
	done
	python3 tests/hold_modes/summary.py $(REPORTS) | tee $(REPORTS)/hold_modes.rpt

# Layout picture of the routed database, fill left out
.PHONY: picture
picture:
	$(ORFS) run RUN_SCRIPT=flow/scripts/picture_dump.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(FINAL_ODB) PICTURE_DUMP=$(REPORTS)/picture.txt
	python3 flow/scripts/picture.py $(REPORTS)/picture.txt runs/routed.png

# Sign-off of the routed layout
# Every step runs even after a failure, so that every miss is seen, and the target fails at the end
# if any step failed. The clock-tree, cell-mix and netlist checks and their bad-input cases read the
# flow's layout and netlist, so they run beside the sign-off command. The pulse simulation and the
# hand-off views read sign-off's parasitics and follow it.
-include tests/netlist.mk

SIGNOFF_OUT  := build/signoff/full
LAYOUT_OUT   := build/signoff/layout
FINAL_ODB    := $(ECO_RESULTS)/6_final.odb
FINAL_SPEF   := $(ECO_RESULTS)/6_final.spef
FINAL_GDS    := $(ECO_RESULTS)/6_final.gds
MISSES       := $(LAYOUT_OUT)/misses
MODES        := func shift capture
CORNERS_SEEN := slow fast
RELEASE      ?=

.PHONY: signoff release signoff-run clock-tree cell-mix netlist-sims layout-bad clock-tree-bad cell-mix-bad

signoff: eco
	mkdir -p $(LAYOUT_OUT)
	rm -f $(MISSES)
	$(MAKE) --no-print-directory -j4 --output-sync=target signoff-beside
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-after
	@if [ -s $(MISSES) ]; then echo "signoff: failed:"; sed 's/^/  /' $(MISSES); exit 1; fi
	@echo "signoff: every step passed"

# Apply the release bars, under which a pending item fails, and build the views
# The sign-off command compares a release run's figures with runs/signoff.csv and will not write
# the record in the same run, so make signoff records the figures and make release compares them.
release:
	$(MAKE) --no-print-directory signoff RELEASE=1

.PHONY: signoff-beside signoff-after signoff-run-step clock-tree-step cell-mix-step netlist-sims-step
.PHONY: layout-bad-step pulse-step views-step
signoff-beside: signoff-run-step clock-tree-step cell-mix-step netlist-sims-step layout-bad-step
signoff-after: pulse-step $(if $(RELEASE),views-step)

signoff-run-step:
	$(MAKE) --no-print-directory signoff-run SIGNOFF_FLAGS="$(if $(RELEASE),--release,--record)" \
	  || echo "signoff run" >> $(MISSES)
clock-tree-step:
	$(MAKE) --no-print-directory clock-tree || echo "clock tree" >> $(MISSES)
cell-mix-step:
	$(MAKE) --no-print-directory cell-mix || echo "cell mix" >> $(MISSES)
netlist-sims-step:
	$(MAKE) --no-print-directory netlist-sims || echo "netlist simulations" >> $(MISSES)
layout-bad-step:
	$(MAKE) --no-print-directory -k clock-tree-bad cell-mix-bad netlist-sims-bad \
	  || echo "layout checks on bad inputs" >> $(MISSES)
pulse-step:
	$(MAKE) --no-print-directory pulse-sim || echo "pulse simulation" >> $(MISSES)
	$(MAKE) --no-print-directory pulse-sim-bad || echo "pulse simulation on its bad input" >> $(MISSES)
views-step:
	$(MAKE) --no-print-directory views || echo "views" >> $(MISSES)

# Inside make signoff the run writes its figures to runs/signoff.csv; inside make release it
# compares them with that file.
signoff-run:
	signoff run signoff/wpe.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Skew and insertion in each mode, one corner loaded at a time
# The flow's run target keeps no exit status, so each verdict is read from the log's last line.
clock-tree:
	mkdir -p $(LAYOUT_OUT)
	rm -f $(LAYOUT_OUT)/clock_tree.rpt
	failed=0; \
	for mode in $(MODES); do \
	  for corner in $(CORNERS_SEEN); do \
	    $(ORFS) run RUN_SCRIPT=flow/scripts/tree_measure.tcl RUN_LOG_NAME_STEM=clock_tree_$${mode}_$${corner} \
	      TREE_ODB=$(FINAL_ODB) TREE_SPEF=$(FINAL_SPEF) TREE_REPORT=$(LAYOUT_OUT)/clock_tree.rpt \
	      TREE_MODE=$$mode TREE_CORNER=$$corner; \
	    grep -q '^clock tree: 0 failed' $(LOGS)/clock_tree_$${mode}_$${corner}.log || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# Utilization, outline and SLVT share
cell-mix:
	mkdir -p $(LAYOUT_OUT)
	$(ORFS) run RUN_SCRIPT=tests/layout/cell_mix.tcl RUN_LOG_NAME_STEM=cell_mix \
	  CELLS_ODB=$(FINAL_ODB) START_REPORT=$(REPORTS)/2_start_utilization.rpt CELLS_REPORT=$(LAYOUT_OUT)/cell_mix.rpt
	grep -q '^cell mix: 0 failed' $(LOGS)/cell_mix.log

# Size, span and TT slew of each clock leaf
LEAF_ODB    ?= $(FINAL_ODB)
LEAF_SPEF   ?= $(FINAL_SPEF)
LEAF_REPORT ?= $(LAYOUT_OUT)/leaf_report.rpt

.PHONY: leaf-report
leaf-report:
	mkdir -p $(dir $(LEAF_REPORT))
	$(ORFS) run RUN_SCRIPT=flow/scripts/leaf_report.tcl RUN_LOG_NAME_STEM=leaf_report \
	  LEAF_ODB=$(LEAF_ODB) LEAF_SPEF=$(LEAF_SPEF) LEAF_REPORT=$(abspath $(LEAF_REPORT))
	grep -q '^leaf: .* leaves written' $(LOGS)/leaf_report.log

# Each layout check must fail on a damaged copy of the routed database, and each netlist
# simulation on a broken copy of the final netlist.
layout-bad: clock-tree-bad cell-mix-bad netlist-sims-bad

# Move one core flop onto the tree's root net, ahead of every buffer
clock-tree-bad:
	mkdir -p build/cases
	$(ORFS) run RUN_SCRIPT=tests/cases/layout/early_flop.tcl RUN_LOG_NAME_STEM=case_early_flop \
	  FINAL_ODB=$(FINAL_ODB) DAMAGED_ODB=build/cases/early_flop.odb
	rm -f build/cases/early_flop.rpt
	$(ORFS) run RUN_SCRIPT=flow/scripts/tree_measure.tcl RUN_LOG_NAME_STEM=case_clock_tree \
	  TREE_ODB=build/cases/early_flop.odb TREE_REPORT=build/cases/early_flop.rpt \
	  TREE_MODE=func TREE_CORNER=slow
	grep -q '^FAIL  func slow core_clk skew' build/cases/early_flop.rpt
	grep -q '^clock tree: [1-9][0-9]* failed' $(LOGS)/case_clock_tree.log
	@echo "clock-tree-bad: the early flop was caught"

# Swap a third of the cells to their SLVT twins
cell-mix-bad:
	mkdir -p build/cases
	$(ORFS) run RUN_SCRIPT=tests/cases/layout/slvt_swap.tcl RUN_LOG_NAME_STEM=case_slvt_swap \
	  FINAL_ODB=$(FINAL_ODB) DAMAGED_ODB=build/cases/slvt_swap.odb
	$(ORFS) run RUN_SCRIPT=tests/layout/cell_mix.tcl RUN_LOG_NAME_STEM=case_cell_mix \
	  CELLS_ODB=build/cases/slvt_swap.odb START_REPORT=$(REPORTS)/2_start_utilization.rpt CELLS_REPORT=build/cases/slvt_swap.rpt
	grep -q '^FAIL  slvt_share' build/cases/slvt_swap.rpt
	grep -q '^cell mix: [1-9][0-9]* failed' $(LOGS)/case_cell_mix.log
	@echo "cell-mix-bad: the SLVT excess was caught"

# Estimates against extraction
# Time the same paths and clock pins on the routed database with its extraction, on the tree
# database with the placement estimate and on the global-route database with its own estimate.
# Repeat the global-route estimate with layer values fitted on the routed lengths, fitted on the
# global-route lengths and scaled to the extracted path resistance, and the placement estimate with
# the clock wire of the routed layer mix. The flow's final SPEF is the reference, because its
# extraction uses the same rules and via resistances as sign-off.
CORR_DIR    := build/correlation
CORR_CORES  ?= 2
CORR_ROUTED ?= $(FINAL_ODB)
CORR_SPEF   ?= $(FINAL_SPEF)
CORR_TREE   ?= $(RESULTS)/4_cts.odb
CORR_GROUTE ?= $(RESULTS)/5_1_grt.odb
CORR_RUN    := $(ORFS) NUM_CORES=$(CORR_CORES) run RUN_SCRIPT=flow/scripts/correlation.tcl CORR_LISTS=$(abspath $(CORR_DIR))
CORR_SETRC  := $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: correlation
correlation:
	rm -rf $(CORR_DIR)
	mkdir -p $(CORR_DIR)
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_extracted CORR_SOURCE=spef CORR_ODB=$(abspath $(CORR_ROUTED)) \
	  CORR_SPEF=$(abspath $(CORR_SPEF)) CORR_OUT=$(abspath $(CORR_DIR))/extracted
	grep -q '^correlation: done' $(LOGS)/correlation_extracted.log
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_placement CORR_SOURCE=placement CORR_ODB=$(abspath $(CORR_TREE)) \
	  CORR_OUT=$(abspath $(CORR_DIR))/placement
	grep -q '^correlation: done' $(LOGS)/correlation_placement.log
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_global_route CORR_SOURCE=global_route CORR_ODB=$(abspath $(CORR_GROUTE)) \
	  CORR_OUT=$(abspath $(CORR_DIR))/global_route
	grep -q '^correlation: done' $(LOGS)/correlation_global_route.log
	python3 flow/scripts/correlation_report.py --setrc $(CORR_SETRC) --fitted $(CORR_DIR)/fitted_rc.tcl \
	  --clock $(CORR_DIR)/clock_rc.tcl --calibrate global_route --calibrated $(CORR_DIR)/calibrated_rc.tcl \
	  --run extracted $(CORR_DIR)/extracted $(CORR_SPEF) \
	  --run placement $(CORR_DIR)/placement $(CORR_DIR)/placement/estimate.spef \
	  --run global_route $(CORR_DIR)/global_route $(CORR_DIR)/global_route/estimate.spef > $(CORR_DIR)/report.txt
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_fitted CORR_SOURCE=global_route CORR_ODB=$(abspath $(CORR_GROUTE)) \
	  CORR_LAYER_RC=$(abspath $(CORR_DIR))/fitted_rc.tcl CORR_OUT=$(abspath $(CORR_DIR))/fitted
	grep -q '^correlation: done' $(LOGS)/correlation_fitted.log
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_calibrated CORR_SOURCE=global_route CORR_ODB=$(abspath $(CORR_GROUTE)) \
	  CORR_LAYER_RC=$(abspath $(CORR_DIR))/calibrated_rc.tcl CORR_OUT=$(abspath $(CORR_DIR))/calibrated
	grep -q '^correlation: done' $(LOGS)/correlation_calibrated.log
	python3 flow/scripts/correlation_report.py --setrc $(CORR_SETRC) --scale-from fitted --scaled $(CORR_DIR)/scaled_rc.tcl \
	  --run extracted $(CORR_DIR)/extracted $(CORR_SPEF) \
	  --run fitted $(CORR_DIR)/fitted $(CORR_DIR)/fitted/estimate.spef > $(CORR_DIR)/report.txt
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_scaled CORR_SOURCE=global_route CORR_ODB=$(abspath $(CORR_GROUTE)) \
	  CORR_LAYER_RC=$(abspath $(CORR_DIR))/scaled_rc.tcl CORR_OUT=$(abspath $(CORR_DIR))/scaled
	grep -q '^correlation: done' $(LOGS)/correlation_scaled.log
	$(CORR_RUN) RUN_LOG_NAME_STEM=correlation_clock_mix CORR_SOURCE=placement CORR_ODB=$(abspath $(CORR_TREE)) \
	  CORR_LAYER_RC=$(abspath $(CORR_DIR))/clock_rc.tcl CORR_OUT=$(abspath $(CORR_DIR))/clock_mix
	grep -q '^correlation: done' $(LOGS)/correlation_clock_mix.log
	python3 flow/scripts/correlation_report.py --setrc $(CORR_SETRC) --calibrate global_route \
	  --run extracted $(CORR_DIR)/extracted $(CORR_SPEF) \
	  --run placement $(CORR_DIR)/placement $(CORR_DIR)/placement/estimate.spef \
	  --run clock_mix $(CORR_DIR)/clock_mix $(CORR_DIR)/clock_mix/estimate.spef \
	  --run global_route $(CORR_DIR)/global_route $(CORR_DIR)/global_route/estimate.spef \
	  --run fitted $(CORR_DIR)/fitted $(CORR_DIR)/fitted/estimate.spef \
	  --run calibrated $(CORR_DIR)/calibrated $(CORR_DIR)/calibrated/estimate.spef \
	  --run scaled $(CORR_DIR)/scaled $(CORR_DIR)/scaled/estimate.spef > $(CORR_DIR)/report.txt
	@echo "correlation: report in $(CORR_DIR)/report.txt"

# Murphi models of the ordering rules, outside CI
include flow/model.mk

include flow/handoff.mk
