# SRAM clock lead

# Hold each SRAM clock within TREE_SRAM_LEAD ps of the latest register
# The SRAM clocks come early, which meets their input hold, but skew is judged over every sink.
# The floor is the latest register of the SRAM's own domain in func, and of all three trees in
# shift. An SRAM clock that leads by more gets delay cells ahead of its own buffer, beside the
# trunk, measured at the slow corner. Each cell adds one step, so an SRAM clock can end up to one
# step past its floor. The hold that this gives back at the SRAM inputs is repaired with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_buffer $::env(TREE_SRAM_DELAY_BUFFER)

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Sort the sinks of each tree
# The flow sources this script inside a procedure, so what shortfalls reads is kept in the global
# namespace.
set ::sram_sinks {}
foreach root {core_clk_int host_clk_int apb_clk_int} {
  set ::tree_registers($root) {}
  foreach iterm [tree_sinks [$block findNet $root]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::sram_sinks [list $iterm $root]
      set sram_pin([$iterm getName]) $iterm
    } else {
      lappend ::tree_registers($root) $iterm
    }
  }
}

# Find how far each SRAM clock comes before its floor, in the mode where it is furthest
proc shortfalls {} {
  set needs {}
  foreach {mode select} {func 0 shift 1} {
    set_case_analysis $select [get_ports test_mode]
    set_case_analysis $select [get_ports test_scan_en]
    estimate_parasitics -placement
    set all_latest -1e9
    foreach root {core_clk_int host_clk_int apb_clk_int} {
      set latest($root) [tcl::mathfunc::max {*}[lmap iterm $::tree_registers($root) {arrival $iterm}]]
      set all_latest [expr {max($all_latest, $latest($root))}]
    }
    foreach entry $::sram_sinks {
      lassign $entry iterm root
      set floor [expr {($mode eq "func" ? $latest($root) : $all_latest) - $::env(TREE_SRAM_LEAD)}]
      set need [expr {$floor - [arrival $iterm]}]
      set name [$iterm getName]
      if {![dict exists $needs $name] || $need > [dict get $needs $name]} {
        dict set needs $name $need
      }
      dict set arrivals $name $mode [arrival $iterm]
    }
    puts [format "sram clocks: %s, latest register %.1f ps over the trees" $mode $all_latest]
  }
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports test_scan_en]
  return [list $needs $arrivals]
}

# Add delay cells until every SRAM clock meets its floor
set step 14.0
set added {}
lassign [shortfalls] needs arrivals
for {set round 0} {$round < 6} {incr round} {
  set counts {}
  dict for {name need} $needs {
    if {$need > 0} {
      dict set counts $name [expr {max(1, int(ceil($need / $step)))}]
    }
  }
  if {[dict size $counts] == 0} {
    break
  }
  dict for {name count} $counts {
    set driver [[$sram_pin($name) getNet] getFirstOutput]
    set input [[$driver getInst] findITerm A]
    lassign [[$driver getInst] getLocation] x y
    # Name the cells and nets apart, because a netlist reader refuses a cell named like a net.
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [list [$input getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    }
    dict incr added $name $count
  }
  set before $needs
  lassign [shortfalls] needs arrivals
  set gained 0.0
  set cells 0
  dict for {name count} $counts {
    set gained [expr {$gained + [dict get $before $name] - [dict get $needs $name]}]
    incr cells $count
  }
  set step [expr {max(4.0, $gained / $cells)}]
  puts [format "sram clocks: round %d, %d delay cells on %d SRAM clocks, %.1f ps a cell" \
    $round $cells [dict size $counts] $step]
}

# Report each SRAM clock
foreach entry $::sram_sinks {
  set name [[lindex $entry 0] getName]
  set cells [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  puts [format "sram clocks: %s func %.1f ps, shift %.1f ps, %.1f ps before its floor, %d delay cells" \
    $name [dict get $arrivals $name func] [dict get $arrivals $name shift] \
    [dict get $needs $name] $cells]
}
