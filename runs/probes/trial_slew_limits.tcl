# Probe: how many pins a tighter data slew limit puts over it, on a final database
# Run as an ORFS 'run' target with RUN_SCRIPT set to this file, CORNERS=slow, PROBE_ODB the
# final database and PROBE_SPEF its extraction. It times the database with the 920 MHz trial
# constraints and counts the slew violations at each trial limit, to choose the limit of the
# slew-work trial SDC. The clock paths keep their own 60 ps limit, so the counts include any
# clock pin over it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
uplevel #0 [list source $::env(PROBE_SDC)]
set_propagated_clock [all_clocks]
puts "PROBE limit liberty violations [sta::max_slew_violation_count]"
foreach limit {300 280 260 240 220 200} {
  set_max_transition $limit [current_design]
  puts "PROBE limit $limit violations [sta::max_slew_violation_count]"
}
# The violating pins at one limit, and the nets that drive them
set limit [expr {[info exists ::env(PROBE_LIMIT)] ? $::env(PROBE_LIMIT) : 260}]
set_max_transition $limit [current_design]
report_check_types -max_slew -violators -digits 1
