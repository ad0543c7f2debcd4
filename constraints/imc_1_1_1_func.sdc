# Functional mode, release 1.1.1

# Released functional constraints of 1.0 and 1.1
source [file join [file dirname [info script]] imc_func.sdc]

# Neighbors' edges, with least means in the reading of mean_clock_arrival
source [file join [file dirname [info script]] imc_1_1_1_lags.sdc]
