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

lassign [edge_gap $history] west_low west_high
lassign [edge_gap $pending] east_low east_high
set north_low [expr {$die_width / 2.0 - 50.0}]
set north_high [expr {$die_width / 2.0 + 50.0}]
set south_low [expr {$die_width / 2.0 - 20.0}]
set south_high [expr {$die_width / 2.0 + 20.0}]
puts [format "pins: west %.2f-%.2f, east %.2f-%.2f" $west_low $west_high $east_low $east_high]

# Put transmit, strobe, clk_pll and rst_n west between the history macros,
# observation and cancellation east between the pending macros, the register
# port north and the scan port south
set_io_pin_constraint -pin_names [port_names {clk_pll rst_n align_strobe tx_*}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names {rx_* cancel_*}] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [port_names {aclk aresetn s_axi_*}] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$south_low-$south_high
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
