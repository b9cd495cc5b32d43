# Hold endpoints below zero in one mode, on a tree database with the placement estimate
# Reads HOLD_ODB in HOLD_MODE (flow, func, shift or capture) at both corners, with clock wires
# estimated as the tree step estimates them (M6 and M7), and writes one line for each endpoint
# below zero: endpoint, startpoint, launch clock, capture clock and slack in ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::clock_tree_built 1
source $::env(WPE_SDC)
estimate_parasitics -placement

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set out [open $::env(HOLD_LIST) w]
foreach path $paths {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [format "%s %s %s %s %.2f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    [get_property $path slack]]
}
close $out
puts "hold modes: $::env(HOLD_MODE), [llength $paths] paths below 0 ps"
