# Routed utilization and SLVT share

set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)
set window_low 61.5
set window_high 62.5
set slvt_limit 25.0
set failures 0

proc rule {name ok text} {
    global failures
    if {$ok} {
        puts "utilization: pass $name: $text"
    } else {
        puts "utilization: FAIL $name: $text"
        incr failures
    }
}

# Read the views and the routed layout
source [file join [file dirname [file normalize [info script]]] read_views.tcl]
if {![file exists $def_file]} {
    puts "utilization: FAIL no file $def_file"
    exit 1
}
puts "utilization: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells, taps and macros, and count cells by flavor, fill and decaps aside
set used 0.0
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [string match DECAP* $name]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {![string match *_ASAP7_75t_L $name] && ![string match *_ASAP7_75t_R $name]} {
        lappend unknown $name
    }
}
if {[llength $unknown] > 0} {
    rule flavor 0 "[llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
}
if {$cells == 0} {
    rule cells 0 "no logic cell in $def_file"
    exit 1
}

# Check utilization over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $used / $core_area}]
rule utilization [expr {$utilization >= $window_low && $utilization <= $window_high}] \
    [format "%.2f%% (%.0f of %.0f um2), window %.1f to %.1f%%" $utilization $used $core_area $window_low $window_high]

# Check the SLVT share of logic cells
set share [expr {100.0 * $slvt / $cells}]
rule slvt [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells (%d SLVT), at most %.0f%%" $share $cells $slvt $slvt_limit]

if {$failures > 0} {
    puts "utilization: FAIL, $failures checks failed"
    exit 1
}
puts "utilization: pass"
