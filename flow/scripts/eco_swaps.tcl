# Threshold-voltage swaps of the ECO stage

proc is_register {cell} {
  foreach arcs [$cell timing_arc_sets] {
    if {[string match "Reg Clk to Q" [$arcs role]] || [string match "Latch*" [$arcs role]]} {
      return 1
    }
  }
  return 0
}

# Data cells of a path, after its start point
# The path's pins begin at its clock source, since clocks are propagated, and a port's path begins
# with the clock path of its budget's reference register. Counting from the first port instead took
# the clock buffers of those paths for logic. A hold step in shift on the ECO layout of 70fb299 then
# swapped 49 cells to LVT, among them the core tree's root, trunk and leaf buffers, the APB tree and
# the controllers' select cells, and the APB input paths went from +9.9 to -9.2 ps of hold at SS.
proc data_instances {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set started 0
  set instances {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {!$started} {
      if {[get_full_name $pin] eq $start} {
        set started 1
      }
      continue
    }
    set inst [$pin instance]
    if {[get_property $pin direction] eq "output" && ![is_register [get_property $inst liberty_cell]]} {
      lappend instances $inst
    }
  }
  return $instances
}

# Swap a cell's master in the database, which the timer follows
# The resizer's replace_cell would mark the cell's nets for a new estimate, and its next step would
# time them on placement estimates in place of their routed parasitics. After 711 such swaps it
# read -788.2 ps at SS with 10 failing endpoints, and hold repair then buffered 2 scan inputs at
# -16.5 ps.
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Swap the logic of the paths under a slack to another threshold voltage
# Each round finds the paths first, because a swap rebuilds the timing graph that the path objects
# point into. Every candidate is swapped, and each swap that leaves the other kind's slack (check,
# check_limit in ps) through the cell under its limit is undone and not tried again.
proc swap_paths {delay limit from to check check_limit label} {
  set swapped 0
  set undone [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set near [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $limit]
    set endpoints [llength $near]
    set candidates [dict create]
    foreach path_end $near {
      foreach inst [data_instances $path_end] {
        dict set candidates [get_full_name $inst] $inst
      }
    }
    unset near
    set changed [dict create]
    dict for {name inst} $candidates {
      set master [get_property $inst ref_name]
      if {[dict exists $undone $name] || ![regexp "^(.+)_ASAP7_75t_($from)\$" $master match base]} {
        continue
      }
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$to] eq "NULL"} {
        continue
      }
      swap_master $name ${base}_ASAP7_75t_$to
      dict set changed $name [list $inst $master]
    }
    set round_swaps 0
    dict for {name entry} $changed {
      lassign $entry inst master
      set slack [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] $check]
      if {$slack ne "" && $slack < $check_limit} {
        swap_master $name $master
        dict set undone $name 1
      } else {
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    puts "eco: $label round $round, $endpoints endpoints under $limit ps, $round_swaps cells swapped"
    if {$round_swaps == 0} {
      break
    }
  }
  puts "eco: $label, $swapped cells swapped to $to, [dict size $undone] swaps undone"
}
