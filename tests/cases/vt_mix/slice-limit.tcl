# SLVT limit tightened to 20%
# Expect: vt_mix: FAIL slice: SLVT

set limit 0.20
