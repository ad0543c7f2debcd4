# Clock insertion and skew

source [file join [file dirname [info script]] read_routed.tcl]

set insertion_limit {clk_pll 380 aclk 380 clk_half 450 clk_s 450}
# Least mean register arrival at SS, which the functional constraints assume when
# they time the ports against the neighbors' edges
set least_mean {clk_pll 355 aclk 360 clk_s 398}
# Take a derivative's own least means from its layout settings
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    set layout_settings [dict create]
    source $::env(LAYOUT_SETTINGS)
    set least_mean [dict get $layout_settings least_mean]
}
set skew_limit 60
set failures 0

proc rule {name ok text} {
    global failures corner
    if {$ok} {
        puts "clocks: $corner pass $name: $text"
    } else {
        puts "clocks: $corner FAIL $name: $text"
        incr failures
    }
}

# Measure nominal tree delays, so take the timing derates off
unset_timing_derate

# Find the arrival at every register clock pin, from the clock port, by register
set arrival [dict create]
set domain [dict create]
foreach clock [dict keys $insertion_limit] {
    dict set domain $clock {}
}
set pins [all_registers -clock_pins]
puts "clocks: $corner measuring [llength $pins] register clock pins"
foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        rule "clock $name" 0 "reached by [llength $clocks] clocks ($clocks)"
        continue
    }
    set clock [lindex $clocks 0]
    if {![dict exists $domain $clock]} {
        rule "clock $name" 0 "clocked by $clock, which has no limit"
        continue
    }
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        rule "arrival $name" 0 "no clock arrival"
        continue
    }
    dict set arrival $name [expr {[$path arrival] * 1e12}]
    dict lappend domain $clock $name
}

# Check the insertion delay and spread of each clock
foreach clock [dict keys $insertion_limit] {
    set names [dict get $domain $clock]
    if {[llength $names] == 0} {
        rule "insertion $clock" 0 "no register clock pin"
        continue
    }
    set values [lsort -real [lmap name $names {dict get $arrival $name}]]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set limit [dict get $insertion_limit $clock]
    rule "insertion $clock" [expr {$latest <= $limit}] \
        [format "%.1f ps at most, %.1f ps least, limit %d ps, %d pins" $latest $earliest $limit [llength $names]]
    puts [format "clocks: $corner spread $clock: %.1f ps over all its pins" [expr {$latest - $earliest}]]

    # Check the mean of the registers against the least that the ports assume
    set registers {}
    foreach name $names {
        if {[get_property [get_cells $name] ref_name] ni $macro_masters} {
            lappend registers [dict get $arrival $name]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    if {![dict exists $least_mean $clock]} {
        puts [format "clocks: $corner mean $clock: %.1f ps over %d registers" $mean [llength $registers]]
    } elseif {$corner eq "SS"} {
        set least [dict get $least_mean $clock]
        rule "mean $clock" [expr {$mean >= $least}] \
            [format "%.1f ps over %d registers, least %d ps" $mean [llength $registers] $least]
    } else {
        puts [format "clocks: $corner mean $clock: %.1f ps over %d registers, judged at SS only" $mean [llength $registers]]
    }
}

# Name the instance of a pin from the pin's own name. Asking the timer for the
# cells of some clk_s start pins returns several instances and stops the script.
proc pin_owner {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Check skew between launch and capture pins of register paths among the core
# clocks, and within aclk. Paths are not asked unique to an endpoint, since that
# option crashes the timer when it expands some clk_s paths.
set pairs {}
foreach launch {clk_pll clk_half clk_s} {
    foreach capture {clk_pll clk_half clk_s} {
        lappend pairs $launch $capture
    }
}
lappend pairs aclk aclk
foreach {launch capture} $pairs {
    set worst 0.0
    set worst_pair "none"
    set count 0
    set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                  -group_path_count 1000000 -endpoint_path_count 4]
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        if {[$start_pin is_top_level_port]} continue
        set start [pin_owner $start_pin]
        set stop [pin_owner [get_property $end endpoint]]
        if {![dict exists $arrival $start] || ![dict exists $arrival $stop]} continue
        set skew [expr {[dict get $arrival $stop] - [dict get $arrival $start]}]
        incr count
        if {abs($skew) > abs($worst)} {
            set worst $skew
            set worst_pair "$start to $stop"
        }
    }
    if {$count == 0} {
        if {$launch eq $capture} {
            rule "skew $launch" 0 "no register path found"
        } else {
            puts "clocks: $corner no register path from $launch to $capture"
        }
        continue
    }
    set name [expr {$launch eq $capture ? "skew $launch" : "skew $launch to $capture"}]
    rule $name [expr {abs($worst) <= $skew_limit}] \
        [format "%+.1f ps worst over %d paths, limit %d ps (%s)" $worst $count $skew_limit $worst_pair]
}

if {$failures > 0} {
    puts "clocks: $corner FAIL, $failures checks failed"
    exit 1
}
puts "clocks: $corner pass"
