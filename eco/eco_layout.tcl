# ECO 1.1 logic and placement

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source [file join $eco_dir common.tcl]
set start $::env(ECO_START)
read_db $start.odb
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
file delete -force $build_dir/7_eco_place.odb $build_dir/7_eco_place.def $build_dir/7_eco_nets.txt

# Find a cell by the name that timing reports print
proc find_cell {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: FAIL, no cell $name in the start layout"
    }
    return $inst
}

# Read the registers to gate
set registers {}
foreach name [read_register_names $::env(ECO_REGISTERS)] {
    set inst [find_cell $name]
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        error "eco: FAIL, $name is no register with a D pin"
    }
    if {$inst in $registers} {
        error "eco: FAIL, $name is listed twice in $::env(ECO_REGISTERS)"
    }
    lappend registers $inst
}
puts "eco: [llength $registers] registers to gate from $::env(ECO_REGISTERS)"

# Find the address registers of the weight decode
# A weight access (bit 11) is refused for lanes 12 to 15, where bits 10 and 9 are
# both set, and for words 13 to 15, where bits 6 and 5 are set with bit 4 or 3.
# The registers have only QN, so the decode is built from inverted bits.
set address {}
set address_cells {}
foreach bit {3 4 5 6 9 10 11} {
    set cells [get_cells -quiet "u_axi.reg_addr\\\[$bit\\\]*"]
    if {[llength $cells] != 1} {
        error "eco: FAIL, [llength $cells] registers match address bit $bit"
    }
    set inst [find_cell [get_full_name $cells]]
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco: FAIL, address register [$inst getName] has no QN net"
    }
    dict set address $bit [$pin getNet]
    lappend address_cells $inst
}

# Record every start cell, and lock it for the placer
set start_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_masters} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus] [$inst getSourceType]]
        continue
    }
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] \
                                              [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
}
puts "eco: [dict size $start_cells] start cells locked, [llength $fillers] fillers"

# Resize one start cell, for the test of the frozen check alone
if {[info exists ::env(ECO_TEST_RESIZE)] && $::env(ECO_TEST_RESIZE) ne ""} {
    lassign $::env(ECO_TEST_RESIZE) name master
    set inst [find_cell $name]
    puts "eco: test, resizing start cell [$inst getName] to $master and unlocking it"
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setPlacementStatus PLACED
}

# Free the rows of fillers
foreach filler $fillers {
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}

# Add a cell near a point, for the placer to legalize
set added {}
proc add_cell {name master x y} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: FAIL, cannot add $name of $master"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

# Add a net, or fail on a name that is taken
proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: FAIL, net $name exists"
    }
    return $net
}

# Return the centre of a list of cells
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Build the read enable beside the address registers
# read_allowed = !a11 | ((!a10 | !a9) & (!a6 | !a5 | (!a4 & !a3)))
set changed_nets [dict values $address]
lassign [centre $address_cells] x y
set word_valid [add_net eco_word_valid]
set lane_valid [add_net eco_lane_valid]
set read_allowed [add_net eco_read_allowed]
set cell [add_cell eco_word_decode AO211x2_ASAP7_75t_R $x $y]
foreach {pin bit} {A1 4 A2 3 B 6 C 5} {
    [$cell findITerm $pin] connect [dict get $address $bit]
}
[$cell findITerm Y] connect $word_valid
set cell [add_cell eco_lane_decode OR2x2_ASAP7_75t_R $x $y]
[$cell findITerm A] connect [dict get $address 10]
[$cell findITerm B] connect [dict get $address 9]
[$cell findITerm Y] connect $lane_valid
set cell [add_cell eco_read_decode AO21x2_ASAP7_75t_R $x $y]
[$cell findITerm A1] connect $lane_valid
[$cell findITerm A2] connect $word_valid
[$cell findITerm B] connect [dict get $address 11]
[$cell findITerm Y] connect $read_allowed
lappend changed_nets $word_valid $lane_valid $read_allowed

