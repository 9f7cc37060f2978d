# Trace compressor, scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
set shift_period_ps 10000.0

# Shift clocks on both clock ports
create_clock -name clk -period $shift_period_ps [get_ports clk]
create_clock -name hclk -period $shift_period_ps [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period_ps}] [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
set_max_transition -clock_path 60 [get_clocks {clk hclk}]

# Scan enable and resets
# scan_en is held high for the whole shift. The constant is set on the scan flops' SE
# pins and not on the port, which also drives the test enable of every stream clock
# gate: OpenSTA passes no clock through a clock gate whose test enable is held at 1, so
# a constant on the port would leave every register behind a stream gate without a clock.
# The gates keep their clock arcs, and every register of every chain is timed. Spare
# flops, whose SE pins are tied low, stay out of it.
set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enable_pins] == 0} {
  error "shift.sdc: the netlist has no scan flop, so the shift mode has nothing to time"
}
set_case_analysis 1 $scan_enable_pins
# The tester holds both resets inactive for the whole shift. Timed as inputs, they
# failed hold by 43 ps into the first synchronizer stages, which no scan path reaches.
set_case_analysis 1 [get_ports {rst_n hresetn}]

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
set port_delay_ps [expr {0.40 * $shift_period_ps}]

# Core clock ports: taps and ATB
set core_inputs [get_ports {tap* atb_ready atb_afvalid atb_syncreq}]
set core_outputs [get_ports {atb_valid atb_data[*] atb_bytes[*] atb_id[*] atb_afready}]
set_input_delay {*}$core_reference -max $port_delay_ps $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $port_delay_ps $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Debug fabric clock ports: AHB-Lite
set ahb_inputs [get_ports {ahb_*} -filter {direction == input}]
set ahb_outputs [get_ports {ahb_*} -filter {direction == output}]
set_input_delay {*}$ahb_reference -max $port_delay_ps $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max $port_delay_ps $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# Scan enable on both clocks
set_input_delay {*}$core_reference -max $port_delay_ps [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$ahb_reference -max $port_delay_ps [get_ports scan_en] -add_delay
set_input_delay {*}$ahb_reference -min 0 [get_ports scan_en] -add_delay

# Scan ports, each on the clock of its own chain
source [file join [file dirname [info script]] scan_ports.tcl]
foreach port [get_ports {scan_in[*]}] {
  set reference [scan_port_reference $port]
  set_input_delay {*}$reference -max $port_delay_ps $port
  set_input_delay {*}$reference -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set reference [scan_port_reference $port]
  set_output_delay {*}$reference -max $port_delay_ps $port
  set_output_delay {*}$reference -min 0 $port
}

# Crossings between clk and hclk
# The two clock ports stay asynchronous during shift, so the functional crossings keep their bound. No chain crosses between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between the two clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
