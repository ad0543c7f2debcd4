# Libraries, corners and parasitics

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
set macro_masters {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64}

set_thread_count $::env(THREADS)

# Read a derivative's layout settings, which stand in for the released figures
# that the stage scripts give as defaults
set layout_settings [dict create]
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
proc setting {name default} {
    global layout_settings
    if {[dict exists $layout_settings $name]} {
        return [dict get $layout_settings $name]
    }
    return $default
}

# Read the slow and fast corners, the macros' typical views in both
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach group [list INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavor $pvt]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Fillers and decaps of every flavor, since each flavor has its own implant layer
set filler_masters {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_masters ${cell}_ASAP7_75t_$flavor
    }
}

# Bar cells without a scan twin and the thin sizes
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Find the clock gates whose output drives one macro clock pin and nothing else
proc macro_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Load the design of the previous stage
proc load_stage {name} {
    global build_dir flow_sdc
    read_db $build_dir/$name.odb
    set_layers
    read_sdc $flow_sdc
    set_wire_values
}

# Route signals up to M7, leaving M8 to the supply straps. M1 holds the cell pins
# and rails, so routing starts on M2.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Set wire values, with clock wires on M5 where the trunk and trees run
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # The platform leaves M8 without resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
}

# Save a stage and its DEF
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Read a stage's extracted wires at both corners
proc read_wires {name} {
    global build_dir
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# Extract a stage's routed wires, write them, and time both corners on them
proc extract_wires {name} {
    global build_dir platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_wires $name
}

# Report worst slack by clock at both corners, and the totals
proc report_stage {} {
    foreach {corner delay} {slow max fast min slow min} {
        puts "slack: $corner $delay"
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end
    }
    puts "slack: worst setup [format %.1f [worst_slack -max]], total [format %.1f [total_negative_slack -max]]"
    puts "slack: worst hold [format %.1f [worst_slack -min]], total [format %.1f [total_negative_slack -min]]"
}
