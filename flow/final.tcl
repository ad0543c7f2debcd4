# Final stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]

# Fill any row gaps that the router's repairs left
filler_placement $filler_masters
check_placement

# Connect fillers, decaps and repair buffers to the supplies
global_connect

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build_dir/6_final.v

# Extract the routed wires and report both corners on them
extract_wires 6_final
report_design_area
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
