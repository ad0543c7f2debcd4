# Port slack table

# Write each port's worst setup and hold slack, and the clock at the block's end
# of its worst setup path, which is the capturing clock of an input and the
# launching clock of an output
proc write_port_table {file_name} {
    set table [open $file_name w]
    puts $table "port\tdirection\tsetup\thold\tclock"
    foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slack [dict create max none min none]
        set clock -
        foreach path_end [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            set delay [$path_end min_max]
            set value [get_property $path_end slack]
            if {[dict get $slack $delay] ne "none" && [dict get $slack $delay] <= $value} continue
            dict set slack $delay $value
            if {$delay eq "max"} {
                set end_clock [get_property $path_end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
                set clock [expr {$end_clock eq "NULL" ? "-" : [get_full_name $end_clock]}]
            }
        }
        set texts [lmap delay {max min} {
            set value [dict get $slack $delay]
            expr {$value eq "none" ? "none" : [format %.2f $value]}
        }]
        puts $table [join [list $name $direction {*}$texts $clock] \t]
    }
    close $table
}
