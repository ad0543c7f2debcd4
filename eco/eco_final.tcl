# ECO 1.1 final stage

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source [file join $eco_dir common.tcl]
set ::clock_tree_built 1
set start $::env(ECO_START)
foreach name {6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_drc.rpt 6_final_antenna.rpt} {
    file delete -force $build_dir/$name
}

# Read the technology, the cells of each flavor and the macros
source [file join $eco_dir .. scripts read_views.tcl]

# Read the spliced layout
read_def $build_dir/7_eco_route.def
set_layers
read_sdc $flow_sdc
set_wire_values
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check that every cell has its supplies
set unpowered {}
foreach inst [$block getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
            lappend unpowered [$inst getName]/$pin
        }
    }
}
puts "eco: supply pins without a supply net [llength $unpowered]"

# Check placement, wiring, router rules and antennas
check_placement
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/6_final_drc.rpt
set violations [count_violations $build_dir/6_final_drc.rpt]
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "eco: wiring faults $wiring_faults, router violations $violations, antenna violations $antennas"

# Save before extraction
save_stage 6_final
write_verilog $build_dir/6_final.v

# Extract the routed wires and report both corners on them
extract_wires 6_final
report_design_area
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
                      [sta::max_fanout_violation_count]}]
set slacks {}
foreach {delay corner} {max slow max fast min slow min fast} {
    lappend slacks [worst_slack -$delay -scene $corner]
}
puts "eco: worst setup slow [format %.1f [lindex $slacks 0]], fast [format %.1f [lindex $slacks 1]],\
      hold slow [format %.1f [lindex $slacks 2]], fast [format %.1f [lindex $slacks 3]] ps"

# Hold the final layout to the start layout
set held [expr {![catch {exec python3 $eco_dir/held_wires.py compare $start.def $build_dir/6_final.def \
                             $build_dir/7_eco_nets.txt routed >@ stdout 2>@ stderr}]}]

# Fail on any fault
set reasons {}
if {[llength $unpowered] > 0} {
    lappend reasons "[llength $unpowered] supply pins open: [join [lrange $unpowered 0 9] {, }]"
}
if {$wiring_faults > 0} {
    lappend reasons "$wiring_faults wiring faults"
}
if {$violations > 0} {
    lappend reasons "$violations router violations ($build_dir/6_final_drc.rpt)"
}
if {$antennas > 0} {
    lappend reasons "$antennas antenna violations ($build_dir/6_final_antenna.rpt)"
}
if {$limits > 0} {
    lappend reasons "$limits slew, capacitance or fanout misses"
}
if {[tcl::mathfunc::min {*}$slacks] < 0} {
    lappend reasons "negative slack"
}
if {!$held} {
    lappend reasons "the layout differs from $start.def beyond the ECO"
}
if {[llength $reasons] > 0} {
    error "eco: FAIL, [join $reasons {; }]"
}
puts "eco: final pass"
