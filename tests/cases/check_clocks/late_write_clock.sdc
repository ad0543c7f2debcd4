# Functional constraints with a late macro write clock

source constraints/imc_func.sdc

# Put 80 ps on the wire into the write clock pin of lane 0's copy macro alone.
# With propagated clocks the timer ignores a network latency on the pin and
# refuses a source latency there, while it keeps this net delay over the
# extracted one.
set write_clock [get_pins -of_objects [get_cells {g_lane[0].u_lane.u_copy.u_macro}] -filter "lib_pin_name == wclk"]
set write_clock_driver [get_pins -of_objects [get_nets -of_objects $write_clock] -filter "direction == output"]
set_assigned_delay -net -from $write_clock_driver -to $write_clock 80
