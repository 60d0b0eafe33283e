source flow/settings.tcl
source scripts/results.tcl

set distance_limit 25.0
set name_pitch 15.0
set target_chains 16

# cells of a cluster: kind, count and the function that its master must have
set kinds {
    inv   4 INV
    buf   2 BUF
    nand2 2 NAND2
    nor2  2 NOR2
    and2  1 AND2
    or2   1 OR2
    nand3 1 NAND3
    nor3  1 NOR3
    aoi21 1 AOI21
    oai21 1 OAI21
    aoi22 1 AOI22
    oai22 1 OAI22
    xor2  1 XOR2
    xnor2 1 XNOR2
    icg   1 ICG
    flop  2 SDFH
    tie   1 TIELO
    high  1 TIEHI
}

# spare list of the flow
set clusters {}
set listed {}
set line_number 0
set handle [open $::env(SPARES_LIST)]
while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^cluster (spare_\d+_\d+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> name x y]} {
        if {[dict exists $clusters $name]} {
            miss "spare list line $line_number: $name listed twice"
        }
        dict set clusters $name [list $x $y]
    } elseif {[regexp {^cell (\S+) (\S+) (\S+)$} $line -> name master cluster]} {
        if {[dict exists $listed $name]} {
            miss "spare list line $line_number: $name listed twice"
        }
        dict set listed $name [list $master $cluster]
    } elseif {[string trim $line] ne ""} {
        miss "spare list line $line_number not understood: $line"
    }
}
close $handle
if {![dict size $clusters] || ![dict size $listed]} {
    miss "spare list $::env(SPARES_LIST) holds [dict size $clusters] clusters and [dict size $listed] cells"
    puts "SPARES FAIL"
    exit 1
}
set planned_cells 0
foreach {kind count function} $kinds {
    incr planned_cells $count
}
check {[dict size $clusters] == $spare_clusters && [dict size $listed] == $spare_clusters * $planned_cells} \
    "spare list: [dict size $clusters] clusters and [dict size $listed] cells, the plan has $spare_clusters and [expr {$spare_clusters * $planned_cells}]"

# spares that a metal change took
# No file, or an empty one, means that none is used.
set used {}
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$used_file ne "" && [file exists $used_file]} {
    set line_number 0
    set handle [open $used_file]
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} {
            continue
        }
        if {[llength $fields] != 3} {
            miss "used spares line $line_number not understood: $line"
            continue
        }
        lassign $fields name master net
        if {[dict exists $used $name]} {
            miss "used spares line $line_number: $name listed twice"
        } elseif {![dict exists $listed $name]} {
            miss "used spares line $line_number: $name is no cell of the spare list"
        } else {
            if {$master ne [lindex [dict get $listed $name] 0]} {
                miss "used spares line $line_number: $name as $master, listed as [lindex [dict get $listed $name] 0]"
            }
            dict set used $name $net
        }
    }
    close $handle
}
if {$used_file eq ""} {
    puts "used spares: none, no list given"
} elseif {![file exists $used_file]} {
    puts "used spares: none, $used_file does not exist"
} else {
    puts "used spares: [dict size $used] in $used_file"
}

# places of the base layout, from its hand-off spare list
set places {}
if {[info exists ::env(SPARES_PLACES)]} {
    set handle [open $::env(SPARES_PLACES)]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] in {6 7} && [lindex $fields 0] ne "name"} {
            dict set places [lindex $fields 0] [lrange $fields 2 4]
        } elseif {[llength $fields] && [lindex $fields 0] ne "name"} {
            miss "spare places: line not understood: $line"
        }
    }
    close $handle
    if {[dict size $places] != [dict size $listed]} {
        miss "spare places: [dict size $places] spares in $::env(SPARES_PLACES), [dict size $listed] in the spare list"
    }
}

