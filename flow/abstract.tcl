source flow/settings.tcl

set_thread_count $threads
read_db $flow_dir/$final_stage.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the M7 reserve is left open to the chip
# Its bands are routing blockages of this block only. Written into the
# abstract they would close the reserve to the buses that cross overhead, so
# they are taken out of this session before the abstract is written.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserve_layer} {
        lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {![llength $bands]} {
    error "no $reserve_layer reserve bands in $final_stage"
}

set lef $handoff_dir/$design.lef
file mkdir $handoff_dir
write_abstract_lef $lef

# pin layers and the reserve, read back from the written abstract
set signal_layers [list $pin_layer_horizontal $pin_layer_vertical]
set wrong_pins {}
set blocked {}
set section ""
set layer ""
set file [open $lef]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set section [lindex $words 1]
        }
        OBS {
            set section OBS
        }
        LAYER {
            set layer [lindex $words 1]
            if {$section ni {"" OBS VDD VSS} && $layer ni $signal_layers && $section ni $wrong_pins} {
                lappend wrong_pins $section
            }
        }
        RECT {
            if {$section eq "OBS" && $layer eq $reserve_layer} {
                lassign [lrange $words 1 4] x_min y_min x_max y_max
                foreach band $bands {
                    if {$x_min < [lindex $band 1] && $x_max > [lindex $band 0]} {
                        lappend blocked [lrange $words 1 4]
                        break
                    }
                }
            }
        }
        END {
            if {[lindex $words 1] eq $section || ($section eq "OBS" && [llength $words] == 1)} {
                set section ""
            }
        }
    }
}
close $file

puts "abstract $lef: [llength $bands] reserve bands, [llength $blocked] $reserve_layer obstructions in them, [llength $wrong_pins] signal pins off $signal_layers"
if {[llength $blocked] || [llength $wrong_pins]} {
    file delete $lef
    error "abstract rejected: reserve blocked at [lrange $blocked 0 2], pins off their layers: [lrange $wrong_pins 0 4]"
}
