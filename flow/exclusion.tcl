source flow/settings.tcl

# Revision 1.3 on the final database of release 1.2. The gates are written from the difference of
# the patched RTL in fine_select.sv and decision.sv, and every cell of release 1.2 stays where it is.
set start_dir $flow_dir
set start_stage $final_stage
set flow_dir build/eco/flow
set stage 8_exclusion
file mkdir $flow_dir/reports

set ::clock_tree_built 1
load_design $start_dir/$start_stage.odb func
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_layer_adjustments
read_spef $start_dir/$start_stage.spef

set db [ord::get_db]
set block [ord::get_db_block]

# the patch's cells, by role
set exclusion_cells {
    penalty_nor NOR4xp75_ASAP7_75t_L
    penalty_and AND4x2_ASAP7_75t_L
    cost_or OR2x2_ASAP7_75t_SL
    cost_nor NOR4xp75_ASAP7_75t_L
    cost_nor_last NOR2x1_ASAP7_75t_L
    cost_and AND4x1_ASAP7_75t_L
    cost_and_last AND2x2_ASAP7_75t_L
    excluded_and AND4x2_ASAP7_75t_L
    take_and AND2x4_ASAP7_75t_SL
    take_nand NAND2x2_ASAP7_75t_SL
    vector_and AND2x2_ASAP7_75t_SL
    field_or OR2x2_ASAP7_75t_SL
}

# paths that the patch lengthens, at both corners
proc report_touched {file} {
    set cost [get_pins {u_search.group*.u_group.u_select.cost5*/D}]
    set result [get_pins {u_search.u_decision.result_data*/D}]
    sta::redirect_file_begin $file
    foreach corner {slow fast} {
        foreach {endpoints label} [list $cost cost5 $result result_data] {
            sta::report_line "$label, $corner corner"
            report_checks -to $endpoints -path_delay max -corner $corner -format end -group_path_count 3 -digits 1
            report_checks -to $endpoints -path_delay min -corner $corner -format end -group_path_count 3 -digits 1
        }
    }
    sta::redirect_file_end
}
report_touched $flow_dir/reports/exclusion_before.rpt

proc flop {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "exclusion: no register $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "exclusion: [$inst getName]/$pin is not connected"
    }
    return $net
}

