# Probe: the report parsing of flow/route_residue.tcl on a routed database
# openroad -no_init -exit -threads 1 runs/probes/route_residue_parse.tcl, with RESIDUE_ODB set to
# a 5_2_route.odb and RESIDUE_REPORTS to the router's violation reports of that route.
# The bad case names a net that no database has, and must stop the parse.
read_db $::env(RESIDUE_ODB)
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/route_residue.tcl
foreach report $::env(RESIDUE_REPORTS) {
  puts "probe: $report: [route_residue_count $report] violations, nets [route_residue_nets $report]"
}
set bad $root/tests/cases/route_residue_unknown_net.rpt
if {[catch {route_residue_nets $bad} message]} {
  puts "probe: the bad case failed, as it must: $message"
} else {
  puts "probe: the bad case passed: WRONG"
  exit 1
}
