# Placed timing by clock

# Load the slow corner alone, as sign-off does
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

# Read the constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(WPE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "timing: [file tail $::env(PLACED_ODB)] at the slow corner, mode func, ideal clocks"

set report [open $::env(TIMING_REPORT) w]
puts $report "Placed timing of [file tail $::env(PLACED_ODB)], slow corner, mode func, ideal clocks"
puts $report "Slacks in ps. Depth counts the cells after the startpoint, the capturing register included.\nEach line is the worst path between two registers, bit indices aside.\n"

proc short_name {master} {
  regsub {_ASAP7_75t_} $master _ master
  return $master
}

proc family {pin} {
  regsub {(\\?\[[0-9]+\\?\])*(\$_[A-Z0-9_]+)?(/[A-Za-z0-9_]+)?$} [get_full_name $pin] {} name
  return $name
}

proc unit {pin} {
  return [lindex [split [get_full_name $pin] ./] 0]
}

# Summarize each clock
# Paths are grouped by their start and end registers with the bit indices taken off, so that one
# wide register pair shows once, with the count of its failing endpoints.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report "$name: no constrained endpoint\n"
    continue
  }
  set tns 0.0
  set failing 0
  set families {}
  set units {}
  foreach path $paths {
    set slack [get_property $path slack]
    set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
    if {![dict exists $families $key]} {
      dict set families $key [list $path 0]
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
      dict set families $key [list [lindex [dict get $families $key] 0] \
        [expr {[lindex [dict get $families $key] 1] + 1}]]
      dict incr units [unit [get_property $path endpoint]]
    }
  }
  set line [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $name [get_property [lindex $paths 0] slack] $tns $failing]
  puts "timing: $line"
  puts $report $line
  if {$failing > 0} {
    set by_unit {}
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
      lappend by_unit "$key $count"
    }
    puts $report "  failing endpoints by unit: [join $by_unit {, }]"
  }

  # List the worst register pairs
  # The ten worst come first, then the worst failing pair of every other unit (u_*).
  set listed {}
  set seen {}
  dict for {key entry} $families {
    set owner [unit [get_property [lindex $entry 0] endpoint]]
    if {[llength $listed] < 10 || ([string match u_* $owner] && [dict exists $units $owner] && $owner ni $seen)} {
      lappend listed $key
    }
    lappend seen $owner
  }
  foreach key $listed {
    lassign [dict get $families $key] path count
    set cells {}
    set previous ""
    set cell_delay 0.0
    set wire_delay 0.0
    set arrival ""
    catch {set previous [get_cells -of_objects [get_property $path startpoint]]}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set step [expr {$arrival eq "" ? 0.0 : [get_property $point arrival] - $arrival}]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] ne "output"} {
        set wire_delay [expr {$wire_delay + $step}]
        continue
      }
      set cell_delay [expr {$cell_delay + $step}]
      set inst [get_cells -of_objects $pin]
      if {$inst ne $previous} {
        lappend cells [short_name [get_property $inst ref_name]]
        set previous $inst
      }
    }
    puts $report [format "  %7.1f  %s  (%d failing)" [get_property $path slack] $key $count]
    puts $report [format "           %s -> %s" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $report [format "           depth %d, cells %.0f ps, wires %.0f ps: %s" [llength $cells] \
      $cell_delay $wire_delay [join $cells { }]]
  }
  puts $report ""
}

# Summarize hold
# Hold is not repaired before the tree, so this only shows the worst hold paths to expect.
set hold [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $hold] > 0} {
  set line [format "hold at the slow corner: worst %.1f ps at %s" [get_property [lindex $hold 0] slack] \
    [get_full_name [get_property [lindex $hold 0] endpoint]]]
  puts "timing: $line"
  puts $report $line
}

# Count threshold flavours and utilization
# Taps are counted as cells, macros only in the utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set line [format "cells %d, SLVT %d (%.1f%%), utilization %.1f%% of the core" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area * $dbu * $dbu / [$core area]}]]
puts "timing: $line"
puts $report $line
close $report
puts "timing: report written to $::env(TIMING_REPORT)"
