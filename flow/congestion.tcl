source flow/settings.tcl

# Congestion picture: the design with its clock tree, routed globally with the
# route stage's layers and capacity adjustment, drawn with the routing
# congestion heat map.
set_thread_count $threads
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_layer_adjustments
global_route -allow_congestion -verbose

# the heat map is drawn only with the viewer open, so the picture is taken there
proc congestion_picture {} {
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.5}] $::env(CONGESTION_PNG)
}
gui::show congestion_picture false
