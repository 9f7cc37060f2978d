# Route of an ECO round

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ECO880_STEM)
set round $::env(ECO880_ROUND)
load_design [file tail ${stem}_placed.odb] [file tail ${stem}_placed.sdc]
set block [ord::get_db_block]

# Read the cells and nets that the repair changed
set instances {}
set nets {}
set in [open ${stem}_reroute.txt]
foreach line [split [read $in] \n] {
  if {[regexp {^instance (.+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 990 "eco_route: no instance $name in the database"
    }
    lappend instances $inst
  } elseif {[regexp {^net (.+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 991 "eco_route: no net $name in the database"
    }
    lappend nets $net
  } elseif {$line ne "" && ![string match "#*" $line]} {
    utl::error FLW 992 "eco_route: unparsed line '$line' in ${stem}_reroute.txt"
  }
}
close $in
utl::info FLW 993 "eco_route: [llength $instances] instances and [llength $nets] nets to route again"

# Route only when the round changed a net
# A round of Vt swaps alone keeps every footprint, pin and wire, so it needs no route.
if {[llength $nets] == 0} {
  utl::info FLW 989 "eco_route: no net to route again, the wires stay as they are"
} else {
  # Start an incremental global route over the routed wires
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Remove the wires of the changed nets
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }

  # Mark the changed nets for the global router
  # The router reroutes only the nets of cells that move or change while it watches, and the
  # repair ran in a session of its own. Each added, resized or moved cell, and one placed cell
  # of every other listed net, is therefore shifted by one site and put back, which marks all
  # of its nets.
  set marked [dict create]
  foreach inst $instances {
    dict set marked [$inst getName] $inst
  }
  foreach net $nets {
    set covered 0
    set candidate ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $marked [$inst getName]]} {
        set covered 1
        break
      }
      if {$candidate eq "" && [$inst getPlacementStatus] eq "PLACED"} {
        set candidate $inst
      }
    }
    if {!$covered && $candidate ne ""} {
      dict set marked [$candidate getName] $candidate
    } elseif {!$covered} {
      utl::error FLW 998 "eco_route: net [$net getName] has no placed cell to mark it"
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [dict values $marked] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setLocation $x $y
  }

  # Route the changed nets globally
  # Nets that the repair created in its own session stay without a route in the incremental
  # route. A whole global route then routes every net without wires, which are the changed
  # ones, and leaves the routed nets alone.
  global_route -end_incremental -congestion_iterations 30
  proc unguided_nets {nets} {
    set unguided {}
    foreach net $nets {
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $net
      }
    }
    return $unguided
  }
  set unguided [unguided_nets $nets]
  utl::info FLW 994 "eco_route: $destroyed wires removed, [llength $unguided] changed nets without guides"
  if {[llength $unguided] > 0} {
    global_route -congestion_iterations 30
    set unguided [unguided_nets $nets]
    utl::info FLW 987 "eco_route: [llength $unguided] changed nets without guides after a whole global route"
  }
  foreach net $unguided {
    utl::warn FLW 988 "eco_route: [$net getName] has no global route"
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 995 "eco_route: [llength $unguided] changed nets have no global route"
  }

  # Route the changed nets in detail
  # The router takes about 40 GB here, even for a few nets, and its first pass visits the whole die.
  # The nets of any violation that its iterations leave are routed again (flow/route_residue.tcl).
  source $::env(FLOW_ROOT)/flow/route_residue.tcl
  set drc_report $::env(REPORTS_DIR)/round${round}_route_drc.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set left [route_residue $drc_report $route_args]
  if {$left > 0} {
    utl::error FLW 985 "eco_route: $left router violations left, see $drc_report"
  }
}
if {![design_is_routed]} {
  utl::error FLW 996 "eco_route: the design has unrouted nets"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 997 "eco_route: placement violations [check_placement -verbose]"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
