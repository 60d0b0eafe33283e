source flow/settings.tcl
source scripts/readback.tcl

set lef $::env(READ_LEF)
set netlist $::env(READ_NETLIST)
set pin_rules {
    {rf_*}    north  M5
    {rq_*}    north  M5
    {cb_*}    west   M4
    {clk}     west   M4
    {rst_n}   west   M4
    {res_*}   east   M4
    {scan_*}  south  M5
}

# kit views first, then the abstract, as a chip would read them
read_clean "kit LEF" {
    read_lef $tech_lef
    foreach file $cell_lefs {
        read_lef $file
    }
}
if {![read_clean "abstract $lef" { read_lef $lef }]} {
    finish
}

set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    miss "no macro $design in $lef"
    finish
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
check {[$master getType] eq "BLOCK"} "$design is of class [$master getType]"
lassign [$master getOrigin] origin_x origin_y
check {$origin_x == 0 && $origin_y == 0} "origin at $origin_x $origin_y"
puts [format "size %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# pins against the ports of the netlist
set ports [port_bits [netlist_ports $netlist]]
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins $term
    } else {
        lappend signal_pins $term
    }
}
set names [lsort [lmap term $signal_pins { $term getName }]]
set missing [lmap name [dict keys $ports] { expr {$name in $names ? [continue] : $name} }]
set extra [lmap name $names { expr {[dict exists $ports $name] ? [continue] : $name} }]
check {![llength $missing] && ![llength $extra]} "[llength $names] signal pins for [dict size $ports] netlist ports (missing: [lrange $missing 0 4], extra: [lrange $extra 0 4])"

set wrong_direction {}
set wrong_place {}
set without_shape {}
foreach term $signal_pins {
    set name [$term getName]
    if {[dict exists $ports $name] && [string tolower [$term getIoType]] ne [dict get $ports $name]} {
        lappend wrong_direction "$name [$term getIoType]"
    }
    set side ""
    foreach {pattern rule_side rule_layer} $pin_rules {
        if {[string match $pattern $name]} {
            set side $rule_side
            set layer $rule_layer
            break
        }
    }
    if {$side eq ""} {
        lappend wrong_place "$name has no side"
        continue
    }
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            set on [[$box getTechLayer] getName]
            set edge [dict get [list west [$box xMin] east [expr {$width - [$box xMax]}] \
                south [$box yMin] north [expr {$height - [$box yMax]}]] $side]
            if {$on ne $layer || $edge != 0} {
                lappend wrong_place "$name on $on, [expr {double($edge) / $dbu}] um from the $side edge"
            }
        }
    }
    if {!$shapes} {
        lappend without_shape $name
    }
}
check {![llength $wrong_direction]} "pin directions as in the netlist ([lrange $wrong_direction 0 4])"
check {![llength $without_shape]} "every signal pin has a shape ([lrange $without_shape 0 4])"
check {![llength $wrong_place]} "signal pins on their layer at their edge ([lrange $wrong_place 0 4])"

# supply pins on the top routing layer only
set supply_names [lsort [lmap term $supply_pins { $term getName }]]
check {$supply_names eq {VDD VSS}} "supply pins $supply_names"
foreach term $supply_pins {
    set layers {}
    set straps 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr straps
        }
    }
    check {$straps > 0 && [lsort -unique $layers] eq $max_layer} "[$term getName]: $straps shapes on [lsort -unique $layers]"
}

# reserve bands of the layout, from the blockages of its DEF
set reserve {}
set def_file [open $::env(READ_DEF)]
while {[gets $def_file line] >= 0 && ![string match "BLOCKAGES *" $line]} {
    if {[string match "UNITS *" $line]} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    }
}
while {[gets $def_file line] >= 0 && ![string match "END BLOCKAGES*" $line]} {
    if {[regexp "LAYER $reserve_layer .*RECT \\( (\\S+) \\S+ \\) \\( (\\S+) \\S+ \\)" $line -> low high]} {
        lappend reserve [lmap value [list $low $high] { expr {round($value * double($dbu) / $def_units)} }]
    }
}
close $def_file
check {[llength $reserve] > 0} "[llength $reserve] $reserve_layer reserve bands in $::env(READ_DEF)"

# every shape of the abstract on the reserve layer must stay out of the bands
set shapes {}
foreach term $supply_pins {
    foreach pin [$term getMPins] {
        lappend shapes {*}[$pin getGeometry]
    }
}
lappend shapes {*}[$master getObstructions]
set spans {}
foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $reserve_layer} {
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set blocked {}
set reserved 0
foreach band $reserve {
    lassign $band low high
    incr reserved [expr {$high - $low}]
    foreach span $spans {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
            lappend blocked [format "%.3f-%.3f" {*}[lmap value $span { expr {double($value) / $dbu} }]]
        }
    }
}
check {![llength $blocked]} "no $reserve_layer shape in the reserve bands ([lrange $blocked 0 4])"
puts [format "reserve %.1f%% of the width" [expr {100.0 * $reserved / $width}]]

finish
