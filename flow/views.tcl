# Hand-off views at one corner

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner $::env(CORNER)
set macro_masters {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64}
set_thread_count $::env(THREADS)

# Read this corner alone, since a second corner loaded beside it leaks its
# clock-to-output delays into the model
foreach flavor {LVT RVT SLVT} {
    foreach group [list INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# Load the final layout with its extracted wires
read_db $build_dir/6_final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build_dir/6_final.spef

# Write the timing model of this corner
write_timing_model -library_name imc_$corner $views_dir/imc_$corner.lib

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef $views_dir/imc.lef
}
