source flow/settings.tcl

set_thread_count $threads
load_libraries slow
read_verilog build/synth/$design.v
link_design $design
read_sdc $func_sdc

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
puts [format "cells %.1f um2, macros %.1f um2, taps %.0f" $cell_area $macro_area $taps]
puts [format "derived core %.3f x %.3f um" $core_width $core_height]

# released outline
# The derived core is only reported. The outline is held at the released one,
# and the flow stops when the netlist outgrows it, because a new outline moves
# pins and bands that the chip has already taken.
source $released_floorplan
if {$released_dbu != $dbu} {
    error "released figures at $released_dbu units a micron, database at $dbu"
}
lassign $released_core core_left core_bottom core_right core_top
# The core is counted in whole sites and rows, as the derivation counts it.
# The quarter memories sit at a tie of half a site, which the difference of
# the two corners would round the other way.
set core_width [expr {round(($core_right - $core_left) / $site_width) * $site_width}]
set core_height [expr {round(($core_top - $core_bottom) / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set starting_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "released core %.3f x %.3f um, utilization %.1f%% against %.0f%%" \
    $core_width $core_height [expr {100 * $starting_utilization}] [expr {100 * $utilization}]]
if {$starting_utilization > $utilization_ceiling} {
    error [format "the netlist fills %.1f%% of the core of $released_name, above the ceiling of %.0f%%" \
        [expr {100 * $starting_utilization}] [expr {100 * $utilization_ceiling}]]
}

initialize_floorplan -site $site -die_area $released_die -core_area $released_core
source $platform_dir/openRoad/make_tracks.tcl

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

# rows, with halos around the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins at their released places
# The scan pins pair under the flop columns of their chains, and the stream
# pins sit on the edges of their interfaces, as placed for release 1.0.
set ports [lsort [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]]
set released_names [lsort [lmap pin $released_pins { lindex $pin 0 }]]
if {$ports ne $released_names} {
    set new_ports [lmap name $ports { expr {$name in $released_names ? [continue] : $name} }]
    set gone [lmap name $released_names { expr {$name in $ports ? [continue] : $name} }]
    error "ports differ from $released_name (new: [lrange $new_ports 0 9], gone: [lrange $gone 0 9])"
}
foreach pin $released_pins {
    lassign $pin name layer edge x_min y_min x_max y_max
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}

# Every pin is read back, and its centre must lie on a track of its layer.
# place_pin keeps a centre that is off the tracks, which the router would
# only find at the end.
set moved {}
set off_track {}
foreach pin $released_pins {
    lassign $pin name layer edge x_min y_min x_max y_max
    set expected [lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
    set found {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    if {$found ne [list $layer {*}$expected]} {
        lappend moved "$name at {$found}"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set centre [expr {([lindex $expected 1] + [lindex $expected 3]) / 2}]
    } else {
        set tracks [$grid getGridX]
        set centre [expr {([lindex $expected 0] + [lindex $expected 2]) / 2}]
    }
    if {$centre ni $tracks} {
        lappend off_track "$name at $centre"
    }
}
if {[llength $moved] || [llength $off_track]} {
    error "pins off their released places: [lrange $moved 0 4]; off the tracks: [lrange $off_track 0 4]"
}
puts "[llength $released_pins] pins at their released places, on the tracks"

# reserve for the chip buses
# One third of the M7 tracks, in the released bands of blockage over the whole
# height.
set layer [[ord::get_db_tech] findLayer $reserve_layer]
set track_pitch [expr {[$layer getPitchX] / double($dbu)}]
set reserved 0
foreach band $released_bands {
    lassign $band band_layer x_min y_min x_max y_max
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $band_layer] \
        {*}[lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
    incr reserved [expr {round(($x_max - $x_min) / $track_pitch)}]
}
set die_width [expr {[lindex $released_die 2] - [lindex $released_die 0]}]
puts [format "M7 reserve: %d bands, %d of %d tracks" [llength $released_bands] $reserved [expr {round($die_width / $track_pitch)}]]

report_design_area
write_db $flow_dir/2_1_floorplan.odb
