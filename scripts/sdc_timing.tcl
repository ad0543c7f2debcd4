# Worst slack of the routed block under one SDC

set tag sdc
source [file join [file dirname [file normalize [info script]]] read_block.tcl]

# Record the worst endpoint and the total of each check
file mkdir $out_dir
set record [open $out_dir/timing.tsv w]
puts $record "check\tslack\ttotal\tendpoint"
foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {![llength $worst]} {
        puts "sdc: FAIL no $check path"
        exit 1
    }
    lassign $worst slack endpoint
    set total [total_negative_slack -$delay]
    puts "sdc: $corner worst $check slack [format %.4f $slack] ps at $endpoint, total [format %.4f $total] ps"
    puts $record [join [list $check [format %.4f $slack] [format %.4f $total] $endpoint] \t]
}
close $record

# Write the constraints back as the timer holds them
write_sdc -no_timestamp -digits 4 $out_dir/constraints.sdc
puts "sdc: wrote $out_dir/timing.tsv and $out_dir/constraints.sdc"

# Print the lags to the neighbors' edges, where the constraints set them
foreach {name clocks} {strobe_lag clk_pll sample_lag clk_s register_lag aclk} {
    if {[info exists ::$name]} {
        puts "sdc: $corner lag $clocks [format %.2f [set ::$name]] ps"
    }
}
