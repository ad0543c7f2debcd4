# Routed block from its netlist, at one corner

set corner $::env(CORNER)
set out_dir $::env(OUT)
set script_dir [file dirname [file normalize [info script]]]

foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        puts "$tag: FAIL no file $file"
        exit 1
    }
}

# Read the views of this corner alone
source $script_dir/read_views.tcl
source $script_dir/read_corner.tcl
read_corner_libraries $corner

# Read the netlist and its wires
puts "$tag: $::env(NETLIST) at $corner"
read_verilog $::env(NETLIST)
link_design imc
read_spef $::env(SPEF)

# Read the constraints behind a built tree, as sign-off does, so that the port
# budgets count from the mean register arrival. The wires are read again
# because a load that the constraints set is timed wrongly until they are.
puts "$tag: reading $::env(SDC)"
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
