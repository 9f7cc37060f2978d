# Clock slew repair procedures

# The tree builder times nothing against the SDC's clock path slew limit, so each clock
# net with a pin over CLOCK_SLEW_TARGET_PS at the slow corner is repaired here. A driver's
# own pin counts too: with a large load its slew exceeds that of the loads behind the wire. The target sits below
# the SDC's 60 ps because routed wires are slower than the estimate.
# ORFS sources this file inside a procedure, so the settings that procedures share are global.
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_slew_target $::env(CLOCK_SLEW_TARGET_PS)
set ::clock_slew_limit 60.0
set ::clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::clock_repeater BUFx16f_ASAP7_75t_L

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_pin_slew {iterm} {
  set pin [clock_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Late arrival, which is the slow corner's where both corners are loaded
# The early arrival would come from the fast corner.
proc clock_latency {iterm} {
  return [get_property [clock_pin $iterm] arrival_max_rise]
}

proc load_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]]
}

# Half perimeter and width of the loads' box in um
proc load_span {loads} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc load_width {loads} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
}

# Find the branch of each clock net, up to its clock gate or port
proc clock_branch {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return unknown
}

# Hang the buffers of a net that lie far from its driver on nearer nets of the same branch
# A net qualifies when its driver's output arrives within 10 ps of this net's, lies within
# 30 um of the buffer and drives fewer than 16 loads. Without such a net the buffer moves
# halfway to the driver, once, which shares the wire between the two. Neither adds a stage.
proc rehang_far_loads {block net loads} {
  set driver [clock_driver $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  set arrival [clock_latency $driver]
  set branch [clock_branch $net]
  set candidates {}
  foreach other [clock_nets $block] {
    set other_driver [clock_driver $other]
    if {$other eq $net || $other_driver eq "NULL" || [llength [$other getITerms]] > 16} {
      continue
    }
    if {![string match BUF* [[[$other_driver getInst] getMaster] getName]]} {
      continue
    }
    set other_arrival [clock_latency $other_driver]
    if {abs($other_arrival - $arrival) > 10.0 || [clock_branch $other] ne $branch} {
      continue
    }
    lassign [$other_driver getAvgXY] found x y
    lappend candidates [list $other $x $y]
  }
  set limit [expr {30.0 * [$block getDbUnitsPerMicron]}]
  set hung 0
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 2 * $limit} {
      continue
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate other other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $limit && ($best eq "" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr hung
    } elseif {![info exists ::clock_moved([[$iterm getInst] getName])]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + ($driver_x - $x) / 2}] [expr {$inst_y + ($driver_y - $y) / 2}]
      set ::clock_moved([$inst getName]) 1
      incr hung
    }
  }
  return [expr {$hung > 0}]
}

# Put a buffer at a point, driving the given loads of a net
proc add_clock_buffer {block net loads master_name x y name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1148 "clock_repair: cannot add the buffer $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  return $inst
}

