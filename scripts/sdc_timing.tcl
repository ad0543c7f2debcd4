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

# Write the constraints back as the timer holds them, and each port's worst
# slack, from which scripts/port_groups.py lists the port groups
write_sdc -no_timestamp -digits 4 $out_dir/constraints.sdc
source $script_dir/port_slack.tcl
write_port_table $out_dir/ports.tsv
puts "sdc: wrote $out_dir/timing.tsv, $out_dir/constraints.sdc and $out_dir/ports.tsv"

# Print the lags to the neighbors' edges, where the constraints set them. At
# SS the neighbors' registers are clocked at the insertion limits of the
# requirements, to which their trees are balanced, so the modelled edge, this
# block's mean arrival as the constraints read it plus the lag, may not stand
# before its limit. At FF the edge scales with the tree and has no rule.
set edge_limit {clk_pll 380 clk_s 450 aclk 380}
set status 0
foreach {name clock} {strobe_lag clk_pll sample_lag clk_s register_lag aclk} {
    if {![info exists ::$name]} continue
    set lag [set ::$name]
    puts "sdc: $corner lag $clock [format %.2f $lag] ps"
    if {$corner ne "SS"} continue
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        puts "sdc: FAIL SS no mean arrival of $clock"
        set status 1
        continue
    }
    set edge [expr {$mean + $lag}]
    set limit [dict get $edge_limit $clock]
    set verdict [expr {$edge >= $limit ? "pass" : "FAIL"}]
    puts [format "sdc: %s SS neighbors' %s edge %.2f ps, mean %.2f ps plus lag %.2f ps, limit %d ps" \
              $verdict $clock $edge $mean $lag $limit]
    if {$verdict eq "FAIL"} { set status 1 }
}
exit $status
