# Scan input of one drain queue flop left open
# Expect: scan_shift: slice: FAIL chain [0-3]: broken, net .* after [0-9]+ flops reaches no scan input
# Expect: scan_shift: slice: FAIL chain [0-3]: the stitch report gives [0-9]+ flops, the trace no stitched chain

# Disconnect the flop's SI pin in memory
set flop [$block findInst {u_drain/g_queue\[0\].entry\[149\]$_DFF_P_}]
[$flop findITerm SI] disconnect
