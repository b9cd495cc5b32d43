# Repair on global-route parasitics

proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc report_slack {step} {
  puts [format "route repair: %s, setup %.1f ps (TNS %.1f ps), hold %.1f ps" $step \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Read the constraints with the tree built
# The stock step has estimated the wires already, but on the SDC that the tree step wrote, in which
# the port budgets no longer follow the tree.
set ::clock_tree_built 1
source $::env(WPE_SDC)

# Give the global-route estimate the layer values fitted to the extraction
# The values come from the run record *Estimates against extraction on the routed layout*. The
# platform's M2 and M3 resistances stand in for the detailed route's jogs and are too high. The
# fitted resistances are scaled by 1.144 to match the extracted resistance per path. The vias keep
# the platform values, which equal the extraction's. Only this stage reads these values.
set_layer_rc -layer M2 -resistance 3.56916E-02 -capacitance 1.77678E-01
set_layer_rc -layer M3 -resistance 3.65764E-02 -capacitance 1.66533E-01
set_layer_rc -layer M4 -resistance 2.10144E-02 -capacitance 1.98615E-01
set_layer_rc -layer M5 -resistance 2.17278E-02 -capacitance 1.74505E-01
set_layer_rc -layer M6 -resistance 1.36574E-02 -capacitance 1.74949E-01
set_layer_rc -layer M7 -resistance 1.42326E-02 -capacitance 1.48056E-01
estimate_parasitics -global_routing
report_slack "before repair"

# Report the global route of the clock trunks by layer
# Leaf nets route as signals and are left out.
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(core|host)_tree_(root|sram|[0-9])} [$net getName]]} {
    report_wire_length -net [$net getName] -global_route -verbose
  }
}

# Repair slew and capacitance
# The margins cover the gap between the global-route estimate and the extraction.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
reroute_changed
report_slack "after slew and capacitance repair"

# Repair setup, within a pass cap and a move cap
if {[catch {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_passes $::env(ROUTE_SETUP_PASSES) \
      -max_iterations $::env(ROUTE_SETUP_ITERATIONS) -repair_tns $::env(ROUTE_SETUP_TNS) -skip_buffer_removal \
      -verbose} message]} {
  puts "route repair: setup repair stopped: $message"
}
reroute_changed
report_slack "after setup repair"

# Repair hold at both corners, within a buffer cap and a move cap
if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
      -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) -max_iterations $::env(ROUTE_HOLD_ITERATIONS) \
      -verbose} message]} {
  puts "route repair: hold repair stopped: $message"
}
reroute_changed
report_slack "after hold repair"

# Repair slew once more, on the netlist that detailed routing will get
# Setup and hold repair resize and swap cells after the first slew repair, and the routed wire of
# a net whose loads spread out reads more slew than this estimate. On the run of 70fb299, net19820
# (71 loads over 17 x 23 um, driven from one corner) read 240.3 ps here with 25.0 fF of wire, and
# 333.5 ps at FF on sign-off's extraction with 25.3 fF of wire and 110 ps of wire delay over 136 um
# of M2 to M4. That is 39% more, against a limit of 320 ps. Setup repair had moved 20 of its loads
# to SLVT, whose inputs load the net more. ROUTE_FINAL_SLEW_MARGIN keeps every pin below the limit
# divided by that ratio.
repair_design -slew_margin $::env(ROUTE_FINAL_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
reroute_changed
report_slack "after the final slew repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
