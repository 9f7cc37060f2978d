# Hand-off views at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
# read_liberty.tcl unsets corner, so the corner is kept under another name.
set view_corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# Keep one corner in the session
# With several corners loaded, the fast model takes the slow corner's clock-to-output.
if {[llength $view_corner] != 1} {
  utl::error FLW 970 "handoff_view: one corner a session, CORNERS is '$view_corner'"
}

# Read the corner's libraries and the database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate the corner's parasitics
switch $::env(VIEW_PARASITICS) {
  spef {
    set spef $::env(RESULTS_DIR)/${stage}_$view_corner.spef
    if {![file exists $spef]} {
      set spef $::env(RESULTS_DIR)/$stage.spef
    }
    read_spef $spef
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    utl::error FLW 971 "handoff_view: unknown parasitics $::env(VIEW_PARASITICS)"
  }
}

# Read the view constraints against the built tree
# The SDC keeps its port references in global variables, so it is sourced at the global level.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Write the timing model
set model $views/${name}_$view_corner.lib
write_timing_model -library_name ${name}_$view_corner -cell_name $name $model
utl::info FLW 972 "handoff_view: wrote $model"

# Write the abstract, which is the same at every corner
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  utl::info FLW 973 "handoff_view: wrote $views/$name.lef"
}
