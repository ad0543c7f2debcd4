# Port timing of the routed block

set tag block
source [file join [file dirname [file normalize [info script]]] read_block.tcl]

# OpenSTA passes no rising edge through a clock gate whose test enable is held at
# 1, so the registers behind the gates go untimed in the shift mode. Hold the
# gates' test enables at 0 here instead. The gate's rising arc has no condition,
# so the registers' clock arrival is the same.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set test_enables [lsearch -all -inline -glob [lmap pin $gate_pins {get_full_name $pin}] */SE]
puts "block: [llength $test_enables] clock gate test enables held at 0"
set_case_analysis 0 [get_pins $test_enables]
puts "block: worst setup slack [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

# Write the slack at every port
source $script_dir/port_slack.tcl
file mkdir $out_dir
write_port_table $out_dir/block.tsv
puts "block: wrote $out_dir/block.tsv"

# Keep the capturing clock of each input
set capture [dict create]
set table [open $out_dir/block.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] port direction setup hold clock
    if {$direction eq "input" && $clock ne "-"} {
        dict set capture $port $clock
    }
}
close $table

# Record the constraints as they were read, and read them back with every object
# as a pair of its kind and names
write_sdc -no_timestamp -digits 4 $out_dir/block.sdc
set reader [interp create]
foreach {command kind} {get_ports port get_pins pin get_clocks clock get_cells cell get_lib_cells libcell} {
    $reader eval [list proc $command {args} "list $kind \[lindex \$args end\]"]
}
set recorded {}
proc record {command args} {
    lappend ::recorded [list $command $args]
    return
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_input_delay set_output_delay
                 set_driving_cell set_load set_input_transition set_case_analysis set_timing_derate
                 set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command record $command
}
# Limits and the rest have no part in the top's port timing
$reader eval {proc unknown {args} {}}
$reader eval [list source $out_dir/block.sdc]
interp delete $reader
puts "block: [llength $recorded] constraints recorded"

# Objects of an argument as pairs of kind and names, or none for a plain value
proc objects {argument} {
    set kinds {port pin clock cell libcell}
    if {[llength $argument] == 2 && [lindex $argument 0] in $kinds} {
        return [list $argument]
    }
    set pairs {}
    foreach item $argument {
        if {[llength $item] != 2 || [lindex $item 0] ni $kinds} {
            return {}
        }
        lappend pairs $item
    }
    return $pairs
}

# Render an argument list, with objects as queries again
proc render {arguments} {
    set words {}
    foreach argument $arguments {
        set pairs [objects $argument]
        if {![llength $pairs]} {
            lappend words [list $argument]
            continue
        }
        set queries {}
        foreach {kind query} {port get_ports pin get_pins clock get_clocks cell get_cells libcell get_lib_cells} {
            set names {}
            foreach pair $pairs {
                if {[lindex $pair 0] eq $kind} {
                    lappend names {*}[lindex $pair 1]
                }
            }
            if {[llength $names]} {
                lappend queries [format {[%s {%s}]} $query [join $names]]
            }
        }
        lappend words [expr {[llength $queries] == 1 ? [lindex $queries 0] : "\[list [join $queries]\]"}]
    }
    join $words
}

# Value of an option in an argument list, or the default
proc option {arguments name {default ""}} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} {
        return $default
    }
    lindex $arguments [expr {$index + 1}]
}

# Names of the objects of one kind in an argument list
proc names_of {arguments kind} {
    set names {}
    foreach argument $arguments {
        foreach pair [objects $argument] {
            if {[lindex $pair 0] eq $kind} {
                lappend names {*}[lindex $pair 1]
            }
        }
    }
    return $names
}

# Names of the pins, cells and library cells in an argument list, which a top lacks
proc inner_names {arguments} {
    concat [names_of $arguments pin] [names_of $arguments cell] [names_of $arguments libcell]
}

# Split a delay command into its value, its options and its ports
proc split_delay {arguments} {
    set options [dict create]
    set value ""
    set ports {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-clock -reference_pin}} {
            dict set options $argument [lindex [lindex $arguments [incr index]] 1]
        } elseif {$argument in {-min -max -add_delay -clock_fall}} {
            dict set options $argument 1
        } elseif {[string is double -strict $argument]} {
            set value $argument
        } elseif {[llength [objects $argument]]} {
            set ports [names_of [list $argument] port]
        } else {
            puts "block: FAIL unread argument $argument in a port delay"
            exit 1
        }
    }
    list $value $options $ports
}

# Find the clock arrival at a reference register, late or early, in ps
proc reference_arrival {name side} {
    set vertex [lindex [sta::Pin_vertices [get_pins $name]] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        puts "block: FAIL no clock arrival at $name"
        exit 1
    }
    expr {[$path arrival] * 1e12}
}

# Gather clocks and their uncertainty
set periods [dict create]
set roots [dict create]
set masters [dict create]
set uncertainty [dict create]
foreach entry $recorded {
    lassign $entry command arguments
    switch -- $command {
        create_clock {
            set name [option $arguments -name]
            dict set periods $name [option $arguments -period]
            dict set roots [names_of $arguments port] $name
            dict set masters $name $name
        }
        create_generated_clock {
            dict set masters [option $arguments -name] [dict get $roots [names_of [list [option $arguments -source]] port]]
        }
        set_clock_uncertainty {
            if {[lsearch -exact $arguments -from] >= 0} continue
            set target [lindex $arguments end]
            if {[llength [objects $target]]} {
                set target [names_of [list $target] clock]
            }
            foreach check {-setup -hold} {
                if {[lsearch -exact $arguments $check] >= 0} {
                    dict set uncertainty $target $check [option $arguments $check]
                }
            }
        }
    }
}

