# Slice clock pins held to a window that ends at 0 ps
# Expect: clock_insertion: FAIL slice_window:
dict set limits slice_window_high 0
