# Route again the nets that the detailed router leaves with a violation
#
# The router can end its iterations on a violation that no later iteration moves: in run
# r14 one M6 spacing between a signal wire and VSS stayed from the 11th to the 64th
# iteration of the route, and the post-route route cleared it only at its 28th. The
# violating nets' wires are removed and the router connects them again from their guides,
# at most ROUTE_RESIDUE_ROUNDS times. Supply nets keep their wires.

# Signal nets named in a router violation report
proc route_residue_nets {report} {
  set block [ord::get_db_block]
  set names {}
  if {![file exists $report]} {
    utl::error FLW 1190 "route_residue: no violation report $report"
  }
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        close $handle
        utl::error FLW 1191 "route_residue: no net $name from $report"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend names [$net getName]
    }
  }
  close $handle
  return [lsort -unique $names]
}

# Count the violations in a router violation report
proc route_residue_count {report} {
  if {![file exists $report]} {
    utl::error FLW 1196 "route_residue: no violation report $report"
  }
  set handle [open $report r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Remove the wires of the violating signal nets and route again, until none is left
# route_args are the arguments of detailed_route, and write the report again.
# rounds defaults to ROUTE_RESIDUE_ROUNDS.
proc route_residue {report route_args {rounds {}}} {
  set block [ord::get_db_block]
  if {$rounds eq {}} {
    set rounds $::env(ROUTE_RESIDUE_ROUNDS)
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [route_residue_count $report]
    if {$count == 0} {
      utl::info FLW 1192 "route_residue: no violation left after [expr {$round - 1}] rounds"
      return 0
    }
    set names [route_residue_nets $report]
    if {[llength $names] == 0} {
      utl::warn FLW 1193 "route_residue: $count violations name no signal net"
      return $count
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 1194 "route_residue: round $round, $count violations, wires of [llength $names] nets removed: [join $names { }]"
    detailed_route {*}$route_args
  }
  set count [route_residue_count $report]
  if {$count == 0} {
    utl::info FLW 1192 "route_residue: no violation left after $rounds rounds"
  } else {
    utl::warn FLW 1195 "route_residue: $count violations left after $rounds rounds"
  }
  return $count
}
