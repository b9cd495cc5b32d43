# Grid minimum length check

# Collect the grid's M8 shapes
# The via pieces count, because the DRC deck merges them with the straps, and a via that
# overhangs a strap end leaves a short edge on the merged shape (M8.L.1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer_name M8
set min_length [[[[ord::get_db] getTech] findLayer $layer_name] getMinStep]
if {$min_length <= 0} {
  error "grid: the technology gives $layer_name no minimum step"
}
set rects {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
          lappend rects [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}
puts "grid: [llength $rects] $layer_name shapes, minimum edge length [expr {$min_length / double($dbu)}] um"
if {[llength $rects] == 0} {
  error "grid: no $layer_name shapes in the grid"
}

# Report the short edges of one axis
# Cells are indexed (along, across). An edge is a maximal run of cell sides on one grid line with
# the filled side unchanged, so a run that ends at a vertex is measured as a polygon edge.
proc short_runs {filled_name along across layer_name min_length dbu transpose} {
  upvar $filled_name filled
  set found 0
  for {set j 0} {$j < [llength $across]} {incr j} {
    set state 0
    set start 0
    for {set i 0} {$i <= [expr {[llength $along] - 1}]} {incr i} {
      set next 0
      if {$i < [llength $along] - 1} {
        set next [expr {[info exists filled($i,$j)] - [info exists filled($i,[expr {$j - 1}])]}]
      }
      if {$next == $state} {
        continue
      }
      if {$state != 0} {
        set length [expr {[lindex $along $i] - [lindex $along $start]}]
        if {$length < $min_length} {
          set ends [list [lindex $along $start] [lindex $across $j] [lindex $along $i] [lindex $across $j]]
          if {$transpose} {
            set ends [list [lindex $ends 1] [lindex $ends 0] [lindex $ends 3] [lindex $ends 2]]
          }
          puts [format "grid: %s edge of %.3f um from (%.3f, %.3f) to (%.3f, %.3f)" \
            $layer_name [expr {$length / double($dbu)}] \
            {*}[lmap value $ends {expr {$value / double($dbu)}}]]
          incr found
        }
      }
      set state $next
      set start $i
    }
  }
  return $found
}

# Split the shapes into bands that share no y range
set rects [lsort -integer -index 1 $rects]
set bands {}
set band {}
set band_top {}
foreach rect $rects {
  if {$band ne {} && [lindex $rect 1] > $band_top} {
    lappend bands $band
    set band {}
  }
  if {$band eq {} || [lindex $rect 3] > $band_top} {
    set band_top [lindex $rect 3]
  }
  lappend band $rect
}
lappend bands $band

# Merge each band on its own coordinate grid and measure its edges
set short 0
foreach band $bands {
  set xs [lsort -integer -unique [concat [lmap rect $band {lindex $rect 0}] [lmap rect $band {lindex $rect 2}]]]
  set ys [lsort -integer -unique [concat [lmap rect $band {lindex $rect 1}] [lmap rect $band {lindex $rect 3}]]]
  array unset column
  array unset row
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set column([lindex $xs $i]) $i
  }
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set row([lindex $ys $j]) $j
  }
  array unset filled
  array unset filled_across
  foreach rect $band {
    lassign $rect x0 y0 x1 y1
    for {set i $column($x0)} {$i < $column($x1)} {incr i} {
      for {set j $row($y0)} {$j < $row($y1)} {incr j} {
        set filled($i,$j) 1
        set filled_across($j,$i) 1
      }
    }
  }
  incr short [short_runs filled $xs $ys $layer_name $min_length $dbu 0]
  incr short [short_runs filled_across $ys $xs $layer_name $min_length $dbu 1]
}

# Stop on any short edge
if {$short > 0} {
  error "grid: $short $layer_name edges shorter than [expr {$min_length / double($dbu)}] um"
}
puts "grid: every $layer_name edge in [llength $bands] bands is at least [expr {$min_length / double($dbu)}] um long"
