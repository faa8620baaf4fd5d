source [file join [file dirname [info script]] ../../../constraints/piautos_roc.func.sdc]
set_clock_uncertainty -setup 5.0 [get_clocks core_clk]
