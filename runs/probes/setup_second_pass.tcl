# Probe: a second setup pass on a tree-stage database
# Run as an ORFS 'run' target with RUN_SCRIPT set to this file, CORNERS=slow, PATH_STAGE=4_cts
# and PATH_PARASITICS=placement, on a variant folder that links run r13's 4_cts.odb and 4_cts.sdc.
# The slack thresholds of find_timing_paths are in ns while the SDC is in ps, so the
# under_margin counts that it prints are of endpoints under 0.04 ps, not 40 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_STAGE).odb $::env(PATH_STAGE).sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "PROBE worst [worst_slack -max]"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 -path_group clk
# Endpoints under the 40 ps margin, by group
foreach g {clk hclk} {
  set n 0
  foreach p [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.040 -path_group $g] { incr n }
  puts "PROBE under_margin $g $n"
}
set n 0
foreach p [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.040] { incr n }
puts "PROBE under_margin all $n"
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -through [get_pins input1305/Y]
# Second setup pass
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
puts "PROBE after_second_pass [worst_slack -max]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 -path_group clk
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -path_group clk
