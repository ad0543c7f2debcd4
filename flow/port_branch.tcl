# clk_s port register branch

# The constraints time the sample ports against the neighbors' clk_s edge from
# this block's mean clk_s arrival, and sign-off's mean at the port registers
# must stay within 60 ps of that edge. Move the port registers of each clk_s
# leaf onto a sibling buffer of their own, and weaken the sibling buffers until
# the port registers' mean reaches port_register_arrival. The other registers
# stay where the gates' delay put them.
set sibling_cells {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# Find the clk_s registers that capture from an input or launch to an output
set slow_clock [get_clocks clk_s]
set port_pins [dict create]
foreach end [find_timing_paths -path_delay max -from [all_inputs] -to $slow_clock -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
}
foreach end [find_timing_paths -path_delay max -from $slow_clock -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set pin [get_pins -quiet [string range $start 0 [expr {[string last / $start] - 1}]]/CLK]
    if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
}
if {[dict size $port_pins] == 0} {
    error "port branch: no clk_s register on a port path"
}

proc port_mean {} {
    global port_pins
    set times [lmap pin [dict values $port_pins] {pin_arrival $pin}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Give the port registers of each leaf a sibling of its leaf buffer
set target [setting port_register_arrival 0]
set before [port_mean]
set leaves [dict create]
foreach pin [dict values $port_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
set siblings {}
dict for {leaf_name iterms} $leaves {
    set leaf [$block findNet $leaf_name]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "port branch: leaf net $leaf_name has no buffer driving it"
    }
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $iterms]
    set name [$driver getName]_ports
    trunk_buffer $name [[$driver findITerm A] getNet] [expr {$sx / $count}] [expr {$sy / $count}] $iterms [$driver getMaster]
    lappend siblings [$block findInst $name]
}

# Weaken the siblings a size at a time until the port registers reach the
# target, and put a delay cell ahead of each sibling where the weakest falls short
set delay_cell [$db findMaster BUFx4f_ASAP7_75t_SL]
estimate_parasitics -placement
set arrival [port_mean]
for {set delays 0} {$delays < 3 && $arrival < $target} {incr delays} {
    if {$delays > 0} {
        foreach sibling $siblings {
            set input [$sibling findITerm A]
            lassign [$sibling getLocation] x y
            trunk_buffer [$sibling getName]_delay_$delays [$input getNet] $x $y [list $input] $delay_cell
            $sibling swapMaster [$db findMaster [lindex $sibling_cells 0]]
        }
        estimate_parasitics -placement
        set arrival [port_mean]
    }
    foreach cell $sibling_cells {
        if {$arrival >= $target} break
        foreach sibling $siblings { $sibling swapMaster [$db findMaster $cell] }
        estimate_parasitics -placement
        set arrival [port_mean]
    }
}
set all_mean [slow_arrival clk_s]
puts [format "port branch: %d clk_s port registers on %d siblings, from %.1f to %.1f ps, target %.1f ps, all registers %.1f ps" \
          [dict size $port_pins] [llength $siblings] $before $arrival $target $all_mean]
if {$arrival < $target} {
    puts "port branch: the port registers stay short of the target"
}