# list against the cluster kinds
# A cluster takes its name from the 15 um grid square of its planned centre.
set members {}
set kind_of {}
dict for {name place} $clusters {
    lassign $place x y
    set expected [format "spare_%d_%d" [expr {int(floor($y / $name_pitch))}] [expr {int(floor($x / $name_pitch))}]]
    if {$name ne $expected} {
        miss "spare list: $name planned at $x $y um, which names $expected"
    }
    dict set members $name {}
}
dict for {name entry} $listed {
    lassign $entry master cluster
    if {![dict exists $clusters $cluster]} {
        miss "spare list: $name in $cluster, which is not listed"
        continue
    }
    dict lappend members $cluster $name
}
dict for {cluster names} $members {
    set expected {}
    foreach {kind count function} $kinds {
        for {set index 0} {$index < $count} {incr index} {
            set name ${cluster}_$kind$index
            lappend expected $name
            dict set kind_of $name $kind
            if {[dict exists $listed $name] && ![string match ${function}x* [lindex [dict get $listed $name] 0]]} {
                miss "spare list: $name is [lindex [dict get $listed $name] 0], which is no $function"
            }
        }
    }
    foreach name $expected {
        if {$name ni $names} {
            miss "spare list: $cluster has no $name"
        }
    }
    foreach name $names {
        if {$name ni $expected} {
            miss "spare list: $name is no cell of the plan"
        }
    }
}

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc centre {inst} {
    global dbu die
    set box [$inst getBBox]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}] \
        [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]]
}

# spare cells in the layout
set spares {}
set registers {}
set design_gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        dict set spares $name $inst
        if {![dict exists $listed $name]} {
            miss "$name ([$master getName]) is not in the spare list"
        }
    } elseif {[$master isSequential] && ![$master isBlock]} {
        if {[string match ICG* [$master getName]]} {
            incr design_gates
        } else {
            lappend registers $inst
        }
    }
}

set orientations {R0 N R180 S MY FN MX FS}
set present {}
set by_kind {}
set changed {}
set moved 0
dict for {cluster names} $members {
    set found [lmap name $names { expr {[dict exists $spares $name] ? $name : [continue]} }]
    if {![llength $found]} {
        miss "$cluster: none of its [llength $names] cells is in the layout"
        continue
    }
    dict set present $cluster $found
    foreach name $names {
        set master [lindex [dict get $listed $name] 0]
        if {$name ni $found} {
            miss "$name ($master) is missing"
            continue
        }
        set inst [dict get $spares $name]
        set kind [expr {[dict exists $kind_of $name] ? [dict get $kind_of $name] : "other"}]
        dict incr by_kind $kind
        if {[[$inst getMaster] getName] ne $master} {
            miss "$name is [[$inst getMaster] getName], listed as $master"
            dict incr changed $kind
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            miss "$name is not placed ([$inst getPlacementStatus])"
        }
        if {[dict size $places]} {
            lassign [$inst getLocation] x y
            set place [list [format %.3f [expr {double($x - [$die xMin]) / $dbu}]] \
                [format %.3f [expr {double($y - [$die yMin]) / $dbu}]] [dict get $orientations [$inst getOrient]]]
            if {![dict exists $places $name]} {
                miss "$name has no place in $::env(SPARES_PLACES)"
                incr moved
            } elseif {$place ne [dict get $places $name]} {
                miss "$name is at [join $place], placed at [join [dict get $places $name]] in the base layout"
                incr moved
            }
        }
    }
}
if {[dict size $places]} {
    check {$moved == 0} "spares off their place in the base layout: $moved"
}
check {[dict size $present] == [dict size $clusters]} "spare clusters: [dict size $present] of [dict size $clusters] in the layout"
set total [tcl::mathop::+ 0 {*}[dict values $by_kind]]
set total_changed [tcl::mathop::+ 0 {*}[dict values $changed]]
check {$total == [dict size $listed] && $total_changed == 0} \
    "spare cells: $total of [dict size $listed] in the layout, $total_changed on another master than listed"
