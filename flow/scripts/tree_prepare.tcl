# Before the clock tree

# Estimate and route the clock trunks on M6 and M7
# set_routing_layers -clock applies to the clock nets that drive no register, the same nets that
# set_wire_rc -clock estimates, and the database keeps it for the global router. Horizontal wires
# are estimated on M6 and vertical ones on M7. Leaf nets route and are estimated as signals.
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -clock M6-M7

# Take the SRAM clock pins off the trees
# They are hung on their domain's tree above the leaves once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "tree: [llength $::sram_clock_pins] SRAM clock pins taken off before the tree"

# Buffer the ports that switch
# The flow's port buffering leaves out the clock ports, and the scan ports are joined to their
# chains after it. Give each such port one buffer beside its pin, which the tree step legalizes.
# Ports without a load and outputs tied to a constant are left as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  set driver NULL
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set direction [$bterm getIoType]
  if {[llength $iterms] == 0} {
    continue
  }
  if {$direction eq "INPUT" && [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {$direction eq "OUTPUT"} {
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  }

  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_net_$added"]
  $inner setSigType [$net getSigType]
  if {$direction eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "ports: buffer on $direction $name"
  incr added
}
puts "ports: $added port buffers added"

# Drive the scan_clk legs from a buffer of their own
# The legs into u_occ_host and u_apb_clock_mux run 100 um and more from the pin. On the port
# buffer's net they slowed the edge at u_occ_core's select by about 29 ps in shift, so only that
# select stays on the port buffer's net.
set scan_net [[[$block findInst clock_port_buffer_scan_clk] findITerm Y] getNet]
set legs {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && ![string match u_occ_core.* [[$iterm getInst] getName]]} {
    lappend legs [$iterm getName]
  }
}
lassign [[$block findInst clock_port_buffer_scan_clk] getLocation] x y
insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $legs \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
  -buffer_name scan_leg_driver -net_name scan_leg_driver_net
puts "ports: scan_clk legs driven apart from u_occ_core: [join $legs {, }]"

# Build the core and host trees
source flow/scripts/clock_tree.tcl
