source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(SPARES_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# orientations as a DEF names them
set orientations {R0 N R180 S MY FN MX FS}

set lines {}
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^(spare_\d+_\d+)_[a-z0-9]+$} $name -> cluster]} {
        puts "spare list: $name names no cluster"
        incr faults
        continue
    }
    if {![dict exists $orientations [$inst getOrient]] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        puts "spare list: $name is [$inst getPlacementStatus] in [$inst getOrient]"
        incr faults
        continue
    }
    # the lower left corner of the placed cell, in die coordinates as in the DEF
    lassign [$inst getLocation] x y
    lappend lines [format "%-24s %-22s %9.3f %9.3f %-11s %s" $name [[$inst getMaster] getName] \
        [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}] \
        [dict get $orientations [$inst getOrient]] $cluster]
}
if {$faults || ![llength $lines]} {
    puts "spare list not written: [llength $lines] spares, $faults faults"
    exit 1
}

set output $::env(SPARES_OUT)
file mkdir [file dirname $output]
set handle [open $output.part w]
puts $handle [format "%-24s %-22s %9s %9s %-11s %s" name cell x_um y_um orientation cluster]
puts $handle [join [lsort -dictionary $lines] \n]
close $handle
file rename -force $output.part $output
puts "spare list: [llength $lines] spares in $output"
