# Macro clock branches

# Each macro clock pin gets a branch of its own: a clk_pll pin from the nearest
# quadrant driver of the trunk, a gated pin from its own gate's output. The
# branch has a repeater at least every branch_segment um, and delay cells at its
# head set its arrival to that of the registers which write or read the macro
# through the pin. Hung below a leaf, a pin comes a stage after its registers,
# and a pending macro 100 um from the nearest leaf of its gate came 90 ps after
# the registers that read it.
set branch_cell [$db findMaster BUFx16f_ASAP7_75t_SL]
set branch_delay_cell [$db findMaster BUFx4f_ASAP7_75t_SL]
set branch_segment [expr {[setting macro_branch_segment 80] * $dbu}]
set branch_tolerance [setting macro_branch_tolerance 8]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Move a point out of every macro, to the nearest side and 2 um beyond it
proc clear_of_macros {x y} {
    global macro_boxes dbu
    set margin [expr {2 * $dbu}]
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left - $margin || $x >= $right + $margin || $y <= $bottom - $margin || $y >= $top + $margin} continue
        set sides [list [expr {$x - $left}] [list [expr {$left - $margin}] $y] \
                       [expr {$right - $x}] [list [expr {$right + $margin}] $y] \
                       [expr {$y - $bottom}] [list $x [expr {$bottom - $margin}]] \
                       [expr {$top - $y}] [list $x [expr {$top + $margin}]]]
        set nearest [lindex [lsort -real -stride 2 -index 0 $sides] 1]
        lassign $nearest x y
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "macro clocks: net [$net getName] has no driver"
}

# Find the net of the quadrant driver nearest to a point
proc nearest_quadrant {x y} {
    global leaf_nets
    set distance -1
    foreach quadrant $leaf_nets {
        lassign [driver_location $quadrant] qx qy
        set gap [expr {abs($qx - $x) + abs($qy - $y)}]
        if {$distance < 0 || $gap < $distance} {
            set nearest $quadrant
            set distance $gap
        }
    }
    return $nearest
}

