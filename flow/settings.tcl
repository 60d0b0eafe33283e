set design colobus_me
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir build/flow
set final_stage 7_eco
set handoff_dir build/handoff
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set seed 7

# libraries
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
foreach {corner tag} {slow SS typical TT fast FF} {
    set cell_libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        lappend cell_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# cells kept out of the netlist
# The small xp cells crowd the lower layers. Flops without a scan twin, latches
# and negative-edge flops are barred so that every flop can take SDFH in scan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set synth_dont_use [concat $dont_use {SDF*}]

# floorplan
set site asap7sc7p5t
set utilization 0.62
set aspect 1.2
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set channel_quarter 15.0
set stack_gap 1.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set reserve_layer M7
set reserve_period 15.0
# The outline, pins and reserve bands are those of release 1.0. The floorplan
# stops when the scan netlist would fill the released core beyond the ceiling.
set released_floorplan flow/released_floorplan.tcl
set utilization_ceiling 0.66

# placement
set place_density 0.70
set scan_chains 16
# spare cells: clusters on a grid of at most this pitch below the window band,
# in its pin channels, and more until every register lies within reach of
# one, a few um under the limit that the final layout must keep
set spare_pitch 30.0
set spare_band_macro fakeram_256x128
set spare_limit 25.0
set spare_reach 22.0
# the plan's cluster count: where the grid, the channels and the gaps give
# fewer on a placement, more go where a register lies furthest from one
set spare_clusters 68
# PLACE_SEED changes the placement seed alone, to measure the spread of placed timing
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : $seed}]

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 55
# Leaves are filled up to this many sinks. Left at the builder's 64, the tree
# came out with 2,200 buffers on some placements and 1,600 on others, a
# milliwatt apart.
set clock_cluster_size 40
set clock_memory_buffer BUFx4_ASAP7_75t_SL
set clock_tap_buffer BUFx12_ASAP7_75t_SL
# A memory's clock is aimed this far after the registers' mean arrival at the
# tree stage. On the routed layout the memories came out about 17 ps earlier
# than aimed, and memories clocked early made setup repair resize some 12,000
# cells on the paths into them.
set clock_memory_offset 15
# port registers' largest distance from their mean arrival as memory gates
# join the tree, at placement estimates
set clock_port_skew 15
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The layout is closed at 625 ps, where sign-off's setup goal is 0. The flow's
# final setup at SS differs from sign-off's on the same layout by a few ps
# either way, so every setup aim below carries this guard above the goal: the
# hold repair and the power recovery keep it, setup repair aims beyond it.
set setup_guard 6
# Setup repair before routing aims 10 ps past the guard.
set setup_margin [expr {$setup_guard + 10}]

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4
# The quarter SRAMs' pins take nearly every M4 track along their west edges,
# and M6 is the only free horizontal layer over the SRAMs, so those two are
# derated less than the rest. M7 carries no pins and keeps its reserve bands
# as blockages.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.25 M6 0.10 M7 0.15}
# Setup repair on the routes aims less far than before the tree.
set route_setup_margin [expr {$setup_guard + 5}]

# power recovery on the routed design: the setup slack above its aim is given
# back in threshold voltage. The aim keeps room over the guard for the hold
# repair, whose delay cells and routes took up to 5.4 ps of setup from paths
# that the recovery had left at the guard (layout B).
# the threshold recovery tries only cells with this much setup slack above
# the guard
set power_least_slack 2.0
# passes over the cells; POWER_PASSES=0 leaves the recovery out, to measure
# what it saves on the same route
set power_passes [expr {[info exists ::env(POWER_PASSES)] ? $::env(POWER_PASSES) : 2}]
set power_setup_margin [expr {$setup_guard + 8}]

# the single hold repair, on the extracted route
set hold_margin 12
# Hold repair keeps 4 ps over the setup guard, since the routes of its delay
# cells take more than its estimate, so that no delay cell takes a path's
# setup under the guard.
set hold_setup_margin [expr {$setup_guard + 4}]

# recovery of hold cells that no path needs
set recover_batches 3
set recover_guard 1.5

# repair on the routed design
# The flow reads hold up to 6 ps better than sign-off, so an end under the
# hold repair's margin counts as a miss here too. Such an end gets one delay
# cell, whose delay at SS the end's setup slack must cover beside the goal.
set eco_rounds 3
set hold_goal $hold_margin
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_cell_delay 25

# fill
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

proc load_libraries {corners} {
    global cell_libs macro_libs tech_lef cell_lefs macro_lefs dont_use
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [concat $cell_libs($corner) $macro_libs] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [concat $cell_libs($corners) $macro_libs] {
            read_liberty $file
        }
    }
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# The one layout serves both speed grades and is closed against the faster
# grade's functional constraints, which differ from the base grade's in the
# period alone. Scan shift is the same in both.
set func_sdc constraints/func_1600.sdc
proc mode_constraints {mode} {
    expr {$mode eq "func" ? $::func_sdc : "constraints/$mode.sdc"}
}

# constraints as the layout steps see them
# The scan enable is left free, so that repair also sees the shift paths
# along the chains. Its own paths are held out of setup only: it does not
# change in functional mode, and their setup is that of the shift clock,
# which sign-off and make scan-enable time. Their hold is repaired like any
# other.
proc read_constraints {mode} {
    read_sdc [mode_constraints $mode]
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# slew and load limits after hold repair
# The delay cells are weak, so the limits are repaired behind them with the
# delay cells barred again, and with the delay cells themselves kept, since a
# larger cell in their place would undo the hold repair.
proc repair_design_after_hold {} {
    global hold_cells
    set delays [get_cells -quiet -filter "ref_name =~ HB*" *]
    set_dont_use $hold_cells
    if {[llength $delays]} {
        set_dont_touch $delays
    }
    repair_design
    if {[llength $delays]} {
        unset_dont_touch $delays
    }
    unset_dont_use $hold_cells
}

# Each corner gets the extracted parasitics. Read once, the file left the fast
# corner's hold some ps off from sign-off, which reads one corner at a time.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Picked before the extracted
# wires, that register was up to 11 ps off the mean at FF, and port paths read
# that much more hold than sign-off, so the constraints are read again.
proc read_extracted {spef} {
    read_parasitics $spef
    read_constraints func
}

proc set_layer_adjustments {} {
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc load_design {odb mode} {
    global platform_dir threads dont_use
    set_thread_count $threads
    load_libraries {slow fast}
    read_db $odb
    read_constraints $mode
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# a routed stage's database with its extracted parasitics, behind the tree
proc load_routed {stage} {
    global flow_dir min_layer max_layer min_clock_layer
    set ::clock_tree_built 1
    load_design $flow_dir/$stage.odb func
    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
    set_layer_adjustments
    read_extracted $flow_dir/$stage.spef
}

# a stage's own report: note prints a line and writes it there too
proc open_report {path} {
    set ::report [open $path w]
}
proc note {text} {
    puts $text
    puts $::report $text
}
