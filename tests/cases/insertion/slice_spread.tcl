# Spread inside a slice held to 1 ps
# Expect: clock_insertion: FAIL slice_spread:
dict set limits slice_spread 1
