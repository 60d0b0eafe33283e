source flow/settings.tcl

set_thread_count $threads
load_libraries slow
read_db $flow_dir/2_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6 every 5.4 um, and M7 straps as
# the supply pins of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps between the reserved bands
# The bands are the M7 blockages of the floorplan, one in the middle third of
# each period. A VDD strap lies a sixth of a period before each period's start
# and a VSS strap a sixth after it, in the free two thirds.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserve_layer} {
        lappend bands [expr {[$box xMin] / double($dbu)}]
    }
}
set bands [lsort -real $bands]
set period [expr {([lindex $bands end] - [lindex $bands 0]) / ([llength $bands] - 1)}]
set width 0.544
set first_vdd [expr {[lindex $bands 0] + 2 * $period / 3 - $period / 6}]
add_pdn_stripe -grid core -layer M7 -width $width -pitch $period \
    -spacing [expr {$period / 3 - $width}] \
    -offset [expr {$first_vdd - [$core xMin] / double($dbu) - $width / 2}]

# ground strap between the west core edge and the first band
# The pattern leaves that zone empty, and the current-block memories at the
# west edge then drew their ground current over the M5 and M6 straps to one
# M7 strap at their east side, which broke the drop limit on VSS.
set west_zone [expr {([$core xMin] / double($dbu) + [lindex $bands 0]) / 2}]
add_pdn_stripe -grid core -layer M7 -width $width -nets VSS -number_of_straps 1 \
    -pitch $period -offset [expr {$west_zone - [$core xMin] / double($dbu) - $width / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, where the default arrays leave 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# of the core grid cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/2_3_pdn.odb
