source flow/settings.tcl
source flow/memory_clocks.tcl

read_db $flow_dir/3_place.odb
set block [ord::get_db_block]

# window bank 1 of reference 0 on the gate of bank 0
set bank0 [[$block findInst u_refill.u_window_ref0_bank0.u_macro] findITerm clk]
set moved [[$block findInst u_refill.u_window_ref0_bank1.u_macro] findITerm clk]
$moved disconnect
$moved connect [$bank0 getNet]

# quarter memory of reference 0 on the free clock
set ungated [[$block findInst u_refill.u_quarter_ref0.u_macro] findITerm clk]
$ungated disconnect
$ungated connect [$block findNet clk]

memory_gates $block
