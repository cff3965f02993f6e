# Top stitch report with an axi_clk chain on clk
# Target: report
# Expect: scan_shift: top: FAIL chain 38: the stitch report puts it on clk

/^chain 38:/ s/axi_clk,/clk,/
