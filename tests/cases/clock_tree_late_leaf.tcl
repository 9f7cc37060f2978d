# Clock tree case: a late leaf
# fails: skew
# Eight buffers ahead of the leaf buffer with the most registers delay its registers by
# about 100 ps at SS, while every slew stays small.
set case_block [ord::get_db_block]
set case_leaf ""
set case_most 0
foreach case_inst [$case_block getInsts] {
  if {![string match BUF* [[$case_inst getMaster] getName]]} {
    continue
  }
  set case_registers 0
  foreach case_iterm [$case_inst getITerms] {
    if {![$case_iterm isOutputSignal] || [$case_iterm getNet] eq "NULL" || [[$case_iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach case_load [[$case_iterm getNet] getITerms] {
      set case_master [[$case_load getInst] getMaster]
      if {[$case_load isInputSignal] && [$case_master isSequential] && ![$case_master isBlock] && ![string match ICG* [$case_master getName]]} {
        incr case_registers
      }
    }
  }
  if {$case_registers > $case_most} {
    set case_most $case_registers
    set case_leaf $case_inst
  }
}
set case_pin [get_pins "[$case_leaf getName]/A"]
for {set case_index 0} {$case_index < 8} {incr case_index} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $case_pin] -load_pins $case_pin \
    -buffer_name "case_delay_$case_index" -net_name "case_delay_net_$case_index"
}
utl::info FLW 1106 "clock_tree case: eight buffers ahead of [$case_leaf getName], which clocks $case_most registers"
