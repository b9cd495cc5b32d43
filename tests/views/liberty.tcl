# Timing model read-back

set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set check $out/check
file mkdir $check

# Wrap the block in a top of its own
# The wrapper takes the port declarations from the netlist view, so the model must link against them.
set netlist [open $out/wpe.v r]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  }
  if {[regexp {^\s*[A-Za-z0-9_]+_ASAP7_75t_} $line]} {
    break
  }
}
close $netlist
set wrapper [open $check/wpe_boundary.v w]
puts $wrapper "module wpe_boundary ([join $names {, }]);"
puts $wrapper [join $declarations \n]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $wrapper "  wpe u_wpe ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "views: wrapper with [llength $names] ports"

# Link the model
read_liberty $out/wpe_$corner.lib
read_verilog $check/wpe_boundary.v
link_design wpe_boundary
set arcs 0
foreach pin [get_lib_pins wpe_$corner/wpe/*] {
  incr arcs
}
puts "views: wpe_$corner.lib linked, [llength [get_ports *]] ports, $arcs library pins"

# Keep the constraints at the boundary
# The port delays count from a register's clock pin inside the block, whose latency the model
# already holds, so they are taken from the clock edge at the port instead. Lines that still name
# the block's own pins, cells, nets or SRAM models have nothing to match outside it, the port driver
# is the integrator's own, and current_design would name the block instead of the wrapper.
set sdc [open $out/wpe_$mode.sdc r]
set boundary [open $check/wpe_${mode}_boundary.sdc w]
set kept 0
set left 0
set command ""
while {[gets $sdc line] >= 0} {
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  set line $command$line
  set command ""
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|set_driving_cell|^current_design} $line]} {
    incr left
    continue
  }
  puts $boundary $line
  incr kept
}
close $sdc
close $boundary
read_sdc $check/wpe_${mode}_boundary.sdc
puts "views: wpe_$mode.sdc read with wpe_$corner.lib, $kept lines at the boundary, $left on inner objects or the port driver left out"

# Time the model
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
puts "views: clocks $names"
puts "views: read-back of wpe_$corner.lib with wpe_$mode.sdc done"
