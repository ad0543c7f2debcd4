# ECO 1.1 timing of one mode

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source [file join $eco_dir common.tcl]
set ::clock_tree_built 1
set timed $::env(ECO_TIMED)
read_db $timed.odb
set_layers
read_sdc $flow_sdc
set_wire_values
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $timed.spef
}
puts "eco: timing $timed with [file tail $flow_sdc]"
report_stage

# Find the gated registers' D pins and the address registers
set d_pins {}
foreach name [read_register_names $::env(ECO_REGISTERS)] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
    if {[llength $pin] != 1} {
        error "eco: FAIL, no D pin on register $name"
    }
    lappend d_pins $pin
}
set address_cells [get_cells -quiet {u_axi.reg_addr\[*}]
if {[llength $address_cells] == 0} {
    error "eco: FAIL, no address registers"
}

# Return the worst slack of the paths that a search finds, or none
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Report the touched paths and the worst slack of each corner
set reasons {}
foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
        set into [worst_path -to $d_pins -path_delay $delay -scenes $corner]
        set from [worst_path -from $address_cells -path_delay $delay -scenes $corner]
        set between [worst_path -from $address_cells -to $d_pins -path_delay $delay -scenes $corner]
        set worst [worst_slack -$delay -scene $corner]
        puts [format "eco: %s %s: worst %.1f ps, into the gated registers %s, from the address registers %s, between them %s" \
                  $check $corner $worst $into $from $between]
        if {$worst < 0} {
            lappend reasons "$check at $corner misses by [format %.1f [expr {-$worst}]] ps"
        }
    }
}
if {[llength $reasons] > 0} {
    error "eco: FAIL, [join $reasons {; }]"
}
puts "eco: timing pass"
