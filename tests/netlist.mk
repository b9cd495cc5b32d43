# Netlist simulations

# The netlist and the chain report must come from the same flow run.
NETLIST ?= build/flow/results/asap7/wpe/eco/6_final.v
CHAINS  ?= build/flow/reports/asap7/wpe/base/scan_chains.rpt
OUT     ?= build/netlist

.PHONY: netlist-sims scan-shift fourstate capture
.PHONY: netlist-sims-bad scan-shift-bad fourstate-bad capture-bad

netlist-sims: scan-shift fourstate capture
	@echo "netlist-sims: scan shift, four-state and capture passed on $(NETLIST)"

scan-shift:
	tests/scan/run.sh $(NETLIST) $(CHAINS) $(OUT)/scan

fourstate:
	tests/fourstate/run.sh $(NETLIST) $(OUT)/fourstate

capture:
	tests/capture/run.sh netlist $(NETLIST) $(OUT)/capture

# Bad netlists
# Each check must fail on its own broken copy of the netlist, and name the fault.
netlist-sims-bad: scan-shift-bad fourstate-bad capture-bad
	@echo "netlist-sims-bad: every broken netlist was caught"

scan-shift-bad:
	tests/cases/scan/broken_link.sh $(NETLIST) $(CHAINS) $(OUT)/scan_bad/netlist.v
	! tests/scan/run.sh $(OUT)/scan_bad/netlist.v $(CHAINS) $(OUT)/scan_bad > $(OUT)/scan_bad.log
	grep -q '^  FAIL chain [0-7] cycle ' $(OUT)/scan_bad.log
	grep -q '^SCAN FAIL: 1 chains$$' $(OUT)/scan_bad.log
	@echo "scan-shift-bad: the skipped flop was caught"

fourstate-bad:
	tests/cases/fourstate/reset_cut.sh $(NETLIST) $(OUT)/fourstate_bad/netlist.v
	! tests/fourstate/run.sh $(OUT)/fourstate_bad/netlist.v $(OUT)/fourstate_bad > $(OUT)/fourstate_bad.log
	grep -q '^  FAIL s_axis_tready ' $(OUT)/fourstate_bad.log
	grep -q '^FOURSTATE FAIL' $(OUT)/fourstate_bad.log
	@echo "fourstate-bad: the unknown core reset was caught"

capture-bad:
	tests/cases/capture/gate_open.sh $(NETLIST) $(OUT)/capture_bad/netlist.v
	! tests/capture/run.sh netlist $(OUT)/capture_bad/netlist.v $(OUT)/capture_bad > $(OUT)/capture_bad.log
	grep -q '^  FAIL core pulses' $(OUT)/capture_bad.log
	grep -q '^CAPTURE FAIL' $(OUT)/capture_bad.log
	@echo "capture-bad: the open clock gate was caught"
