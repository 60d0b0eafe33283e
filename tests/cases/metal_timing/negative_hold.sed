# corner: fast
/^spare_2_1_nand20\/Y\|^u_stream.u_decoder.shadow_configuration/s/ \([0-9.]*\)$/ -0.5/
