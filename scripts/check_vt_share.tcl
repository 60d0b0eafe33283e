source flow/settings.tcl

set limit 0.32

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(CHECK_DEF)

# logic cells by threshold; taps, fill and decaps are not cells of the function
set counts {LVT 0 RVT 0 SLVT 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} {
        continue
    }
    switch -regexp -matchvar found $name {
        {_SL$} { dict incr counts SLVT }
        {_L$} { dict incr counts LVT }
        {_R$} { dict incr counts RVT }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "%-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $counts SLVT]) / $total}]
if {$share > $limit} {
    puts [format "MISS SLVT share %.1f%% over %.0f%% of %d cells" [expr {100 * $share}] [expr {100 * $limit}] $total]
    exit 1
}
puts [format "ok   SLVT share %.1f%% of %d cells" [expr {100 * $share}] $total]
exit 0
