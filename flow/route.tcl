# Routing stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# Route globally, trunk first, then repair on the routed wires
global_route -congestion_report_file $build_dir/5_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill the rows before the detailed route, so that the router sees the fillers
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement

# Route in detail and report the violations that remain
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64
check_antennas -report_file $build_dir/5_antenna.rpt

# Report
estimate_parasitics -global_routing
report_design_area
report_stage

save_stage 5_route
