# Square slice
SLICE_ASPECT := 1.0
