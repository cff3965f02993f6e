# Top stitch report without chain 17
# Target: report
# Expect: scan_shift: top: FAIL chain 17: not in the stitch report

/^chain 17:/ d
