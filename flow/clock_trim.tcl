# Clock skew trim on extracted wires

# The tree stage balances the stream branches on placement parasitics, and the global
# routes, their slew repair and the detailed routes then move whole branches and stretch
# some of them (run r18: branch means 11.8 ps apart at the tree stage and 36.2 ps routed;
# stream 1 sits one buffer level deeper than the others, and stream 2 spreads 45.1 ps).
# The post-route repair runs this trim on the extracted wires of clk, ahead of its setup
# and hold repair, in three steps:
#  1. Branches. The registers behind each stream gate, and the ungated registers, form a
#     branch. Each branch's midpoint, halfway between its earliest and latest register,
#     is moved to the latest midpoint by delay cells at the top of its tree below the
#     stream gate (clock_trim_branch_*), which leave the gate and the SRAM pair's driver
#     on its output in time, or for the ungated registers ahead of the ungated balance
#     buffers (clock_trim_ungated_*).
#  2. SRAM pairs. A pair whose macro clock pins lie more than the tolerance ahead of
#     SRAM_CLOCK_LEAD_PS before the mean of the registers that feed the pair gets a delay
#     cell ahead of its driver (clock_trim_sram_*). A pair behind that lead stays, since
#     its driver already hangs on its gate's output.
#  3. Leaves. A leaf buffer whose earliest register lies more than CLOCK_TRIM_WINDOW_PS
#     ahead of the latest register of clk gets a delay cell ahead of its input, of the
#     size that lands nearest the middle of what would bring its earliest register into
#     the window and keep its latest one within it.
# A cell's worth is read at the output of the buffer that it delays, since a delay cell
# also changes that buffer's input slew: a BUFx4 ahead of a stream tree's top buffer,
# 32 ps from its input to its output on run r18's database, moved the top buffer's output
# 23.3 ps further from its driver's edge, because it took the slow edge of the stream
# gate off the top buffer. A net whose pins change loses its extracted wire in the
# session (stream 1's gate output then read 18 ps faster), so the first cell's input edge
# is taken as the buffer's own before the change, and the lighter load on the driver is
# left out. The driver's extracted wire capacitance is set on its net again as a lumped
# load for the rest of the repair. Each register's new arrival is its extracted arrival
# plus the delay added ahead of it, and the final stage's
# extraction measures the result. It needs the procedures of clock_repair.tcl and
# clock_branches.tcl.
set ::trim_window $::env(CLOCK_TRIM_WINDOW_PS)
set ::trim_tolerance $::env(CLOCK_TRIM_TOLERANCE_PS)
set ::sram_trim_lead $::env(SRAM_CLOCK_LEAD_PS)

proc trim_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Cells ahead of an input pin whose names match the pattern, the first one first
proc trim_point_cells {iterm pattern} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
      break
    }
    # Stop at a cell that drives other loads too
    if {[llength [$net getITerms]] != 2} {
      break
    }
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