# Collect the clock nets with their loads
proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# Repair the clock nets over the slew target
# A net driven by a clock port gets a buffer at the port. A tree buffer far from its
# loads is moved most of the way to them and sized up, once, which keeps the number of
# stages, and any other far driver gets a repeater halfway. Any other net has its driver
# sized up. At the largest size, over the SDC's 60 ps and with loads that span over 60 um,
# the loads are split once between two buffers along the box's long side; the split adds a
# stage, so it is kept for nets that would fail the limit.
proc repair_clock_slew {block label pass_limit} {
  set db [ord::get_db]
  set added 0
  set resized 0
  set relocated 0
  set rehung 0
  for {set pass 1} {$pass <= $pass_limit} {incr pass} {
    estimate_parasitics -placement

    # Find the nets over the target before changing any
    set over {}
    foreach net [clock_nets $block] {
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
        set worst [expr {max($worst, [clock_pin_slew $iterm])}]
      }
      if {$worst > $::clock_slew_target && [llength $loads] > 0} {
        lappend over [list $net $loads $worst]
      }
    }
    utl::info FLW 1145 "clock_repair: pass $pass, [llength $over] clock nets over [format %.1f $::clock_slew_target] ps"
    if {[llength $over] == 0} {
      break
    }

    # Repair each of them
    foreach entry $over {
      lassign $entry net loads worst
      set net_name [$net getName]
      set name [string map {\\ {} [ _ ] _ . _} $net_name]
      lassign [load_centre $loads] centre_x centre_y
      set driver [clock_driver $net]
      if {$driver eq "NULL"} {
        if {[llength $loads] == 1 && [string match clock_port_* [[[lindex $loads 0] getInst] getName]]} {
          utl::warn FLW 1149 [format "clock_repair: pass %d, %s at %.1f ps at its port buffer" $pass $net_name $worst]
          continue
        }
        set box [[lindex [$net getBTerms] 0] getBBox]
        add_clock_buffer $block $net $loads $::clock_repeater [$box xMin] [$box yMin] "clock_port_${label}_${name}"
        incr added
        utl::info FLW 1140 [format "clock_repair: pass %d, %s at %.1f ps, port buffer added" $pass $net_name $worst]
        continue
      }
      set inst [$driver getInst]
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]
      set size [lsearch -exact $::clock_buffer_sizes [[$inst getMaster] getName]]
      if {$distance > 30.0 && [llength $loads] > 1 && [string match clkbuf_* [$inst getName]] && ![info exists ::clock_moved([$inst getName])]} {
        lassign [$inst getLocation] inst_x inst_y
        set shift_x [expr {round(0.75 * ($centre_x - $driver_x))}]
        set shift_y [expr {round(0.75 * ($centre_y - $driver_y))}]
        $inst setLocation [expr {$inst_x + $shift_x}] [expr {$inst_y + $shift_y}]
        set ::clock_moved([$inst getName]) 1
        if {$size < [llength $::clock_buffer_sizes] - 1} {
          $inst swapMaster [$db findMaster [lindex $::clock_buffer_sizes [expr {$size + 1}]]]
          incr resized
        }
        incr relocated
        utl::info FLW 1147 [format "clock_repair: pass %d, %s at %.1f ps, %s moved %.1f um toward its %d loads" \
          $pass $net_name $worst [$inst getName] [expr {0.75 * $distance}] [llength $loads]]
      } elseif {$distance > 30.0} {
        set middle_x [expr {($centre_x + $driver_x) / 2}]
        set middle_y [expr {($centre_y + $driver_y) / 2}]
        add_clock_buffer $block $net $loads $::clock_repeater $middle_x $middle_y "clock_repeater_${label}${pass}_${name}"
        incr added
        utl::info FLW 1141 [format "clock_repair: pass %d, %s at %.1f ps, repeater halfway to its %d loads, %.1f um from %s" \
          $pass $net_name $worst [llength $loads] $distance [$inst getName]]
      } elseif {$size >= 0 && $size < [llength $::clock_buffer_sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $::clock_buffer_sizes [expr {$size + 1}]]]
        incr resized
        utl::info FLW 1142 [format "clock_repair: pass %d, %s at %.1f ps, %s sized to %s" \
          $pass $net_name $worst [$inst getName] [lindex $::clock_buffer_sizes [expr {$size + 1}]]]
      } elseif {$worst > $::clock_slew_limit && [llength $loads] > 1 && [rehang_far_loads $block $net $loads]} {
        incr rehung
        utl::info FLW 1152 [format "clock_repair: pass %d, %s at %.1f ps, far buffers hung on nearer nets of the branch" $pass $net_name $worst]
      } elseif {$worst > $::clock_slew_limit && [llength $loads] > 1 && ![info exists ::clock_split($net_name)] && [load_span $loads] > 60.0} {
        set horizontal [expr {[load_width $loads] > [load_span $loads] / 2.0}]
        set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] [expr {$horizontal ? 1 : 2}]]}]]
        set half [expr {[llength $loads] / 2}]
        foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {a b} {
          set part_loads [lmap item $part {lindex $item 0}]
          lassign [load_centre $part_loads] part_x part_y
          set split [add_clock_buffer $block $net $part_loads $::clock_repeater $part_x $part_y "clock_split_${label}${pass}_${side}_${name}"]
          set ::clock_split([[[$split findITerm Y] getNet] getName]) 1
          incr added
        }
        set ::clock_split($net_name) 1
        utl::info FLW 1143 [format "clock_repair: pass %d, %s at %.1f ps, %d loads over %.0f um split between two buffers" \
          $pass $net_name $worst [llength $loads] [load_span $loads]]
      } else {
        utl::warn FLW 1144 [format "clock_repair: pass %d, %s at %.1f ps has no repair left" $pass $net_name $worst]
      }
    }
  }
  utl::info FLW 1146 "clock_repair: $added buffers added, $resized resized, $relocated moved and $rehung nets relieved of far buffers for slew"
}

