# scan_clk legs into the host controller and the APB mux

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

# Balance the legs in shift
# In shift all three trees run on scan_clk, whose pin lies beside the core controller and about
# 100 um from the host controller. Buffers on the scan_clk legs of the two earlier trees bring the
# mean arrival at their clock pins to within 15 ps of the latest tree's, measured at the slow
# corner.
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

set leg_buffer $::env(SCAN_LEG_BUFFER)
set latest_mean -1e9
foreach root {core_clk_int host_clk_int apb_clk_int} {
  set sinks($root) [tree_sinks [$block findNet $root]]
  set mean($root) [mean_arrival $sinks($root)]
  if {$mean($root) > $latest_mean} {
    set latest_mean $mean($root)
    set latest_root $root
  }
}
puts [format "legs: %s latest tree, mean arrival %.1f ps on scan_clk" $latest_root $latest_mean]
set step 20.0
foreach root {core_clk_int host_clk_int apb_clk_int} {
  if {$root eq $latest_root} {
    continue
  }
  set select [root_select $root]
  set added 0
  for {set round 0} {$round < 6 && $latest_mean - $mean($root) > 15.0} {incr round} {
    set count [expr {max(1, int(($latest_mean - $mean($root)) / $step))}]
    lassign [iterm_center $select] x y
    # Name the buffers and nets apart, because a netlist reader refuses a cell named like a net.
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $leg_buffer -load_pins [list [$select getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_leg_buffer_$root -net_name scan_leg_net_$root
    }
    estimate_parasitics -placement
    set before $mean($root)
    set mean($root) [mean_arrival $sinks($root)]
    incr added $count
    set step [expr {max(5.0, ($mean($root) - $before) / $count)}]
    puts [format "legs: %s round %d, %d buffers, mean arrival %.1f ps, %.1f ps a buffer" \
      $root $round $count $mean($root) $step]
  }
  puts [format "legs: %s %d buffers on the scan_clk leg, mean arrival %.1f ps against %.1f ps" \
    $root $added $mean($root) $latest_mean]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_scan_en]

