# Hand-off views at one corner and mode

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner $::env(CORNER)
set mode $::env(MODE)
set stem [expr {[info exists ::env(VIEW_STEM)] ? $::env(VIEW_STEM) : "imc"}]
set_thread_count $::env(THREADS)

# Read this corner alone, since a second corner loaded beside it leaks its
# clock-to-output delays into the model
source [file join [file dirname [file normalize [info script]]] .. scripts read_corner.tcl]
read_corner_libraries $corner

# Load the final layout, this mode's constraints and the extracted wires
read_db $build_dir/6_final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build_dir/6_final.spef

# Derate late clock paths one percent more than the constraints do. The router's
# timer reads the late clock tree about half a percent faster than the sign-off
# timer, which left input hold arcs up to 2.7 ps kinder than the block at SS
# (run record Model check).
set_timing_derate -late -clock -cell_delay 1.06
set_timing_derate -late -clock -net_delay 1.06

# Replace the writer's own first line with a header of ours
proc put_header {file header} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {\A(/\*[^\n]*\*/|#[^\n]*)\n} $text {} text
    set channel [open $file w]
    puts -nonewline $channel $header$text
    close $channel
}

# Write the timing model of this mode and corner
set conditions [dict get {SS "0.63 V, 100 C" FF "0.77 V, 0 C"} $corner]
set constraints $::env(MODE_SDC)
set model $views_dir/${stem}_${mode}_$corner.lib
write_timing_model -library_name ${stem}_${mode}_$corner $model
set notes [dict get {
    func {
 * Clocks: every arc refers to clk_pll or aclk, and the insertion is in the
 * clock tree path arcs, which the timer adds only to a propagated clock. A port
 * that the constraints time on clk_s or clk_half is checked against clk_pll
 * edges here, so time it with a multicycle of 4 (clk_s) or 2 (clk_half) clk_pll
 * periods for setup, one less for hold, and that clock's uncertainty. The
 * block captures scan_in[0] to scan_in[6] on whichever clock its first chain
 * register has, and takes that clock's uncertainty.
 *
 * Derates: the arcs carry the constraints' derates and 1% more on late clock
 * paths. Do not derate this cell again.
 *
 * Left out: path exceptions with -through or -to, which here are the bounds
 * of the aclk crossing. No port path crosses between aclk and the clk_pll
 * family, so no arc changes.
 *
 * Kept: exceptions from ports. rst_n and aresetn have a setup arc and no hold
 * arc. The constraints bound their paths to 678.168 ps with clock latency
 * ignored, which this model cannot carry, because its setup arc holds the
 * insertion. Bound only the chip's wire up to these pins.
}
    shift {
 * Clocks: every arc refers to scan_clk, which the root muxes pass to every
 * register in this mode. The insertion is in the clock tree path arcs, which
 * the timer adds only to a propagated clock.
 *
 * Derates: the arcs carry the constraints' derates and 1% more on late clock
 * paths. Do not derate this cell again.
 *
 * Left out: path exceptions with -through or -to, of which this mode's
 * constraints have none.
 *
 * Kept: exceptions from ports. rst_n and aresetn have a setup arc and no hold
 * arc. The constraints bound their paths to 10000 ps with clock latency
 * ignored, which this model cannot carry, because its setup arc holds the
 * insertion. Bound only the chip's wire up to these pins.
}
} $mode]
# Name the cell where the files take a stem of their own
set cell [[ord::get_db_block] getName]
set of_cell [expr {$stem eq $cell ? "" : " of cell $cell"}]
put_header $model "/*
 * $stem timing model$of_cell, mode $mode, corner $corner ($conditions)
 *
 * Written by make views (flow/views.tcl) from the final layout and its
 * extracted parasitics, with the $corner libraries alone loaded and the
 * constraints of $constraints less set_driving_cell. Do not edit.
 *
[string trim $notes \n]
 */
"

# Write the abstract once
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef $views_dir/$stem.lef
    put_header $views_dir/$stem.lef "# $stem abstract$of_cell, written by make views (flow/views.tcl) from the final layout. Do not edit.\n"
}
