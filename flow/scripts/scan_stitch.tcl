# Scan chain stitching

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc domain_of {net roots} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    dict for {domain root} $roots {
      if {[string match $root.* [$source getName]]} {
        return $domain
      }
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Sort scan flops by clock domain
# A flop belongs to the controller or clock mux that drives its clock, through any buffers or
# inverters. Each clock net is traced once, since it has thousands of flops.
set roots {}
foreach {domain root} $::env(SCAN_DOMAINS) {
  dict set roots $domain $root
  dict set flops $domain {}
}
set traced {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $traced $net]} {
    dict set traced $net [domain_of $net $roots]
  }
  set found [dict get $traced $net]
  if {$found eq ""} {
    error "scan: no clock domain found for [$inst getName]"
  }
  dict lappend flops $found $inst
}

# Share the chains out
# Every domain gets one chain, and each further chain goes to the domain whose chains are longest.
set total $::env(SCAN_CHAINS)
dict for {domain insts} $flops {
  dict set chains $domain 1
}
for {set given [dict size $chains]} {$given < $total} {incr given} {
  set longest ""
  set length 0
  dict for {domain insts} $flops {
    set each [expr {double([llength $insts]) / [dict get $chains $domain]}]
    if {$each > $length} {
      set longest $domain
      set length $each
    }
  }
  dict incr chains $longest
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order each chain by location
# A domain is cut into strips of equal count from west to east. Each chain runs north up the west
# half of its strip and back south down the east half, so both ends lie near the south edge.
set order {}
dict for {domain insts} $flops {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [dict get $chains $domain]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $placed] / $count}]
    set last [expr {($k + 1) * [llength $placed] / $count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain {}
    foreach entry [concat $up $down] {
      lappend chain [lindex $entry 0]
    }
    lappend order [list $domain $chain]
  }
}

# Stitch the chains
# ASAP7 scan flops have only QN, so every link inverts. The chain output is the last flop's QN.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach entry $order {
  lassign $entry domain chain
  set previous [[$block findBTerm "test_scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_${index}_$position"]
    }
    set previous [$output getNet]
    puts $report "$index $position [$inst getName]"
    incr position
  }

  set port [$block findBTerm "test_scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
  puts "scan: chain $index, $domain domain, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}
close $report
