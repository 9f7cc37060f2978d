# Detailed route of the post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_repair_placed.odb 5_4_repair_placed.sdc

# Free the pins that an earlier attempt found without access
# The router can stop with DRT-1231 on a pin beside a repaired cell, on a net that the
# repair left alone. Its wires are removed, so that the router connects it again.
set access_file $::env(RESULTS_DIR)/5_4_repair_access.txt
if {[file exists $access_file]} {
  set block [ord::get_db_block]
  set handle [open $access_file r]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      utl::error FLW 966 "postroute_route: no pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 967 "postroute_route: wires of [$net getName] removed for $pin_name"
  }
  close $handle
}

# Route the changed nets
# This runs in a session of its own, because the router needs about 40 GB here and the
# repair session holds the extracted parasitics of both corners.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_ROOT)/flow/route_residue.tcl
set drc_report $::env(REPORTS_DIR)/5_4_repair_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 963 "postroute_route: the design has unrouted nets"
}
# Route again the nets of any violation that the router's iterations left
set left [route_residue $drc_report $route_args]
if {$left > 0} {
  utl::error FLW 968 "postroute_route: $left router violations left, see $drc_report"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 964 "postroute_route: placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
