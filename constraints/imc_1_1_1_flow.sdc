# Flow constraints, release 1.1.1
#
# The 1.1.1 ECO stage reads this file, so that it times the 1.1 routed
# database against the neighbors' edges that sign-off's func mode sets, and
# release 1.1.2's flow constraints build on it. The 1.1 flow constraints stay
# as they are, since the 1.0 and 1.1 layouts are built with them.

# Released flow constraints of 1.0 and 1.1
source [file join [file dirname [info script]] imc_flow.sdc]

# Neighbors' edges, set again as the 1.1.1 functional constraints set them
source [file join [file dirname [info script]] imc_1_1_1_lags.sdc]
