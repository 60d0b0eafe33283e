source flow/settings.tcl

# one mode a session, because the port budgets of the first would stay
set mode $::env(SDC_MODE)

set_thread_count $threads
load_libraries {slow fast}
read_db $flow_dir/$final_stage.odb
read_parasitics $flow_dir/$final_stage.spef

# The port budgets are written against the register clock pin that sits at
# the mean arrival of the built tree, so the file needs no helper of its own.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

file mkdir $handoff_dir
set sdc $handoff_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc

# reference register outside the clock gates
# OpenSTA passes no clock through a gate whose test enable is held at 1, so a
# chip session that holds scan_en high in shift leaves a register behind one
# without a clock arrival, and port delays that count from it would constrain
# nothing. Where the budgets count from such a register, the file names
# instead the ungated register whose arrival is nearest at both corners.
set file [open $sdc]
set text [read $file]
close $file
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] != 1} {
    error "$sdc: [llength $references] reference pins"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference

set block [ord::get_db_block]

# whether a clock net is fed from a clock gate, through buffers and inverters
set gate_nets {}
proc behind_gate {net} {
    global gate_nets
    if {![dict exists $gate_nets $net]} {
        set found 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[string match ICG* [$master getName]]} {
                set found 1
            } elseif {[llength $inputs] == 1 && ![$master isSequential] && [[lindex $inputs 0] getNet] ne "NULL"} {
                set found [behind_gate [[lindex $inputs 0] getNet]]
            }
        }
        dict set gate_nets $net $found
    }
    return [dict get $gate_nets $net]
}

# rising clock arrival at a pin, midway between early and late, at each corner
proc arrivals {pin} {
    set times {}
    foreach corner {slow fast} {
        with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            error "no rising clock arrival at $pin in $corner"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    return $times
}

set reference_net [[$block findITerm $reference] getNet]
if {[behind_gate $reference_net]} {
    set target [arrivals $reference]
    set best ""
    set best_gap inf
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [behind_gate [$clock getNet]]} {
            continue
        }
        set name "[$inst getName]/CLK"
        set gap [tcl::mathfunc::max {*}[lmap time [arrivals $name] goal $target { expr {abs($time - $goal)} }]]
        if {$gap < $best_gap} {
            set best [get_full_name [get_pins $name]]
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no ungated register for the port budgets"
    }
    puts [format "reference %s is behind a clock gate, %s is used, %.3f ps off at worst" $reference $best $best_gap]
    set file [open $sdc w]
    puts -nonewline $file [string map [list "{$reference}" "{$best}"] $text]
    close $file
}
