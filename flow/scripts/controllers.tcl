# Clock controllers beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Row beside a pin on the north or south edge
proc edge_row {y} {
  upvar core core row row
  if {$y > [$core yMax]} {
    return [expr {[$core yMax] - 4 * $row}]
  }
  return [expr {[$core yMin] + $row}]
}

# Cells already in each row, as x intervals
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Move a cell to the nearest free sites of a row, searching outward from where it stands
proc place_legal {inst} {
  global taken
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > 20 * [$box dy] || [$box xMax] - [$box xMin] < $width} {
      continue
    }
    set start [expr {[$box xMin] + (max($x, [$box xMin]) - [$box xMin]) / $site * $site}]
    for {set k 0} {$k < 2000} {incr k} {
      set offset [expr {($k + 1) / 2 * ($k % 2 ? 1 : -1) * $site}]
      set left [expr {$start + $offset}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      if {[dict exists $taken [$box yMin]]} {
        foreach span [dict get $taken [$box yMin]] {
          if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        set cost [expr {abs($left - $x) + $dy}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $left [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "controllers: no free sites for [$inst getName]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  dict lappend taken $bottom [list $left [expr {$left + $width}]]
}

# Buffer the clock ports
# Give each clock port one buffer beside its pin, so that the PLL leg is short and the port sees a
# single load. The port buffering of the flow and of the tree step pass over these ports.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set placed {}
foreach port {core_clk scan_clk host_clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set inner [odb::dbNet_create $block clock_port_net_$port]
  $inner setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer clock_port_buffer_$port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [pin_center $port] x y
  $buffer setLocation [expr {$x - $x % $site}] [edge_row $y]
  $buffer setPlacementStatus PLACED
  lappend placed $buffer
  puts "controllers: $port buffered beside its pin"
}

# Place each controller's cells beside its clock pin
# The placers would pull a controller towards its thousands of clock sinks, which leaves the PLL leg
# long and the tree root on a weak select gate. The cells stand in rows of four, one row up from the
# port buffer, and are legalized below.
foreach {pattern pin} {u_occ_core.* core_clk u_occ_host.* host_clk u_apb_clock_mux.* pclk} {
  lassign [pin_center $pin] x y
  set x [expr {$x - $x % $site}]
  set y [edge_row $y]
  set step [expr {$y > [$core yMin] + 2 * $row ? -$row : $row}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation [expr {$x + ($moved % 4 - 2) * 10 * $site}] [expr {$y + ($moved / 4 + 1) * $step}]
      $inst setPlacementStatus PLACED
      lappend placed $inst
      incr moved
    }
  }
  if {$moved == 0} {
    error "controllers: no cells match $pattern"
  }
  puts "controllers: $moved cells of [string trimright $pattern .*] placed beside $pin"
}

# Legalize and fix the placed cells
# The detailed placer cannot run before global placement, so each cell takes the nearest free sites
# in a row, and global placement and the tree builder leave it there as a FIRM cell.
foreach inst $placed {
  place_legal $inst
  $inst setPlacementStatus FIRM
}
puts "controllers: [llength $placed] cells legalized and fixed"
