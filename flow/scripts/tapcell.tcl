# Well taps and row ends

# Insert taps 25 um apart in a checkerboard, so that every cell lies within 13 um of a tap on both
# its wells. Rows are cut back by the halo around each macro, and every row piece beside a macro
# ends in a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Report the taps
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "tapcell: $taps taps and row ends in [llength [[ord::get_db_block] getRows]] rows"

# Place the clock controllers
source flow/scripts/controllers.tcl
