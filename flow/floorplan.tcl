source flow/settings.tcl

set_thread_count $threads
load_libraries slow
read_verilog build/synth/$design.v
link_design $design
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_object [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# area of the scan netlist
# Every flop becomes the SDFH of its size and threshold in the next stage,
# so the core is sized for the larger cell.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# core outline
# Taps stand one every tap distance in each row, with one at each end.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set taps [expr {($core_height / $row_height) * ($aspect * $core_height / $tap_distance + 2)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# macros by master, in the order of the indices in their names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [regexp -all -inline {\d+} [$inst getName]] [$inst getName]]
        }
    }
    set sorted [lsort -dictionary -index 0 $found]
    return [lmap item $sorted { lindex $item 1 }]
}

# window memories along the north edge
# Each reference takes a third of the width, with its three macros over its
# fine lane group. The first macro is mirrored, so that it faces the channel
# that it shares with the second, and the third faces a channel of its own on
# its east side. The west macro of reference 0 stands flush with the core edge.
# place_macro moves each macro by less than a track, so that its pins sit on
# the routing tracks, and the rows stay a pin pitch clear of the core top.
set windows [macros_of fakeram_256x128]
set window_master [$db findMaster fakeram_256x128]
set window_width [expr {[$window_master getWidth] / double($dbu)}]
set window_height [expr {[$window_master getHeight] / double($dbu)}]
set group_width [expr {$core_width / 3.0}]
set spare [expr {$group_width - 3 * $window_width}]
set shared_channel [expr {round(0.55 * $spare / $site_width) * $site_width}]
set pin_pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]
set window_y [expr {floor(($core_top - $window_height) / $pin_pitch) * $pin_pitch}]
foreach name $windows index {0 1 2 3 4 5 6 7 8} {
    set reference [expr {$index / 3}]
    set bank [expr {$index % 3}]
    set x [expr {$core_left + round($reference * $group_width / $site_width) * $site_width}]
    switch $bank {
        0 { place_macro -macro_name $name -location [list $x $window_y] -orientation MY }
        1 { place_macro -macro_name $name -location [list [expr {$x + $window_width + $shared_channel}] $window_y] -orientation R0 }
        2 { place_macro -macro_name $name -location [list [expr {$x + 2 * $window_width + $shared_channel}] $window_y] -orientation MY }
    }
}
puts [format "window channels %.2f um shared, %.2f um single" $shared_channel [expr {$spare - $shared_channel}]]

# quarter memories along the south edge, under the coarse array
# Each faces a channel on its west side.
set quarters [macros_of fakeram7_64x256]
set quarter_master [$db findMaster fakeram7_64x256]
set quarter_width [expr {[$quarter_master getWidth] / double($dbu)}]
set quarter_pitch [expr {$quarter_width + $channel_quarter}]
set x [expr {$core_left + round((($core_width - 3 * $quarter_pitch) / 2 + $channel_quarter) / $site_width) * $site_width}]
foreach name $quarters {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + round($quarter_pitch / $site_width) * $site_width}]
}

# current-block memories on the west edge, next to the cb_* pins
# They stand flush with the core edge and are mirrored, so that their pins
# face the decoder. A gap of a few tracks between the two keeps the wires to
# the end pins of one clear of the other's obstruction.
set blocks [macros_of fakeram7_128x64]
set block_master [$db findMaster fakeram7_128x64]
set block_height [expr {[$block_master getHeight] / double($dbu)}]
set stack_pitch [expr {ceil(($block_height + $stack_gap) / $pin_pitch) * $pin_pitch}]
set stack_bottom [expr {$core_bottom + round((($window_y - $core_bottom - $stack_pitch - $block_height) / 2) / $pin_pitch) * $pin_pitch}]
foreach name $blocks index {0 1} {
    place_macro -macro_name $name -location [list $core_left [expr {$stack_bottom + $index * $stack_pitch}]] -orientation MY
}
set stack_top [expr {$stack_bottom + $stack_pitch + $block_height}]

# rows, with halos around the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan pins, one pair for each column of flops that a chain takes
# Chain i sits in the i-th column from the west once stitched by location, so
# its input and output stand together under that column.
set slot [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $slot}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.48}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.48}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$core_left + $core_width / 2 + $slot / 4}] 0] -force_to_die_boundary

# pins by interface
# Inputs and outputs of one stream sit together on their edge. No west pin
# stands in front of the macros flush with that edge.
set_io_pin_constraint -pin_names [get_ports {clk rst_n cb_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {rf_* rq_*}] \
    -region [format "top:%.2f-%.2f" [expr {$core_left + $group_width / 2}] [expr {$core_right - $group_width / 2}]]
set_io_pin_constraint -pin_names [get_ports {res_*}] \
    -region [format "right:%.2f-%.2f" $core_bottom $window_y]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance [expr {2 * $core_margin}] \
    -exclude [format "left:%.2f-%.2f" [expr {$stack_bottom - $core_margin}] [expr {$stack_top + $core_margin}]] \
    -exclude [format "left:%.2f-%.2f" [expr {$window_y - $core_margin}] $die_height]

# reserve for the chip buses
# One third of the M7 tracks, as routing blockage in evenly spaced vertical
# bands over the whole height, each the middle third of its period.
set layer [[ord::get_db_tech] findLayer $reserve_layer]
set track_pitch [expr {[$layer getPitchX] / double($dbu)}]
set bands [expr {max(1, round($die_width / $reserve_period))}]
set period [expr {$die_width / $bands}]
set reserved 0
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {round(($band * $period + $period / 3) / $track_pitch)}]
    set last [expr {round(($band * $period + 2 * $period / 3) / $track_pitch)}]
    odb::dbObstruction_create $block $layer \
        [expr {round($first * $track_pitch * $dbu)}] 0 \
        [expr {round($last * $track_pitch * $dbu)}] [expr {round($die_height * $dbu)}]
    incr reserved [expr {$last - $first}]
}
puts [format "M7 reserve: %d bands of %.2f um, %d of %d tracks" $bands [expr {$period / 3}] $reserved [expr {round($die_width / $track_pitch)}]]

report_design_area
write_db $flow_dir/2_1_floorplan.odb
