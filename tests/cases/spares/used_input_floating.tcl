# expect: ^MISS spare_[0-9]+_[0-9]+_[a-z0-9]+/[A-Z0-9]+ is floating$
# expect: ^MISS used spares with every input on a net and driving their listed net: [0-9]+ of [1-9][0-9]*$
source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

set used {}
if {[info exists ::env(SPARES_USED)] && [file exists $::env(SPARES_USED)]} {
    set handle [open $::env(SPARES_USED)]
    while {[gets $handle line] >= 0} {
        if {[llength $line]} {
            lappend used [lindex $line 0]
        }
    }
    close $handle
}

# the first input of a used spare that left its cluster's tie nets
foreach name [lsort -dictionary $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
            continue
        }
        $iterm disconnect
        puts "removed $name/[[$iterm getMTerm] getName] from [$net getName]"
        write_def $::env(BROKEN_DEF)
        exit 0
    }
}
puts "no used spare in '[expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]' with an input off its tie nets"
exit 1
