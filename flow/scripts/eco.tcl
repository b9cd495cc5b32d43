# ECO on the routed block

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
# nets and repair stops (EST-0104). One SPEF serves both corners, since there is one set of
# extraction rules.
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
# Leave the threshold voltage out of the master's name. The flavours of a cell share its outline and
# pins, and a swap changes neither its place nor its nets' wires.
proc footprint {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
  return [list $master [$inst getLocation] [$inst getOrient]]
}
set ::cells_before [dict create]
foreach inst [$block getInsts] {
  dict set ::cells_before [$inst getName] [footprint $inst]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[footprint $inst]]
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
puts "eco: [dict size $::cells_before] cells and [dict size $nets_before] signal nets recorded"
part_done "recording"

proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Legalize the new and resized cells alone
# Cells that keep their footprint are locked, so that only new and resized cells move.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::cells_before $name]} {
      continue
    }
    if {[dict get $::cells_before $name] eq [footprint $inst]} {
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
}

# The edits that change nets run only with ECO_ROUTE, since their nets are routed again.
if {$::env(ECO_ROUTE)} {
  # Open an incremental global route for the edits that change nets
  # The incremental global route takes the wires off every net of a cell whose master changes
  # inside it, swaps included. On the base layout it kept the wires of a cell swapped outside it
  # and lost those of a cell swapped inside it, and the second ECO lost the wires of 1,524 nets
  # that way. The swaps therefore run between the two routed edits.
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
  legalize_changed
  global_route -end_incremental
  part_done "clock leaves"
}

# Split signal nets whose wire gives far loads a slow edge
# A load over ECO_SLEW_SPLIT ps at either corner goes to a new buffer. The slow loads of a net are
# taken in order of x in groups of at most ECO_SLEW_GROUP, and each group hangs on a buffer at its
# middle. A swap cannot mend such a pin, since the routed wire sets the edge: on the c62f8c3
# layout one BUFx24 net of 167 loads in a box of about 25 um read 374 ps at FF at its far pins,
# against 25.8 ps at the driver, after the global-route stage's estimate had passed it. The split
# nets are routed again with the other changed nets below.
set ::eco_route $::env(ECO_ROUTE)
set max_slew_limit $::env(ECO_SLEW_SPLIT)
set_max_transition $max_slew_limit [current_design]
set slow_report $::env(REPORTS_DIR)/eco_slew_split.rpt
report_check_types -max_slew -violators > $slow_report
set_max_transition $::env(ECO_SLEW_LIBERTY) [current_design]
set stream [open $slow_report]
set slow_loads [dict create]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: slew report names $name, which is not a pin"
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set net_name [get_full_name $net]
  if {![dict exists $slow_loads $net_name] || [lsearch -exact [dict get $slow_loads $net_name] $name] < 0} {
    dict lappend slow_loads $net_name $name
  }
}
close $stream
set slew_buffers 0
global_route -start_incremental
dict for {net_name names} $slow_loads {
  set placed {}
  foreach name $names {
    lappend placed [list $name {*}[pin_center [sta::find_pin $name]]]
  }
  set placed [lsort -real -index 1 $placed]
  set groups [expr {([llength $placed] + $::env(ECO_SLEW_GROUP) - 1) / $::env(ECO_SLEW_GROUP)}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach entry $group {
      set x [expr {$x + [lindex $entry 1] / [llength $group]}]
      set y [expr {$y + [lindex $entry 2] / [llength $group]}]
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [lmap entry $group {lindex $entry 0}] \
      -location [list $x $y] -buffer_name eco_slew_buffer -net_name eco_slew_net
    puts [format "eco: %s, %d loads over %.0f ps moved to a buffer at (%.1f, %.1f)" \
      $net_name [llength $group] $max_slew_limit $x $y]
    incr slew_buffers
  }
}
puts "eco: [dict size $slow_loads] nets with loads over $max_slew_limit ps split by $slew_buffers buffers"
if {$slew_buffers > 0} {
  set ::eco_route 1
  legalize_changed
}
global_route -end_incremental
part_done "slew splits"

# Keep the routed nets
# Apart from the split clock leaves, the slew splits and the few hold buffers below, the stage
# changes no net, so the
# block keeps its route and parasitics. On the layout with the M6 reserve a full route on the guides
# moved the delay of long nets that no edit touched by about 20 ps, and a setup and slew repair on
# the routed block changed 2,084 nets, whose route alone stopped at 3,068 violations after 30
# rounds.
source flow/scripts/eco_swaps.tcl

# Speed up the paths within ECO_VT_MARGIN of setup
# Move the logic to SLVT where hold through the cell keeps ECO_HOLD_MARGIN. The stage reads setup
# below sign-off (-17.6 ps at SS on the layout with the M6 reserve, where sign-off read -6.7 ps).
swap_paths max $::env(ECO_VT_MARGIN) L SL slack_min $::env(ECO_HOLD_MARGIN) "setup swap"
part_done "setup swap"
report_state "after setup swap"

# Slow down the paths under ECO_HOLD_REPAIR_MARGIN of hold
# Move SLVT logic to LVT, the slowest threshold voltage that the flow reads, where setup through
# the cell keeps ECO_VT_MARGIN. The split leaves move registers' clocks later, which takes hold from
# the paths into them. On the layout with the M6 reserve the stage read 1.2 ps of hold at FF where
# sign-off read 1.1 ps, so a small margin serves.
swap_paths min $::env(ECO_HOLD_REPAIR_MARGIN) SL L slack_max $::env(ECO_VT_MARGIN) "hold swap"
part_done "hold swap"

if {$::env(ECO_ROUTE)} {
  # Buffer the hold misses that the swap leaves
  # Each buffer changes a net, which is then routed again. Hold repair stops with an error at its
  # buffer cap (RSZ-0060), which is reported and passed over.
  global_route -start_incremental
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_REPAIR_MARGIN) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
    puts "eco: hold repair stopped: $message"
  }
  legalize_changed
  global_route -end_incremental
  part_done "hold repair"
}
report_state "after repair, before routing"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap input_pin fanout} -format full_clock_expanded