set used_by_kind {}
set used_by_cluster {}
dict for {name net} $used {
    dict incr used_by_kind [expr {[dict exists $kind_of $name] ? [dict get $kind_of $name] : "other"}]
    dict lappend used_by_cluster [lindex [dict get $listed $name] 1] $name
}
foreach {kind count function} $kinds {
    set found [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
    set other [expr {[dict exists $changed $kind] ? [dict get $changed $kind] : 0}]
    set taken [expr {[dict exists $used_by_kind $kind] ? [dict get $used_by_kind $kind] : 0}]
    puts [format "spare %-6s %5d of %d, %d on another master, %d used, %d free" $kind $found \
        [expr {$count * [dict size $clusters]}] $other $taken [expr {$found - $taken}]]
}

# used and free cells of every cluster against the plan
set planned 0
foreach {kind count function} $kinds {
    incr planned $count
}
set short 0
dict for {cluster names} $members {
    set found [expr {[dict exists $present $cluster] ? [llength [dict get $present $cluster]] : 0}]
    set taken [expr {[dict exists $used_by_cluster $cluster] ? [dict get $used_by_cluster $cluster] : {}}]
    set free [llength [lmap name [expr {[dict exists $present $cluster] ? [dict get $present $cluster] : {}}] \
        { expr {$name in $taken ? [continue] : $name} }]]
    if {[llength $taken]} {
        set short_names [lmap name [lsort -dictionary $taken] { string range $name [string length ${cluster}_] end }]
        puts "$cluster: [llength $taken] used ([join $short_names {, }]), $free free"
    }
    if {[llength $taken] + $free != $planned} {
        miss "$cluster: [llength $taken] used and $free free, $planned planned"
        incr short
    }
}
check {$short == 0} "clusters with their $planned planned cells, used and free: [expr {[dict size $members] - $short}] of [dict size $members], [dict size $used] used in [dict size $used_by_cluster]"
set spare_gates [expr {[dict exists $by_kind icg] ? [dict get $by_kind icg] : 0}]
puts "clock gates: $design_gates of the design, $spare_gates spare"

# pins of a spare by their use
proc pin {name pin} {
    global spares
    if {![dict exists $spares $name]} {
        return NULL
    }
    return [[dict get $spares $name] findITerm $pin]
}

proc data_inputs {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
        return {}
    }
    if {[string match SDFH* $name]} {
        return [list [$inst findITerm D]]
    }
    return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net is followed back from a pin through cells whose master matches
# the pattern, to the port. The answer is {port steps inverters} or
# {"" text}.
proc source_port {iterm pattern} {
    set net [$iterm getNet]
    set steps 0
    set inverters 0
    while {$steps < 64} {
        if {$net eq "NULL"} {
            return [list "" "an unconnected pin after $steps cells"]
        }
        set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
        set drivers [lmap item [$net getITerms] { expr {[$item isOutputSignal] ? $item : [continue]} }]
        if {[llength $ports] + [llength $drivers] != 1} {
            return [list "" "net [$net getName] with [llength $ports] ports and [llength $drivers] cells driving it"]
        }
        if {[llength $ports]} {
            return [list [lindex $ports 0] $steps $inverters]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $master]} {
            return [list "" "[pin_name $driver] ($master) after $steps cells"]
        }
        if {[string match *INV* $master]} {
            incr inverters
        }
        set inputs [lmap item [$inst getITerms] { expr {[$item isInputSignal] ? $item : [continue]} }]
        set net [[lindex $inputs 0] getNet]
        incr steps
    }
    return [list "" "a loop or a chain of more than 64 cells"]
}

