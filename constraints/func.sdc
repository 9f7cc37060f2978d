# Trace compressor, functional mode

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
if {![info exists core_period_ps]} {
  if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period_ps $::env(CORE_PERIOD_PS)
  } else {
    set core_period_ps 1176.47
  }
}
set ahb_period_ps 4000.0

# Core clock
create_clock -name clk -period $core_period_ps [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period_ps * 10.0) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Debug fabric clock
create_clock -name hclk -period $ahb_period_ps [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $ahb_period_ps}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock path slew
# 60 ps is the clock pin slew that sign-off allows. The limit covers every pin of both
# trees, buffers and clock gates included, and make signoff measures it at each corner.
set_max_transition -clock_path 60 [get_clocks {clk hclk}]

# Scan enable
if {![info exists scan_paths_timed] || !$scan_paths_timed} {
  # scan_en is held low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ahb_reference [at_mean_arrival hclk]

# Monitor taps, 45% of the core period
set tap_inputs [get_ports {tap*}]
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period_ps}] $tap_inputs
set_input_delay {*}$core_reference -min 0 $tap_inputs

# ATB master, 65% of the core period both ways
set atb_inputs [get_ports {atb_ready atb_afvalid atb_syncreq}]
set atb_outputs [get_ports {atb_valid atb_data[*] atb_bytes[*] atb_id[*] atb_afready}]
set_input_delay {*}$core_reference -max [expr {0.65 * $core_period_ps}] $atb_inputs
set_input_delay {*}$core_reference -min 0 $atb_inputs
set_output_delay {*}$core_reference -max [expr {0.65 * $core_period_ps}] $atb_outputs
set_output_delay {*}$core_reference -min 0 $atb_outputs

# AHB-Lite slave, 2.0 ns both ways
set ahb_inputs [get_ports {ahb_*} -filter {direction == input}]
set ahb_outputs [get_ports {ahb_*} -filter {direction == output}]
set_input_delay {*}$ahb_reference -max 2000 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 2000 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# Resets
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$ahb_reference 0 [get_ports hresetn]
# Both resets are asynchronous to their clocks and enter reset_sync, so their paths are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# No hold check on the asynchronous reset inputs.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Scan ports, each on the clock of its own chain
set_input_delay {*}$core_reference 0 [get_ports scan_en]
source [file join [file dirname [info script]] scan_ports.tcl]
foreach port [get_ports {scan_in[*]}] {
  set_input_delay {*}[scan_port_reference $port] 0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set_output_delay {*}[scan_port_reference $port] 0 $port
}
if {[info exists scan_paths_timed] && $scan_paths_timed} {
  # scan_en switches between shift and capture with the clocks stopped, so its fanout is bounded, not hold-checked.
  # The bound only keeps the buffer tree to some 16,000 SE pins in reach. Its input delay is the 405 ps
  # latency of the reference pin, and at 1000 ps the tree's last SE pins stood within the 40 ps repair
  # margin, so the repair after the clock tree spent 1000 s on them in run r20.
  set_max_delay 1500 -ignore_clock_latency -from [get_ports scan_en]
  # No hold check on scan_en.
  set_false_path -hold -from [get_ports scan_en]
} else {
  # scan_in moves only while scan_en is high, which the shift mode times, so here its path to the chain head is only bounded.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # No hold check on scan_in in functional operation.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # scan_out carries no functional data; the shift mode times it.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Crossings between clk and hclk
# Every crossing passes a sync_cell pair, a request and acknowledge handshake with held data, or quasi-static configuration, so it is bounded to 1 ns and not checked for hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
