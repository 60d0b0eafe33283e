# expect: ^MISS spare_[0-9]+_[0-9]+_nand20/B is floating$
# expect: ^MISS spare data inputs off their tie net: 1 of [0-9]+$
0,/( spare_[0-9]*_[0-9]*_nand20 B ) \?\(( spare_[0-9]*_[0-9]*_nand21 A )\)/s//\1/
