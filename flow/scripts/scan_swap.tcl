# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm test_scan_en] getNet]

# Swap every functional flop
# DFFHQN and SDFH both drive QN from the stored bit, so the swap keeps the function. The
# controllers' flops stay plain, and so do the wpe_sync flops, which synthesis names stage and q.
# The reset synchronizers are built on wpe_sync.
set exclude {^u_occ_|\.(stage|q)(\\?\[|\$)}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp $exclude $name]} {
    puts "scan: kept $name"
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept kept"

# Read the constraints again
# The swap destroys and recreates each flop, so every exception that named one has lost it and
# would be written out with an empty list. Clearing the timer and reading the file again rebinds
# them.
sta::clear_sta
read_sdc $::env(WPE_SDC)
puts "scan: constraints read again from $::env(WPE_SDC)"
