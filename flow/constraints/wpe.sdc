# Marquetry-WPE constraints

source /opt/signoff/sdc.tcl

# Sign-off mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "wpe.sdc: SIGNOFF_MODE is not set (func, shift, capture or flow)"
}
if {$mode ni {func shift capture flow}} {
  error "wpe.sdc: unknown SIGNOFF_MODE $mode"
}

# Clocks, in ps
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name host_clk -period 888 [get_ports host_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Declare scan_clk only in the modes in which it reaches registers
if {$mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Widen setup uncertainty on scan_clk for shift. Hold stays at 10 ps, because a 300 ps hold
# margin would cost about ten delay cells per scan connection.
if {$mode in {shift flow}} {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

# Drivers and loads, in fF
# Take the driver from whichever BUFx4 flavour is loaded, because sign-off reads only the flavours
# that the netlist uses. The hand-off views leave the driver out, since a timing model would count
# it into every arc.
set port_driver [lindex [get_lib_cells -quiet {*/BUFx4_ASAP7_75t_L */BUFx4_ASAP7_75t_R */BUFx4_ASAP7_75t_SL}] 0]
if {![info exists ::WPE_VIEWS]} {
  set_driving_cell -lib_cell [get_name $port_driver] -pin Y [all_inputs]
}

# A neighbour's BUFx4 input across about 20 um of wire
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Double the derate of the SRAMs, which have only a typical view
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test controls
# The flow mode leaves test_mode and test_scan_en free, so that one run repairs function and shift
# together.
if {$mode eq "func"} {
  # Pass the PLL clocks and pclk
  set_case_analysis 0 [get_ports test_mode]

  # Select D on every scan flop
  set_case_analysis 0 [get_ports test_scan_en]
} elseif {$mode eq "shift"} {
  # Route scan_clk to every scanned flop and bypass the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]

  # Select SI on every scan flop
  set_case_analysis 1 [get_ports test_scan_en]
} elseif {$mode eq "capture"} {
  # Pass the PLL pulses and run the APB flops on scan_clk
  set_case_analysis 1 [get_ports test_mode]

  # Select D on every scan flop
  set_case_analysis 0 [get_ports test_scan_en]
}

# Port clocks of the mode
set core_side core_clk
set host_side host_clk
set apb_side pclk
if {$mode eq "shift"} {
  set core_side scan_clk
  set host_side scan_clk
}
if {$mode in {shift capture}} {
  set apb_side scan_clk
}

# Budget the ports that match a pattern
proc port_budget {outside budget pattern} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Periods of the crossing bounds, in ps
set period(core_clk) 941
set period(host_clk) 888
set period(pclk) 10000
set period(scan_clk) 10000

# Find the registers of a clock by name
proc registers_matching {clock patterns} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    puts "wpe.sdc: no $clock register matches $patterns"
  }
  return $found
}

# Ports on core_clk
set core_outside [at_mean_arrival $core_side]
port_budget $core_outside 425 s_axis_*
port_budget $core_outside 470 xlat_*
port_budget $core_outside 470 evt_*

# Ports on host_clk
set host_outside [at_mean_arrival $host_side]
port_budget $host_outside 480 m_axi_*

# Ports on pclk
set apb_outside [at_mean_arrival $apb_side]
port_budget $apb_outside 4000 apb_*

# Test ports on scan_clk
# The tester drives and samples them with 4 ns each way, as for APB.
if {$mode in {shift flow}} {
  set scan_outside [at_mean_arrival scan_clk]
  port_budget $scan_outside 4000 test_scan_in*
  port_budget $scan_outside 4000 test_scan_out*
}
if {$mode eq "flow"} {
  port_budget $scan_outside 4000 {test_mode test_scan_en}
}

# Register clocks of the mode
switch $mode {
  func    { set register_clocks {core_clk host_clk pclk} }
  shift   { set register_clocks {core_clk host_clk scan_clk} }
  capture { set register_clocks {core_clk host_clk scan_clk} }
  flow    { set register_clocks {core_clk host_clk pclk scan_clk} }
}

# Asynchronous inputs
# Bound the resets by one period of each clock. They are asynchronous and enter each domain through
# a reset synchronizer, or directly while test_mode bypasses it.
foreach clock $register_clocks {
  set_max_delay -ignore_clock_latency $period($clock) -from [get_ports {rst_core_n rst_host_n rst_apb_n}] -to [get_clocks $clock]
}

# Bound the trigger by one PLL period, because it enters each controller through a three-stage
# synchronizer.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_ports test_occ_trigger] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period(host_clk) -from [get_ports test_occ_trigger] -to [get_clocks host_clk]

# Bound only the settling of the pulse counts. They are set before the trigger and held through the
# capture window.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_ports test_occ_core_pulses*] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period(host_clk) -from [get_ports test_occ_host_pulses*] -to [get_clocks host_clk]

# Scan chains outside shift
# Bound the chain ports by one cycle. Scan data is taken and the chain outputs are sampled only in
# shift, and elsewhere these ports need only settle.
if {$mode in {func capture}} {
  foreach clock $register_clocks {
    set_max_delay -ignore_clock_latency $period($clock) -from [get_ports test_scan_in*] -to [get_clocks $clock]
  }
  set_max_delay -ignore_clock_latency $period(scan_clk) -to [get_ports test_scan_out*]
}

# Crossings
# In shift every register is on scan_clk and no crossing is left to bound. An exception whose
# registers are missing is left out, because it would otherwise widen to a whole clock.
if {$mode ne "shift"} {
  set apb_clock $apb_side

  # Crossings into core_clk
  # Every synchronizer is a wpe_sync, whose flops are the only registers named stage.
  set core_syncs [registers_matching core_clk *.stage*]
  if {[llength $core_syncs]} {
    # Bound every synchronizer input by the destination period, or from host_clk by the shorter
    # host_clk period, so that the bits of one Gray pointer stay within a source cycle of each
    # other. The lines from pclk are single handshake and status bits.
    set_max_delay -ignore_clock_latency [expr {min($period(host_clk), $period(core_clk))}] -from [get_clocks host_clk] -to $core_syncs
    set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks $apb_clock] -to $core_syncs
    set_false_path -hold -from [get_clocks [list host_clk $apb_clock]] -to $core_syncs
  }

  set apb_request [registers_matching pclk {u_regs.request_* u_regs.ind_data* u_regs.ind_index* u_regs.ind_table* u_regs.ind_write*}]
  if {[llength $apb_request]} {
    # The APB request fields are held from before the request line rises until the reply is seen.
    set_max_delay -ignore_clock_latency $period(core_clk) -from $apb_request -to [get_clocks core_clk]
    set_false_path -hold -from $apb_request -to [get_clocks core_clk]
  }

  set return_words [registers_matching host_clk u_return_fifo.storage*]
  if {[llength $return_words]} {
    # A return FIFO word is written before its pointer moves, and it is read only after the pointer
    # has passed the synchronizer.
    set_max_delay -ignore_clock_latency $period(core_clk) -from $return_words -to [get_clocks core_clk]
    set_false_path -hold -from $return_words -to [get_clocks core_clk]
  }

  # Crossings into host_clk
  set host_syncs [registers_matching host_clk *.stage*]
  if {[llength $host_syncs]} {
    # Bound these as the core_clk synchronizers. From core_clk the bound is again the shorter
    # host_clk period, for the same Gray pointer skew.
    set_max_delay -ignore_clock_latency [expr {min($period(core_clk), $period(host_clk))}] -from [get_clocks core_clk] -to $host_syncs
    set_max_delay -ignore_clock_latency $period(host_clk) -from [get_clocks $apb_clock] -to $host_syncs
    set_false_path -hold -from [get_clocks [list core_clk $apb_clock]] -to $host_syncs
  }

  if {[llength $apb_request]} {
    # APB request fields into host_clk, held as for core_clk
    set_max_delay -ignore_clock_latency $period(host_clk) -from $apb_request -to [get_clocks host_clk]
    set_false_path -hold -from $apb_request -to [get_clocks host_clk]
  }

  set commit_words [registers_matching core_clk u_commit_fifo.storage*]
  if {[llength $commit_words]} {
    # A commit FIFO word, like a return FIFO word, is written before its pointer moves and read
    # only after the pointer has been synchronized.
    set_max_delay -ignore_clock_latency $period(host_clk) -from $commit_words -to [get_clocks host_clk]
    set_false_path -hold -from $commit_words -to [get_clocks host_clk]
  }

  set records [registers_matching core_clk u_coalescer.record_*]
  if {[llength $records]} {
    # A write record is complete before its commit entry is pushed, and it stays unchanged until the
    # host returns it.
    set_max_delay -ignore_clock_latency $period(host_clk) -from $records -to [get_clocks host_clk]
    set_false_path -hold -from $records -to [get_clocks host_clk]
  }

  # Crossings into pclk
  set apb_syncs [registers_matching pclk *.stage*]
  if {[llength $apb_syncs]} {
    # Replies and reset status enter the APB domain through synchronizers.
    set_max_delay -ignore_clock_latency $period($apb_clock) -from [get_clocks {core_clk host_clk}] -to $apb_syncs
    set_false_path -hold -from [get_clocks {core_clk host_clk}] -to $apb_syncs
  }

  # Synthesis names the core reply register after the indirect write data port that it also drives.
  set replies [concat [registers_matching core_clk {u_regs.core_data* u_regs.ind_req_wdata*}] [registers_matching host_clk u_regs.host_data*]]
  if {[llength $replies]} {
    # Read data is held in the replying domain from before the acknowledge rises until the request
    # falls.
    set_max_delay -ignore_clock_latency $period($apb_clock) -from $replies -to [get_clocks $apb_clock]
    set_false_path -hold -from $replies -to [get_clocks $apb_clock]
  }
}

# Clock muxes
if {$mode eq "flow"} {
  # With the test controls free, scan_clk and the functional clocks both pass the clock muxes, but
  # only one of them reaches a register at a time.
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk host_clk pclk}]
}
