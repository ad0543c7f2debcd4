# Routed design at one corner

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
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
foreach flavor {LVT RVT SLVT} {
    foreach group [list INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout, the functional constraints and the extracted wires
puts "read: $def_file at $corner"
read_def $def_file
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "read: $spef_file"
read_spef $spef_file
