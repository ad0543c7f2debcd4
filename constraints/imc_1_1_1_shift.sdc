# Scan shift mode, release 1.1.1

# Released shift constraints of 1.0 and 1.1
# Shift mode times every port against scan_clk with fixed budgets and uses no
# neighbors' lag, so release 1.1.1 takes them unchanged.
source [file join [file dirname [info script]] imc_shift.sdc]
