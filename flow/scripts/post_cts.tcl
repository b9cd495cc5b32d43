# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins below a tree root, reached through the tree's buffers
proc tree_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang the SRAMs on their register trees
# Each SRAM clock pin joins the leaf net whose nearest clock pin is closest to it.
set sinks_of {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  if {![dict exists $sinks_of $root]} {
    dict set sinks_of $root [tree_sinks [$block findNet $root]]
  }
  lassign [iterm_center $iterm] x y
  set best NULL
  set distance 1e18
  foreach sink [dict get $sinks_of $root] {
    lassign [[$sink getInst] getLocation] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $distance} {
      set best [$sink getNet]
      set distance $d
    }
  }
  $iterm connect $best
  puts [format "tree: %s on %s, %.1f um from its nearest clock pin" [$iterm getName] [$best getName] \
    [expr {$distance / double($dbu)}]]
}

# Read the constraints with the tree built
# The port delays then count from the real clock arrival at the registers.
set ::clock_tree_built 1
source $::env(WPE_SDC)
estimate_parasitics -placement

# Balance the scan_clk legs in shift
# In shift all three trees run on scan_clk, and the host and APB trees are shallower than the core
# tree. Buffers on the scan_clk legs into u_occ_host and u_apb_clock_mux bring the mean arrival at
# their clock pins to within 15 ps of the core's, measured at the slow corner.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc root_select {root} {
  foreach iterm [[[ord::get_db_block] findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm B1]
    }
  }
}

set core_mean [mean_arrival [tree_sinks [$block findNet core_clk_int]]]
puts [format "legs: core tree mean arrival %.1f ps on scan_clk" $core_mean]
set leg_buffer $::env(SCAN_LEG_BUFFER)
set step 20.0
foreach root {host_clk_int apb_clk_int} {
  set sinks [tree_sinks [$block findNet $root]]
  set select [root_select $root]
  set mean [mean_arrival $sinks]
  set added 0
  for {set round 0} {$round < 6 && $core_mean - $mean > 15.0} {incr round} {
    set count [expr {max(1, int(($core_mean - $mean) / $step))}]
    lassign [iterm_center $select] x y
    # Name the buffers and nets apart, because a netlist reader refuses a cell named like a net.
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $leg_buffer -load_pins [list [$select getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_leg_buffer_$root -net_name scan_leg_net_$root
    }
    estimate_parasitics -placement
    set before $mean
    set mean [mean_arrival $sinks]
    incr added $count
    set step [expr {max(5.0, ($mean - $before) / $count)}]
    puts [format "legs: %s round %d, %d buffers, mean arrival %.1f ps, %.1f ps a buffer" \
      $root $round $count $mean $step]
  }
  puts [format "legs: %s %d buffers on the scan_clk leg, mean arrival %.1f ps against the core's %.1f ps" \
    $root $added $mean $core_mean]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_scan_en]

# Repair setup, within a pass cap
# The cap bounds the run time: on an RTL that missed setup by 519 ps, repair gained about 100 ps at 5
# to 25 s a move and did not stop at -max_iterations. -repair_tns sets the share of failing endpoints
# that repair works on beyond the worst.
source $::env(WPE_SDC)
estimate_parasitics -placement
report_worst_slack -max
if {[catch {repair_timing_helper -setup -max_passes $::env(CTS_SETUP_PASSES) -repair_tns $::env(CTS_SETUP_TNS)} message]} {
  puts "repair: setup repair stopped: $message"
}
report_worst_slack -max

# Repair hold
# Hold repair is capped by its buffer count,
# because once it stalled at -22 ps on a scan input and added a buffer every move without changing
# TNS. Reaching the cap is an error (RSZ-0060), which is reported and passed over.
source $::env(WPE_SDC)
estimate_parasitics -placement
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "repair: hold repair stopped: $message"
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
