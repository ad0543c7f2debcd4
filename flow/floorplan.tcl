# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

# Read the technology, the cells of each flavor and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design imc
read_sdc $flow_sdc
set_wire_values

# Size the core
# 3674 sites by 490 rows give 198.40 um by 132.30 um, about 1.5:1, with a margin
# of 8 rows on every side for the pins. The routed layout at the previous size
# held 16,274 um2 of cells, taps and macros, which is 62.0% of this core, and the
# die of 202.72 um by 136.62 um stays under the 27,700 um2 outline.
set site_width 0.054
set row_height 0.27
set margin [expr {8 * $row_height}]
set core_width [expr {[setting core_sites 3674] * $site_width}]
set core_height [expr {[setting core_rows 490] * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set_layers

# Place macros and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Insert taps, with rows cut one micron clear of every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

# Build the supply grid
source $flow_dir/grid.tcl

report_design_area
save_stage 2_floorplan
