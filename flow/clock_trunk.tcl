# Clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_SL]

# Find the root muxes and the nets that they drive
proc mux_output {name} {
    global block
    foreach inst [$block getInsts] {
        if {[string match *u_clocking.u_mux_${name}.u_mux [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [list $inst [$iterm getNet]] }
            }
        }
    }
    error "no root mux u_mux_$name"
}
lassign [mux_output pll] core_mux core_root
lassign [mux_output aclk] register_mux register_root

# Place the receiver, the scan mux, beside the clk_pll pin, just inside the core
set pin [[[$block findBTerm clk_pll] getBPins] getBoxes]
set pin_y [expr {([[lindex $pin 0] yMin] + [[lindex $pin 0] yMax]) / 2}]
$core_mux setLocation [expr {[$core xMin] + 12 * $dbu}] $pin_y
$core_mux setPlacementStatus PLACED

# Make a trunk buffer at a place, and move the given loads behind it
proc trunk_buffer {name driver_net x y loads {master ""}} {
    global block trunk_cell
    if {$master eq ""} {
        set master $trunk_cell
    }
    set buffer [odb::dbInst_create $block $master $name]
    # Give the net its own name, because a net named like an instance breaks the
    # extracted parasitics of the trunk when the SPEF is read back.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Drive the core's centre from the receiver
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set loads {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
set centre_net [trunk_buffer clk_trunk_centre $core_root $centre_x $centre_y {}]

# Share the loads among four quadrant drivers, each at its quadrant's centre
set trunk_nets [list $core_root $centre_net]
set leaf_nets {}
foreach {quadrant east north} {south_west 0 0 south_east 1 0 north_west 0 1 north_east 1 1} {
    set mine {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {($x >= $centre_x) == $east && ($y >= $centre_y) == $north} {
            lappend mine $iterm
        }
    }
    set x [expr {$east ? ($centre_x + [$core xMax]) / 2 : ([$core xMin] + $centre_x) / 2}]
    set y [expr {$north ? ($centre_y + [$core yMax]) / 2 : ([$core yMin] + $centre_y) / 2}]
    set net [trunk_buffer clk_trunk_$quadrant $centre_net $x $y $mine]
    lappend trunk_nets $net
    lappend leaf_nets $net
    puts "clock trunk: $quadrant drives [llength $mine] clock pins"
}

# Route the trunk at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
