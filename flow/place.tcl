# Placement stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# Swap every flop for its scan twin
source $flow_dir/scan_swap.tcl

# Fix the macro clock gates and their enable registers at the trunk
set macro_gate_cells {}
if {[setting macro_gates 0]} {
    source $flow_dir/macro_gates.tcl
}

# Place globally
set density [setting place_density 0.62]
global_placement -timing_driven -routability_driven -density $density

# Free the gates and registers again, so that repair can size them and the
# legalizer make room for its buffers
foreach inst $macro_gate_cells {
    $inst setPlacementStatus PLACED
}

# Stitch the chains by place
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
