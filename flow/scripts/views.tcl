# Hand-off views

# Load one corner with the sign-off parasitics
# A timing model written with several corners loaded takes the slow clock-to-output at the fast
# corner too, and constraints read twice add up, so each corner and mode is written by a separate
# OpenROAD run.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
file mkdir $out

# Write the timing model
# The port driver would be counted into every arc of the timing model, so the model is written
# from the constraints without it, and the integrator's own driver applies.
if {$::env(VIEW_KIND) eq "model"} {
  set ::SIGNOFF_MODE $mode
  set ::WPE_VIEWS 1
  set ::clock_tree_built 1
  read_sdc $::env(WPE_SDC)
  write_timing_model -library_name wpe_$corner $out/wpe_$corner.lib
  puts "views: wpe_$corner.lib written"

  # Write the netlist and the abstract once
  if {$corner eq "slow"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    write_verilog -remove_cells [find_physical_only_masters] $out/wpe.v
    write_abstract_lef -bloat_occupied_layers $out/wpe.lef

    # Open the top level's M7 tracks in the abstract
    # The abstract covers every occupied layer whole, which would close the tracks that the top
    # level owns. Replace the M7 cover by one rectangle over each pair of the block's own tracks.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set half [expr {[$m7 getWidth] / 2}]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set cover "    LAYER M7 ;\n"
    for {set i 1} {$i < [llength $tracks]} {incr i 3} {
      set left [expr {[lindex $tracks $i] - $half}]
      set right [expr {[lindex $tracks [expr {min($i + 1, [llength $tracks] - 1)}]] + $half}]
      append cover [format "     RECT %.3f %.3f %.3f %.3f ;\n" [expr {double($left) / $units}] \
        [expr {double([$die yMin]) / $units}] [expr {double($right) / $units}] [expr {double([$die yMax]) / $units}]]
    }
    set lef_file [open $out/wpe.lef r]
    set lef [read $lef_file]
    close $lef_file
    if {[regsub {    LAYER M7 ;\n\s*RECT[^;]*;\n} $lef $cover lef] != 1} {
      puts "views: no single M7 cover in wpe.lef"
      exit 1
    }
    set lef_file [open $out/wpe.lef w]
    puts -nonewline $lef_file $lef
    close $lef_file
    puts "views: wpe.v and wpe.lef written"
  }
}

# Write the constraints
# The SDC is written as sign-off reads it, with the port driver and with the port budgets resolved
# against this corner's mean clock arrival.
if {$::env(VIEW_KIND) eq "constraints"} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(WPE_SDC)
  write_sdc -no_timestamp $out/wpe_$mode.sdc
  puts "views: wpe_$mode.sdc written"
}
