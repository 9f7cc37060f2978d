# Scan chain order by clock leaf

# Each chain keeps its flops, its length and its ports, and is ordered again once the
# tree is built: the flops of one leaf buffer follow each other, and the leaves follow a
# short path through the chain's region that prefers a leaf clocked no later than the
# one before. A hop between flops of one leaf needs no hold buffer, and a hop to an
# earlier leaf neither. A synchronizer's first stage keeps its second stage behind it,
# and no chain ends on a first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file $::env(SCAN_CHAIN_FILE)
set order_file $::env(SCAN_ORDER_FILE)
# Cost of one ps of lateness from one leaf to the next, in um of scan wire
set lateness_weight 2.0
set hop_buffer_length $::env(SCAN_HOP_BUFFER_UM)
set hop_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hop_buffers 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Late arrival, the slow corner's where both corners are loaded
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x)}] [expr {double($y)}]]
}

# Find registers and reset ports within three cells before a net
proc sources_of {net} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [list inst $inst]
      } elseif {$level < 3} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Read the chains
set chains {}
set handle [open $chain_file r]
set header {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    chain {
      lassign $fields kind index clock length inverting
      lappend chains $index
      set chain_clock($index) $clock
      set chain_flops($index) {}
    }
    flop {
      lassign $fields kind index position name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1130 "scan_reorder: flop $name of chain $index is not in the database"
      }
      lappend chain_flops($index) $inst
    }
    default {
      utl::error FLW 1131 "scan_reorder: cannot read '$line' in $chain_file"
    }
  }
}
close $handle

# Find each flop's domain and leaf
foreach index $chains {
  foreach inst $chain_flops($index) {
    set domain($inst) $chain_clock($index)
  }
}