# data pins, clock and scan enable, cluster by cluster
set floating 0
set tied_count 0
set loaded 0
set clock_faults 0
set enable_faults 0
set clock_depths {}
set used_found 0
set used_faults 0
dict for {cluster names} $present {
    set tie [pin ${cluster}_tie0 L]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [$tie getNet]}]
    if {$tie ne "NULL" && $tie_net eq "NULL"} {
        miss "${cluster}_tie0/L drives no net"
    }
    set tied {}
    set kept {}
    foreach name $names {
        if {![dict exists $spares $name]} {
            continue
        }
        set inst [dict get $spares $name]

        # used spare
        # Its inputs may stay on the cluster's tie nets, as a three-input gate
        # taken for two inputs needs.
        if {[dict exists $used $name]} {
            incr used_found
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            lappend kept {*}$inputs
            set open [lmap iterm $inputs { expr {[$iterm getNet] eq "NULL" ? $iterm : [continue]} }]
            foreach iterm $open {
                miss "[pin_name $iterm] is floating"
            }
            if {[llength $open]} {
                incr used_faults
                continue
            }
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            set listed_net [dict get $used $name]
            set output [lindex $outputs 0]
            if {[llength $outputs] != 1 || [$output getNet] eq "NULL"} {
                miss "$name drives no net, listed as used on $listed_net"
                incr used_faults
                continue
            }
            set net [$output getNet]
            set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
            set loads [expr {[llength [$net getITerms]] - $drivers + [llength [$net getBTerms]]}]
            if {[$net getName] ne $listed_net} {
                miss "[pin_name $output] drives [$net getName], listed as used on $listed_net"
                incr used_faults
            } elseif {$drivers != 1 || $loads < 1} {
                miss "[pin_name $output] on $listed_net with $drivers drivers and $loads loads"
                incr used_faults
            }
            continue
        }
        if {[regexp {_(tie|high)0$} $name]} {
            continue
        }
        foreach iterm [data_inputs $inst] {
            if {$iterm eq "NULL"} {
                continue
            }
            lappend tied $iterm
            incr tied_count
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                miss "[pin_name $iterm] is floating"
                incr floating
            } elseif {$net ne $tie_net} {
                miss "[pin_name $iterm] is on [$net getName], not on the tie net of $cluster"
                incr floating
            }
        }
        if {[regexp {_(icg|flop)[0-9]$} $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads} {
                miss "[pin_name $iterm] drives $loads loads on [$net getName]"
                incr loaded
            }
        }
    }
    if {$tie_net ne "NULL"} {
        foreach bterm [$tie_net getBTerms] {
            miss "tie net [$tie_net getName] of $cluster reaches port [$bterm getName]"
            incr loaded
        }
        foreach iterm [$tie_net getITerms] {
            if {$iterm eq $tie || $iterm in $tied || $iterm in $kept} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                miss "[pin_name $iterm] also drives the tie net [$tie_net getName] of $cluster"
            } else {
                miss "[pin_name $iterm] loads the tie net [$tie_net getName] of $cluster"
            }
            incr loaded
        }
    }

    # spare clock gate
    set gate ${cluster}_icg0
    if {![dict exists $spares $gate]} {
        continue
    }
    set enable [pin $gate ENA]
    set high [pin ${cluster}_high0 H]
    set enable_net [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]
    if {$enable_net ne "NULL"} {
        set others [lmap iterm [$enable_net getITerms] { expr {$iterm in [list $enable $high] || $iterm in $kept ? [continue] : $iterm} }]
    }
    if {$high eq "NULL" || $enable_net eq "NULL" || $enable_net ne [$high getNet]
            || [llength $others] || [llength [$enable_net getBTerms]]} {
        miss "$gate/ENA is not on the tie-high net of $cluster alone"
        incr clock_faults
    }
    set output [[pin $gate GCLK] getNet]
    set flop_clocks [lmap name [list ${cluster}_flop0 ${cluster}_flop1] { pin $name CLK }]
    if {$output eq "NULL"} {
        miss "$gate/GCLK drives no net"
        incr clock_faults
    } else {
        set sinks [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set drivers [llength [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
        if {$drivers != 1 || [llength [$output getBTerms]] || [lsort $sinks] ne [lsort $flop_clocks]} {
            miss "$gate/GCLK net [$output getName] drives [join [lmap iterm $sinks { pin_name $iterm }] {, }], not the two spare flop clocks"
            incr clock_faults
        }
    }
    lassign [source_port [pin $gate CLK] {^(BUF|INV|CKINV)}] port steps inverters
    if {$port ne "clk" || $steps < 1 || $inverters % 2} {
        if {$port eq ""} {
            miss "$gate/CLK reaches no clock port: $steps"
        } else {
            miss "$gate/CLK reaches $port after $steps tree cells with $inverters inverters"
        }
        incr clock_faults
    } else {
        lappend clock_depths $steps
    }

    # test enables
    # Repair buffers scan_en with inverter pairs as well as buffers, so an
    # even count of inverters is accepted.
    foreach name [list $gate ${cluster}_flop0 ${cluster}_flop1] {
        if {![dict exists $spares $name]} {
            continue
        }
        lassign [source_port [pin $name SE] {^(BUF|INV|HB)}] port steps inverters
        if {$port eq ""} {
            miss "$name/SE reaches no scan enable: $steps"
            incr enable_faults
        } elseif {$port ne "scan_en" || $inverters % 2} {
            miss "$name/SE reaches $port after $steps cells with $inverters inverters"
            incr enable_faults
        }
    }
}
check {$used_found == [dict size $used] && $used_faults == 0} \
    "used spares with every input on a net and driving their listed net: [expr {$used_found - $used_faults}] of [dict size $used]"
check {$floating == 0} "spare data inputs off their tie net: $floating of $tied_count"
check {$loaded == 0} "loads on spare gate outputs and tie nets: $loaded"
if {[llength $clock_depths]} {
    set depth_range "[tcl::mathfunc::min {*}$clock_depths] to [tcl::mathfunc::max {*}$clock_depths]"
} else {
    set depth_range none
}
check {$clock_faults == 0} "spare clock gate faults: $clock_faults (tree cells above a spare gate $depth_range)"
check {$enable_faults == 0} "spare test enables off scan_en: $enable_faults"

# scan chains
# The scan inputs that a net reaches through buffers and inverters, with
# the other loads that it reaches. Repair puts inverter pairs into scan
# paths, so inverters are followed too.
proc scan_loads {net} {
    set found {}
    set other 0
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            } else {
                incr other
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list SI $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                incr other
            }
        }
    }
    return [list $found $other]
}

