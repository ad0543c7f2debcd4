# ECO stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete -force $build_dir/5_eco_drc.rpt $build_dir/5_eco_antenna.rpt

# Time on the route stage's extracted wires
read_wires 5_route

# Collect the endpoints under a slack at one corner, with their worst slack
proc missed_endpoints {delay corner {limit 0}} {
    set missed [dict create]
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack >= $limit} continue
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $missed $pin] || $slack < [dict get $missed $pin]} {
            dict set missed $pin $slack
        }
    }
    return $missed
}

# Print worst and total slack of setup and hold at both corners, and return the misses
proc report_slack {when} {
    set misses [dict create]
    foreach {check delay} {setup max hold min} {
        foreach corner {slow fast} {
            set missed [missed_endpoints $delay $corner]
            dict set misses "$check $corner" $missed
            puts [format "eco: %s, %s at %s: worst %+.1f ps, total %.1f ps, %d endpoints miss" \
                      $when $check $corner [worst_slack -$delay -scene $corner] \
                      [total_negative_slack -$delay -scene $corner] [dict size $missed]]
        }
    }
    return $misses
}

# Print and count the slew, capacitance and fanout misses
proc report_limits {when} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                    [sta::max_fanout_violation_count]]
    puts "eco: $when, slew, capacitance and fanout misses: [join $counts {, }]"
    return [tcl::mathop::+ {*}$counts]
}

# Record every cell's master and place, and every signal net's pins and wire
proc snapshot {} {
    global block filler_masters
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $filler_masters} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [$wire count]]
        }
    }
    return [list $cells $nets $wires]
}

# Print a count, with the names when there are few
proc report_names {what names} {
    set count [llength $names]
    if {$count > 0 && $count <= 20} {
        puts "eco: $what $count: [join [lsort $names] {, }]"
    } else {
        puts "eco: $what $count"
    }
}

# Take the state before the round
set before_misses [report_slack before]
set before_limits [report_limits before]
lassign [snapshot] before_cells before_nets before_wires

set setup_missed 0
set hold_missed 0
foreach corner {slow fast} {
    incr setup_missed [dict size [dict get $before_misses "setup $corner"]]
    incr hold_missed [dict size [dict get $before_misses "hold $corner"]]
}

# Aim 2 ps past zero, because the rerouted wires differ a little from the
# estimates that repair works on, and sign-off read hold 0.9 ps below this
# extraction on the signed-off layout. A derivative may keep more hold in hand.
set setup_margin 2
set hold_margin [setting eco_hold_margin 2]

set repaired [expr {$setup_missed + $hold_missed + $before_limits > 0}]
set padded {}
set left {}
if {!$repaired} {
    puts "eco: nothing to repair"
} else {
    # Free the rows and open an incremental global route
    remove_fillers
    global_route -start_incremental

    # Repair limits, then setup by sizing and buffering alone
    if {$before_limits > 0} {
        puts "eco: repairing slew, capacitance and fanout"
        repair_design
    }
    if {$setup_missed > 0} {
        puts "eco: repairing setup"
        repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer,vt_swap"
    }

    # Repair hold, through the router's own hook where one is given
    if {[worst_slack -min] < 0} {
        puts "eco: repairing hold"
        if {[info exists ::env(ECO_HOLD_HOOK)] && $::env(ECO_HOLD_HOOK) ne ""} {
            source $::env(ECO_HOLD_HOOK)
        } else {
            repair_timing -hold -hold_margin $hold_margin
        }

        # Put a buffer in front of each hold endpoint that repair left under the
        # margin, where setup keeps 60 ps. The buffer adds about 40 ps at the slow
        # corner. An output port is left to the report.
        set hold_buffer BUFx2_ASAP7_75t_R
        for {set pass 1} {$pass <= 3} {incr pass} {
            set pins [dict create]
            foreach corner {slow fast} {
                set pins [dict merge $pins [missed_endpoints min $corner $hold_margin]]
            }
            if {[dict size $pins] == 0} break
            set inserted 0
            foreach name [dict keys $pins] {
                set pin [get_pins -quiet $name]
                set setup_paths [find_timing_paths -path_delay max -to $name -sort_by_slack]
                set setup_slack 1e6
                if {[llength $setup_paths] > 0} {
                    set setup_slack [get_property [lindex $setup_paths 0] slack]
                }
                if {$pin eq "" || $setup_slack < 60} {
                    lappend left $name
                    continue
                }
                set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
                                -buffer_name eco_hold -net_name eco_hold_net]
                lappend padded [$buffer getName]
                incr inserted
            }
            puts "eco: hold pass $pass, $inserted buffers put in front of endpoints"
            if {$inserted == 0} break
        }
    }
    set left [lsort -unique $left]
}

