# Timing repair of an ECO round at 880 MHz

source $::env(SCRIPTS_DIR)/util.tcl
set stem $::env(ECO880_STEM)
set round $::env(ECO880_ROUND)
read_db ${stem}_start.odb
set db [ord::get_db]
set block [ord::get_db_block]
set figures {}

proc figure {name value} {
  upvar 1 figures figures
  lappend figures [list $name $value]
  utl::info FLW 980 "eco_repair: $name $value"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Read the abstracts of the Vt flavors that the database lacks, then every view
# The frozen database holds LVT and RVT masters only, and a swap to SLVT needs its own.
# Liberty comes after them, because a Liberty cell without a master is marked dont_use.
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the start's extracted wires at both corners
# Placement estimates cannot stand beside them, since repair_timing then stops with
# EST-0104. Nets that the repair adds have no wires, which the setup margin covers.
# The resizer still needs the wire resistance to bound its buffered wires.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_start.spef
}

# Read the 880 MHz constraints as the flow reads its own
# The scan paths stay timed, so that hold is repaired on the shift paths too.
set ::scan_paths_timed 1
set ::clock_tree_built 1
uplevel #0 [list source $::env(ECO880_SDC)]
set_propagated_clock [all_clocks]

# Report the slack before repair
figure before_setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure before_setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure before_hold_wns_ps [ps [sta::worst_slack_cmd min]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record every instance and the pins of every net
array set before {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set before([$inst getName]) [list $master [$inst getLocation] [$inst getOrient]]
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Count the instances that the round has touched
# A Vt swap keeps the cell's footprint and pins, so only added, resized and moved cells
# need their nets routed again.
proc vt_base {master_name} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master_name {}]
}
proc changes {} {
  upvar #0 before before block block
  set counts [dict create touched 0 added 0 resized 0 swapped 0 moved 0 removed 0]
  set reroute {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![info exists before($name)]} {
      dict incr counts added
      dict incr counts touched
      lappend reroute $inst
      continue
    }
    lassign $before($name) old_master old_location old_orient
    set kinds {}
    if {$old_master ne $master} {
      lappend kinds [expr {[vt_base $old_master] eq [vt_base $master] ? "swapped" : "resized"}]
    }
    if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
      lappend kinds moved
    }
    foreach kind $kinds {
      dict incr counts $kind
    }
    if {[llength $kinds] > 0} {
      dict incr counts touched
    }
    if {"resized" in $kinds || "moved" in $kinds} {
      lappend reroute $inst
    }
  }
  foreach name [array names before] {
    if {![dict exists $present $name]} {
      dict incr counts removed
      dict incr counts touched
    }
  }
  return [list $counts $reroute]
}

# Hold the round to its share of the frozen cells
set limit [expr {int(floor($::env(ECO880_FROZEN_CELLS) * $::env(ECO880_ROUND_PERCENT) / 100.0))}]
figure touch_limit $limit
proc check_limit {step} {
  upvar #0 limit limit
  lassign [changes] counts
  utl::info FLW 981 "eco_repair: after $step, [dict get $counts touched] instances touched of $limit allowed ($counts)"
  if {[dict get $counts touched] > $limit} {
    utl::error FLW 982 "eco_repair: $step touched [dict get $counts touched] instances, over the limit of $limit"
  }
}

# Remove the fill, so that resized and new cells find room
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# Set up the global router over the routed wires
# On a routed database swapMaster reports every resize to the global router, and it
# crashes in grt::GlobalRouter::addDirtyNet unless the router holds the nets. The repair
# then reroutes its nets globally, and where that crowds a region the router removes the
# wires of untouched nets there (123 nets on the database of run r06), so those are routed again too.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair setup at SS
# Buffer removal, pin swaps and cloning are left out, because a change list names
# cells that were added, resized, swapped or moved, and nothing else.
repair_timing -setup -setup_margin $::env(ECO880_SETUP_MARGIN) -repair_tns 100 \
  -sequence $::env(ECO880_SETUP_SEQUENCE) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
check_limit "setup repair"

# Repair hold, which the FF corner sets, with the delay cells that the flow's hold repair uses
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(ECO880_HOLD_MARGIN) -verbose
set_dont_use $::env(HOLD_BUFFER_CELLS)
check_limit "hold repair"

# Repair slew and capacitance where the larger cells broke a limit
# With the global router holding the nets, repair_design builds its buffer trees from
# their global routes, and on a routed database the router holds none (global_route
# routes 0 nets there), so it stopped with RSZ-0074. After placement estimates it builds
# them from Steiner trees instead. The extracted wires are read again over the estimates,
# so that it judges slew and capacitance on them.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_start.spef
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 984 "eco_repair: $electrical slew and capacitance violations after the timing repair"
repair_design -slew_margin $::env(ECO880_SLEW_MARGIN) -cap_margin $::env(ECO880_SLEW_MARGIN) -verbose
check_limit "slew repair"


# Legalize only new and resized cells
# Locking every other cell, Vt swaps included, keeps its wires valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [vt_base [lindex $before($name) 0]] ne [vt_base [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $padding -right $padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 983 "eco_repair: placement violations [check_placement -verbose]"
check_limit "legalization"

# Report the slack after repair
lassign [changes] counts reroute
dict for {kind count} $counts {
  figure $kind $count
}
figure after_setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure after_setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure after_hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure after_hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
figure max_slew_violations [sta::max_slew_violation_count]
figure max_capacitance_violations [sta::max_capacitance_violation_count]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1

# List the instances and nets to route again
# A net is routed again where its pins changed, where it reaches an added, resized or
# moved cell, or where it has lost its wires.
set nets [dict create]
foreach inst $reroute {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set nets $name 1
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![dict exists $nets $name]} {
      incr unwired
    }
    dict set nets $name 1
  }
}
figure unchanged_nets_without_wires $unwired
set out [open ${stem}_reroute.txt w]
puts $out "# Instances and nets of ECO round $round to route again, written by eco/repair.tcl"
foreach inst $reroute {
  puts $out "instance [$inst getName]"
}
foreach name [lsort [dict keys $nets]] {
  puts $out "net $name"
}
close $out
figure reroute_instances [llength $reroute]
figure reroute_nets [dict size $nets]

# Write the legalized database and the figures
write_db ${stem}_placed.odb
write_sdc -no_timestamp ${stem}_placed.sdc
set out [open $::env(REPORTS_DIR)/round${round}_repair.txt w]
puts $out "# Repair of ECO round $round, written by eco/repair.tcl"
foreach item $figures {
  puts $out [join $item " "]
}
close $out
