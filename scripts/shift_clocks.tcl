# Scan shift clocks and scan port paths

# Reads a database at the slow corner with the shift constraints and checks that the
# shift times every scan path: no scan flop's clock pin is named by check_setup -no_clock,
# no scan input (SI) pin is an unconstrained endpoint, and every scan_in and scan_out port
# has a timed path in both the setup and the hold check. A clock stopped at a clock gate
# shows in the last two: check_setup still counts the registers behind it as clocked. Spare flops, whose clock pins are tied, are
# left out by the spare list. The report ends in one line, shift_clocks: PASS or FAIL.
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(SHIFT_STAGE)
set report_file $::env(SHIFT_REPORT)
file delete -force $report_file

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Read the spare list
set spare_file $::env(SHIFT_SPARES)
if {[catch {open $spare_file r} handle]} {
  utl::error FLW 1301 "shift_clocks: cannot read the spare list $spare_file"
}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set spare([lindex $line 0]) 1
}
close $handle

# Read the mode's constraints, and a case script after them where one is given
uplevel #0 [list source $::env(SHIFT_SDC)]
if {[info exists ::env(SHIFT_CASE)] && $::env(SHIFT_CASE) ne ""} {
  uplevel #0 [list source $::env(SHIFT_CASE)]
}

set out [open $report_file w]
puts $out "shift_clocks: $stage with [file tail $::env(SHIFT_SDC)] at $::env(CORNERS)"
set failures {}

# Scan flops and their clocks
set flops 0
set unclocked {}
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_text [sta::redirect_string_end]
foreach line [split $unclocked_text "\n"] {
  set word [string trim $line]
  if {[regexp {^(.*)/CLK$} $word -> owner]} {
    set no_clock($owner) 1
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
  set name [get_full_name $cell]
  if {[info exists spare($name)]} {
    continue
  }
  incr flops
  if {[info exists no_clock($name)]} {
    lappend unclocked $name
  }
}
puts $out "scan flops: $flops, without a clock: [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
  puts $out "  no clock: $name"
}
if {$flops == 0} {
  lappend failures "no scan flop in the database"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] scan flops without a clock"
}

# Unconstrained scan endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set loose {}
foreach line [split $unconstrained "\n"] {
  set word [string trim $line]
  if {[string match "*/SI" $word] || [string match "scan_out*" $word]} {
    lappend loose $word
  }
}
puts $out "unconstrained scan endpoints: [llength $loose]"
foreach word [lrange $loose 0 19] {
  puts $out "  unconstrained: $word"
}
if {[llength $loose] > 0} {
  lappend failures "[llength $loose] unconstrained scan endpoints"
}

# Scan ports: a timed path in each check
set ports 0
set untimed {}
foreach port [concat [get_ports -quiet {scan_in[*]}] [get_ports -quiet {scan_out[*]}]] {
  set name [get_full_name $port]
  incr ports
  foreach check {max min} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      lappend untimed "$name $check"
    } else {
      set slack [get_property [lindex $ends 0] slack]
      puts $out "  $name $check slack [format %.1f $slack]"
    }
  }
}
puts $out "scan ports: $ports, checks without a timed path: [llength $untimed]"
foreach item $untimed {
  puts $out "  untimed: $item"
}
if {$ports == 0} {
  lappend failures "no scan port"
}
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] scan port checks without a timed path"
}

if {[llength $failures] == 0} {
  puts $out "shift_clocks: PASS"
} else {
  puts $out "shift_clocks: FAIL [join $failures {; }]"
}
close $out
if {[llength $failures] > 0} {
  utl::error FLW 1302 "shift_clocks: [join $failures {; }]"
}
