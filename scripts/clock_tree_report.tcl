# Clock tree latency and slew

# One session reads one corner and one mode, as sign-off does. The latency of a pin is
# the mean of its early and late arrival, so the 5% derates cancel and every sink is
# measured the same way. Registers and clock-gate latches count for the skew; SRAM clock
# pins are set early on purpose and are reported against the lead that the tree intends,
# each against the registers that feed its port.
source $::env(SCRIPTS_DIR)/util.tcl
set report_stage $::env(CLOCK_STAGE)
set report_corner $::env(CORNERS)
set report_mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)
set sram_lead $::env(SRAM_CLOCK_LEAD_PS)
file delete -force $report_file

# Read the corner's libraries and the database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$report_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the spare list
# A spare flop has its clock pin tied, so the walk should meet none. One that it meets
# is written as a spare sink and kept out of the skew.
set spare_file $::env(CLOCK_SPARES)
if {[catch {open $spare_file r} handle]} {
  utl::error FLW 1208 "clock_tree_report: cannot read the spare list $spare_file"
}
set spare_flops 0
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1209 "clock_tree_report: spare $name of $spare_file is not in the database"
  }
  set spare_cell($name) 1
  if {[[$inst getMaster] isSequential]} {
    incr spare_flops
  }
}
close $handle

# Apply a bad case
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  utl::info FLW 1101 "clock_tree_report: applying the case $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
uplevel #0 [list source $::env(CLOCK_MODE_SDC)]
set_propagated_clock [all_clocks]

# Annotate the parasitics
switch $::env(CLOCK_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    set spef $::env(RESULTS_DIR)/${report_stage}_$report_corner.spef
    if {![file exists $spef]} {
      set spef $::env(RESULTS_DIR)/$report_stage.spef
    }
    read_spef $spef
  }
  default {
    utl::error FLW 1102 "clock_tree_report: unknown parasitics $::env(CLOCK_PARASITICS)"
  }
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc is_gate {master} {
  return [string match ICG* [$master getName]]
}

# Walk each tree from its port
# Every pin on a net between the port and the clock pins is a tree pin. A sink is a
# register, clock-gate latch or SRAM clock pin; below a clock gate its branch is the gate.
set lines {}
foreach clock_name {clk hclk} {
  set frontier [list [list [[$block findBTerm $clock_name] getNet] ungated]]
  set tree_pins 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net branch
      foreach iterm [$net getITerms] {
        set pin [sta_pin $iterm]
        incr tree_pins
        lappend slews($clock_name) [list [get_full_name $pin] [pin_slew $pin]]
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          set kind sram
        } elseif {[is_gate $master]} {
          if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
            continue
          }
          set kind latch
          set gate_of([get_full_name $pin]) [$inst getName]
          lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[$master isSequential]} {
          set kind [expr {[info exists spare_cell([$inst getName])] ? "spare" : "register"}]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $branch]
            }
          }
          continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
          utl::error FLW 1103 "clock_tree_report: no clock arrival at [get_full_name $pin]"
        }
        lappend sinks($clock_name) [list [get_full_name $pin] $kind $branch $early $late [expr {($early + $late) / 2.0}] [pin_slew $pin]]
      }
    }
    set frontier $next
  }
  set pin_count($clock_name) $tree_pins
}

# Write each sink
set out [open $report_file w]
puts $out "# clock_tree_report $report_stage $report_corner $report_mode, parasitics $::env(CLOCK_PARASITICS)"
puts $out "# sink CLOCK PIN KIND BRANCH EARLY_PS LATE_PS LATENCY_PS SLEW_PS"
foreach clock_name {clk hclk} {
  foreach sink $sinks($clock_name) {
    lassign $sink name kind branch early late latency slew
    puts $out [format "sink %s %s %s %s %.1f %.1f %.1f %.1f" $clock_name $name $kind $branch $early $late $latency $slew]
  }
}