set spare_flops [lmap {name inst} $spares { expr {[regexp {_flop[0-9]$} $name] ? $name : [continue]} }]
set chained {}
set flop_count [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        miss "chain $chain: no net on scan_in\[$chain\]"
        continue
    }
    set net [$input getNet]
    set length 0
    set spare_count 0
    set end ""
    set previous ""
    while {$length <= $flop_count} {
        lassign [scan_loads $net] loads other
        if {$previous in $spare_flops && $other && ![dict exists $used $previous]} {
            miss "$previous/QN drives $other loads beside the chain"
        }
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan inputs on [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [$object getName]
        incr length
        if {$name in $spare_flops} {
            incr spare_count
            dict lappend chained $name $chain
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "$name/QN unconnected"
            break
        }
        set previous $name
    }
    if {$end ne "scan_out\[$chain\]"} {
        miss "chain $chain: ends at $end after $length flops, not at scan_out\[$chain\]"
    }
    puts [format "chain %2d: %5d flops, %d spare" $chain $length $spare_count]
}
set unchained 0
foreach name $spare_flops {
    if {![dict exists $chained $name]} {
        miss "$name lies in no chain"
        incr unchained
    } elseif {[llength [dict get $chained $name]] > 1} {
        miss "$name lies in chains [join [dict get $chained $name] {, }]"
        incr unchained
    }
}
check {$unchained == 0} "spare flops in one chain each: [expr {[llength $spare_flops] - $unchained}] of [llength $spare_flops]"

# distance from every register to the nearest cluster centre
set centres {}
set shift_largest 0.0
set shift_cluster ""
set spread_largest 0.0
set spread_cell ""
dict for {cluster names} $present {
    set xs {}
    set ys {}
    foreach name $names {
        lassign [centre [dict get $spares $name]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set centres $cluster [list $x $y]
    foreach name $names cell_x $xs cell_y $ys {
        set spread [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$spread > $spread_largest} {
            set spread_largest $spread
            set spread_cell $name
        }
    }
    lassign [dict get $clusters $cluster] planned_x planned_y
    set shift [expr {hypot($x - $planned_x, $y - $planned_y)}]
    if {$shift > $shift_largest} {
        set shift_largest $shift
        set shift_cluster $cluster
    }
}
puts [format "largest shift of a cluster centre from its planned point: %.2f um (%s)" $shift_largest $shift_cluster]
puts [format "largest distance of a spare from its cluster centre: %.2f um (%s)" $spread_largest $spread_cell]

set largest -1.0
set farthest ""
set farthest_cluster ""
set gaps {}
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_cluster ""
    dict for {cluster place} $centres {
        set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > $largest} {
        set largest $nearest
        set farthest [$inst getName]
        set farthest_cluster $nearest_cluster
    }
    if {$nearest > $distance_limit} {
        dict lappend gaps $nearest_cluster [list $nearest [$inst getName]]
    }
}
dict for {cluster found} $gaps {
    lassign [lindex [lsort -real -decreasing -index 0 $found] 0] distance name
    miss [format "%d registers over %.0f um from a cluster, nearest %s, farthest %s at %.2f um" \
        [llength $found] $distance_limit $cluster $name $distance]
}
if {![llength $registers] || ![dict size $centres]} {
    miss "distance not measured: [llength $registers] registers, [dict size $centres] clusters"
} else {
    check {$largest <= $distance_limit} [format "largest register distance: %.2f um (%s to %s), limit %.0f um, %d registers" \
        $largest $farthest $farthest_cluster $distance_limit [llength $registers]]
}

if {$misses} {
    puts "$misses faults"
    puts "SPARES FAIL"
    exit 1
}
puts "SPARES PASS"
exit 0
