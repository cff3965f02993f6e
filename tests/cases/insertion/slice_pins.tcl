# Slice clock pins held to arrive within -1 ps of each other
# Expect: clock_insertion: FAIL slice_pins:
dict set limits slice_pins -1
