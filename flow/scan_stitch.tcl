# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# Trace a clock pin back to its root mux through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            return "port"
        }
        set inst [$driver getInst]
        if {[regexp {u_mux_(pll|aclk)} [$inst getName] -> root]} {
            return $root
        }
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
            default { return "cell $master" }
        }
    }
    return "open"
}

# Sort the flops of each root by place
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch -- $root {
        pll { lappend core_flops [list $inst $x $y] }
        aclk { lappend register_flops [list $inst $x $y] }
        default { error "[$inst getName] is clocked from $root, not from a root mux" }
    }
}
puts "scan stitch: [llength $core_flops] flops under clk_pll, [llength $register_flops] under aclk"

# Order a strip of flops north on its west half and back south on its east half,
# turning every five microns so that links stay short
proc strip_order {flops} {
    global dbu
    set band [expr {5 * $dbu}]
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {north south} {
        set rows [dict create]
        foreach flop $part {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "south"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            foreach flop $row {
                lappend order [lindex $flop 0]
            }
        }
    }
    return $order
}

# Share the clk_pll flops into seven strips of equal count from west to east.
# The aclk flops make the eighth chain, so that no chain crosses between roots.
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chains - 1}]
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend orders [strip_order $strip]
}
lappend orders [strip_order $register_flops]

# Find or make the net on an output pin
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Remove the cell that held a scan output, and its tie cell once that drives nothing
proc release_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            set loads 0
            set tie ""
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} { incr loads }
                if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
                    set tie [$term getInst]
                }
            }
            if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne ""} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
}

# Link each chain, keeping a synchronizer's first stage off its end
set scan_gate [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    if {[llength $order] < 2} {
        error "chain $chain has [llength $order] flops"
    }
    if {[string match *stage1_q* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    # SDFH has only QN, so every link inverts
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # Drive scan_out from the last flop through an AND with scan_mode. The
    # chain's last flop may hold no reset, so the gate keeps scan_out low and
    # known in functional mode, as the RTL drives it.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output getNet]
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            release_driver [$term getInst]
        }
    }
    set driver [odb::dbInst_create $block $scan_gate "scan_out_gate_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm B] connect $scan_mode
    [$driver findITerm Y] connect $port_net
    $driver setLocation {*}[[lindex $order end] getLocation]
    $driver setPlacementStatus PLACED
    puts "scan stitch: chain $chain has [llength $order] flops"
}
