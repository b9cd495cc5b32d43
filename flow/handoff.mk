# Hand-off targets

# Sign-off writes one parasitics file per corner (SS, FF and TT)
SIGNOFF_SPEF    ?= $(SIGNOFF_OUT)/parasitics
spef_of          = $(abspath $(SIGNOFF_SPEF))/$$([ $(1) = slow ] && echo SS || echo FF).spef
PYTHON_EXE      ?= python3
HANDOFF_THREADS ?= 2

# Capture pulse simulation with annotated delays
# Each corner's delays are written by a separate OpenROAD run on the routed database and
# sign-off's parasitics. The flow's run target keeps no exit status, so each verdict is read from
# the run's log.
PULSE_ODB     ?= $(FINAL_ODB)
PULSE_OUT     ?= build/pulse
PULSE_CORNERS := slow fast

.PHONY: pulse-sim pulse-delays pulse-sim-bad

pulse-delays:
	for corner in $(PULSE_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/pulse_delays.tcl RUN_LOG_NAME_STEM=pulse_delays_$$corner \
	    PULSE_CORNER=$$corner PULSE_ODB=$(abspath $(PULSE_ODB)) PULSE_SPEF=$(call spef_of,$$corner) \
	    PULSE_OUT=$(abspath $(PULSE_OUT))/$$corner PULSE_LEAVES=4 NUM_CORES=$(HANDOFF_THREADS); \
	  grep -q '^pulse: probes.vh written' $(LOGS)/pulse_delays_$$corner.log || exit 1; \
	done

pulse-sim: pulse-delays
	failed=0; \
	for corner in $(PULSE_CORNERS); do \
	  tests/pulse/run.sh $(PULSE_OUT)/$$corner $$corner $(PULSE_OUT)/$$corner/sim > $(PULSE_OUT)/$$corner.log 2>&1 || failed=1; \
	  tail -n 3 $(PULSE_OUT)/$$corner.log; \
	done; \
	[ $$failed -eq 0 ]
	@echo "pulse-sim: every capture window passed at $(PULSE_CORNERS)"

# Check that the annotated simulation fails on the open clock gate of the capture check
pulse-sim-bad:
	tests/cases/capture/gate_open.sh $(PULSE_OUT)/slow/wpe.v $(PULSE_OUT)/bad/wpe.v
	! tests/pulse/run.sh $(PULSE_OUT)/slow slow $(PULSE_OUT)/bad/sim $(PULSE_OUT)/bad/wpe.v > $(PULSE_OUT)/bad.log 2>&1
	grep -q '^    FAIL core ' $(PULSE_OUT)/bad.log
	grep -q '^PULSE FAIL' $(PULSE_OUT)/bad.log
	@echo "pulse-sim-bad: the open clock gate was caught"

layout-bad: pulse-sim-bad

# Hand-off views
# Build the views after make signoff, from the database and parasitics that it reads. Each timing
# model and each mode's constraints are written by a separate OpenROAD run.
VIEW_DIR  ?= build/views
VIEW_ODB  ?= $(FINAL_ODB)
VIEW_GDS  ?= $(FINAL_GDS)
VIEW_RUN   = $(ORFS) run RUN_SCRIPT=flow/scripts/views.tcl VIEW_ODB=$(abspath $(VIEW_ODB)) \
	VIEW_DIR=$(abspath $(VIEW_DIR)) NUM_CORES=$(HANDOFF_THREADS)

.PHONY: views views-write views-read

views: views-write views-read
	@echo "views: GDS, netlist, LEF, Liberty and SPEF at each corner and the SDC of each mode in $(VIEW_DIR), each read back"

views-write:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/check
	for corner in slow fast; do \
	  test -s $(call spef_of,$$corner) || { echo "views: no sign-off parasitics at $(call spef_of,$$corner)"; exit 1; }; \
	  cp $(call spef_of,$$corner) $(VIEW_DIR)/wpe_$$corner.spef; \
	  $(VIEW_RUN) RUN_LOG_NAME_STEM=views_model_$$corner VIEW_KIND=model VIEW_CORNER=$$corner VIEW_MODE=func \
	    VIEW_SPEF=$(abspath $(VIEW_DIR))/wpe_$$corner.spef; \
	  grep -q "^views: wpe_$$corner.lib written" $(LOGS)/views_model_$$corner.log || exit 1; \
	done
	grep -q '^views: wpe.v and wpe.lef written' $(LOGS)/views_model_slow.log
	for mode in func shift capture; do \
	  $(VIEW_RUN) RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_KIND=constraints VIEW_CORNER=slow VIEW_MODE=$$mode \
	    VIEW_SPEF=$(abspath $(VIEW_DIR))/wpe_slow.spef; \
	  grep -q "^views: wpe_$$mode.sdc written" $(LOGS)/views_sdc_$$mode.log || exit 1; \
	done
	cp $(VIEW_GDS) $(VIEW_DIR)/wpe.gds

# Read back every view
views-read:
	$(ORFS) run RUN_SCRIPT=tests/views/lef.tcl RUN_LOG_NAME_STEM=views_read_lef VIEW_DIR=$(abspath $(VIEW_DIR))
	grep -q '^views: read-back of wpe.lef done' $(LOGS)/views_read_lef.log
	for corner in slow fast; do \
	  for mode in func shift capture; do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode sta -no_init -no_splash -exit tests/views/liberty.tcl \
	      > $(VIEW_DIR)/check/liberty_$${corner}_$$mode.log 2>&1; \
	    grep -q "^views: read-back of wpe_$$corner.lib with wpe_$$mode.sdc done" $(VIEW_DIR)/check/liberty_$${corner}_$$mode.log || exit 1; \
	    ! grep -q -e '^Error' -e 'No paths found' $(VIEW_DIR)/check/liberty_$${corner}_$$mode.log || exit 1; \
	    grep '^views:' $(VIEW_DIR)/check/liberty_$${corner}_$$mode.log; \
	  done; \
	done
	for view in slow:func slow:shift slow:capture fast:func; do \
	  $(ORFS) run RUN_SCRIPT=tests/views/netlist.tcl RUN_LOG_NAME_STEM=views_read_$${view%:*}_$${view#*:} \
	    VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_CORNER=$${view%:*} VIEW_MODE=$${view#*:} NUM_CORES=$(HANDOFF_THREADS); \
	  grep -q "^views: read-back of wpe.v with wpe_$${view%:*}.spef and wpe_$${view#*:}.sdc done" \
	    $(LOGS)/views_read_$${view%:*}_$${view#*:}.log || exit 1; \
	done
	$(PYTHON_EXE) tests/views/gds.py $(VIEW_DIR)/wpe.gds

# Pin order from the routed database
# Name the layout's RTL commit in PIN_SOURCE when the file is regenerated.
PIN_SOURCE ?= the ECO stage

.PHONY: pin-order
pin-order:
	$(ORFS) run RUN_SCRIPT=flow/scripts/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
	  PIN_ODB=$(abspath $(FINAL_ODB)) PIN_FILE=$(abspath doc/pin_order.rst) PIN_SOURCE='$(PIN_SOURCE)'
	grep -q '^pins: .* ports written in order' $(LOGS)/pin_order.log
