# ECO layout picture

set def_file $::env(DEF)
set png_file $::env(PNG)

# Read the views and the layout
source [file join [file dirname [file normalize [info script]]] .. scripts read_views.tcl]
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
