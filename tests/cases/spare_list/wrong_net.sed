1s/[^ ]*$/spare_0_0_eco0/
$a spare_99_99_inv0 INVx1_ASAP7_75t_R spare_99_99_eco0
