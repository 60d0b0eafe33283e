# the cells of one stage database that are not fill, tap or decap cells
read_db $::env(HOLD_STAGE_DB)
set out [open $::env(HOLD_REPORT) w]
puts $out "stage [file tail $::env(HOLD_STAGE_DB)]"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    puts $out "[$inst getName]\t$master"
    incr count
}
puts $out "end stage $count"
close $out
