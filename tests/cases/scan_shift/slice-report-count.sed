# Stitch report with a wrong count on chain 1
# Target: report
# Expect: scan_shift: slice: FAIL chain 1: the stitch report gives 1000 flops

/^chain 1:/ s/, [0-9]* flops$/, 1000 flops/