if {$::eco_route} {
  # Take the wires off the changed nets
  # Only the nets whose pins changed or moved lose their wires.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      lappend unrouted $net
    }
  }
  foreach net $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $unrouted] nets changed and unrouted"

  # Stop if a net that no edit changed has lost its wires
  # Routing such nets again is what the stage avoids.
  set changed_names [dict create]
  foreach net $unrouted {
    dict set changed_names [$net getName] 1
  }
  set lost {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $changed_names [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost] > 0} {
    error "eco: [llength $lost] unchanged nets have no wires, [lrange $lost 0 9]"
  }

  # Route the changed nets
  # A pin without an access point can stop the router (DRT-1231) on a net that no edit touched, and
  # a changed net can be left shorted to routed nets that the router does not take up. The route of
  # 652386e to 547c512 stayed at 50 violations from its third round to its thirtieth, all on the
  # changed nets, the scan enables freed for access and their neighbours. Either way, unroute the
  # nets named in the error or the violations and route again, up to ECO_ROUTE_ATTEMPTS times of
  # at most ECO_ROUTE_ITERATIONS rounds.
  set route_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    set nets {}
    if {$failed} {
      # The router's error lines are read from the stage's log as well as from the captured string.
      set stream [open $::env(LOG_DIR)/eco.log]
      append route_log [read $stream]
      close $stream
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
        # The database keeps the escapes of the router's pin names.
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      set cause "a pin without an access point"
    } else {
      set violations [drt::detailed_route_num_drvs]
      if {$violations == 0} {
        break
      }
      set stream [open $drc_report]
      set text [read $stream]
      close $stream
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      set cause "$violations violations"
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || [llength $nets] == 0} {
      if {$failed} {
        error "eco: detailed routing stopped: $message"
      }
      break
    }
    set nets [lsort -unique $nets]
    puts "eco: route attempt $attempt left $cause, wires taken off [llength $nets] nets"
    foreach net $nets {
      puts "eco: wires taken off [$net getName]"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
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