# Measure the skew of the registers, and of the registers and latches
# A clock gate's own clock pin leads its registers by its branch's delay, so it is
# reported apart, with its lead.
foreach clock_name {clk hclk} {
  set lowest ""
  set highest ""
  foreach sink $sinks($clock_name) {
    lassign $sink name kind branch early late latency slew
    if {$kind eq "sram" || $kind eq "spare"} {
      continue
    }
    if {$lowest eq "" || $latency < $lowest} {
      set lowest $latency
    }
    if {$highest eq "" || $latency > $highest} {
      set highest $latency
    }
  }
  puts $out [format "figure %s_skew_with_gates_ps %.1f" $clock_name [expr {$highest - $lowest}]]
}
foreach clock_name {clk hclk} {
  set lowest ""
  set highest ""
  set earliest ""
  set latest ""
  array unset branch_sum
  array unset branch_count
  array unset branch_low
  array unset branch_high
  set counted 0
  foreach sink $sinks($clock_name) {
    lassign $sink name kind branch early late latency slew
    if {$kind ne "register"} {
      continue
    }
    incr counted
    if {$lowest eq "" || $latency < $lowest} {
      set lowest $latency
      set lowest_pin $name
    }
    if {$highest eq "" || $latency > $highest} {
      set highest $latency
      set highest_pin $name
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {![info exists branch_count($branch)]} {
      set branch_count($branch) 0
      set branch_sum($branch) 0.0
      set branch_low($branch) $latency
      set branch_high($branch) $latency
    }
    incr branch_count($branch)
    set branch_sum($branch) [expr {$branch_sum($branch) + $latency}]
    set branch_low($branch) [expr {min($branch_low($branch), $latency)}]
    set branch_high($branch) [expr {max($branch_high($branch), $latency)}]
  }
  puts $out [format "figure %s_sinks %d" $clock_name $counted]
  set spare_sinks 0
  foreach sink $sinks($clock_name) {
    if {[lindex $sink 1] eq "spare"} {
      incr spare_sinks
    }
  }
  puts $out [format "figure %s_spare_sinks %d" $clock_name $spare_sinks]
  puts $out [format "figure %s_latency_min_ps %.1f %s" $clock_name $lowest $lowest_pin]
  puts $out [format "figure %s_latency_max_ps %.1f %s" $clock_name $highest $highest_pin]
  puts $out [format "figure %s_skew_ps %.1f" $clock_name [expr {$highest - $lowest}]]
  puts $out [format "figure %s_spread_with_derate_ps %.1f" $clock_name [expr {$latest - $earliest}]]
  set mean_low ""
  set mean_high ""
  foreach branch [lsort [array names branch_count]] {
    set mean [expr {$branch_sum($branch) / $branch_count($branch)}]
    set branch_mean($clock_name,$branch) $mean
    puts $out [format "branch %s %s %d %.1f %.1f %.1f %.1f" $clock_name $branch $branch_count($branch) $mean \
      $branch_low($branch) $branch_high($branch) [expr {$branch_high($branch) - $branch_low($branch)}]]
    if {$mean_low eq "" || $mean < $mean_low} {
      set mean_low $mean
    }
    if {$mean_high eq "" || $mean > $mean_high} {
      set mean_high $mean
    }
  }
  puts $out [format "figure %s_branch_mean_skew_ps %.1f" $clock_name [expr {$mean_high - $mean_low}]]
  puts $out [format "figure %s_tree_pins %d" $clock_name $pin_count($clock_name)]
  set worst 0.0
  set worst_pin ""
  foreach entry $slews($clock_name) {
    lassign $entry name slew
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    puts $out [format "slew %s %s %.1f" $clock_name $name $slew]
  }
  puts $out [format "figure %s_slew_max_ps %.1f %s" $clock_name $worst $worst_pin]
}

# Measure each clock gate against its registers
# An SRAM gate has no register behind it and is reported with its latency alone.
foreach sink $sinks(clk) {
  lassign $sink name kind branch early late latency slew
  if {$kind ne "latch"} {
    continue
  }
  if {[info exists branch_mean(clk,$gate_of($name))]} {
    puts $out [format "gate %s %.1f %.1f" $name $latency [expr {$branch_mean(clk,$gate_of($name)) - $latency}]]
  } else {
    puts $out [format "sram_gate %s %.1f" $name $latency]
  }
}

# Measure each SRAM clock pin against the registers that feed its port
foreach sink $sinks(clk) {
  lassign $sink name kind branch early late latency slew
  if {$kind ne "sram"} {
    continue
  }
  set instance [get_cells -of_objects [get_pins $name]]
  if {[get_property [get_pins $name] lib_pin_name] eq "rclk"} {
    set port read
  } else {
    set port write
  }
  set inputs {}
  foreach pin [get_pins -of_objects $instance -filter "direction == input && !is_clock"] {
    if {[string index [get_property $pin lib_pin_name] 0] eq [string index $port 0]} {
      lappend inputs $pin
    }
  }
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      set sum [expr {$sum + ([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1104 "clock_tree_report: no register feeds [get_full_name $instance]"
  }
  set offset [expr {$latency - $sum / $count}]
  puts $out [format "sram %s %d %.1f %.1f %.1f" $name $count $latency $offset [expr {-$sram_lead}]]
}
puts $out [format "figure spare_flops %d" $spare_flops]
puts $out "end"
close $out
utl::info FLW 1105 "clock_tree_report: wrote $report_file"