# Gate the D input of each register
set gates {}
set index 0
foreach register $registers {
    set d_pin [$register findITerm D]
    set data [$d_pin getNet]
    if {$data eq "NULL"} {
        error "eco: FAIL, [$register getName] has no D net"
    }
    lassign [$register getLocation] x y
    set gate [add_cell eco_read_gate_$index AND2x2_ASAP7_75t_R $x $y]
    set gated [add_net eco_read_data_$index]
    $register setDoNotTouch 0
    $d_pin disconnect
    [$gate findITerm A] connect $data
    [$gate findITerm Y] connect $gated
    $d_pin connect $gated
    $register setDoNotTouch 1
    lappend gates $gate
    lappend changed_nets $data $gated
    incr index
}

# Group the gates within 20 um of a group's first gate, 12 at most
set order {}
foreach gate $gates {
    lappend order [list [lindex [$gate getLocation] 0] $gate]
}
set groups {}
foreach pair [lsort -integer -index 0 $order] {
    set gate [lindex $pair 1]
    lassign [$gate getLocation] x y
    set joined 0
    for {set group 0} {$group < [llength $groups]} {incr group} {
        set members [lindex $groups $group]
        lassign [[lindex $members 0] getLocation] seed_x seed_y
        if {[llength $members] < 12 && abs($x - $seed_x) + abs($y - $seed_y) <= 20000} {
            lset groups $group [concat $members [list $gate]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list $gate]
    }
}

# Drive each group from a buffer at its centre
set index 0
foreach members $groups {
    lassign [centre $members] x y
    set buffer [add_cell eco_read_allowed_buffer_$index BUFx4_ASAP7_75t_R $x $y]
    set net [add_net eco_read_allowed_$index]
    [$buffer findITerm A] connect $read_allowed
    [$buffer findITerm Y] connect $net
    foreach gate $members {
        [$gate findITerm B] connect $net
    }
    lappend changed_nets $net
    incr index
}
puts "eco: [llength $added] cells added, [llength $groups] buffer groups"

# Legalize the added cells alone
detailed_placement
foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco: FAIL, [$inst getName] was not placed"
    }
}

# Check that no start cell moved or changed master
set faults {}
dict for {name cell} $start_cells {
    set inst [$block findInst $name]
    lassign $cell master x y orient
    set now_master [[$inst getMaster] getName]
    lassign [$inst getLocation] now_x now_y
    if {$now_master ne $master} {
        lappend faults "start cell $name changed master from $master to $now_master"
    } elseif {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend faults "start cell $name moved from ( $x $y ) $orient to ( $now_x $now_y ) [$inst getOrient]"
    }
}
foreach fault $faults {
    puts "eco: FAIL, $fault"
}
if {[llength $faults] > 0} {
    error "eco: FAIL, [llength $faults] start cells changed in placement"
}

# Put back every filler that no added cell covers
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}
foreach filler $fillers {
    lassign $filler name master x y orient status source
    set cell_master [$db findMaster $master]
    set width [$cell_master getWidth]
    set height [$cell_master getHeight]
    set covered 0
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x < $x_high && $x + $width > $x_low && $y < $y_high && $y + $height > $y_low} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend removed_fillers $name
        continue
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
}
puts "eco: [llength $removed_fillers] fillers removed under added cells: [join $removed_fillers {, }]"

# Fill what the removed fillers leave
filler_placement -prefix ECO_FILLER_ $filler_masters
if {[catch {check_placement} message]} {
    error "eco: FAIL, the placement is not legal: $message"
}

# Release the start cells
dict for {name cell} $start_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $cell 4]
    $inst setDoNotTouch 0
}

# Connect the new cells to the supplies
global_connect

# Drop the wires of the changed nets
set names {}
foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
}
set stream [open $build_dir/7_eco_nets.txt w]
puts $stream [join [lsort $names] \n]
close $stream
puts "eco: [llength $names] changed nets in $build_dir/7_eco_nets.txt"

save_stage 7_eco_place

# Hold the placement to the start layout
if {[catch {exec python3 $eco_dir/held_wires.py compare $start.def $build_dir/7_eco_place.def \
                $build_dir/7_eco_nets.txt placed >@ stdout 2>@ stderr}]} {
    error "eco: FAIL, the placed layout differs from $start.def beyond the ECO"
}
puts "eco: placement pass"