# Feed the macro clock gates of each quadrant from a twin of its driver, on the
# driver's own input net and at its place, so that each gate's clock comes at
# the quadrant driver's level. Hung on the quadrant net itself once the tree
# was built, the gates' clock pins (2.2 fF each, up to 12 a quadrant) made the
# registers below three of the drivers 4 to 14 ps later at SS than those of the
# fourth, whose registers the tree builder had hung on a copy of its driver.
set quadrant_gates [dict create]
foreach clock_pin $gate_clocks {
    lassign [[$clock_pin getInst] getLocation] x y
    dict lappend quadrant_gates [nearest_quadrant $x $y] $clock_pin
}
# A derivative may feed the twins from the centre driver instead, because the
# tree builder can put delay buffers in front of a quadrant driver, and branch
# balancing only adds delay.
set twins_from_centre [setting gate_twins_from_centre 0]
dict for {quadrant pins} $quadrant_gates {
    foreach iterm [$quadrant getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [$driver getLocation] x y
    set twin_source [expr {$twins_from_centre ? $centre_net : [[$driver findITerm A] getNet]}]
    set net [trunk_buffer [$driver getName]_gates $twin_source $x $y $pins [$driver getMaster]]
    puts "clock tree: [llength $pins] macro clock gates on [$net getName], beside [$driver getName]"
}

# Build the branches
set trunk_names [lmap trunk_net $trunk_nets {$trunk_net getName}]
set branch_heads {}
set branch_index 0
foreach pair $macro_clocks {
    lassign $pair iterm net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }

    # Take a clk_pll pin from the nearest quadrant driver
    set source $net
    if {[lsearch -exact $trunk_names [$net getName]] >= 0} {
        set source [nearest_quadrant $x $y]
    }

    # Lay repeaters along the way, across then up, from the source to the pin
    lassign [driver_location $source] sx sy
    set across [expr {abs($x - $sx)}]
    set length [expr {$across + abs($y - $sy)}]
    set segments [expr {int(ceil($length / double($branch_segment)))}]
    set name clkbuf_macro_$branch_index
    incr branch_index
    set input $source
    for {set stage 0} {$stage <= $segments} {incr stage} {
        set along [expr {$segments == 0 ? $length : $length * $stage / double($segments)}]
        if {$along <= $across} {
            set bx [expr {$sx + ($x > $sx ? 1 : -1) * $along}]
            set by $sy
        } else {
            set bx $x
            set by [expr {$sy + ($y > $sy ? 1 : -1) * ($along - $across)}]
        }
        set buffer [odb::dbInst_create $block $branch_cell ${name}_$stage]
        set output [odb::dbNet_create $block ${name}_${stage}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[clear_of_macros $bx $by]
        $buffer setPlacementStatus PLACED
        if {$stage == 0} {
            lappend branch_heads [list $iterm [$buffer findITerm A]]
        }
        set input $output
    }
    $iterm connect $input
}
puts "clock tree: [llength $branch_heads] macro clock pins on branches of their own"

# Find the registers that write or read a macro through one clock pin
proc branch_partners {iterm} {
    set instance [[$iterm getInst] getName]
    set clock_pin [get_pins $instance/[[$iterm getMTerm] getName]]
    set clock_name [get_full_name $clock_pin]
    set partners {}
    foreach end [find_timing_paths -path_delay max -to [get_pins $instance/*] -group_path_count 100000 -endpoint_path_count 4] {
        set capture [get_property $end endpoint_clock_pin]
        if {$capture eq "" || [get_full_name $capture] ne $clock_name} continue
        set start [get_full_name [get_property $end startpoint]]
        set register [get_pins -quiet [string range $start 0 [expr {[string last / $start] - 1}]]/CLK]
        if {$register ne ""} { lappend partners $register }
    }
    foreach end [find_timing_paths -path_delay max -from $clock_pin -group_path_count 100000 -endpoint_path_count 4] {
        set capture [get_property $end endpoint_clock_pin]
        if {$capture ne "" && [string match */CLK [get_full_name $capture]]} { lappend partners $capture }
    }
    return [list $clock_pin [lsort -unique $partners]]
}

# Set each branch to its partners' mean arrival with delay cells at its head,
# a round at a time, all branches together
proc balance_branches {} {
    global branch_heads branch_delay_cell branch_tolerance block
    set branches {}
    foreach head $branch_heads {
        lassign $head iterm input
        lassign [branch_partners $iterm] clock_pin partners
        if {[llength $partners] == 0} {
            puts "clock tree: no register exchanges data with [get_full_name $clock_pin], left as built"
            continue
        }
        set times [lmap partner $partners {pin_arrival $partner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend branches [list $clock_pin [llength $partners] $mean $input]
    }
    set cells 0
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set added 0
        set next {}
        foreach branch $branches {
            lassign $branch clock_pin partners mean input
            set arrival [pin_arrival $clock_pin]
            if {$round == 7 || $arrival >= $mean - $branch_tolerance} {
                puts [format "clock tree: %s at %.1f ps, its %d registers at %.1f ps on average" \
                          [get_full_name $clock_pin] $arrival $partners $mean]
                continue
            }
            # Put a delay cell between the branch's source net and its head
            set head [$input getInst]
            set source [$input getNet]
            lassign [$head getLocation] x y
            set name [$head getName]_delay_$round
            set cell [odb::dbInst_create $block $branch_delay_cell $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            $input disconnect
            [$cell findITerm A] connect $source
            [$cell findITerm Y] connect $net
            $input connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend next [list $clock_pin $partners $mean [$cell findITerm A]]
            incr added
        }
        if {$added == 0} break
        incr cells $added
        set branches $next
    }
    puts "clock tree: $cells delay cells at the heads of the macro branches"
}
