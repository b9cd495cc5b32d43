# Hold step of one sign-off mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Time the stage's database in ECO_MODE on its extraction
# The ECO stage times the flow mode, in which the APB ports are budgeted against pclk alone. In
# shift and capture the APB registers run on scan_clk and the ports are budgeted against its mean
# arrival, so their hold is seen only here. Sign-off of the run of 70fb299 read -0.136 ps at FF in
# capture on apb_pwdata[14] into u_regs.request_wdata[14]$_DFFE_PP_, where the stage had read
# +3.1 ps in the flow mode.
read_db $::env(ECO_OUT_ODB)
set mode $::env(ECO_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(WPE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}

# Load the threshold-voltage swaps, which change no wire and so keep the extraction valid
source flow/scripts/eco_swaps.tcl

proc report_hold {when} {
  foreach corner $::env(CORNERS) {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    puts [format "eco %s: %s, %s corner, worst setup %.1f ps, worst hold %.1f ps" $::mode $when \
      $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  puts [format "eco %s: %s, %d hold endpoints under %s ps" $::mode $when \
    [llength [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_MODE_HOLD_MARGIN)]] $::env(ECO_MODE_HOLD_MARGIN)]
}
report_hold "before the swaps"

# Slow down the data paths under ECO_MODE_HOLD_MARGIN of hold
# The margin is larger than the stage's own, because the stage's extraction read the APB input path
# at +2.6 ps in capture at FF, 2.7 ps above sign-off's reading.
swap_paths min $::env(ECO_MODE_HOLD_MARGIN) SL L slack_max $::env(ECO_VT_MARGIN) "$mode hold swap"

# Swap the capturing register where its other flavour needs less hold
# An input path has no launching logic to slow, and its cells may be LVT already. The SLVT
# register of the probe on the 70fb299 layout needed 1.9 ps less hold at FF. A swap is kept only if
# the endpoint's hold slack rises and the hold slack at the register's outputs stays at
# ECO_HOLD_MARGIN or more, since the faster register launches earlier too.
proc output_hold {inst} {
  set worst {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Register names hold brackets, which the database keeps escaped, so the cell is found by the timer.
proc swap_register {name master} {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $master]
}
set kept 0
set tried 0
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_MODE_HOLD_MARGIN)] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    lappend ends [get_full_name $pin]
  }
}
foreach end $ends {
  set pin [get_pins $end]
  set inst [$pin instance]
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![is_register [get_property $inst liberty_cell]]} {
    continue
  }
  if {[regexp {^(.+)_ASAP7_75t_L$} $master match base]} {
    set twin ${base}_ASAP7_75t_SL
  } elseif {[regexp {^(.+)_ASAP7_75t_SL$} $master match base]} {
    set twin ${base}_ASAP7_75t_L
  } else {
    continue
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    continue
  }
  set before [get_property $pin slack_min]
  swap_register $name $twin
  incr tried
  set after [get_property [get_pins $end] slack_min]
  set out [output_hold [get_cells $name]]
  if {$after > $before && ($out eq "" || $out >= $::env(ECO_HOLD_MARGIN))} {
    puts [format "eco %s: %s to %s, hold at %s from %.2f to %.2f ps" $mode $name $twin $end \
      $before $after]
    incr kept
  } else {
    swap_register $name $master
  }
}
puts "eco $mode: $kept of $tried capturing registers swapped"
report_hold "after the swaps"

write_db $::env(ECO_OUT_ODB)
puts "eco $mode: written to $::env(ECO_OUT_ODB)"
