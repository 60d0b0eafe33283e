source flow/settings.tcl

set_thread_count $threads
load_libraries slow
read_db $flow_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop takes the mux-scan flop of its size and threshold
# SDFH has the pins of DFFHQN and adds SE and SI. Its output is QN too, so
# the function is kept, and each chain inverts at every stage. The database
# swaps only masters with the same pins, so each flop is made anew under its
# own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        lappend refused "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set nets [lmap term {CLK D QN} { [$inst findITerm $term] getNet }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach term {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $refused]} {
    error "no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
}
puts "scan flops: $swapped"

report_design_area
write_db $flow_dir/2_2_scan.odb
