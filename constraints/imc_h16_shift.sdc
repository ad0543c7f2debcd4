# Scan shift mode, 16-lane derivative

# Released shift constraints
# Shift mode times every port against scan_clk with fixed budgets and holds no
# clock figure that depends on the tree, so the derivative takes them unchanged.
source [file join [file dirname [info script]] imc_shift.sdc]