set touched_nets {}
set total_hops 0
set total_leaf_hops 0
set total_late_hops 0
set old_late_hops 0
set old_leaf_hops 0
foreach index $chains {
  set flops $chain_flops($index)

  # Keep each first stage with the second stage that follows it
  set units {}
  set position 0
  while {$position < [llength $flops]} {
    set inst [lindex $flops $position]
    set first 0
    foreach source [sources_of [[$inst findITerm D] getNet]] {
      lassign $source kind object
      if {$kind eq "port" && $object in {rst_n hresetn}} {
        set first 1
      } elseif {$kind eq "inst" && [info exists domain($object)] && $domain($object) ne $domain($inst)} {
        set first 1
      }
    }
    set members [list $inst]
    if {$first && $position + 1 < [llength $flops]} {
      set follower [lindex $flops [expr {$position + 1}]]
      foreach source [sources_of [[$follower findITerm D] getNet]] {
        if {[lindex $source 0] eq "inst" && [lindex $source 1] eq $inst} {
          lappend members $follower
          break
        }
      }
    }
    lappend units [list $members $first]
    incr position [llength $members]
  }

  # Count the hops of the present order
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set arrival [clock_arrival $inst]
    if {$previous ne ""} {
      lassign $previous previous_leaf previous_arrival
      if {$leaf ne $previous_leaf} {
        incr old_leaf_hops
      }
      if {$arrival > $previous_arrival + 2.0} {
        incr old_late_hops
      }
    }
    set previous [list $leaf $arrival]
  }

  # Group the units by the leaf net of their first flop
  array unset group_units
  set leaves {}
  foreach unit $units {
    set leaf [[[lindex $unit 0 0] findITerm CLK] getNet]
    if {![info exists group_units($leaf)]} {
      lappend leaves $leaf
      set group_units($leaf) {}
    }
    lappend group_units($leaf) $unit
  }
  foreach leaf $leaves {
    set group_arrival($leaf) [clock_arrival [lindex $group_units($leaf) 0 0 0]]
  }

  # Start at the flop nearest the scan input
  set first_flop [lindex $flops 0]
  set in_net [[$first_flop findITerm SI] getNet]
  set in_driver [driver_of $in_net]
  lassign [location [$in_driver getInst]] x y

  # Visit the leaves by distance and lateness, and each leaf's units by distance
  set ordered {}
  set remaining $leaves
  set current_arrival ""
  while {[llength $remaining] > 0} {
    set best ""
    foreach leaf $remaining {
      set nearest ""
      foreach unit $group_units($leaf) {
        lassign [location [lindex $unit 0 0]] unit_x unit_y
        set distance [expr {(abs($unit_x - $x) + abs($unit_y - $y)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set cost $nearest
      if {$current_arrival ne ""} {
        set cost [expr {$cost + $lateness_weight * max(0.0, $group_arrival($leaf) - $current_arrival)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set left $group_units($best)
    while {[llength $left] > 0} {
      set nearest ""
      set chosen 0
      set position 0
      foreach unit $left {
        lassign [location [lindex $unit 0 0]] unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set chosen $position
        }
        incr position
      }
      set unit [lindex $left $chosen]
      set left [lreplace $left $chosen $chosen]
      lappend ordered $unit
      lassign [location [lindex $unit 0 end]] x y
    }
    set current_arrival $group_arrival($best)
  }

  # Keep a lone first stage off the end
  if {[lindex $ordered end 1] && [llength [lindex $ordered end 0]] == 1 && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }
  set new_flops {}
  foreach unit $ordered {
    lappend new_flops {*}[lindex $unit 0]
  }
  if {[llength $new_flops] != [llength $flops] || [lsort $new_flops] ne [lsort $flops]} {
    utl::error FLW 1132 "scan_reorder: chain $index lost or gained flops"
  }

  # Find the buffer input that the last flop drives, back from scan_out through repeaters
  # A repeater whose output also feeds the function stays on the old flop, and the scan
  # path is cut after it. Moving its input once gave 20 registers of run r13 another
  # flop's output, which equiv found.
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  set out_buffer ""
  set exclusive 1
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 20 && $net ne $last_net} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set exclusive 0
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$exclusive} {
      set out_buffer $input
    }
  }
  if {$net ne $last_net || $out_buffer eq ""} {
    utl::error FLW 1133 "scan_reorder: scan_out\[$index\] is not reached from [[lindex $flops end] getName] through buffers"
  }

  # Connect scan_in, the flops and scan_out in the new order
  # A hop longer than SCAN_HOP_BUFFER_UM starts with a buffer beside the flop that drives
  # it, so that the long scan wire does not load the flop's functional output. On run r12's
  # tree stage one such 86 um hop cost a path from that output 19 ps of setup.
  set previous $in_net
  set previous_inst ""
  foreach inst $new_flops {
    set scan_in_pin [$inst findITerm SI]
    set old_net [$scan_in_pin getNet]
    $scan_in_pin disconnect
    if {$previous_inst ne ""} {
      lassign [location $previous_inst] from_x from_y
      lassign [location $inst] to_x to_y
      if {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu > $hop_buffer_length} {
        set name "scan_hop_buffer_[incr hop_buffers]"
        set buffer [odb::dbInst_create $block $hop_buffer_master $name]
        $buffer setLocation [expr {round($from_x)}] [expr {round($from_y)}]
        $buffer setPlacementStatus PLACED
        set hop_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $hop_net
        set previous $hop_net
      }
    }
    $scan_in_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
    lappend touched_nets $old_net
  }
  $out_buffer disconnect
  $out_buffer connect $previous
  set chain_flops($index) $new_flops

  # Count the hops of the new order
  set previous ""
  foreach inst $new_flops {
    set leaf [[$inst findITerm CLK] getNet]
    set arrival [clock_arrival $inst]
    if {$previous ne ""} {
      lassign $previous previous_leaf previous_arrival
      incr total_hops
      if {$leaf ne $previous_leaf} {
        incr total_leaf_hops
      }
      if {$arrival > $previous_arrival + 2.0} {
        incr total_late_hops
      }
    }
    set previous [list $leaf $arrival]
  }
}

# Remove buffers left without a load
set removed 0
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# Write the chains in their new order
set handle [open $order_file w]
foreach line $header {
  puts $handle $line
}
foreach index $chains {
  set length [llength $chain_flops($index)]
  puts $handle "chain $index $chain_clock($index) $length [expr {$length % 2}]"
  set position 0
  foreach inst $chain_flops($index) {
    puts $handle "flop $index $position [$inst getName]"
    incr position
  }
}
close $handle
utl::info FLW 1134 "scan_reorder: $total_hops hops, $total_leaf_hops between leaves (before $old_leaf_hops), $total_late_hops to a later clock by over 2 ps (before $old_late_hops), $hop_buffers hop buffers added, $removed buffers removed, chains written to $order_file"
