# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with the tree built
# The port delays then count from the real clock arrival at the registers.
set ::clock_tree_built 1
source $::env(WPE_SDC)
estimate_parasitics -placement

# Balance the scan_clk legs and bound the SRAM clock lead
source flow/scripts/scan_legs.tcl
source flow/scripts/sram_clocks.tcl

# Repair setup, within a pass cap
# Cap the passes to bound the run time. On an RTL that missed setup by 519 ps, repair gained about
# 100 ps at 5 to 25 s a move and did not stop at -max_iterations.
source $::env(WPE_SDC)
estimate_parasitics -placement
report_worst_slack -max
if {[catch {repair_timing_helper -setup -max_passes $::env(CTS_SETUP_PASSES) -repair_tns $::env(CTS_SETUP_TNS)} message]} {
  puts "repair: setup repair stopped: $message"
}
report_worst_slack -max

# Repair hold
# Cap hold repair by its buffer count, because it once stalled at -22 ps on a scan input and added a
# buffer every move without changing TNS. Reaching the cap is an error (RSZ-0060), which is
# reported and passed over.
source $::env(WPE_SDC)
estimate_parasitics -placement
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "repair: hold repair stopped: $message"
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
