# Power grid vias through M7

# Join M6 to M8
# The top level owns every third M7 track, so M6 and M8 are joined only by single via stacks on the
# block's own tracks, with an M7 pad long enough for the layer's minimum area.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set tracks [[$block findTrackGrid $m7] getGridX]
set pad_half [expr {[$m7 getWidth] / 2}]
set pad_length [expr {round(0.04 * [$block getDbUnitsPerMicron])}]

# Find the half width of a stack
# The vias' M6 and M8 pieces are 54 nm wide, wider than the 32 nm pad, so a stack is fitted on its
# widest piece. A stack fitted on the pad alone can overhang a strap end by 11 nm, which leaves M8
# edges below the minimum length.
set stack_half $pad_half
foreach via [list $via67 $via78] {
  foreach box [$via getBoxes] {
    set stack_half [expr {max($stack_half, -[$box xMin], [$box xMax])}]
  }
}

# Find the buffer macros
# A buffer macro draws four to eight times the current per area of the other SRAMs, so the straps
# over it and its halo take a stack on every pair of own tracks.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set dense {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend dense [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc over_buffer {dense x y} {
  foreach box $dense {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Put a stack on every 12th pair of own tracks, about 2.3 um apart
# Stacks use only the first track of a pair, because cuts on both tracks of a pair would stand
# 32 nm apart against the 45 nm cut spacing. Both nets use the same tracks.
set stride 12

proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  set buffer_stacks 0
  foreach upper [net_shapes $net M8] {
    lassign $upper ux0 uy0 ux1 uy1
    foreach lower [net_shapes $net M6] {
      lassign $lower lx0 ly0 lx1 ly1
      if {$ly0 < $uy0 || $ly1 > $uy1} {
        continue
      }
      set y [expr {($ly0 + $ly1) / 2}]
      for {set i 1} {$i < [llength $tracks]} {incr i 3} {
        set x [lindex $tracks $i]
        if {$x - $stack_half < max($lx0, $ux0) || $x + $stack_half > min($lx1, $ux1)} {
          continue
        }
        set buffer [over_buffer $dense $x $y]
        if {!$buffer && ($i / 3) % $stride != 0} {
          continue
        }
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half}] [expr {$y - $pad_length}] \
          [expr {$x + $pad_half}] [expr {$y + $pad_length}] STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        incr stacks
        incr buffer_stacks $buffer
      }
    }
  }
  puts "pdn: $name joined M6 to M8 by $stacks via stacks on the block's own M7 tracks, $buffer_stacks of them over the buffer macros"
}

# Check the M8 edge lengths
source flow/scripts/grid_check.tcl

# Check the grid, the macros and the taps
# Cells are not placed yet, so only fixed instances are checked here. The supply check after
# placement covers every cell.
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
