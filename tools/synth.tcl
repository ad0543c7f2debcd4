# Synthesis of the imc block

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# Read the slow corner, the base flavor first, since the first library sets the units
foreach vt {L R SL} {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}

# Read the macros last, since their views are in ns and pF
foreach macro {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin, the thin sizes, and the scan cells themselves
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7*}

set_thread_count $::env(THREADS)

# Keep every register of the text under its own name, storing its own value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top imc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the inner stages, which guide the equivalence check. A release may
# name a seed, which draws the order of the gates anew.
set seed_option {}
if {[info exists ::env(SYNTH_SEED)] && $::env(SYNTH_SEED) ne ""} {
    set seed_option [list -seed $::env(SYNTH_SEED)]
}
synthesize -stages $out_dir/stages {*}$seed_option
report_results
report_cell_usage
report_estimate -path_count 3
write_netlist $out_dir/imc.v
write_register_record $out_dir/registers.tsv
