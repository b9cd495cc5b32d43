# Electrical, setup and hold ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl

# Report each part's run time and the peak memory so far
set ::part_start [clock seconds]
proc part_done {part} {
  set stream [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] line peak
  close $stream
  set now [clock seconds]
  puts [format "eco: %s took %d s, peak memory %.1f GB" $part [expr {$now - $::part_start}] [expr {$peak / 1048576.0}]]
  set ::part_start $now
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

# Read the flow constraints with the tree built
# The flow mode leaves test_mode and test_scan_en free, so shift and capture paths are repaired
# together with the functional ones.
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
source $::env(WPE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the routed parasitics at both corners
# Estimate every net from the placement before the SPEF is read. read_spef alone leaves the resizer
# without a parasitics source, and a net touched by repair would be timed on wire load models that
# leave the wire out (EST-0027).
# Remove the fill before the estimate, because removing it later leaves the estimator with invalid
# nets and repair stops (EST-0104). The same SPEF serves both corners, since one set of extraction
# rules is used.
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_state {when} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "eco: %s, %s corner, worst setup %.1f ps, worst hold %.1f ps" $when $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  puts [format "eco: %s, %d setup and %d hold endpoints failing, %d slew and %d capacitance violations" \
    $when [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before repair"
part_done "reading and first timing"

# Record every cell and the pins of every signal net
# A cell that keeps its master and place is locked during legalization, and a net whose pins
# changed or moved loses its wires.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}


proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $cells_before] cells and [dict size $nets_before] signal nets recorded"
part_done "recording"

proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Track the changes for the incremental global route
global_route -start_incremental

# Split slow clock leaves
# A leaf net whose routed wire reaches some of its registers with a slow edge gets a buffer at the
# middle of those registers, which then hang on it.
set split 0
foreach net [get_nets -quiet *_tree_leaf_*_net] {
  set slow {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      lappend slow $pin
    }
  }
  if {[llength $slow] == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $slow {
    lassign [pin_center $pin] px py
    set x [expr {$x + $px / [llength $slow]}]
    set y [expr {$y + $py / [llength $slow]}]
  }
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [lmap pin $slow {get_full_name $pin}] \
    -location [list $x $y] -buffer_name eco_clock_buffer -net_name eco_clock_net
  puts [format "eco: %s split, %d registers over %.0f ps moved to a buffer at (%.1f, %.1f)" \
    [get_full_name $net] [llength $slow] $::env(ECO_CLOCK_SLEW) $x $y]
  incr split
}
foreach net [$block getNets] {
  if {[string match eco_clock_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "eco: $split clock leaves split"
part_done "clock leaves"

# Repair slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Buffer what repair_design leaves
# On nets that keep their routed parasitics, repair_design passes over some slew and capacitance
# violations, and a second pass changes nothing. Such a net gets a buffer halfway between its driver
# and the middle of its failing loads, and a driver over its capacitance limit gets one beside it
# for all its loads. Note that timing reads the old wires until the nets are routed again.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set slow_loads [dict create]
set heavy_drivers {}
set section ""
foreach line [split $report \n] {
  if {[regexp {^max (slew|capacitance)} $line match section]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "eco: $name not found"
    continue
  }
  if {$section eq "capacitance"} {
    lappend heavy_drivers $pin
  } elseif {[get_property $pin direction] eq "input"} {
    dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}


# Insert the buffers
set buffer $::env(ECO_BUFFER)
dict for {net pins} $slow_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_center $pin] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] == 1} {
    lassign [pin_center $driver] px py
    set x [expr {($x + $px) / 2.0}]
    set y [expr {($y + $py) / 2.0}]
  }
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  insert_buffer -buffer_cell $buffer -load_pins $names -location [list $x $y] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
}
foreach pin $heavy_drivers {
  insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $pin]] \
    -location [pin_center $pin] -buffer_name eco_load_buffer -net_name eco_load_net
}
puts "eco: [dict size $slow_loads] nets buffered toward their slow loads, [llength $heavy_drivers] drivers relieved"
part_done "slew and capacitance repair"

# Repair setup on the routed parasitics, within a pass cap
# The flow repairs setup only on placement estimates after the tree, and routed wire on long nets
# then costs up to 300 ps. Keep a margin, because changed nets are timed on estimates until they
# are routed again. Keep every buffer, because removing one joins two routed nets and the
# incremental global route then stopped the repair (GRT-0703). A repair that stops on an error is
# restarted from where it stood, up to three times.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal \
    -max_passes $::env(ECO_SETUP_PASSES) -repair_tns $::env(ECO_SETUP_TNS) -verbose} message]} {
    break
  }
  puts "eco: setup repair attempt $attempt stopped: $message"
}
part_done "setup repair"
report_state "after setup repair"

