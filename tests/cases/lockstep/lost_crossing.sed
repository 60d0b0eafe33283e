# the config case's crossing at block (8, 3) left out of its list
2s/^0000000000000001$/0000000000000000/
