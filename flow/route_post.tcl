# After the detailed route: route again the nets of any violation that its iterations left
# ORFS sources this hook inside a procedure; the route's arguments are a global of its script.
source $::env(FLOW_ROOT)/flow/route_residue.tcl
route_residue $::env(REPORTS_DIR)/5_route_drc.rpt $::all_args
