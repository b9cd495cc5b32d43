# Core and host clock trees

proc tree_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc quarters {box} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  return [list [list $x0 $y0 $xm $ym] [list $x0 $ym $xm $y1] [list $xm $y0 $x1 $ym] [list $xm $ym $x1 $y1]]
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Split sinks into groups by halving at the median of the longer side
# A group holds at most size sinks within a span (width plus height of its pins' box) of span um,
# which bounds the leaf's wire and so its slew. A span of 0 sets no bound.
proc leaf_groups {entries size span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && $width + $height > $span && [llength $entries] > 1}]
  if {[llength $entries] <= $size && !$wide} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 $half-1] $size $span] \
    [leaf_groups [lrange $sorted $half end] $size $span]]
}

# Build one domain's tree
# An H-tree of trunk buffers covers the box of the domain's clock pins, four branches a level, down
# to the taps. Each tap drives leaf buffers over groups of nearby registers, and branches without
# registers are left out.
proc build_tree {root prefix levels} {
  set block [ord::get_db_block]
  set trunk_buffer $::env(TREE_TRUNK_BUFFER)
  set leaf_buffer $::env(TREE_LEAF_BUFFER)
  set root_net [$block findNet $root]

  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [concat [list $iterm] [pin_location $iterm]]
    }
  }
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

  # Place the root buffer beside the controller
  lassign [[$driver getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set root_net [tree_buffer $trunk_buffer ${prefix}_root [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $root_net]

  # Branch down to the taps
  # Every branch point above the taps has two buffers, one for the west pair of quarters and one
  # for the east pair, so that each net carries half of the H.
  set branches [list [list $bounds [list $root_net $root_net] $sinks]]
  for {set level 0} {$level <= $levels} {incr level} {
    set next {}
    set ::tree_nets($prefix,$level) {}
    set index 0
    foreach branch $branches {
      lassign $branch box inputs members
      set boxes [expr {$level == 0 ? [list $box] : [quarters $box]}]
      foreach quarter $boxes side {0 0 1 1} {
        if {$quarter eq ""} {
          continue
        }
        set inner {}
        set outer {}
        foreach entry $members {
          if {[inside [lrange $entry 1 2] $quarter]} {
            lappend inner $entry
          } else {
            lappend outer $entry
          }
        }
        set members $outer
        if {[llength $inner] == 0} {
          continue
        }
        lassign [centre $quarter] x y
        set input [lindex $inputs $side]
        if {$level == $levels} {
          set output [tree_buffer $trunk_buffer ${prefix}_${level}_$index $x $y $input]
          set outputs [list $output $output]
          lappend ::tree_nets($prefix,$level) [list $quarter $output]
        } else {
          set outputs {}
          lassign $quarter x0 y0 x1 y1
          foreach half [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]] part {0 1} {
            set output [tree_buffer $trunk_buffer ${prefix}_${level}_${index}_$part $x $y $input]
            lappend outputs $output
            lappend ::tree_nets($prefix,$level) [list $half $output]
          }
        }
        lappend next [list $quarter $outputs $inner]
        incr index
      }
    }
    set branches $next
  }

  # Group the registers of each tap under leaf buffers
  # Size each tap by its count of leaves, so that a tap with few leaves is not faster than the rest.
  set leaves 0
  foreach branch $branches {
    lassign $branch box outputs members
    set net [lindex $outputs 0]
    set groups [leaf_groups $members $::env(TREE_LEAF_SINKS) $::env(TREE_LEAF_SPAN)]
    foreach {count master} $::env(TREE_TAP_BUFFERS) {
      if {[llength $groups] <= $count} {
        break
      }
    }
    [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $master]
    foreach group $groups {
      set x [expr {[tcl::mathfunc::sum {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathfunc::sum {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set output [tree_buffer $leaf_buffer ${prefix}_leaf_$leaves $x $y $net]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr leaves
    }
  }
  puts [format "tree: %s %d registers, %d taps, %d leaves, box %.1f %.1f %.1f %.1f um" $root \
    [llength $sinks] [llength $branches] $leaves {*}$bounds]
}

proc tcl::mathfunc::sum {args} {
  return [tcl::mathop::+ {*}$args]
}

# Build the trees
build_tree core_clk_int core_tree $::env(TREE_CORE_LEVELS)
build_tree host_clk_int host_tree $::env(TREE_HOST_LEVELS)

# Hang the SRAM clock pins above the leaves
# Give each SRAM clock pin its own buffer, because the pin takes 25 fF. The buffer stands beside the
# nearest trunk buffer TREE_*_SRAM_STAGES levels above the leaves and drives the wire to the SRAM,
# which keeps the trunk nets as short as their H. The SRAM clock then arrives before its registers'
# clocks, and its 50 ps hold is met without delay cells.
array set prefix_of {core_clk_int core_tree host_clk_int host_tree}
array set level_of [list \
  core_tree [expr {$::env(TREE_CORE_LEVELS) + 1 - $::env(TREE_CORE_SRAM_STAGES)}] \
  host_tree [expr {$::env(TREE_HOST_LEVELS) + 1 - $::env(TREE_HOST_SRAM_STAGES)}]]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set prefix $prefix_of($root)
  set level $level_of($prefix)
  lassign [pin_location $iterm] px py
  set best ""
  set distance 1e18
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach branch $::tree_nets($prefix,$level) {
    set net [lindex $branch 1]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set d [expr {abs(double($x) / $dbu - $px) + abs(double($y) / $dbu - $py)}]
    if {$d < $distance} {
      set best $net
      set distance $d
    }
  }
  lassign [[[$best getFirstOutput] getInst] getLocation] x y
  set output [tree_buffer $::env(TREE_SRAM_BUFFER) ${prefix}_sram_$count [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu + 0.27}] $best]
  $iterm connect $output
  puts [format "tree: %s on %s, %.1f um from its branch" [$iterm getName] [$best getName] $distance]
  incr count
}

# Remove branch buffers left without loads
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(core|host)_tree_} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    puts "tree: [$inst getName] has no loads and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