# New cells go to the mean place of the pins they join, or beside the register whose input they
# drive, and are legalized later.
proc add_cell {name role connections {beside ""}} {
    set master [$::db findMaster [dict get $::exclusion_cells $role]]
    set inst [odb::dbInst_create $::block $master exclusion_[string map {. _} $name]]
    set x 0
    set y 0
    set count 0
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [$other getPlacementStatus] ne "NONE"} {
                set box [$other getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$beside ne ""} {
        set box [$beside getBBox]
        $inst setLocation [$box xMin] [$box yMin]
    } elseif {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# Names of new cells and nets hold no dot, and a net never takes the name of a cell, as the
# parasitics file maps both through one table.
proc add_net {name} {
    set net [odb::dbNet_create $::block exclusion_net_[string map {. _} $name]]
    lappend ::touched $net
    return $net
}

# A register's D input is moved behind a new gate, whose input and output nets are returned. A
# hold buffer that drives the input alone stays next to the register, and the gate goes ahead of it.
proc intercept {register net_name} {
    set iterm [$register findITerm D]
    set driver [[$iterm getNet] getFirstOutput]
    if {[string match HB* [[[$driver getInst] getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 2} {
        set iterm [[$driver getInst] findITerm A]
        puts "exclusion: [$register getName] keeps its hold buffer [[$driver getInst] getName] at D"
    }
    set data [$iterm getNet]
    lappend ::touched $data
    $iterm disconnect
    set net [add_net $net_name]
    $iterm connect $net
    return [list $data $net]
}

# Registers that gain a load are swapped to the SLVT flavour of the same cell, which has the same
# footprint and pins, to win back the delay of the load.
proc faster {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
        $inst swapMaster [$::db findMaster ${base}_ASAP7_75t_SL]
        lappend ::swapped $inst
    }
}

# an AND of true register outputs, as NORs of the inverted outputs (the scan flops have QN only)
proc and_tree {prefix role_nor role_nor_last inverted} {
    set level {}
    set index 0
    while {[llength $inverted] > 0} {
        set group [lrange $inverted 0 3]
        set inverted [lrange $inverted 4 end]
        set net [add_net $prefix.nor$index]
        if {[llength $group] == 4} {
            add_cell $prefix.nor$index $role_nor [list A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3] Y $net]
        } else {
            add_cell $prefix.nor$index $role_nor_last [list A [lindex $group 0] B [lindex $group 1] Y $net]
        }
        lappend level $net
        incr index
    }
    return $level
}

set added {}
set touched {}
set swapped {}

# start cells stay where they are
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# fine selects: the cost of every candidate of an excluded reference is 0x3FFFF
foreach group {0 1 2} {
    set prefix group$group
    set select "u_search.group\[$group\].u_group.u_select"
    set inverted {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set register [flop "$select.penalty4\[$bit\]\$_DFF_P_"]
        faster $register
        set net [pin_net $register QN]
        lappend inverted $net
        lappend touched $net
    }
    set level [and_tree $prefix.penalty penalty_nor penalty_nor $inverted]
    set excluded [add_net $prefix.excluded]
    add_cell $prefix.excluded penalty_and [list A [lindex $level 0] B [lindex $level 1] C [lindex $level 2] D [lindex $level 3] Y $excluded]
    for {set bit 0} {$bit < 18} {incr bit} {
        set register [flop "$select.cost5\[$bit\]\$_DFF_P_"]
        lassign [intercept $register $prefix.cost$bit] sum cost
        add_cell $prefix.cost$bit cost_or [list A $sum B $excluded Y $cost] $register
    }
}

# decision: three winners at 0x3FFFF give the all-excluded beat
set inverted {}
foreach group {0 1 2} {
    for {set bit 0} {$bit < 18} {incr bit} {
        set register [flop "u_search.group\[$group\].u_group.u_select.best_cost\[$bit\]\$_DFFE_PP_"]
        faster $register
        set net [pin_net $register QN]
        lappend inverted $net
        lappend touched $net
    }
}
set level [and_tree decision.cost cost_nor cost_nor_last $inverted]
set joined {}
set index 0
while {[llength $level] > 0} {
    set group [lrange $level 0 3]
    set level [lrange $level 4 end]
    set net [add_net decision.cost.and$index]
    if {[llength $group] == 4} {
        add_cell decision.cost.and$index cost_and [list A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3] Y $net]
    } else {
        add_cell decision.cost.and$index cost_and_last [list A [lindex $group 0] B [lindex $group 1] Y $net]
    }
    lappend joined $net
    incr index
}
set excluded [add_net decision.excluded]
add_cell decision.excluded excluded_and [list A [lindex $joined 0] B [lindex $joined 1] C [lindex $joined 2] D [lindex $joined 3] Y $excluded]

# The constant top bits of result_data load 0 on the decision's take and hold otherwise
# (D = NOR2(QN, take)), so the take net is the other input of that gate.
set top [flop {u_search.u_decision.result_data[62]$_DFFE_PP_}]
set driver [[pin_net $top D] getFirstOutput]
if {$driver eq "NULL" || ![string match NOR2* [[[$driver getInst] getMaster] getName]]} {
    error "exclusion: result_data\[62\] is not loaded through a NOR2"
}
set own [pin_net $top QN]
set take {}
foreach pin {A B} {
    set net [[[$driver getInst] findITerm $pin] getNet]
    if {$net ne $own} {
        set take $net
    }
}
if {$take eq ""} {
    error "exclusion: no take net beside result_data\[62\]"
}
lappend touched $take
puts "exclusion: take of the decision is net [$take getName]"

# The new beat is ORed or masked after the existing load-enable logic, and only in a cycle of
# take, so that a held register keeps its value.
set taken [add_net decision.taken]
set kept [add_net decision.kept]
add_cell decision.taken take_and [list A $excluded B $take Y $taken]
add_cell decision.kept take_nand [list A $excluded B $take Y $kept]
foreach bit {16 17 62 63} {
    set register [flop "u_search.u_decision.result_data\[$bit\]\$_DFFE_PP_"]
    lassign [intercept $register decision.field$bit] data field
    add_cell decision.field$bit field_or [list A $data B $taken Y $field] $register
}
for {set bit 18} {$bit < 44} {incr bit} {
    set register [flop "u_search.u_decision.result_data\[$bit\]\$_DFFE_PP_"]
    lassign [intercept $register decision.vector$bit] data vector
    add_cell decision.vector$bit vector_and [list A $data B $kept Y $vector] $register
}
puts "exclusion: [llength $added] cells added, [llength [lsort -unique $touched]] nets touched, [llength $swapped] registers swapped to SLVT"

# new cells into free sites, start cells locked
global_connect
detailed_placement
check_placement

# only the touched nets are routed again
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/${stage}_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# antennas on the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "exclusion: antenna round $round, $violations nets"
    if {$violations == 0} {
        break
    }
    repair_antennas
    detailed_route -output_drc $flow_dir/reports/${stage}_drc.rpt -or_seed $seed \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}

filler_placement $fill_cells
global_connect
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
check_placement

write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
write_verilog $flow_dir/$stage.v

# extracted timing at both corners, and the touched paths again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
read_spef $flow_dir/$stage.spef
report_touched $flow_dir/reports/exclusion_after.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
