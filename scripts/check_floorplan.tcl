# Floorplan and scan check

set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set failures 0

proc rule {name ok text} {
    global failures
    if {$ok} {
        puts "check: pass $name: $text"
    } else {
        puts "check: FAIL $name: $text"
        incr failures
    }
}

# Read the views and the placed layout
source [file join [file dirname [file normalize [info script]]] read_views.tcl]
if {![file exists $def_file]} {
    puts "check: FAIL read: no file $def_file"
    exit 1
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Check utilization against the routed target of 62%, taps and macros included
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$used / $core_area}]
rule utilization [expr {$utilization <= 0.62}] [format "%.1f%% of the core (%.0f of %.0f um2), at most 62%%" \
    [expr {100 * $utilization}] $used $core_area]

# Find the side of a macro on which its signal pins lie
proc pin_face {inst} {
    set box [$inst getBBox]
    set left 0
    set right 0
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        incr left [expr {[$pin xMin] - [$box xMin] < 100}]
        incr right [expr {[$box xMax] - [$pin xMax] < 100}]
        incr low [expr {[$pin yMin] - [$box yMin] < 100}]
        incr high [expr {[$box yMax] - [$pin yMax] < 100}]
    }
    set faces [lsort -integer -index 1 -decreasing [list [list west $left] [list east $right] [list south $low] [list north $high]]]
    return [lindex $faces 0 0]
}

# Check that every macro faces the logic: history east, weights and pending west
set wrong {}
foreach inst $macros {
    set expected [expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? "east" : "west"}]
    set face [pin_face $inst]
    if {$face ne $expected} {
        lappend wrong "[$inst getName] faces $face"
    }
}
# Expect a master and a copy for each lane, three history and four pending macros
set lanes [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] fakeram_32x46]]
rule orientation [expr {$lanes >= 8 && [llength $macros] == 2 * $lanes + 7 && ![llength $wrong]}] \
    "[llength $macros] macros, [llength $wrong] facing away from their logic [lrange $wrong 0 3]"

# Check for a soft strip of 2 to 3 um along every macro's pin face
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set bare {}
foreach inst $macros {
    set box [$inst getBBox]
    set face [pin_face $inst]
    set found 0
    foreach strip $soft {
        set width [um [$strip getDX]]
        set covers [expr {[$strip yMin] <= [$box yMin] && [$strip yMax] >= [$box yMax]}]
        if {$face eq "west"} {
            set gap [um [expr {[$box xMin] - [$strip xMax]}]]
        } else {
            set gap [um [expr {[$strip xMin] - [$box xMax]}]]
        }
        if {$covers && $width >= 2.0 && $width <= 3.0 && $gap >= 0 && $gap <= 1.5} {
            set found 1
        }
    }
    if {!$found} {
        lappend bare [$inst getName]
    }
}
rule keep_outs [expr {![llength $bare]}] "[llength $bare] macros without a strip for hold buffers on their pin face [lrange $bare 0 3]"

# Check the side of every pin
set die [$block getDieArea]
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set gaps [list [list west [expr {[$box xMin] - [$die xMin]}]] [list east [expr {[$die xMax] - [$box xMax]}]] \
                   [list south [expr {[$box yMin] - [$die yMin]}]] [list north [expr {[$die yMax] - [$box yMax]}]]]
    return [lindex [lsort -integer -index 1 $gaps] 0 0]
}
set sides {
    west {clk_pll rst_n align_strobe tx_*}
    east {rx_* cancel_*}
    north {aclk aresetn s_axi_*}
    south {scan_*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set side [pin_side $bterm]
    incr counted
    if {$side ne $expected} {
        lappend misplaced "$name on $side"
    }
}
rule pin_sides [expr {$counted > 0 && ![llength $misplaced]}] "$counted pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 3]"

# Trace a clock pin back to its root mux
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return port }
        set inst [$driver getInst]
        if {[regexp {u_mux_(pll|aclk)} [$inst getName] -> root]} { return $root }
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* - CKINV* - HB* { set net [[$inst findITerm A] getNet] }
            default { return "cell $master" }
        }
    }
    return open
}

# Find the scan input or output port that a net reaches through buffers and inverters
proc chain_load {net depth} {
    if {$net eq "NULL" || $depth > 8} { return "" }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    set through {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        # Pass buffers, and the AND that holds scan_out low in functional mode
        if {[regexp {^(BUF|INV|HB|AND2)} $master]} {
            lappend through [[$inst findITerm Y] getNet]
        }
    }
    foreach next $through {
        set found [chain_load $next [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# Follow a chain from its input port to the port where it ends
proc follow_chain {net} {
    set flops {}
    while {[llength $flops] < 100000} {
        lassign [chain_load $net 0] kind object
        switch -- $kind {
            port { return [list $flops [$object getName]] }
            flop {
                lappend flops $object
                set net [[$object findITerm QN] getNet]
            }
            default { return [list $flops ""] }
        }
    }
    return [list $flops ""]
}

# Check eight chains, each from scan_in[i] to scan_out[i], on one root, ending off a synchronizer
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        continue
    }
    lassign [follow_chain [$input getNet]] flops end
    incr chained [llength $flops]
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$end'"
    }
    set roots [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
    if {[llength $roots] != 1} {
        lappend chain_faults "chain $chain crosses roots $roots"
    }
    if {[llength $flops] && [string match *stage1_q* [[lindex $flops end] getName]]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    puts "check: chain $chain has [llength $flops] flops under $roots"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { incr plain_flops }
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops are on a chain"
}
if {$plain_flops} {
    lappend chain_faults "$plain_flops flops have no scan twin"
}
rule chains [expr {![llength $chain_faults]}] "$chained flops on eight chains [lrange $chain_faults 0 3]"

# Check the routing layers that the flow sets, and that nothing but supply lies above M7
set layers ""
set settings [open $flow_dir/setup.tcl]
foreach line [split [read $settings] "\n"] {
    regexp {^\s*set_routing_layers\s+-signal\s+M(\d)-M(\d)} $line -> lowest highest
}
close $settings
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
if {![info exists highest]} {
    rule routing_layers 0 "the floorplan sets no signal layers"
} else {
    rule routing_layers [expr {$lowest >= 1 && $highest == 7 && ![llength $high_pins]}] \
        "signals on M$lowest to M$highest, [llength $high_pins] signal pins above M7"
}

if {$failures} {
    puts "check: $failures rules failed"
    exit 1
}
puts "check: all rules passed"
