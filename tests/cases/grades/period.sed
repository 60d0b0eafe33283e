# a period other than the locked limit of the faster grade
s/-period 625 /-period 600 /
