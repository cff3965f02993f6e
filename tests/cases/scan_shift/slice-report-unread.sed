# Stitch report with a line that is not a chain
# Target: report
# Expect: scan_shift: slice: FAIL unread line in the stitch report

$ a\
chain 4 was not stitched