# Compare a state with the one before the round
proc compare {after_state} {
    global before_cells before_nets
    lassign $after_state cells nets
    set added {}
    set removed {}
    set resized {}
    set moved {}
    dict for {name cell} $cells {
        if {![dict exists $before_cells $name]} {
            lappend added $name
            continue
        }
        set old [dict get $before_cells $name]
        if {[lindex $old 0] ne [lindex $cell 0]} {
            lappend resized $name
        } elseif {$old ne $cell} {
            lappend moved $name
        }
    }
    dict for {name cell} $before_cells {
        if {![dict exists $cells $name]} {
            lappend removed $name
        }
    }
    set changed_nets {}
    dict for {name pins} $nets {
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
            lappend changed_nets $name
        }
    }
    return [list $added $removed $resized $moved $changed_nets]
}

lassign [compare [snapshot]] added removed resized moved changed_nets
set rerouted {}
set displaced {}
set violations 0
set antennas 0
set unrouted {}
if {$repaired} {
    # Legalize the new and resized cells only. Every other placed cell is locked
    # for the placer, then released.
    set eco_cells [dict create]
    foreach name [concat $added $resized $moved] {
        dict set eco_cells $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $eco_cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: [llength $locked] cells locked, [dict size $eco_cells] left to the placer"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set repair_moved $moved
    lassign [compare [snapshot]] added removed resized moved changed_nets
    foreach name $moved {
        if {$name ni $repair_moved} {
            lappend displaced $name
        }
    }

    # Drop the wires of nets whose pins changed or moved
    set touched [dict create]
    foreach name $changed_nets {
        dict set touched $name 1
    }
    foreach name [concat $added $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        if {[dict exists $touched [$net getName]]} {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend rerouted [$net getName]
        } elseif {$wire eq "NULL"} {
            lappend rerouted [$net getName]
        }
    }
    global_route -end_incremental

    # Refill the rows before the detailed route, so that the router sees the fillers
    filler_placement $filler_masters
    check_placement

    set changed_cells [concat $added $removed $resized $moved]
    if {[llength $changed_cells] + [llength $changed_nets] > 0} {
        puts "eco: routing [llength $rerouted] nets in detail"
        detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 64
        if {![file exists $build_dir/5_eco_drc.rpt]} {
            error "eco: the router wrote no violation report"
        }
        set report [open $build_dir/5_eco_drc.rpt]
        foreach line [split [read $report] \n] {
            if {[string match "violation type*" $line]} {
                incr violations
            }
        }
        close $report
        set antennas [check_antennas -report_file $build_dir/5_eco_antenna.rpt]

        # Find the changed nets that have no wire after the route
        foreach name $rerouted {
            if {[[$block findNet $name] getWire] eq "NULL"} {
                lappend unrouted $name
            }
        }
    } else {
        puts "eco: repair changed nothing, so the detailed route is skipped"
    }
}

# Connect new cells and fillers to the supplies
global_connect

# Report what the round changed
report_names "cells added" $added
report_names "cells removed" $removed
report_names "cells resized" $resized
report_names "cells moved by repair" $moved
report_names "hold buffers put in front of endpoints" $padded
report_names "nets rerouted" $rerouted
set after_wires [lindex [snapshot] 2]
set rewired {}
dict for {name signature} $after_wires {
    if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $signature} {
        lappend rewired $name
    }
}
puts "eco: nets with new wires [llength $rewired], router violations $violations, antenna violations $antennas"
report_names "hold endpoints left under the margin" $left

# Save before extraction, which drops the router's patches
save_stage 5_eco

# Extract the new wires and time both corners on them
extract_wires 5_eco
set after_misses [report_slack after]
set after_limits [report_limits after]
report_design_area
report_stage

# Fail on router violations, unrouted nets and on misses that the round made
set reasons {}
if {$violations > 0} {
    lappend reasons "$violations router violations ($build_dir/5_eco_drc.rpt)"
}
if {[llength $displaced] > 0} {
    lappend reasons "[llength $displaced] locked cells moved in legalization"
}
if {[llength $unrouted] > 0} {
    lappend reasons "[llength $unrouted] changed nets left unrouted"
}
if {$after_limits > $before_limits} {
    lappend reasons "slew, capacitance and fanout misses rose from $before_limits to $after_limits"
}
# A miss from before counts only if it grew by more than 0.05 ps, since rerouted
# neighbours shift its coupling a little.
dict for {key missed} $after_misses {
    set before [dict get $before_misses $key]
    set new 0
    dict for {pin slack} $missed {
        if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.05} {
            incr new
        }
    }
    if {$new > 0} {
        lappend reasons "$new new or worse $key misses"
    } elseif {[dict size $missed] > 0} {
        puts "eco: [dict size $missed] $key misses are left from before the round"
    }
}
if {[llength $reasons] > 0} {
    error "eco: FAIL, [join $reasons {; }]"
}
set changed_cells [concat $added $removed $resized $moved]
puts "eco: pass, [llength $changed_cells] cells changed, [llength $rerouted] nets rerouted"
