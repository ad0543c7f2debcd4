# Clock insertion towards the neighbors

# The neighbors' trees are balanced to 380 ps (clk_pll, aclk) and 450 ps
# (clk_half, clk_s), while the built tree reaches this block's registers much
# earlier. Delay each root by a chain of buffers, coarse ones first and then
# fine ones, until the mean register arrival at the slow corner comes as close
# to its ceiling as the steps allow, and swap the last stage for a slower buffer
# where that comes closer still. The clk_pll ceiling leaves the routed spread of
# its latest pins under the 380 ps limit. clk_s then gets buffers at its two
# gates, up to a ceiling that keeps its registers within 60 ps of the clk_pll and
# clk_half registers that they exchange data with.
set insertion_ceilings [setting insertion_ceilings {clk_pll 362 aclk 365 clk_s 404}]
set root_delay_cells [setting root_delay_cells {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}]
set gate_delay_cell BUFx6f_ASAP7_75t_SL
set trim_cells {BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

proc slow_arrival {clock} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival $clock slow] * 1.0}
}

# Arrival of a clock pin in its functional clock at the slow corner, midway
# between early and late as sign-off takes it, in ps. The flow constraints also
# carry the scan clocks, which reach every pin later.
proc pin_arrival {pin} {
    set clocks [lsearch -all -inline -not -glob [lmap clock [get_property $pin clocks] {get_name $clock}] scan_*]
    if {[llength $clocks] != 1} {
        error "clock insertion: [get_full_name $pin] is reached by functional clocks {$clocks}"
    }
    set clock [lindex $clocks 0]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock insertion: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Put a buffer between a driver's output pin and every load of its net
proc delay_stage {driver_iterm name x y master} {
    global block
    set net [$driver_iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver_iterm]
    trunk_buffer $name $net $x $y $loads $master
    return [[$block findInst $name] findITerm Y]
}

# Take a stage out again, its loads back on its input net
proc remove_stage {output} {
    set buffer [$output getInst]
    set stage_net [$output getNet]
    set net [[$buffer findITerm A] getNet]
    foreach iterm [$stage_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $stage_net
}

# Swap the last stage for slower buffers while the mean stays under the ceiling
proc trim_last {clock outputs current ceiling arrival} {
    global db trim_cells
    foreach cell $trim_cells {
        foreach output $outputs { [$output getInst] swapMaster [$db findMaster $cell] }
        set trimmed [slow_arrival $clock]
        if {$trimmed > $ceiling || $trimmed < $arrival} {
            foreach output $outputs { [$output getInst] swapMaster [$db findMaster $current] }
            continue
        }
        set arrival $trimmed
        set current $cell
    }
    return [list $arrival $current]
}

# Grow a chain at a root mux, beside it, up to the ceiling
proc delay_root {clock mux ceiling} {
    global db dbu root_delay_cells
    set output ""
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    lassign [$mux getLocation] x y
    set before [slow_arrival $clock]
    set arrival $before
    set stages {}
    foreach cell $root_delay_cells {
        set master [$db findMaster $cell]
        while {[llength $stages] < 24} {
            set name clk_delay_${clock}_[llength $stages]
            set next [delay_stage $output $name [expr {$x + (2 + [llength $stages]) * $dbu}] $y $master]
            set next_arrival [slow_arrival $clock]
            if {$next_arrival > $ceiling} {
                remove_stage $next
                break
            }
            set output $next
            set arrival $next_arrival
            lappend stages $cell
        }
    }
    if {[llength $stages] > 0} {
        lassign [trim_last $clock [list $output] [lindex $stages end] $ceiling $arrival] arrival last
        lset stages end $last
    }
    puts [format "clock insertion: %s mean %.1f ps to %.1f ps at the slow corner, ceiling %d ps, stages %s" \
              $clock $before $arrival $ceiling $stages]
}

# Delay the clk_pll family at its receiver, and aclk at its own root
delay_root clk_pll $core_mux [dict get $insertion_ceilings clk_pll]
delay_root aclk $register_mux [dict get $insertion_ceilings aclk]

# Delay clk_s at its gates, a buffer at each gate a step, up to its ceiling
proc delay_gates {clock pattern ceiling} {
    global block db dbu gate_delay_cell gate_clocks
    set master [$db findMaster $gate_delay_cell]
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    # A gate of one macro clock pin gets its delay in its branch, behind the gate
    foreach clock_pin $gate_clocks {
        set gates [lsearch -all -inline -not -exact $gates [[$clock_pin getInst] getName]]
    }
    set outputs [lmap name $gates {[$block findInst $name] findITerm GCLK}]
    # A derivative can delay the gates at their clock inputs, where each stage
    # drives one pin, since a gate's output net can span a wide part of the core.
    set at_input [setting gate_delay_at_input 0]
    set before [slow_arrival $clock]
    set arrival $before
    set steps 0
    while {$steps < 8} {
        set next {}
        foreach name $gates output $outputs {
            lassign [[$block findInst $name] getLocation] x y
            set stage clk_delay_${clock}_${steps}_[lsearch $gates $name]
            if {$at_input} {
                set clock_pin [[$block findInst $name] findITerm CLK]
                trunk_buffer $stage [$clock_pin getNet] [expr {$x - (1 + $steps) * $dbu}] [expr {$y + 2 * $dbu}] \
                    [list $clock_pin] $master
                lappend next [[$block findInst $stage] findITerm Y]
                continue
            }
            lappend next [delay_stage $output $stage [expr {$x + $steps * $dbu}] [expr {$y + 2 * $dbu}] $master]
        }
        set next_arrival [slow_arrival $clock]
        if {$next_arrival > $ceiling} {
            foreach output $next { remove_stage $output }
            break
        }
        set outputs $next
        set arrival $next_arrival
        incr steps
    }
    set last $gate_delay_cell
    if {$steps > 0} {
        lassign [trim_last $clock $outputs $last $ceiling $arrival] arrival last
    }
    puts [format "clock insertion: %s mean %.1f ps to %.1f ps at the slow corner, ceiling %d ps, %d buffers at each of %d gates, the last %s" \
              $clock $before $arrival $ceiling $steps [llength $gates] $last]
}
delay_gates clk_s *u_gate_s_* [dict get $insertion_ceilings clk_s]
