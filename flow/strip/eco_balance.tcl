# CLOCK BALANCE ON THE ROUTED STRIP
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clocks routed clock_balance_eco.rpt

