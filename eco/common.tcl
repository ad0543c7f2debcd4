# ECO procedures

# Read the names of the registers to gate, one a line, without escapes
proc read_register_names {path} {
    set names {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        set name [string map {\\ ""} [string trim $line]]
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $stream
    if {[llength $names] == 0} {
        error "eco: FAIL, $path names no register"
    }
    return $names
}

# Count the violations of a router report, which must exist
proc count_violations {path} {
    if {![file exists $path]} {
        error "eco: FAIL, the router wrote no violation report"
    }
    set violations 0
    set report [open $path]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $report
    return $violations
}
