source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(SPARES_DEF)

set block [ord::get_db_block]

# spares that a metal change took, with the net that each drives
set used {}
set faults 0
if {[info exists ::env(SPARES_USED)] && [file exists $::env(SPARES_USED)]} {
    set handle [open $::env(SPARES_USED)]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 3} {
            dict set used [lindex $fields 0] [lindex $fields 2]
        } elseif {[llength $fields]} {
            puts "spare list: used spares line not understood: $line"
            incr faults
        }
    }
    close $handle
}
set dbu [$block getDefUnits]
set die [$block getDieArea]

# orientations as a DEF names them
set orientations {R0 N R180 S MY FN MX FS}

set lines {}
set used_lines {}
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
    set line [format "%-24s %-22s %9.3f %9.3f %-11s %-11s" $name [[$inst getMaster] getName] \
        [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}] \
        [dict get $orientations [$inst getOrient]] $cluster]
    if {![dict exists $used $name]} {
        lappend lines [string trimright $line]
        continue
    }

    # the net comes from the layout and must be the one listed
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    set net [expr {[llength $outputs] == 1 ? [[[lindex $outputs 0] getNet] getName] : ""}]
    if {$net ne [dict get $used $name]} {
        puts "spare list: $name drives '$net', listed as used on [dict get $used $name]"
        incr faults
    }
    lappend used_lines "$line $net"
    dict unset used $name
}
dict for {name net} $used {
    puts "spare list: used spare $name is no spare of the layout"
    incr faults
}
if {$faults || ![llength $lines]} {
    puts "spare list not written: [llength $lines] free and [llength $used_lines] used spares, $faults faults"
    exit 1
}

set output $::env(SPARES_OUT)
file mkdir [file dirname $output]
set handle [open $output.part w]
puts $handle [format "%-24s %-22s %9s %9s %-11s %s" name cell x_um y_um orientation cluster]
puts $handle [join [lsort -dictionary $lines] \n]

# used spares apart, after a blank line, with the net that each now drives
if {[llength $used_lines]} {
    puts $handle ""
    puts $handle [format "%-24s %-22s %9s %9s %-11s %-11s %s" name cell x_um y_um orientation cluster net]
    puts $handle [join [lsort -dictionary $used_lines] \n]
}
close $handle
file rename -force $output.part $output
puts "spare list: [llength $lines] free and [llength $used_lines] used spares in $output"
