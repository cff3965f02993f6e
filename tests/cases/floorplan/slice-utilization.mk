# Slice sized for 60% utilization
SLICE_UTIL := 0.60
