# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Widths of the west region, the four lane columns and the east region
set west_width 25.0
set east_width 30.0
set column_width [expr {($core_right - $core_left - $west_width - $east_width) / 4.0}]

# Keep-outs: a soft strip along each pin face for hold buffers, rows cut elsewhere
set strip_width 2.5
set halo 1.0

# Find the macros by master and instance name
set history {}
set pending {}
array set lane_master {}
array set lane_copy {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} continue
    switch -glob -- $master {
        fakeram7_256x32 { lappend history $inst }
        fakeregfile_64x64 { lappend pending $inst }
        fakeram_32x46 - fakeregfile_32x46 {
            if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
                error "weight macro $name is in no lane"
            }
            if {$master eq "fakeram_32x46"} {
                set lane_master($lane) $inst
            } else {
                set lane_copy($lane) $inst
            }
        }
        default { error "macro $name of $master has no place in the floorplan" }
    }
}
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history]
set pending [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pending]
puts "macros: [llength $history] history, [array size lane_master] master, [array size lane_copy] copy, [llength $pending] pending"
if {[llength $history] != 3 || [llength $pending] != 4 || [array size lane_master] != [array size lane_copy]} {
    error "macro count differs from the floorplan"
}

# Round a macro's height up to whole rows, so that stacks stay on the row grid
proc rows_of {height} {
    global row_height
    return [expr {ceil($height / $row_height - 1e-6) * $row_height}]
}

# Place one macro, snapped to sites and rows, with its keep-outs
proc place_one {inst x y orient} {
    global site_width row_height strip_width halo dbu
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu)}]
    set lly [expr {[$box yMin] / double($dbu)}]
    set urx [expr {[$box xMax] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    if {$orient eq "R0"} {
        set strip [list [expr {$llx - $halo - $strip_width}] $lly [expr {$llx - $halo}] $ury]
    } else {
        set strip [list [expr {$urx + $halo}] $lly [expr {$urx + $halo + $strip_width}] $ury]
    }
    create_blockage -region $strip -soft
}

# Place the history macros in the west corners, two north and one south, pins east
set history_height [rows_of [expr {[[[lindex $history 0] getMaster] getHeight] / double($dbu)}]]
place_one [lindex $history 0] $core_left [expr {$core_top - $history_height}] MY
place_one [lindex $history 1] $core_left [expr {$core_top - 2 * $history_height}] MY
place_one [lindex $history 2] $core_left $core_bottom MY

# Stack each lane's copy on its master at the east side of its column, pins west.
# Lane i sits in column i/4, the first lane of a column to the north.
# A derivative can stack a column's pairs into one block at the core's middle.
set lanes [array size lane_master]
set per_column [expr {$lanes / 4}]
set slot [expr {($core_top - $core_bottom) / $per_column}]
foreach lane [lsort -integer [array names lane_master]] {
    set column [expr {$lane / $per_column}]
    set row [expr {$per_column - 1 - $lane % $per_column}]
    set master $lane_master($lane)
    set copy $lane_copy($lane)
    set width [expr {[[$master getMaster] getWidth] / double($dbu)}]
    set master_height [rows_of [expr {[[$master getMaster] getHeight] / double($dbu)}]]
    set pair_height [expr {$master_height + [rows_of [expr {[[$copy getMaster] getHeight] / double($dbu)}]]}]
    set x [expr {$core_left + $west_width + ($column + 1) * $column_width - $width}]
    set y [expr {$core_bottom + $row * $slot + ($slot - $pair_height) / 2.0}]
    if {[setting weight_stack 0]} {
        set y [expr {($core_bottom + $core_top - $per_column * $pair_height) / 2.0 + $row * $pair_height}]
    }
    set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
    place_one $master $x $y R0
    place_one $copy $x [expr {$y + $master_height}] R0
}

# Place the pending store in the east corners, two north and two south, pins west
set pending_width [expr {[[[lindex $pending 0] getMaster] getWidth] / double($dbu)}]
set pending_height [rows_of [expr {[[[lindex $pending 0] getMaster] getHeight] / double($dbu)}]]
set x [expr {$core_right - $pending_width}]
place_one [lindex $pending 0] $x [expr {$core_top - $pending_height}] R0
place_one [lindex $pending 1] $x [expr {$core_top - 2 * $pending_height}] R0
place_one [lindex $pending 2] $x [expr {$core_bottom + $pending_height}] R0
place_one [lindex $pending 3] $x $core_bottom R0
