# Clock tree case: a weak SRAM clock buffer
# fails: slew
# A BUFx2 drives the clock pins of the first SRAM, about 50 fF. SRAM clock pins do not
# count for the skew, so only the slew fails.
set case_block [ord::get_db_block]
set case_buffer ""
foreach case_inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$case_block getInsts]] {
  if {[string match *_clock_buffer [$case_inst getName]]} {
    set case_buffer $case_inst
    break
  }
}
if {$case_buffer eq ""} {
  utl::error FLW 1107 "clock_tree case: no SRAM clock buffer"
}
$case_buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
utl::info FLW 1108 "clock_tree case: [$case_buffer getName] is now a BUFx2"
