# Overloaded routing layers
# Every signal layer keeps 3% of its tracks, so global routing must overflow
# and the routing stage must stop before detailed routing.
TOP_ROUTE_ADJUSTMENT := M2 0.97 M3 0.97 M4 0.97 M5 0.97 M6 0.97 M7 0.97
# Five congestion passes are enough to leave overflow, and keep the case
# short.
TOP_ROUTE_CONGESTION_ITER := 5
