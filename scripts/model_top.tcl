# Port timing of the block through its model

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out_dir $::env(OUT)
set script_dir [file dirname [file normalize [info script]]]

foreach file [list $::env(MODEL) $::env(LEF) $out_dir/top.sdc] {
    if {![file exists $file]} {
        puts "model: FAIL no file $file"
        exit 1
    }
}

# Read the abstract and the model, and the buffer that drives the inputs
source $script_dir/read_views.tcl
read_lef $::env(LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
puts "model: $::env(MODEL)"
read_liberty $::env(MODEL)

# Place the block alone in a top and time it with the block's port budgets
read_verilog $script_dir/model_top.v
link_design imc_top
read_sdc $out_dir/top.sdc

# The model's arcs carry the block's derates already
set_timing_derate -early -cell_delay 1.0 [get_cells u_imc]
set_timing_derate -late -cell_delay 1.0 [get_cells u_imc]

# Write the slack at every port
source $script_dir/port_slack.tcl
write_port_table $out_dir/model.tsv
puts "model: wrote $out_dir/model.tsv"