# Write the top's constraints
set top [open $out_dir/top.sdc w]
puts $top "# One-block top at $corner, written by scripts/model_block.tcl from $::env(SDC)"
puts $top ""
puts $top "# Root clocks on the model's pins. The model holds the insertion as its"
puts $top "# clock tree path, which the timer takes only from a propagated clock."
foreach entry $recorded {
    lassign $entry command arguments
    if {$command eq "create_clock"} {
        puts $top "create_clock [render $arguments]"
        puts $top "set_propagated_clock \[get_clocks [option $arguments -name]\]"
    }
}

# Divided clocks as virtual clocks on their master's edges, with multicycles to
# and from the master, whose edges are all that the model's arcs know
puts $top ""
puts $top "# Divided clocks"
foreach entry $recorded {
    lassign $entry command arguments
    if {$command ne "create_generated_clock"} continue
    set name [option $arguments -name]
    set master [dict get $masters $name]
    set edges [option $arguments -edges]
    if {[llength $edges] != 3} {
        puts "block: FAIL generated clock $name is not given by three edges"
        exit 1
    }
    lassign $edges first fall next
    set half [expr {[dict get $periods $master] / 2.0}]
    set period [expr {($next - $first) * $half}]
    set cycles [expr {round($period / [dict get $periods $master])}]
    dict set periods $name $period
    puts $top "create_clock -name $name -period $period -waveform {[expr {($first - 1) * $half}] [expr {($fall - 1) * $half}]}"
    puts $top "set_multicycle_path -setup -end $cycles -from \[get_clocks $name\] -to \[get_clocks $master\]"
    puts $top "set_multicycle_path -hold -end [expr {$cycles - 1}] -from \[get_clocks $name\] -to \[get_clocks $master\]"
    puts $top "set_multicycle_path -setup -start $cycles -from \[get_clocks $master\] -to \[get_clocks $name\]"
    puts $top "set_multicycle_path -hold -start [expr {$cycles - 1}] -from \[get_clocks $master\] -to \[get_clocks $name\]"
    foreach check {-setup -hold} {
        puts $top "set_clock_uncertainty $check [dict get $uncertainty $name $check] -from \[get_clocks $name\] -to \[get_clocks $master\]"
    }
}

# Uncertainty, drive, load, mode pins and the block's global derates
puts $top ""
puts $top "# Port electrical, mode pins and derates"
foreach entry $recorded {
    lassign $entry command arguments
    if {[llength [inner_names $arguments]]} continue
    if {$command in {set_clock_uncertainty set_driving_cell set_load set_input_transition set_case_analysis
                     set_timing_derate}} {
        puts $top "$command [render $arguments]"
    }
}

# Port budgets, with the reference register's clock arrival folded in. The launch
# counts from its late arrival and the capture from its early one for setup, and
# the other way round for hold.
puts $top ""
puts $top "# Port budgets"
foreach entry $recorded {
    lassign $entry command arguments
    if {$command ni {set_input_delay set_output_delay}} continue
    lassign [split_delay $arguments] value options ports
    set sides {}
    foreach side {-min -max} {
        if {[dict exists $options $side]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set flags {}
    foreach flag {-add_delay -clock_fall} {
        if {[dict exists $options $flag]} {
            lappend flags $flag
        }
    }
    set clock [dict get $options -clock]
    foreach side $sides {
        set shifted $value
        if {[dict exists $options -reference_pin]} {
            set late [expr {($side eq "-max") == ($command eq "set_input_delay")}]
            set arrival [reference_arrival [dict get $options -reference_pin] [expr {$late ? "max" : "min"}]]
            set shifted [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        }
        foreach port $ports {
            # An input that the block captures on another clock than its budget's
            # takes that clock's uncertainty there, which the model cannot know.
            # Fold the difference into the budget.
            set extra 0.0
            set inside [expr {[dict exists $capture $port] ? [dict get $capture $port] : $clock}]
            if {$command eq "set_input_delay" && $inside ne $clock && [dict exists $uncertainty $inside]} {
                set check [expr {$side eq "-max" ? "-setup" : "-hold"}]
                set extra [expr {[dict get $uncertainty $inside $check] - [dict get $uncertainty $clock $check]}]
                if {$side eq "-min"} {
                    set extra [expr {-$extra}]
                }
                if {$extra != 0.0} {
                    puts $top "# $port is captured on $inside inside: [format %+.3f $extra] ps of uncertainty"
                }
            }
            puts $top [format "%s %.4f -clock \[get_clocks %s\] %s %s \[get_ports {%s}\]" \
                           $command [expr {$shifted + $extra}] $clock $side [join $flags] $port]
        }
    }
}

# Exceptions that name only ports and clocks carry over to the top
puts $top ""
puts $top "# Exceptions"
foreach entry $recorded {
    lassign $entry command arguments
    if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} continue
    if {[llength [inner_names $arguments]]} {
        puts "block: exception left at the block: $command [render $arguments]"
    } else {
        puts $top "$command [render $arguments]"
    }
}
close $top
puts "block: wrote $out_dir/top.sdc"

# Name the ports whose paths the block bounds with its clock latency ignored
set bounds [open $out_dir/bounds.txt w]
foreach entry $recorded {
    lassign $entry command arguments
    if {$command eq "set_max_delay" && "-ignore_clock_latency" in $arguments} {
        foreach side {-from -to} {
            foreach port [names_of [list [option $arguments $side]] port] {
                puts $bounds $port
            }
        }
    }
}
close $bounds
