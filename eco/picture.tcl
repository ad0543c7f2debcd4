# ECO layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF)
set png_file $::env(PNG)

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

# Show the macros and the cell density, without wires or the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Highlight the added cells and their nets
select -type Inst -name "eco_*" -highlight 0
select -type Net -name "eco_*" -highlight 1
set count [llength [get_cells eco_*]]
puts "picture: $count added cells highlighted"

set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution [expr {[lindex $area 2] / 1000.0}] $png_file
puts "picture: wrote $png_file"
