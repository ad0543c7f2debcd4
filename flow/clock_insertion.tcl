# Clock insertion towards the neighbors

# The neighbors' trees are balanced to 380 ps (clk_pll, aclk) and 450 ps
# (clk_half, clk_s), while the built tree reaches this block's registers much
# earlier. Delay each root by a chain of buffers, coarse ones first and then
# fine ones, until the mean register arrival at the slow corner comes as close
# to its ceiling as the steps allow. The clk_pll ceiling leaves the routed spread
# of its latest pins under the 380 ps limit, and clk_s takes one buffer more at
# its gates, which its 60 ps skew to clk_pll and clk_half leaves room for.
set insertion_ceilings {clk_pll 340 aclk 365}
set root_delay_cells {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}
set slow_gate_delay_cell BUFx6f_ASAP7_75t_SL

proc slow_arrival {clock} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival $clock slow] * 1.0}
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
    puts [format "clock insertion: %s mean %.1f ps to %.1f ps at the slow corner, ceiling %d ps, stages %s" \
              $clock $before [slow_arrival $clock] $ceiling $stages]
}

# Delay the clk_pll family at its receiver, and aclk at its own root
delay_root clk_pll $core_mux [dict get $insertion_ceilings clk_pll]
delay_root aclk $register_mux [dict get $insertion_ceilings aclk]

# Give clk_s one more buffer at each of its gates
set slow_before [slow_arrival clk_s]
set slow_master [$db findMaster $slow_gate_delay_cell]
set slow_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_gate_s_*]
foreach name $slow_gates {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    delay_stage [$inst findITerm GCLK] clk_delay_s_[lsearch $slow_gates $name] $x [expr {$y + 2 * $dbu}] $slow_master
}
puts [format "clock insertion: clk_s mean %.1f ps to %.1f ps at the slow corner, one buffer at each of %d gates" \
          $slow_before [slow_arrival clk_s] [llength $slow_gates]]