# Swap the logic of the paths within ECO_VT_MARGIN to the fastest threshold voltage
# The repair above keeps every buffer, and it left a hold buffer on a path into an SRAM's write
# data that missed setup by 4.8 ps once routed, while that pin held 72.9 ps of hold slack at FF.
# That path met the repair's 10 ps margin before the route, so the route took at least 14.8 ps
# from it, and the swap reaches further. The swap keeps each cell's outline and pins, so no net
# changes. A swap that brings the hold slack through the cell under the hold margin is undone.
proc is_register {cell} {
  foreach arcs [$cell timing_arc_sets] {
    if {[string match "Reg Clk to Q" [$arcs role]] || [string match "Latch*" [$arcs role]]} {
      return 1
    }
  }
  return 0
}
proc data_instances {path_end} {
  set started 0
  set instances {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      set started 1
      continue
    }
    set inst [$pin instance]
    set cell [get_property $inst liberty_cell]
    set register [is_register $cell]
    if {$started && !$register && [get_property $pin direction] eq "output"} {
      lappend instances $inst
    }
    if {$register} {
      set started 1
    }
  }
  return $instances
}

set swapped 0
set undone [dict create]
for {set round 1} {$round <= 3} {incr round} {
  # Instances first: a swap rebuilds the timing graph around the cell, which the path objects
  # point into.
  set near [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VT_MARGIN)]
  set endpoints [llength $near]
  set candidates [dict create]
  foreach path_end $near {
    foreach inst [data_instances $path_end] {
      dict set candidates [get_full_name $inst] $inst
    }
  }
  unset near
  # Swap them all, then undo each swap that leaves the cell's output under the hold margin
  set changed [dict create]
  dict for {name inst} $candidates {
    set master [get_property $inst ref_name]
    if {[dict exists $undone $name] || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master match base]} {
      continue
    }
    set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {[llength $faster] == 0} {
      continue
    }
    replace_cell $inst [lindex $faster 0]
    dict set changed $name [list $inst $master]
  }
  set round_swaps 0
  dict for {name entry} $changed {
    lassign $entry inst master
    set hold [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] slack_min]
    if {$hold ne "" && $hold < $::env(ECO_HOLD_MARGIN)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set undone $name 1
    } else {
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts "eco: threshold voltage round $round, $endpoints endpoints within $::env(ECO_VT_MARGIN) ps, $round_swaps cells swapped"
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $swapped cells swapped to the fastest threshold voltage, [dict size $undone] swaps undone for hold"
part_done "threshold voltage swap"
report_state "after threshold voltage swap"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap input_pin fanout} -format full_clock_expanded

# Repair hold at both corners
# Hold repair stops with an error at its buffer cap (RSZ-0060), which is reported and passed over.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  puts "eco: hold repair stopped: $message"
}
part_done "hold repair"
report_state "after repair, before routing"

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
part_done "legalization"

# Count the changed nets
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental
part_done "global routing"

# Take the wires off every signal net
# The whole block is routed again on its guides, which global routing kept for the unchanged nets
# and renewed for the changed ones. A route of the changed nets alone kept the base route and its
# parasitics, but on the layout with the M6 reserve it met pins without access points (DRT-1231)
# on scan enables, and after freeing two of them it stopped at 3,068 violations after 30 rounds.
# The full route moved long nets that no edit touched by about 20 ps.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: wires taken off $unrouted nets"

# Route the block
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
part_done "detailed routing"

# Repair antennas
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
}

# Check the routing
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $violations routing violations, $antennas antenna violations"
part_done "antenna repair and checks"
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
if {$violations > 0 || $antennas > 0} {
  error "eco: routing left $violations violations and $antennas antenna violations"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database ahead of the extraction
# Extraction rewrites every routed wire in its own order and drops the router's patch shapes, and
# a database written after it failed the rule deck with 33,271 V1.M2.EN.2 markers.
write_db $::env(ECO_OUT_ODB)
puts "eco: written to $::env(ECO_OUT_ODB)"

# Time the routed result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
part_done "filling and extraction"
report_state "after routing"
