# Clock tree completion and timing repair

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the buffers of a clock tree that drive registers, stopping at clock gates
proc leaf_buffers {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set out [output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        lappend next $out
        foreach load [$out getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Return every buffer of a clock tree below its root net, stopping at clock gates
proc tree_buffers {root} {
  set buffers {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend buffers $inst
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $buffers
}

# Late clock arrival at a pin, in ps
# Both corners are loaded here, so the early arrival would be the fast corner's.
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM on its register tree, ahead of the registers that feed it
# The tree builder gives macro clock pins a tree of their own, so the pins were taken off
# in cts_prepare.tcl. A late SRAM clock adds its lateness to the hold requirement of every
# SRAM input and takes it from the read paths. Each macro gets two buffers of the leaf
# buffers' type: a driver beside a tree buffer, whose input net it shares, and a buffer at
# the clock pins, which carry 50 fF. The tree buffer is the one whose output, plus the
# delay of the two buffers, arrives SRAM_CLOCK_LEAD_PS before the mean clock of the
# registers that feed the SRAM. That delay is measured once with a first choice and the
# choice is then made again.
set sram_lead $::env(SRAM_CLOCK_LEAD_PS)
set distance_weight 0.2
array set macro_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry instance_name pin_name net_name
  lappend macro_pins($instance_name) [list $pin_name $net_name]
}

proc register_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc choose_tree_buffer {candidates target offset pin_x pin_y weight} {
  set best ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [expr {[pin_arrival "[$candidate getName]/Y"] + $offset}]
    set score [expr {abs($arrival - $target) + $weight * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $candidate
      set best_score $score
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  return [list $best $best_arrival $best_distance]
}

set hung {}
foreach instance_name [lsort [array names macro_pins]] {
  set inst [$block findInst $instance_name]
  set first_pin [lindex $macro_pins($instance_name) 0 0]
  set net_name [lindex $macro_pins($instance_name) 0 1]
  set candidates [tree_buffers [$block findNet $net_name]]
  if {[llength $candidates] == 0} {
    utl::error FLW 941 "cts_repair: no tree buffer under $net_name for $instance_name"
  }

  # Find the mean clock of the registers that feed the SRAM
  set register_pins {}
  set inputs [get_pins -of_objects [get_cells $instance_name] -filter "direction == input && !is_clock"]
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend register_pins [get_full_name $clock_pin]
    }
  }
  if {[llength $register_pins] == 0} {
    utl::error FLW 947 "cts_repair: no register feeds $instance_name"
  }
  set mean [register_mean $register_pins]
  set target [expr {$mean - $sram_lead}]

  # Make a first choice with a guessed delay of the two buffers
  lassign [[$inst findITerm $first_pin] getAvgXY] found pin_x pin_y
  lassign [choose_tree_buffer $candidates $target 20.0 $pin_x $pin_y $distance_weight] best
  set master [$best getMaster]
  set name [string map {. _ [ _ ] _ \\ {}} $instance_name]
  set driver [odb::dbInst_create $block $master "${name}_clock_driver"]
  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
  lassign [$best getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  $buffer setLocation [expr {$pin_x - 1000}] $pin_y
  $buffer setPlacementStatus PLACED
  set wire_net [odb::dbNet_create $block "${name}_clock_wire"]
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $wire_net setSigType CLOCK
  $clock_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [input_net $best]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $wire_net
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $wire_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  foreach pin $macro_pins($instance_name) {
    lassign $pin pin_name pin_net
    if {$pin_net ne $net_name} {
      utl::error FLW 942 "cts_repair: $instance_name has its clock pins on $net_name and $pin_net"
    }
    [$inst findITerm $pin_name] connect $clock_net
  }
  lappend hung [list $instance_name $first_pin $register_pins $candidates $driver $best]
}

# Measure the two buffers' delay and choose again
# The choice is made once more after the slew repair and the balance, which move the
# registers' clock, against their mean at that time.
proc hang_srams {block hung sram_lead weight} {
  estimate_parasitics -placement
  set result {}
  foreach entry $hung {
    lassign $entry instance_name first_pin register_pins candidates driver best
    set mean [register_mean $register_pins]
    set offset [expr {[pin_arrival "$instance_name/$first_pin"] - [pin_arrival "[$best getName]/Y"]}]
    lassign [[[$block findInst $instance_name] findITerm $first_pin] getAvgXY] found pin_x pin_y
    lassign [choose_tree_buffer $candidates [expr {$mean - $sram_lead}] $offset $pin_x $pin_y $weight] best arrival distance
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [input_net $best]
      }
    }
    lassign [$best getLocation] x y
    $driver setLocation $x $y
    utl::info FLW 943 [format "cts_repair: %s hung on %s beside %s, %.1f um from its pins, %.1f ps predicted with %.1f ps of buffers, against %.1f ps for its %d registers" \
      $instance_name [[input_net $best] getName] [$best getName] $distance $arrival $offset $mean [llength $register_pins]]
    lappend result [list $instance_name $first_pin $register_pins $candidates $driver $best]
  }
  utl::info FLW 944 "cts_repair: [llength $result] SRAMs hung on the register tree, [format %.1f $sram_lead] ps ahead of their registers"
  return $result
}
set hung [hang_srams $block $hung $sram_lead $distance_weight]

# Move registers off the branch nets
# The tree builder leaves a few registers on a net that also drives leaf buffers, where
# the wire to the farthest leaf gives them a slow clock edge. Each one is moved to the
# nearest leaf buffer that this net drives.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set children {}
  foreach leaf [leaf_buffers $net] {
    if {[input_net $leaf] eq $net} {
      lappend children $leaf
    }
  }
  if {[llength $children] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set best ""
    foreach child $children {
      lassign [$child getLocation] x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $child
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [output_net $best]
    incr moved
  }
}
utl::info FLW 946 "cts_repair: $moved registers moved from branch nets to leaf buffers"

# Repair the clock slew and balance the ungated registers
source $::env(FLOW_ROOT)/flow/clock_repair.tcl
repair_clock_slew $block a 8
source $::env(FLOW_ROOT)/flow/clock_balance.tcl
set hung [hang_srams $block $hung $sram_lead $distance_weight]

# Report where each SRAM is clocked against its registers
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry instance_name pin_name register_pins
  set mean [register_mean $register_pins]
  set arrival [pin_arrival "$instance_name/$pin_name"]
  utl::info FLW 948 [format "cts_repair: %s clock at %.1f ps, %.1f ps from the mean of its %d registers" \
    $instance_name $arrival [expr {$arrival - $mean}] [llength $register_pins]]
}

# Order the scan chains by clock leaf
estimate_parasitics -placement
source $::env(FLOW_ROOT)/flow/scan_reorder.tcl

# Read the constraints again against the built tree
# at_mean_arrival now returns a reference pin at the mean register arrival.
# ORFS sources this hook inside a procedure, and the SDC keeps its references in
# global variables, so it is read at the global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC_FILE)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair setup in two passes, then hold with the delay cells, at both corners
# The first setup pass ends at the repairer's iteration limit while its worst endpoints are
# mostly the scan-enable pins that only the flow's constraints time, and leaves the ATB input paths
# under the margin. A second pass starts from its result and reaches them: on the tree
# stage of run r13 it took setup from +28.4 to +40.2 ps at SS with 43 Vt swaps and
# 2 buffers (runs/r13_signoff.rst, "Setup repair at the tree stage").
# The platform bars the HB delay cells with every *xp* cell. At FF an HB4xp67 gives about
# three times the delay of a BUFx2 in 1.4 times its area, so the hold repair may use them.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
repair_timing_helper -setup
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)

# Legalize the repair buffers
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 945 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
