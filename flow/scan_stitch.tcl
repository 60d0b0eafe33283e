set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# chains by location
# The flops are cut into one column of equal count for each chain, from west
# to east, in the order of the scan pins along the south edge. A chain runs
# north through the west half of its column and back south through the east
# half, so that it starts and ends near its pins.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    lappend chains [lmap flop [concat $north $south] { lindex $flop 0 }]
}

# no chain starts or ends on a spare flop
# A spare flop's clock is off in mode func, so a chain end there would leave
# its scan port without timing in that mode. Such an end trades places with
# the nearest design flop of its chain.
proc is_spare {flop} {
    string match spare_* [$flop getName]
}
proc design_end {flops target step} {
    if {![is_spare [lindex $flops $target]]} {
        return $flops
    }
    for {set index [expr {$target + $step}]} {$index >= 0 && $index < [llength $flops]} {incr index $step} {
        if {![is_spare [lindex $flops $index]]} {
            set spare [lindex $flops $target]
            lset flops $target [lindex $flops $index]
            lset flops $index $spare
            return $flops
        }
    }
    error "a scan chain of spare flops alone"
}
set chains [lmap flops $chains { design_end [design_end $flops 0 1] [expr {[llength $flops] - 1}] -1 }]

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# a constant that drove a scan output before stitching goes with its cells
proc remove_undriven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                remove_undriven $input
            }
        }
    }
}

set lengths {}
set chain 0
foreach flops_of_chain $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops_of_chain {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
        remove_undriven $old
    }
    lappend lengths [llength $flops_of_chain]
    incr chain
}
puts "scan chains: [llength $chains], lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $total flops"
