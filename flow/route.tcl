# Routing stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# Route globally, trunk first, then repair on the routed wires
global_route -verbose -congestion_report_file $build_dir/5_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
# Keep 8 ps of hold in hand, because with 5 one pending-macro write pin came
# out 0.1 ps short at sign-off after detailed routing.
repair_timing -hold -hold_margin 8
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill the rows before the detailed route, so that the router sees the fillers
filler_placement $filler_masters
check_placement

# Route in detail and report the violations that remain
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64
check_antennas -report_file $build_dir/5_antenna.rpt

# Save before extraction, which drops the router's patches
save_stage 5_route

# Report on extracted wires
extract_wires 5_route
report_design_area
report_stage
