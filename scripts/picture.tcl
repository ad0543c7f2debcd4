# Layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF)
set png_file $::env(PNG)
set width [expr {[info exists ::env(WIDTH)] ? double($::env(WIDTH)) : 1000.0}]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
puts "picture: reading $def_file"
read_def $def_file

# Show cells, macros, pins and blockages, and leave the supply grid and routing faint
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Blockages/*" visible true

# Shade the cell density in place of the cells, which are noise at this scale
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_display_controls "Heat Maps/Placement Density" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution [expr {[lindex $area 2] / $width}] $png_file
puts "picture: wrote $png_file"
