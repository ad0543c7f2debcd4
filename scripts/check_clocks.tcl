# Clock insertion and skew

source [file join [file dirname [info script]] read_routed.tcl]

set insertion_limit {clk_pll 380 aclk 380 clk_half 450 clk_s 450}
# Least mean register arrival at SS, which the functional constraints assume when
# they time the ports against the neighbors' edges
set least_mean {clk_pll 355 aclk 360 clk_s 398}
# Take a derivative's own least means from its layout settings, where it names them
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    set layout_settings [dict create]
    source $::env(LAYOUT_SETTINGS)
    if {[dict exists $layout_settings least_mean]} {
        set least_mean [dict get $layout_settings least_mean]
    }
}
set skew_limit 60
set core_clocks {clk_pll clk_half clk_s}
# The timer names only the read clock of a two-clock macro as a register clock,
# so each master's clock pins are listed here.
set macro_clock_pins {fakeram7_256x32 clk fakeram_32x46 clk fakeregfile_32x46 {wclk rclk} fakeregfile_64x64 {wclk rclk}}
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

# Name the instance of a pin from the pin's own name. Asking the timer for the
# cells of some clk_s start pins returns several instances and stops the script.
proc pin_owner {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Measure nominal tree delays, so take the timing derates off
unset_timing_derate

# Collect the clock pins of every macro
set macros [dict create]
set macro_pins {}
foreach master $macro_masters {
    if {![dict exists $macro_clock_pins $master]} {
        rule "macro $master" 0 "no clock pins listed for this master"
        continue
    }
    set names [dict get $macro_clock_pins $master]
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
        dict set macros [get_full_name $macro] $macro
        foreach name $names {
            set pin [get_pins -of_objects $macro -filter "lib_pin_name == $name"]
            if {[llength $pin] != 1} {
                rule "macro [get_full_name $macro]" 0 "has no clock pin $name"
                continue
            }
            lappend macro_pins $pin
        }
    }
}

# Collect the register clock pins, and the pin that launches data from each cell
set launch_pin [dict create]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set owner [pin_owner $pin]
    dict set launch_pin $owner [get_full_name $pin]
    if {![dict exists $macros $owner]} {
        lappend register_pins $pin
    }
}
puts "clocks: $corner measuring [llength $register_pins] register clock pins and [llength $macro_pins] macro clock pins"

# Find the arrival at every clock pin, from the clock port, by pin
set arrival [dict create]
set pin_clock [dict create]
set is_macro_pin [dict create]
set domain [dict create]
foreach clock [dict keys $insertion_limit] {
    dict set domain $clock {}
}
foreach pin [concat $register_pins $macro_pins] {
    set name [get_full_name $pin]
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
    dict set pin_clock $name $clock
    dict lappend domain $clock $name
}
foreach pin $macro_pins {
    dict set is_macro_pin [get_full_name $pin] 1
}

