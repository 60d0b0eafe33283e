# corner: slow
2s/ [0-9.-]* / slack /
