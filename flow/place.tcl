# Placement stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# Swap every flop for its scan twin
source $flow_dir/scan_swap.tcl

# Place globally, then stitch the chains by place
set density [setting place_density 0.62]
global_placement -timing_driven -routability_driven -density $density
source $flow_dir/scan_stitch.tcl

# Buffer every switching port, the new scan ports included
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Repair electrical limits and setup at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_stage
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place
