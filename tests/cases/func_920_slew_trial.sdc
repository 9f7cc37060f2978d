# Functional constraints at 920 MHz with a tighter data slew limit, for a trial ECO round
# The trial times a copy of the 850 MHz database where it fails setup and where some pins
# are over this file's slew limit, so that the round's setup, hold and slew repairs all have
# work to do. No deliverable uses this file.
# The Liberty limit is 320 ps. On run r14's 850 MHz database at SS, runs/probes/trial_slew_limits.tcl
# counted 0 pins over 300 ps, 45 over 260 ps and 3,019 over 200 ps, so the trial limit is 260 ps.
set core_period_ps 1086.96
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_transition 260 [current_design]