# Check the insertion delay and spread of each clock, macro pins included
foreach clock [dict keys $insertion_limit] {
    set names [dict get $domain $clock]
    if {[llength $names] == 0} {
        rule "insertion $clock" 0 "no register clock pin"
        continue
    }
    set values [lsort -real -index 0 [lmap name $names {list [dict get $arrival $name] $name}]]
    set earliest [lindex $values 0 0]
    lassign [lindex $values end] latest latest_pin
    set limit [dict get $insertion_limit $clock]
    set registers {}
    foreach name $names {
        if {![dict exists $is_macro_pin $name]} {
            lappend registers [dict get $arrival $name]
        }
    }
    rule "insertion $clock" [expr {$latest <= $limit}] \
        [format "%.1f ps at most, %.1f ps least, limit %d ps, %d pins of which %d on macros, latest %s" \
             $latest $earliest $limit [llength $names] [expr {[llength $names] - [llength $registers]}] $latest_pin]
    puts [format "clocks: $corner spread $clock: %.1f ps over all its pins" [expr {$latest - $earliest}]]

    # Check the mean of the registers against the least that the ports assume
    if {[llength $registers] == 0} {
        rule "mean $clock" 0 "no register clock pin"
        continue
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

# Check skew between launch and capture registers of paths among the core
# clocks, and within aclk. Paths are not asked unique to an endpoint, since that
# option crashes the timer when it expands some clk_s paths. Paths to or from a
# macro are left to the macro check below.
set pairs {}
foreach launch $core_clocks {
    foreach capture $core_clocks {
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
        if {[dict exists $macros $start] || [dict exists $macros $stop]} continue
        if {![dict exists $launch_pin $start] || ![dict exists $launch_pin $stop]} continue
        set start [dict get $launch_pin $start]
        set stop [dict get $launch_pin $stop]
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

# Check each macro clock pin against the registers that write the macro
# through it and those that capture what it launches. Writers are taken from the
# fan-in of the data pins that the pin times, so that every one is counted and
# not only those on the worst paths. Registers on a clock unrelated to the
# pin's own, which meet it through synchronizers, are left out.
proc related {first second} {
    global core_clocks
    expr {$first eq $second || ($first in $core_clocks && $second in $core_clocks)}
}
set macro_worst [dict create]
foreach macro_name [lsort [dict keys $macros]] {
    set macro [dict get $macros $macro_name]

    # Group the macro's data pins by the clock pin that times them
    set timed_by [dict create]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    foreach end [find_timing_paths -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
        dict lappend timed_by [get_full_name $clock_pin] [get_property $end endpoint]
    }

    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_full_name $pin]
        if {![dict exists $is_macro_pin $name] || ![dict exists $arrival $name]} continue
        set clock [dict get $pin_clock $name]
        set pin_arrival [dict get $arrival $name]
        set worst 0.0
        set worst_pair "none"

        # Measure against the writers
        set writers 0
        if {[dict exists $timed_by $name]} {
            set starts [get_fanin -to [dict get $timed_by $name] -flat -startpoints_only -trace_arcs enabled]
            foreach start [lsort -unique [lmap start $starts {get_full_name $start}]] {
                if {$start eq $name || ![dict exists $arrival $start]} continue
                if {![related $clock [dict get $pin_clock $start]]} continue
                set skew [expr {$pin_arrival - [dict get $arrival $start]}]
                incr writers
                if {abs($skew) > abs($worst)} {
                    set worst $skew
                    set worst_pair "$start to $name"
                }
            }
        }

        # Measure against the readers
        set readers 0
        set stops {}
        foreach end [find_timing_paths -path_delay max -from $pin -group_path_count 100000 -endpoint_path_count 1] {
            set clock_pin [get_property $end endpoint_clock_pin]
            if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
            lappend stops [get_full_name $clock_pin]
        }
        foreach stop [lsort -unique $stops] {
            if {$stop eq $name || ![dict exists $arrival $stop]} continue
            if {![related $clock [dict get $pin_clock $stop]]} continue
            set skew [expr {[dict get $arrival $stop] - $pin_arrival}]
            incr readers
            if {abs($skew) > abs($worst)} {
                set worst $skew
                set worst_pair "$name to $stop"
            }
        }

        if {$writers + $readers == 0} {
            rule "macro skew $name" 0 "no register writes or reads the macro through this pin"
            continue
        }
        rule "macro skew $name" [expr {abs($worst) <= $skew_limit}] \
            [format "%+.1f ps worst over %d writers and %d readers, limit %d ps, pin on %s at %.1f ps (%s)" \
                 $worst $writers $readers $skew_limit $clock $pin_arrival $worst_pair]
        if {![dict exists $macro_worst $clock] || abs($worst) > abs([lindex [dict get $macro_worst $clock] 0])} {
            dict set macro_worst $clock [list $worst $worst_pair]
        }
    }
}
foreach clock [dict keys $insertion_limit] {
    if {[dict exists $macro_worst $clock]} {
        lassign [dict get $macro_worst $clock] worst worst_pair
        puts [format "clocks: $corner worst macro pin pair on $clock: %+.1f ps (%s)" $worst $worst_pair]
    }
}

if {$failures > 0} {
    puts "clocks: $corner FAIL, $failures checks failed"
    exit 1
}
puts "clocks: $corner pass"
