# After the detailed route: count the violations that its iterations left, and route their
# nets again ROUTE_MAIN_RESIDUE_ROUNDS times
# ORFS sources this hook inside a procedure; the route's arguments are a global of its script.
source $::env(FLOW_ROOT)/flow/route_residue.tcl
route_residue $::env(REPORTS_DIR)/5_route_drc.rpt $::all_args $::env(ROUTE_MAIN_RESIDUE_ROUNDS)
