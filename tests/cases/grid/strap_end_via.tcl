# Via over a strap end

# Put a VIA78 on the west end of the lowest VDD M8 strap, half an M7 width in, as a stack
# fitted on its M7 pad alone would sit. Its M8 piece overhangs the strap end by 11 nm.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet VDD]
set strap {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      if {$strap eq {} || [$box yMin] < [lindex $strap 1]} {
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lassign $strap x0 y0 x1 y1
set x [expr {$x0 + [[$tech findLayer M7] getWidth] / 2}]
set y [expr {($y0 + $y1) / 2}]
odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [$tech findVia VIA78] $x $y STRIPE
puts "strap end via: VIA78 at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on the strap from x = [expr {$x0 / 1000.0}] um"

# Check the damaged grid
source flow/scripts/grid_check.tcl
