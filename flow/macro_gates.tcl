# Macro clock gates

# Each gate that drives one macro clock pin stands at the clk_pll trunk, by the
# quadrant centre nearest to its pin, where the tree stage puts the quadrant
# driver and the twin of it that feeds the gates. Its enable register stands
# beside it. Both are fixed there before global placement, so that the placer
# draws the enable logic towards the register and times that path at its real
# length. Moved there after the trunk is built, the registers would leave their
# logic up to 100 um behind, for the tree stage's repair alone to mend.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Pair each gate with its enable register, under the quadrant of its pin
set quadrants [dict create]
foreach gate [macro_clock_gates] {
    # Trace the enable back through buffers and inverters to its register
    set register ""
    set net [[$gate findITerm ENA] getNet]
    while {$register eq "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            set register $driver
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$register eq ""} {
        error "macro gates: no register drives the enable of [$gate getName]"
    }

    set output [$gate findITerm GCLK]
    set pin [lindex [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output] 0]
    lassign [[$pin getInst] getLocation] x y
    dict lappend quadrants [list [expr {$x >= $centre_x}] [expr {$y >= $centre_y}]] [list $gate $register]
}

# Collect what already stands in the core: macros, taps and keep-outs
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free span of a width in a row nearest to x, or -1
proc free_span {row width x} {
    global taken
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    set site [$row getSpacing]
    set spans {}
    foreach other $taken {
        lassign $other left low right high
        if {$low < $top && $high > $bottom} { lappend spans [list $left $right] }
    }
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            set right [expr {$left + $width}]
            if {$left < [$box xMin] || $right > [$box xMax]} continue
            set free 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} { return $left }
        }
    }
    return -1
}

# Fix the pairs in every other row, gate west of its register, outwards from
# each quadrant centre, so that their pins keep room for the router
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_gate_cells {}
dict for {quadrant pairs} $quadrants {
    lassign $quadrant east north
    set x [expr {$east ? ($centre_x + [$core xMax]) / 2 : ([$core xMin] + $centre_x) / 2}]
    set y [expr {$north ? ($centre_y + [$core yMax]) / 2 : ([$core yMin] + $centre_y) / 2}]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [expr {abs([[$row getBBox] yMin] - $y)}] $row
    }]]
    set used {}
    foreach pair $pairs {
        lassign $pair gate register
        set width [expr {[[$gate getMaster] getWidth] + [[$register getMaster] getWidth]}]
        set left -1
        foreach entry $rows {
            set row [lindex $entry 1]
            set bottom [[$row getBBox] yMin]
            set beside 0
            foreach other $used {
                if {abs($other - $bottom) < 2 * $row_height} { set beside 1 }
            }
            if {$beside} continue
            set left [free_span $row $width $x]
            if {$left >= 0} break
        }
        if {$left < 0} {
            error "macro gates: no room for [$gate getName] near its quadrant centre"
        }
        lappend used $bottom
        set gate_right [expr {$left + [[$gate getMaster] getWidth]}]
        foreach inst [list $gate $register] place [list $left $gate_right] {
            $inst setOrient [$row getOrient]
            $inst setLocation $place $bottom
            $inst setPlacementStatus FIRM
            lappend macro_gate_cells $inst
        }
        lappend taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
    }
    puts [format "macro gates: %d gates and their enable registers fixed by the centre of quadrant %s" \
              [llength $pairs] [expr {$north ? "north" : "south"}]_[expr {$east ? "east" : "west"}]]
}
