# corner: slow
/^worst /d
