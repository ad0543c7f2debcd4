# Timing views of one corner

proc read_corner_libraries {corner} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavor {LVT RVT SLVT} {
        foreach group [list INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
        }
    }
    foreach macro {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64} {
        read_liberty $lib_dir/$macro.lib
    }
}
