# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# Place the trunk of clk_pll: receiver, centre driver and quadrant drivers
source $flow_dir/clock_trunk.tcl
if {[info exists ::env(TRUNK_HOOK)] && $::env(TRUNK_HOOK) ne ""} {
    source $::env(TRUNK_HOOK)
}

# Collect the nets behind the leaf gates, which get trees of their own
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}

# Take the clock pins of the gates that serve one macro clock pin each off the
# trunk, so that the tree builder neither builds a tree below such a gate nor
# puts it behind tree buffers. The macro branches feed them from a twin of
# their quadrant driver.
set gate_clocks {}
if {[setting macro_gates 0]} {
    foreach gate [macro_clock_gates] {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        lappend gate_clocks $clock_pin
    }
    puts "clock tree: [llength $gate_clocks] macro clock gates set aside"
}

# Take the macros' clock pins off their nets, so that the tree builder puts them
# on the register trees and not on a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins set aside"

# Build the local trees below the trunk, the gates and the aclk root, in SLVT.
# The builder starts from the roots, so that it balances the gated branches
# against the free ones; a list of leaf nets would leave them unbalanced and
# cost more than twice the hold buffers.
set tree_nets [concat $leaf_nets $gated_nets [list $register_root]]
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_size 24 -apply_ndr none

# A derivative gives each macro clock pin a branch of its own
set macro_branches [setting macro_branches 0]
if {$macro_branches} {
    source $flow_dir/macro_clocks.tcl
} else {
    # Trace a leaf net up through the tree's buffers to the net that it was built on
    proc tree_root {net} {
        global tree_nets
        while {[lsearch -exact $tree_nets $net] < 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                return $net
            }
            set net [[$driver findITerm A] getNet]
        }
        return $net
    }

    # Find the leaf net of the register nearest to each macro clock pin
    set leaves [dict create]
    foreach flop [$block getInsts] {
        if {![string match SDF* [[$flop getMaster] getName]]} continue
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend leaves [[tree_root $leaf] getName] [list {*}[$flop getLocation] $leaf]
    }

    # Drive each macro clock pin from a buffer of its own at the pin, fed from the net
    # above that leaf. A leaf net that also carries the macro pins' load and wire
    # clocked the pending macros up to 130 ps after their registers at SS. The buffer
    # is strong because a macro clock pin carries about 25 fF, on which a BUFx8 came
    # 8 ps after the latest clk_pll register.
    set macro_buffer_cell [$db findMaster BUFx16f_ASAP7_75t_SL]
    set macro_index 0
    foreach pair $macro_clocks {
        lassign $pair iterm net
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set best $net
        set distance -1
        if {[dict exists $leaves [$net getName]]} {
            foreach register [dict get $leaves [$net getName]] {
                lassign $register fx fy leaf
                set gap [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < 0 || $gap < $distance} {
                    set best $leaf
                    set distance $gap
                }
            }
        }
        if {$distance < 0} {
            $iterm connect $net
            continue
        }
        set feed $best
        foreach driver [$best getITerms] {
            if {![$driver isOutputSignal]} continue
            set leaf_buffer [$driver getInst]
            if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
                set feed [[$leaf_buffer findITerm A] getNet]
            }
        }
        if {$feed eq $best} {
            $iterm connect $best
            continue
        }
        set name clkbuf_macro_$macro_index
        incr macro_index
        set buffer [odb::dbInst_create $block $macro_buffer_cell $name]
        set macro_net [odb::dbNet_create $block ${name}_net]
        $macro_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $macro_net
        $iterm connect $macro_net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
    }
    puts "clock tree: $macro_index macro clock pins on buffers of their own"
}

# Time with the built tree: port delays from the mean arrival, scan_clk through the gates
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the roots towards the neighbors' insertion, then time the ports again
# against the new mean arrivals
source $flow_dir/clock_insertion.tcl
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lift the clk_s port registers on a branch of their own, then set the macro
# branches to their registers' arrival
if {[setting port_register_arrival 0] > 0} {
    source $flow_dir/port_branch.tcl
}
if {$macro_branches} {
    balance_branches
}

# Repair setup, then hold at both corners, with margin for the macros' hold
repair_timing -setup -repair_tns 100 {*}[setting cts_setup_options {}]
repair_timing -hold -hold_margin 5 {*}[setting cts_hold_options {}]
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_stage
report_clock_skew
report_clock_latency

save_stage 4_cts