# Extracted wire capacitance of a net, in the SDC's unit
proc trim_wire_cap {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 4 [$net getName]} message]
  set report [sta::redirect_string_end]
  # The report gives the range over the corners, and the largest counts
  if {$failed || ![regexp {Wire capacitance: ([0-9.eE+]+)(-([0-9.eE+]+))?} $report -> low - high]} {
    utl::error FLW 1188 "clock_trim: no wire capacitance for [$net getName]: $message $report"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

# Put a delay cell right ahead of an input pin, at its instance's place
# The driver's net loses its extracted wire once its pins change, so its wire capacitance
# from the extraction is set on it again as a lumped load.
proc trim_point_insert {block iterm master prefix} {
  set net [$iterm getNet]
  if {![info exists ::trim_wire([$net getName])]} {
    set ::trim_wire([$net getName]) [trim_wire_cap $net]
  }
  lassign [[$iterm getInst] getLocation] x y
  set name "${prefix}_[incr ::trim_serial]"
  while {[$block findInst $name] ne "NULL"} {
    set name "${prefix}_[incr ::trim_serial]"
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  if {$::trim_wire([$net getName]) > 0.0} {
    set_load $::trim_wire([$net getName]) [$net getName]
  }
  return $cell
}

# Take the cell next to an input pin off
proc trim_point_remove {block iterm pattern} {
  set last [lindex [trim_point_cells $iterm $pattern] end]
  set net [[$last findITerm A] getNet]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $last
  odb::dbNet_destroy $old_net
  if {[info exists ::trim_wire([$net getName])] && $::trim_wire([$net getName]) > 0.0} {
    set_load $::trim_wire([$net getName]) [$net getName]
  }
}

# Delay that the cells ahead of a pin add at its instance's output
# In mode output it is the change of that output's arrival. In mode cell the input edge of
# the first cell counts as the pin's own before the change, for a driver's net that loses
# its extracted wire.
proc trim_delivered {iterm pattern mode base} {
  lassign $base output_before input_before
  set inst_name [[$iterm getInst] getName]
  set output [trim_arrival "$inst_name/Y"]
  if {$mode eq "output"} {
    return [expr {$output - $output_before}]
  }
  set cells [trim_point_cells $iterm $pattern]
  set input [expr {[llength $cells] ? [trim_arrival "[[lindex $cells 0] getName]/A"] : [trim_arrival "$inst_name/[[$iterm getMTerm] getName]"]}]
  return [expr {($output - $input) - ($output_before - $input_before)}]
}

# Size a cell to the delivered delay nearest the wanted one, trying every size in place
proc trim_size_cell {cell iterm pattern mode base want} {
  set best ""
  set best_error 1e9
  foreach master $::balance_sizes {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([trim_delivered $iterm $pattern $mode $base] - $want)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  return [trim_delivered $iterm $pattern $mode $base]
}

# Make the cells ahead of a pin add the wanted delay, and return what they add
# Any cells from an earlier trim come off first. One cell serves up to the slowest size's
# delay and two beyond it; a wanted delay under half of what the fastest cell adds leaves
# no cell.
proc trim_point_set {block iterm pattern prefix mode want} {
  while {[llength [trim_point_cells $iterm $pattern]] > 0} {
    trim_point_remove $block $iterm $pattern
  }
  set inst_name [[$iterm getInst] getName]
  set base [list [trim_arrival "$inst_name/Y"] [trim_arrival "$inst_name/[[$iterm getMTerm] getName]"]]
  set ::trim_base($inst_name) $base
  if {$want <= 0.0} {
    return 0.0
  }
  set fastest [lindex $::balance_sizes end]
  set cell [trim_point_insert $block $iterm $fastest $prefix]
  if {$want < [trim_delivered $iterm $pattern $mode $base] / 2.0} {
    trim_point_remove $block $iterm $pattern
    return 0.0
  }
  set first [trim_size_cell $cell $iterm $pattern $mode $base $want]
  if {$want - $first <= $::trim_tolerance || [[$cell getMaster] getName] ne [lindex $::balance_sizes 0]} {
    return $first
  }
  set second [trim_point_insert $block $iterm $fastest $prefix]
  if {[trim_delivered $iterm $pattern $mode $base] - $want > $want - $first} {
    trim_point_remove $block $iterm $pattern
    return $first
  }
  return [trim_size_cell $second $iterm $pattern $mode $base $want]
}

# Registers of a clock, each with its branch, its leaf buffer and its late arrival
# The branch is the stream gate's name, or the clock's for the ungated registers.
proc trim_registers {block clock_name} {
  set result {}
  foreach inst [$block getInsts] {
    if {![branch_register [$inst getMaster]]} {
      continue
    }
    # Spare flops have tied clock pins
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set branch [clock_branch [$iterm getNet]]
    if {$branch ne $clock_name} {
      set gate [$block findInst $branch]
      if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [clock_branch [[$gate findITerm CLK] getNet]] ne $clock_name} {
        continue
      }
    }
    set driver [clock_driver [$iterm getNet]]
    set leaf [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    lappend result [list $branch $leaf [clock_latency $iterm]]
  }
  return $result
}

# Earliest, latest and midpoint of each key's arrivals, as key {low high}
proc trim_ranges {registers index shifts} {
  array set low {}
  array set high {}
  foreach register $registers {
    lassign $register branch leaf arrival
    set key [lindex $register $index]
    set arrival [expr {$arrival + ([dict exists $shifts $branch] ? [dict get $shifts $branch] : 0.0)}]
    if {![info exists low($key)]} {
      set low($key) $arrival
      set high($key) $arrival
    }
    set low($key) [expr {min($low($key), $arrival)}]
    set high($key) [expr {max($high($key), $arrival)}]
  }
  set result {}
  foreach key [lsort [array names low]] {
    lappend result $key [list $low($key) $high($key)]
  }
  return $result
}

# The input pins that delay a branch, with the pattern of their delay cells
# A stream branch is delayed below its gate, at each tree buffer on the gate's output, so
# that the SRAM pair's driver, which hangs on that output, keeps its time and gains lead
# on the registers. The ungated registers are delayed ahead of their balance buffers.
proc trim_branch_points {block branch clock_name} {
  set points {}
  if {$branch ne $clock_name} {
    set net [[[$block findInst $branch] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # Look through the trim's own cells to the tree buffer behind them
      set inst [$iterm getInst]
      while {[string match clock_trim_branch* [$inst getName]]} {
        set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
      }
      if {![string match BUF* [[$inst getMaster] getName]] || [string match *_clock_driver [$inst getName]] || [string match clock_trim_sram* [$inst getName]]} {
        continue
      }
      lappend points $iterm clock_trim_branch*
    }
    return $points
  }
  foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
      lappend points [$inst findITerm A] clock_trim_ungated*
    }
  }
  return $points
}

# Macro clock pins behind an SRAM pair's driver, through its clock gates and their buffers
proc trim_sram_pins {driver} {
  set pins {}
  set frontier [list [[$driver findITerm Y] getNet]]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend pins $iterm
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Clock pins of the registers that feed the macros of the given clock pins
proc trim_sram_registers {pins} {
  set inputs {}
  foreach macro [lsort -unique [lmap iterm $pins {[$iterm getInst] getName}]] {
    lappend inputs {*}[get_pins -of_objects [get_cells $macro] -filter "direction == input && !is_clock"]
  }
  set result {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq "" || ![branch_register [$inst getMaster]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend result $iterm
    }
  }
  return [lsort -unique $result]
}

# Shift of a stream branch: the mean change at the outputs of its delayed tree buffers
proc trim_branch_shift {block branch clock_name} {
  set sum 0.0
  set count 0
  foreach {iterm pattern} [trim_branch_points $block $branch $clock_name] {
    set inst_name [[$iterm getInst] getName]
    set sum [expr {$sum + [trim_delivered $iterm $pattern cell $::trim_base($inst_name)]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Register arrival with the branch and leaf shifts so far
proc trim_shifted {register shifts leaf_shifts} {
  lassign $register branch leaf arrival
  return [expr {$arrival + ([dict exists $shifts $branch] ? [dict get $shifts $branch] : 0.0) \
    + ([dict exists $leaf_shifts $leaf] ? [dict get $leaf_shifts $leaf] : 0.0)}]
}

proc trim_clock_tree {block clock_name} {
  set ::trim_serial 0
  array unset ::trim_base
  array unset ::trim_wire
  set registers [trim_registers $block $clock_name]
  if {[llength $registers] == 0} {
    utl::error FLW 1180 "clock_trim: no registers of $clock_name"
  }
  set branches [trim_ranges $registers 0 {}]
  set low_all 1e9
  set high_all -1e9
  set target -1e9
  dict for {branch range} $branches {
    lassign $range low high
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
    set target [expr {max($target, ($low + $high) / 2.0)}]
  }
  utl::info FLW 1181 [format "clock_trim: %d registers of %s in %d branches, %.1f to %.1f ps (%.1f ps)" \
    [llength $registers] $clock_name [dict size $branches] $low_all $high_all [expr {$high_all - $low_all}]]
  set changes 0

  # Branch step: every branch to the latest midpoint
  set shifts [dict create]
  set stream_branches {}
  dict for {branch range} $branches {
    set points [trim_branch_points $block $branch $clock_name]
    if {[llength $points] == 0} {
      utl::warn FLW 1182 "clock_trim: branch $branch has no point to delay it, and stays"
      continue
    }
    lassign $range low high
    set want [expr {$target - ($low + $high) / 2.0}]
    if {$branch eq $clock_name} {
      set delivered {}
      foreach {iterm pattern} $points {
        lappend delivered [trim_point_set $block $iterm $pattern clock_trim_ungated cell $want]
      }
      dict set shifts $branch [expr {[tcl::mathfunc::min {*}$delivered]}]
    } else {
      foreach {iterm pattern} $points {
        trim_point_set $block $iterm $pattern clock_trim_branch cell $want
      }
      lappend stream_branches $branch
    }
    incr changes [llength [trim_point_cells [lindex $points 0] [lindex $points 1]]]
    dict set wanted $branch $want
  }
  foreach branch $stream_branches {
    dict set shifts $branch [trim_branch_shift $block $branch $clock_name]
  }

  # SRAM step
  set sram_trimmed 0
  foreach driver [$block getInsts] {
    if {![string match *_clock_driver [$driver getName]]} {
      continue
    }
    set pins [trim_sram_pins $driver]
    set register_clocks [trim_sram_registers $pins]
    if {[llength $pins] == 0 || [llength $register_clocks] == 0} {
      utl::warn FLW 1185 "clock_trim: [$driver getName] has [llength $pins] macro clock pins and [llength $register_clocks] registers behind them, and stays"
      continue
    }
    set input [$driver findITerm A]
    while {[llength [trim_point_cells $input clock_trim_sram*]] > 0} {
      trim_point_remove $block $input clock_trim_sram*
    }
    set pin_sum 0.0
    foreach iterm $pins {
      set pin_sum [expr {$pin_sum + [clock_latency $iterm]}]
    }
    set register_sum 0.0
    foreach iterm $register_clocks {
      set branch [clock_branch [$iterm getNet]]
      set register_sum [expr {$register_sum + [clock_latency $iterm] \
        + ([dict exists $shifts $branch] ? [dict get $shifts $branch] : 0.0)}]
    }
    set offset [expr {$pin_sum / [llength $pins] - $register_sum / [llength $register_clocks]}]
    set want [expr {-$::sram_trim_lead - $offset}]
    if {$want <= $::trim_tolerance} {
      utl::info FLW 1186 [format "clock_trim: %s pins %.1f ps from their %d registers, no delay" \
        [$driver getName] $offset [llength $register_clocks]]
      continue
    }
    set delay [trim_point_set $block $input clock_trim_sram* clock_trim_sram cell $want]
    if {$delay > 0.0} {
      incr sram_trimmed
      incr changes
    }
    utl::info FLW 1186 [format "clock_trim: %s pins %.1f ps from their %d registers, %.1f ps of delay wanted, %.1f ps added" \
      [$driver getName] $offset [llength $register_clocks] $want $delay]
  }

  # The SRAM cells lighten the stream gates' outputs, so the branch shifts are read again
  foreach branch $stream_branches {
    dict set shifts $branch [trim_branch_shift $block $branch $clock_name]
  }
  dict for {branch shift} $shifts {
    lassign [dict get $branches $branch] low high
    utl::info FLW 1183 [format "clock_trim: branch %s from %.1f to %.1f ps, %.1f ps wanted, %.1f ps added, midpoint %.1f ps" \
      $branch $low $high [dict get $wanted $branch] $shift [expr {($low + $high) / 2.0 + $shift}]]
  }

  # Leaf step
  set latest -1e9
  foreach register $registers {
    set latest [expr {max($latest, [trim_shifted $register $shifts {}])}]
  }
  set floor [expr {$latest - $::trim_window}]
  set trimmed 0
  set skipped 0
  set leaf_shifts [dict create]
  dict for {leaf range} [trim_ranges $registers 1 $shifts] {
    lassign $range low high
    if {$leaf eq "" || $low >= $floor} {
      continue
    }
    set inst [$block findInst $leaf]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      incr skipped
      continue
    }
    # The middle of the delays that bring the earliest register in and keep the latest
    set least [expr {$floor - $low}]
    set most [expr {$latest - $high}]
    set want [expr {$most >= $least ? ($least + $most) / 2.0 : $most}]
    set delay [trim_point_set $block [$inst findITerm A] clock_trim_leaf* clock_trim_leaf cell $want]
    if {$delay > 0.0} {
      incr trimmed
      incr changes
      dict set leaf_shifts $leaf $delay
    } else {
      incr skipped
    }
  }

  # Predicted arrivals
  set after_low 1e9
  set after_high -1e9
  foreach register $registers {
    set arrival [trim_shifted $register $shifts $leaf_shifts]
    set after_low [expr {min($after_low, $arrival)}]
    set after_high [expr {max($after_high, $arrival)}]
  }
  utl::info FLW 1184 [format "clock_trim: %d leaf buffers delayed, %d left ahead of the window of %.1f ps, %d SRAM pair drivers delayed; %s expected from %.1f to %.1f ps (%.1f ps)" \
    $trimmed $skipped $::trim_window $sram_trimmed $clock_name $after_low $after_high [expr {$after_high - $after_low}]]
  return $changes
}
