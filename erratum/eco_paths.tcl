# Release 1.1.1 ECO stage: the failing paths of the 1.1 routed database
#
# The stage times the 1.1 routed netlist and its parasitics at one corner under
# the 1.1.1 flow constraints, which set the neighbors' lags as the 1.1.1
# functional constraints do, and lists every endpoint whose setup or hold slack
# is negative. A path that fails needs a timing ECO on the 1.1 database; with
# none, release 1.1.1 keeps the 1.1 layout, and make takes its files as they are.

set tag eco
source [file join [file dirname [file normalize [info script]]] .. scripts read_block.tcl]
file mkdir $out_dir

# Every failing endpoint of each check, with the start of its worst path
set report [open $out_dir/failing.tsv w]
puts $report "check\tslack\tendpoint\tstartpoint"
set failing [dict create setup 0 hold 0]
foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set startpoint [get_full_name [get_property $path_end startpoint]]
        puts $report [join [list $check [format %.4f $slack] $endpoint $startpoint] \t]
        puts "eco: FAIL $corner $check [format %.2f $slack] ps at $endpoint from $startpoint"
        dict incr failing $check
    }
    puts "eco: $corner worst $check slack [format %.2f [worst_slack -$delay]] ps, [dict get $failing $check] failing endpoints"
}
close $report

puts "eco: wrote $out_dir/failing.tsv"

# The lags that the flow constraints set, to be compared with the functional ones
foreach {name clock} {strobe_lag clk_pll sample_lag clk_s register_lag aclk} {
    if {![info exists ::$name]} {
        puts "eco: FAIL the constraints set no $name"
        exit 1
    }
    puts "eco: $corner lag $clock [format %.2f [set ::$name]] ps"
}

if {[dict get $failing setup] + [dict get $failing hold] > 0} {
    puts "eco: FAIL $corner, [dict get $failing setup] setup and [dict get $failing hold] hold endpoints fail\
          under $::env(SDC); the 1.1 layout needs a timing ECO"
    exit 1
}
puts "eco: pass $corner, no endpoint fails under $::env(SDC)"
