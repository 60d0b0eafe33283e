# expect: ^MISS spare_[0-9]+_[0-9]+_inv0 is INVx2_ASAP7_75t_R, listed as INVx1_ASAP7_75t_R$
# expect: ^MISS spare cells: [0-9]+ of [0-9]+ in the layout, [1-9][0-9]* on another master than listed$
0,/^\( *- spare_[0-9]*_[0-9]*_inv0\) INVx1_ASAP7_75t_R /s//\1 INVx2_ASAP7_75t_R /
