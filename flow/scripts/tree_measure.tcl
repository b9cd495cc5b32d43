# Clock insertion and skew

# Load one corner alone
set corner $::env(TREE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)

# Read the routed wires where there are any, else estimate them from the placement
set routed [expr {[info exists ::env(TREE_SPEF)] && [file exists $::env(TREE_SPEF)]}]
if {$routed} {
  read_spef $::env(TREE_SPEF)
}

# Read the constraints of the mode with the tree built
set mode $::env(TREE_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(WPE_SDC)
set_propagated_clock [all_clocks]
if {!$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
}

# Skew and insertion limits, in ps
set skew_limit 80.0
set insertion_limit 350.0
set failed 0

proc spread {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Measure the controllers' outputs
# The clock muxes' outputs are the roots of the trees, so their arrival is the part of the
# insertion spent before the tree.
set block [ord::get_db_block]
set report [open $::env(TREE_REPORT) a]
foreach net {core_clk_int host_clk_int apb_clk_int} {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$iterm getName]]
      set line [format "%-7s %-5s root %-14s %6.1f ps at %s" $mode $corner $net \
        [get_property $pin arrival_max_rise] [get_full_name $pin]]
      puts "tree: $line"
      puts $report $line
    }
  }
}

# Measure every clock of the mode at its sinks
# Insertion runs from the clock port through the controller to each clock pin. Flops and SRAMs
# are also reported apart.
switch $mode {
  func    { set clocks {core_clk host_clk pclk} }
  shift   { set clocks {scan_clk} }
  capture { set clocks {core_clk host_clk scan_clk} }
}

# Collect the clock pins
# all_registers leaves out the write clock of the two-port register files, so every clock pin of
# an SRAM is added by name.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set sinks [$iterm getName] [get_pins [$iterm getName]]
    }
  }
}

# Sort the clock pins by clock
# A pin belongs to the clocks that reach it under the mode's case analysis. The controllers' own
# flops run on the PLL pin ahead of the tree and are left out.
set members {}
dict for {name pin} $sinks {
  if {[string match u_occ_* $name]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend members [get_name $clock] $pin
  }
}

# Find the registers at the data ports
# A port register ends a path from a data input or starts a path to a data output.
set port_cells {}
set inputs [get_ports -quiet {s_axis_* m_axi_* xlat_* evt_* apb_*} -filter "direction == input"]
set outputs [get_ports -quiet {s_axis_* m_axi_* xlat_* evt_* apb_*} -filter "direction == output"]
foreach path [find_timing_paths -from $inputs -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
}

# Judge each clock
foreach name $clocks {
  set flops {}
  set macros {}
  if {![dict exists $members $name]} {
    set line "FAIL  $mode $corner $name reaches no clock pin"
    puts $line
    puts $report $line
    incr failed
    continue
  }
  foreach pin [dict get $members $name] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  lassign [spread [concat $flops $macros]] early late
  set line [format "%-7s %-5s %-8s %6d sinks  insertion %6.1f to %6.1f ps  skew %6.1f ps" \
    $mode $corner $name [llength [concat $flops $macros]] $early $late [expr {$late - $early}]]
  puts "tree: $line"
  puts $report $line

  # Judge insertion and skew over every sink
  set skew [expr {$late - $early}]
  if {$skew > $skew_limit} {
    set line [format "FAIL  %s %s %s skew %.1f ps over %d pins, limit %.0f" $mode $corner $name $skew \
      [llength [concat $flops $macros]] $skew_limit]
    puts $line
    puts $report $line
    incr failed
  }
  if {$late >= $insertion_limit} {
    set line [format "FAIL  %s %s %s insertion %.1f ps, limit %.0f" $mode $corner $name $late $insertion_limit]
    puts $line
    puts $report $line
    incr failed
  }

  # Report the port registers' spread from the mean and the worst clock pin slew
  set sum 0.0
  set worst_slew 0.0
  foreach pin $flops {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set mean [expr {$sum / [llength $flops]}]
  set spread 0.0
  set count 0
  foreach pin $flops {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      set spread [expr {max($spread, abs([get_property $pin arrival_max_rise] - $mean))}]
      incr count
    }
  }
  set line [format "%-7s %-5s %-8s mean %6.1f ps, %d port registers within %.1f ps of it, clock pin slew up to %.1f ps" \
    $mode $corner $name $mean $count $spread $worst_slew]
  puts "tree: $line"
  puts $report $line

  foreach {kind pins} [list flops $flops macros $macros] {
    if {[llength $pins] == 0} {
      continue
    }
    lassign [spread $pins] early late
    set line [format "%-7s %-5s %-8s %6d %-6s insertion %6.1f to %6.1f ps  skew %6.1f ps" \
      $mode $corner $name [llength $pins] $kind $early $late [expr {$late - $early}]]
    puts "tree: $line"
    puts $report $line
  }
}
close $report
puts "clock tree: $failed failed"
exit
