source flow/settings.tcl
source flow/memory_clocks.tcl

set ::clock_tree_built 1
load_design $::env(CLOCK_DB) func
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

# every macro clock, gated or not
set mean [mean_clock_arrival clk slow]
puts [format "registers' mean clock arrival at the slow corner %.1f ps" $mean]
puts [format "%-40s %8s %8s %8s" macro arrival "to mean" slew]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        set arrival [clock_arrival $name/clk]
        puts [format "%-40s %8.1f %+8.1f %8.1f" $name $arrival [expr {$arrival - $mean}] \
            [get_property [get_pins $name/clk] slew_max]]
    }
}

report_clock_network [$block findNet clk]
