source flow/settings.tcl

read_db $flow_dir/$final_stage.odb

# cells without signal pins (taps, fill, decaps) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term} }]
        if {![llength $signals] && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir $handoff_dir
write_verilog -remove_cells $physical $handoff_dir/$design.v
