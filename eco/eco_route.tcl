# ECO 1.1 routing of the changed nets

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source [file join $eco_dir common.tcl]
set ::clock_tree_built 1
load_stage 7_eco_place
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete -force $build_dir/7_eco_route_drc.rpt $build_dir/7_eco_route.def $build_dir/7_eco_scratch.def

# Read the changed nets
set changed [dict create]
set stream [open $build_dir/7_eco_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: FAIL, changed net $name is not in the placed layout"
    }
    dict set changed $name $net
}
close $stream

# Hold every other wire as special shapes
# The router moves routed neighbours, clock trunks too, to make way. Special
# wires it leaves alone, so each held net becomes special in this scratch
# layout, and only the routed changed nets are taken from it.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            error "eco: FAIL, changed net [$net getName] still has a wire"
        }
        continue
    }
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            error "eco: FAIL, net [$net getName] has no wire but is not a changed net"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wires, [dict size $changed] changed nets to route"

# Keep the changed nets clear of the clock trunks
# A special wire loses the double spacing of the trunks' rule, so the changed
# nets take double spacing on the trunks' layers while they are routed here.
create_ndr -name eco_clearance -spacing {M1:M3 *1 M4:M7 *2}
dict for {name net} $changed {
    assign_ndr -ndr eco_clearance -net $name
}

# Route the changed nets
# Antennas are cured by metal alone, so that the router adds no cell here.
global_route
detailed_route -output_drc $build_dir/7_eco_route_drc.rpt -bridge_antennas

# Count the violations and the nets left open
set violations [count_violations $build_dir/7_eco_route_drc.rpt]
set open_nets {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend open_nets $name
    }
}
puts "eco: router violations $violations, changed nets left open [llength $open_nets]"

write_def $build_dir/7_eco_scratch.def
if {$violations > 0 || [llength $open_nets] > 0} {
    error "eco: FAIL, $violations router violations ($build_dir/7_eco_route_drc.rpt), [llength $open_nets] open nets"
}

# Splice the routed nets into the placed layout
# The clearance rule keeps the default widths, so it is dropped from the wires.
if {[catch {exec python3 $eco_dir/held_wires.py splice $build_dir/7_eco_place.def $build_dir/7_eco_scratch.def \
                $build_dir/7_eco_nets.txt $build_dir/7_eco_route.def eco_clearance >@ stdout 2>@ stderr}]} {
    error "eco: FAIL, the routed nets could not be spliced into the placed layout"
}
puts "eco: routing pass, [dict size $changed] nets rerouted"
