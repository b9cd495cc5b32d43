# Macro placement and keep-outs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Round a location down to the 48 nm grid that place_macro snaps to
# place_macro rounds to the nearest grid point, which put the north-edge macros 36 nm above the
# core.
proc snap_down {value} {
  return [expr {floor($value * 1000.0 / 48.0) * 48.0 / 1000.0}]
}

# Place one macro
# Every macro has its pins on the west edge in R0, so MY turns them east.
proc put_macro {master pattern x y orient} {
  set inst [find_macro $master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "floorplan: %-34s %-18s at %7.2f %7.2f %s" [$inst getName] $master $x $y $orient]
  return $inst
}

# Measure the macros
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size fakeram_256x128] ram_width way_height
lassign [master_size fakeregfile_128x64] buf_width buf_height

# Place the decision hub
# The translation ways and context SRAMs face each other across the hub channel, ways north and
# context south.
set hub [expr {0.12 * $width}]
set west_x [expr {$x0 + 0.25 * $width}]
set east_x [expr {$west_x + $ram_width + $hub}]
set north_y [snap_down [expr {$y0 + $height - $way_height}]]
put_macro fakeram_256x128 *u_xlat_way0* $west_x $north_y MY
put_macro fakeram_256x128 *u_xlat_way1* $east_x $north_y R0
put_macro fakeram_256x64 *u_ctx_sram0* $west_x $y0 MY
put_macro fakeram_256x64 *u_ctx_sram1* $east_x $y0 R0

# Place the key table east of the hub
set key_x [expr {$east_x + $ram_width + 0.07 * $width}]
put_macro fakeram_256x128 *u_key_sram* $key_x $north_y R0

# Place the buffer stacks
# One stack stands on the south edge and one on the north, with a channel of at least 10 um
# between them.
set south_x [expr {max($x0 + 0.70 * $width, $key_x + $ram_width + 2 * $halo)}]
set channel [expr {max(10.8, 0.06 * $width)}]
set north_x [expr {$south_x + $buf_width + $channel}]
set stack_y [snap_down [expr {$y0 + $height - $buf_height}]]
put_macro fakeregfile_128x64 *u_buf_sram0* $north_x $stack_y R0
put_macro fakeregfile_128x64 *u_buf_sram1* $north_x [expr {$stack_y - $buf_height}] R0
put_macro fakeregfile_128x64 *u_buf_sram2* $south_x $y0 R0
put_macro fakeregfile_128x64 *u_buf_sram3* $south_x [expr {$y0 + $buf_height}] R0
puts [format "floorplan: hub channel %.1f um, buffer channel %.1f um, host region %.1f um" \
  $hub $channel [expr {$x0 + $width - $north_x - $buf_width}]]

# Place the clock pins
# core_clk and scan_clk enter on the south edge below the middle of the core, just east of
# u_ctx_sram1's halo, because the core tree's H is centred on the middle of the block and its root
# net then runs straight north. pclk enters at the north mouth of the hub channel and host_clk below
# the host unit. The tap step places the controllers beside them.
proc place_clock {pins x y layer} {
  set tracks [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin $pins {
    set track [lindex $tracks [lsearch -integer -sorted -bisect $tracks [expr {round($x * $dbu)}]]]
    place_pin -pin_name $pin -layer $layer -location [list [expr {double($track) / $dbu}] $y] \
      -pin_size {0.024 0.5} -force_to_die_boundary
    set x [expr {$x + 0.96}]
  }
}

set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set hub_x [expr {$west_x + $ram_width + $hub / 2}]
set core_x [expr {max($x0 + $width / 2, $east_x + $ram_width + $halo + 0.5)}]
set host_x [expr {($south_x + $buf_width + $halo + $x0 + $width) / 2}]
place_clock {core_clk scan_clk} $core_x 0 M5
place_clock {host_clk} $host_x 0 M5
place_clock {pclk} $hub_x $die_height M5
puts [format "floorplan: core_clk and scan_clk at %.1f, host_clk at %.1f on the south edge, pclk at %.1f north" \
  $core_x $host_x $hub_x]

# Block the narrow gaps between macros
# A gap that leaves less than 5.4 um of rows between the halos would strand its cells, so the placer
# is kept out of it. The blockage is soft, because the taps in its rows must stay legal.
set narrow [expr {round((2 * $halo + 5.4) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set blocked 0
foreach a $macros {
  foreach b $macros {
    set x_gap [expr {[$b xMin] - [$a xMax]}]
    set y_gap [expr {[$b yMin] - [$a yMax]}]
    set y_low [expr {max([$a yMin], [$b yMin])}]
    set y_high [expr {min([$a yMax], [$b yMax])}]
    set x_low [expr {max([$a xMin], [$b xMin])}]
    set x_high [expr {min([$a xMax], [$b xMax])}]
    if {$x_gap > 0 && $x_gap < $narrow && $y_high > $y_low} {
      [odb::dbBlockage_create $block [$a xMax] $y_low [$b xMin] $y_high] setSoft
      incr blocked
    }
    if {$y_gap > 0 && $y_gap < $narrow && $x_high > $x_low} {
      [odb::dbBlockage_create $block $x_low [$a yMax] $x_high [$b yMin]] setSoft
      incr blocked
    }
  }
}
puts "floorplan: $blocked narrow gaps between macros blocked"

# Block the top level's M7 tracks
# The top level routes on every third M7 track over the whole outline.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set taken 0
for {set i 0} {$i < [llength $tracks]} {incr i 3} {
  set x [lindex $tracks $i]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr taken
}
puts "floorplan: $taken of [llength $tracks] M7 tracks obstructed for the top level"
