# Tool commands
#
# The rest of the build names only these variables, so that a tool can be
# swapped here alone.

# Synthesis: gatesyn, run on its own Tcl script
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree and routing: laypnr, on OpenROAD Tcl
ROUTER = laypnr -exit

# Simulation: Poppy
SIMULATE = poppy sim

# Equivalence: eqcheck, on a job file
EQUIVALENCE = eqcheck --config

# Pictures and DEF reading: OpenROAD itself
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit
CHECKER = openroad -no_splash -exit

# Router hook that keeps the clock trunk on M6 and M7
TRUNK_HOOK = tools/hooks/trunk_layers.tcl

# Router hook for the ECO stage's hold repair
ECO_HOLD_HOOK = tools/hooks/eco_hold.tcl

# GDS merge: KLayout in batch mode, on a Python script
STREAM = klayout -zz -r

# Netlist simulation in four states, cells without timing; the top follows
SIMULATE_NETLIST = poppy sim -nospecify --top

# Equivalence of the final netlist with the RTL: netlist, stages, work folder, RTL
EQUIV = tools/equiv.sh

# Simulator options of the bench: its top, and a random start of one instance
SIM_TOP = --top
SIM_RANDOM = --two-state=random:$(1) --two-state-scope $(2)

# Simulator threads of one run
SIM_THREADS = --threads $(1) --build-threads $(1)
