# Cells that sign-off times slower than the flow's extracted wires do, resized on the routed
# design by the ECO stage. A row names the instance, the master that it must have and the master
# that it takes, so the stage stops on a layout that the list was not made for.

# Sign-off read -1.8 ps at 625 ps on u_search.u_coarse.u_select.sad1[9]/D, which the flow read
# at +16.7 ps: both inverters in front of it drive about 10% more wire in sign-off's extraction,
# and the slow edge at the pin raises its setup time from 52 to 55 ps.
set signoff_fixes {
    rebuffer11434 INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
    rebuffer11435 INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R
}
