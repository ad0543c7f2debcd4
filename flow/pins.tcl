# Pin placement

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the free span of an edge between the macros that stand against it
proc edge_gap {macros} {
    global dbu die_height
    set below 0.0
    set above $die_height
    set middle [expr {$die_height / 2.0}]
    foreach inst $macros {
        set box [$inst getBBox]
        set lly [expr {[$box yMin] / double($dbu)}]
        set ury [expr {[$box yMax] / double($dbu)}]
        if {$ury <= $middle} {
            set below [expr {max($below, $ury)}]
        } else {
            set above [expr {min($above, $lly)}]
        }
    }
    return [list [expr {$below + 1.0}] [expr {$above - 1.0}]]
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Read the outline and the layer and shape of every signal pin of a released abstract
proc read_released_pins {abstract} {
    global flow_dir
    set channel [open [file join [file dirname $flow_dir] $abstract]]
    set released [dict create]
    set pin ""
    foreach line [split [read $channel] \n] {
        regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set signal 0
        }
        if {[regexp {^\s*USE SIGNAL} $line]} {
            set signal 1
        }
        regexp {^\s*LAYER (\S+)} $line -> layer
        if {$pin ne "" && $signal && ![dict exists $released $pin]
            && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
            dict set released $pin [list $layer $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return [list $width $height $released]
}

lassign [edge_gap $history] west_low west_high
lassign [edge_gap $pending] east_low east_high
set north_low [expr {$die_width / 2.0 - 50.0}]
set north_high [expr {$die_width / 2.0 + 50.0}]
set south_low [expr {$die_width / 2.0 - 20.0}]
set south_high [expr {$die_width / 2.0 + 20.0}]
puts [format "pins: west %.2f-%.2f, east %.2f-%.2f" $west_low $west_high $east_low $east_high]

# Let the pin placer order the pins, unless a derivative keeps the released order
# or a new layout of a release keeps its pins
set released_abstract [setting released_pin_abstract ""]
set released_places [setting released_pin_places ""]
if {$released_places ne ""} {
    # Draw each signal pin exactly where the released abstract has it, since the
    # layout takes that release's place in the same outline
    lassign [read_released_pins $released_places] released_width released_height released
    if {abs($released_width - $die_width) > 0.0005 || abs($released_height - $die_height) > 0.0005} {
        error "the die of $die_width by $die_height um is not the outline of $released_places"
    }
    set tech [ord::get_db_tech]
    set drawn 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $released $name]} {
            error "port $name is not in $released_places"
        }
        if {[llength [$bterm getBPins]] > 0} {
            error "port $name already has a pin"
        }
        lassign [dict get $released $name] layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr drawn
    }
    puts "pins: $drawn pins drawn where $released_places has them"
} elseif {$released_abstract eq ""} {
    # Put transmit, strobe, clk_pll and rst_n west between the history macros,
    # observation and cancellation east between the pending macros, the register
    # port north and the scan port south
    set_io_pin_constraint -pin_names [port_names {clk_pll rst_n align_strobe tx_*}] -region left:$west_low-$west_high
    set_io_pin_constraint -pin_names [port_names {rx_* cancel_*}] -region right:$east_low-$east_high
    set_io_pin_constraint -pin_names [port_names {aclk aresetn s_axi_*}] -region top:$north_low-$north_high
    set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$south_low-$south_high
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
} else {
    lassign [read_released_pins $released_abstract] released_width released_height released

    # Sort each edge's pins by their place along it, then by name
    set edges [dict create west {} east {} south {} north {}]
    dict for {name shape} $released {
        lassign $shape layer x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set gaps [list west $x east [expr {$released_width - $x}] south $y north [expr {$released_height - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        if {$edge in {west east}} {
            set entry [list $name [expr {round($y * $dbu)}] $layer [expr {round(($x1 - $x0) * $dbu)}] [expr {round(($y1 - $y0) * $dbu)}]]
        } else {
            set entry [list $name [expr {round($x * $dbu)}] $layer [expr {round(($y1 - $y0) * $dbu)}] [expr {round(($x1 - $x0) * $dbu)}]]
        }
        dict lappend edges $edge $entry
    }
    dict for {edge entries} $edges {
        dict set edges $edge [lsort -integer -index 1 [lsort -ascii -index 0 $entries]]
    }

    # Check that the abstract holds every port
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $released [$bterm getName]]} {
            error "port [$bterm getName] is not in $released_abstract"
        }
    }

    # Centre each edge's released pins on its region, stretched to fill it less a
    # micron at each end but never shrunk, so that no released gap narrows. North
    # and south, whose regions are as long as the released ones, are only shifted.
    # Each pin then takes the nearest track of its released layer that lies above
    # the pin before it and two tracks above the last pin on that layer, as the pin
    # placer spaces them. The 69 nm pins on M6 and M7 become 70 nm deep, which puts
    # their centres on the manufacturing grid.
    set die_right [$die xMax]
    set die_top [$die yMax]
    set regions [dict create west [list $west_low $west_high] east [list $east_low $east_high] \
                     south [list $south_low $south_high] north [list $north_low $north_high]]
    set moved {}
    dict for {edge entries} $edges {
        lassign [dict get $regions $edge] low high
        set low [expr {round($low * $dbu)}]
        set high [expr {round($high * $dbu)}]
        set first [lindex $entries 0 1]
        set last [lindex $entries end 1]
        set margin [expr {round(1.0 * $dbu)}]
        set scale [expr {max(1.0, double($high - $low - 2 * $margin) / max($last - $first, 1))}]
        set previous [expr {$low - 1}]
        set last_on_layer [dict create]
        foreach entry $entries {
            lassign $entry name along layer depth width
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
            set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
            set origin [lindex $tracks 0]
            set pitch [expr {[lindex $tracks 1] - $origin}]

            # Find the nearest free track to the stretched place
            set least [expr {$previous + 1}]
            if {[dict exists $last_on_layer $layer]} {
                set least [expr {max($least, [dict get $last_on_layer $layer] + 2 * $pitch)}]
            }
            set lowest [expr {int(ceil(double($least - $origin) / $pitch))}]
            set highest [expr {int(floor(double($high - $origin) / $pitch))}]
            set target [expr {($low + $high) / 2.0 + ($along - ($first + $last) / 2.0) * $scale}]
            set track [expr {max($lowest, min($highest, round(($target - $origin) / $pitch)))}]
            if {$track > $highest} {
                error "pins of the $edge edge do not fit between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um"
            }
            set position [expr {$origin + $track * $pitch}]
            if {![dict size $last_on_layer]} {
                set start $position
            }
            set previous $position
            dict set last_on_layer $layer $position

            # Place the pin against its edge
            set depth [expr {($depth + 1) / 2 * 2}]
            switch $edge {
                west { set location [list [expr {$depth / 2}] $position] }
                east { set location [list [expr {$die_right - $depth / 2}] $position] }
                south { set location [list $position [expr {$depth / 2}]] }
                north { set location [list $position [expr {$die_top - $depth / 2}]] }
            }
            set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
            place_pin -pin_name $name -layer $layer \
                -location [lmap value $location { expr {$value / double($dbu)} }] \
                -pin_size [lmap value $size { expr {$value / double($dbu)} }]
            set box [[$block findBTerm $name] getBBox]
            if {[list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne $location} {
                lappend moved $name
            }
        }
        puts [format "pins: %s %d in the released order, %.3f to %.3f um" $edge [llength $entries] \
                  [expr {$start / double($dbu)}] [expr {$previous / double($dbu)}]]
    }

    # Stop if a pin did not land where it was put, which could break the order
    if {[llength $moved]} {
        error "pins moved off their tracks: [lrange $moved 0 3]"
    }
}
