# Spine chain 35 without its scan output
# Expect: scan_shift: top: FAIL chain 35: broken, net .* after [0-9]+ flops reaches no scan input
# Expect: scan_shift: top: FAIL chain 35: the stitch report gives [0-9]+ flops, the trace no stitched chain

# Disconnect the port in memory
[$block findBTerm "scan_out\[35\]"] disconnect
