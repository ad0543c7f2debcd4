# Self-contained constraints

# Read the options
set keep {}
set title {}
set arguments $argv
while {[string match -* [lindex $arguments 0]]} {
    set arguments [lassign $arguments option value]
    switch -- $option {
        -keep {lappend keep [file normalize $value]}
        -title {lappend title $value}
        default {
            puts "merge: FAIL unknown option $option"
            exit 1
        }
    }
}
if {[llength $arguments] != 2} {
    puts "merge: FAIL usage: merge_sdc.tcl \[-keep FILE\]... \[-title TEXT\] INPUT OUTPUT"
    exit 1
}
lassign $arguments input output

# Stop on what cannot be merged, leaving no output
proc refuse {file line text} {
    global partial
    puts "merge: FAIL $file line $line: $text"
    if {[info exists partial]} {
        file delete $partial
    }
    exit 1
}

# Resolve a source argument in an interpreter that knows only the file name
# commands and the name of the file being read
proc resolve {word file line} {
    set resolver [interp create -safe]
    $resolver alias file resolve_file
    $resolver alias info resolve_info $file
    set code [catch {$resolver eval [list subst $word]} path]
    interp delete $resolver
    if {$code} {
        refuse $file $line "cannot resolve the sourced file $word: $path"
    }
    return $path
}

proc resolve_file {command args} {
    if {$command ni {join dirname tail}} {
        error "file $command is not resolved here"
    }
    file $command {*}$args
}

proc resolve_info {file command args} {
    if {$command ne "script" || [llength $args]} {
        error "info $command is not resolved here"
    }
    return $file
}

# Split a file into its commands, each with its first line number
proc commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    set found {}
    set buffer ""
    set first 0
    set number 0
    foreach text $lines {
        incr number
        if {$buffer eq ""} {
            set first $number
            set buffer $text
        } else {
            append buffer \n $text
        }
        if {[info complete $buffer\n] && ![regexp {(^|[^\\])(\\\\)*\\$} $buffer]} {
            lappend found $first $buffer
            set buffer ""
        }
    }
    if {$buffer ne ""} {
        refuse $file $first "command never ends"
    }
    return $found
}

# Write a file's commands, with every sourced file in its place
proc merge {file depth channel} {
    global keep
    if {$depth > 8} {
        refuse $file 0 "sources nest deeper than 8 files"
    }
    set count 0
    foreach {line command} [commands $file] {
        set trimmed [string trim $command]

        # Keep comments and blank lines as they are
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            puts $channel $command
            continue
        }

        # Replace a source command by the file that it names
        if {[regexp {^source\s+(.+)$} $trimmed -> word]} {
            set path [resolve [string trim $word] $file $line]
            set normal [file normalize $path]
            if {![file isfile $normal]} {
                refuse $file $line "sourced file $path does not exist"
            }
            if {$normal in $keep} {
                puts "merge: $file line $line keeps $normal sourced"
                puts $channel "source $normal"
                continue
            }
            puts "merge: $file line $line inlines $path"
            puts $channel "# Begin $path"
            incr count [merge $path [expr {$depth + 1}] $channel]
            puts $channel "# End $path"
            incr count
            continue
        }

        # Refuse what would read differently once inlined
        if {[regexp {(^|[\[;\{\n])\s*source\s} $command]} {
            refuse $file $line "a source inside another command cannot be inlined"
        }
        if {[regexp {\minfo\s+script\M} $command]} {
            refuse $file $line "info script would name the merged file"
        }
        if {![regexp {^proc\s} $trimmed] && [regexp {\mreturn\M} $command]} {
            refuse $file $line "a return outside a proc would end the merged file"
        }
        puts $channel $command
    }
    return $count
}

# Write the title, then the merged commands
if {![file isfile $input]} {
    refuse $input 0 "no such file"
}
file mkdir [file dirname $output]
set partial $output.partial
set channel [open $partial w]
if {[llength $title]} {
    foreach text $title {
        puts $channel "# $text"
    }
    puts $channel ""
}
set inlined [merge $input 0 $channel]
close $channel
file rename -force $partial $output
puts "merge: wrote $output from $input, $inlined files inlined"
