# expect: ^MISS spare_[0-9]+_[0-9]+: none of its 25 cells is in the layout$
# expect: ^MISS spare clusters: [0-9]+ of [0-9]+ in the layout$
# expect: ^MISS [0-9]+ registers over 25 um from a cluster
# expect: ^MISS largest register distance
source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

# cluster centres
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        dict lappend cells $cluster $inst
    }
}
set centres {}
dict for {cluster insts} $cells {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The cluster farthest from its nearest neighbour leaves the widest gap, so
# its registers must then fall outside the limit.
set chosen ""
set widest -1
dict for {cluster place} $centres {
    set nearest Inf
    dict for {other other_place} $centres {
        if {$other ne $cluster} {
            set distance [expr {hypot([lindex $place 0] - [lindex $other_place 0], [lindex $place 1] - [lindex $other_place 1])}]
            set nearest [expr {min($nearest, $distance)}]
        }
    }
    if {$nearest > $widest} {
        set widest $nearest
        set chosen $cluster
    }
}
if {$chosen eq ""} {
    puts "no spare cluster in $::env(SOURCE_DEF)"
    exit 1
}

foreach inst [dict get $cells $chosen] {
    odb::dbInst_destroy $inst
}
puts [format "removed %s, %d cells, %.2f um from its nearest cluster" $chosen [llength [dict get $cells $chosen]] \
    [expr {$widest / [$block getDefUnits]}]]
write_def $::env(BROKEN_DEF)
