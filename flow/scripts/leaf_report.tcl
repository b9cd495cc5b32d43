# Clock leaf report

# Load TT, sign-off's slew corner
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEAF_ODB)
set routed [expr {[info exists ::env(LEAF_SPEF)] && [file exists $::env(LEAF_SPEF)]}]
if {$routed} {
  read_spef $::env(LEAF_SPEF)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(WPE_SDC)
set_propagated_clock [all_clocks]

# Estimate a placed database's clock wire on M2 to M5
# Leaf nets route there as signals, unlike the trunk nets on M6 and M7.
if {!$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M2 M3 M4 M5}
  estimate_parasitics -placement
}

# Measure each leaf of the core and host trees
# The span is the width plus height of the box around the leaf's clock pins, and the reach is the
# distance from the leaf buffer to its farthest pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(core|host)_tree_leaf_[0-9]+_net$} $name]} {
    continue
  }
  set driver ""
  set points {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
      continue
    }
    lappend points [list $x $y]
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq "" || [llength $points] == 0} {
    error "leaf: $name has no driver or no sinks"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign $driver dx dy
  set reach 0.0
  foreach point $points {
    lassign $point x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  lappend rows [list $name [llength $points] $span $reach $worst $dx $dy]
}
if {[llength $rows] == 0} {
  error "leaf: no leaf nets found"
}

# Write the leaves, slowest first
set report [open $::env(LEAF_REPORT) w]
puts $report [format "# Clock leaves of %s, %s, TT" [file tail $::env(LEAF_ODB)] \
  [expr {$routed ? "extracted" : "placement estimate"}]]
puts $report [format "%-24s %5s %8s %8s %8s %16s" leaf sinks span_um reach_um slew_ps buffer_at_um]
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row name count span reach slew x y
  puts $report [format "%-24s %5d %8.1f %8.1f %8.1f %7.1f,%-8.1f" $name $count $span $reach $slew $x $y]
}
close $report
puts "leaf: [llength $rows] leaves written to $::env(LEAF_REPORT)"
