# Functional constraints at 920 MHz for a trial ECO round
# The trial times a copy of the 850 MHz database where it fails setup, so that the round's
# repair has work to do. No deliverable uses it.
set core_period_ps 1086.96
source [file join [file dirname [info script]] .. .. constraints func.sdc]
