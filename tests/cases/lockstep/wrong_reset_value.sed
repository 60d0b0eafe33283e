# block (10, 4) of the reset case mapped to a cost of 19 in place of 18
s/^00000ff47f80040a 000120000000040a$/00000ff47f80040a 000130000000040a/
