# Top chain 9 without its stage before slice 2
# Expect: scan_shift: top: FAIL chain 9: broken, 0 flops before slice 2 chain 1 and 1 after it, not one each
# Expect: scan_shift: top: FAIL chain 9: the stitch report gives 2 flops, the trace no stitched chain

# Move the slice pin onto the stage's input net in memory
set stage [$block findInst {slice_scan_in\[9\]$_DFF_P_}]
set input [[$stage findITerm D] getNet]
set pin [[$block findInst {g_slice\[2\].u_slice}] findITerm {scan_in[1]}]
$pin disconnect
$pin connect $input

# Cut the stage out
[$stage findITerm D] disconnect
[$stage findITerm SI] disconnect
