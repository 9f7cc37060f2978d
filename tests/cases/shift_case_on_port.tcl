# Bad case of scripts/shift_clocks.tcl: scan_en held at 1 on the port, as the shift
# constraints once did. OpenSTA then passes no clock through the stream clock gates,
# whose test enable the port drives, so the registers behind them have no clock and
# the check must fail.
set_case_analysis 1 [get_ports scan_en]
