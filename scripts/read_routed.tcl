# Routed design at one corner

set corner $::env(CORNER)
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set macro_masters {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64}

foreach file [list $def_file $spef_file] {
    if {![file exists $file]} {
        puts "read: FAIL no file $file"
        exit 1
    }
}
if {$corner ni {SS FF}} {
    puts "read: FAIL corner $corner is neither SS nor FF"
    exit 1
}

# Read the views of this corner alone
source [file join [file dirname [file normalize [info script]]] read_views.tcl]
source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
read_corner_libraries $corner

# Read the layout, the functional constraints and the extracted wires
puts "read: $def_file at $corner"
read_def $def_file
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "read: $spef_file"
read_spef $spef_file
