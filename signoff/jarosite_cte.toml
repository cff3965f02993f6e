# Jarosite-CTE block
include = "signoff/jarosite_cte.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "axi_clk"]]

[vars]
slice_views = "build/cte_slice/views"

[files]
synth = "build/jarosite_cte/1_synth.v"
odb = "build/jarosite_cte/6_final.odb"
gds = "build/jarosite_cte/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jarosite_cte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jarosite_cte_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock; in shift mode test_mode takes both resets straight from their pins, where the shift SDC times them as inputs of their own clocks"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops are swapped for scan flops after the floorplan and stitched after global placement, and the slices' chains are joined to the top's pins there"

[[allow]]
what = "constant_output"
names = ["upl_data[0]", "upl_data[1]", "upl_data[2]", "upl_data[40]", "upl_data[41]", "upl_data[42]"]
reason = "reserved bits [2:0] of each uplink lane, which the interface says are 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["grant_data[0]", "grant_data[1]", "grant_data[2]", "grant_data[3]"]
reason = "reserved bits [3:0] of the downward grant, which the interface says are ignored"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cte_slice"
lef = "$slice_views/cte_slice.lef"
gds = "$slice_views/cte_slice.gds"
lib = { slow = "$slice_views/cte_slice_slow.lib", typical = "$slice_views/cte_slice_typical.lib", fast = "$slice_views/cte_slice_fast.lib" }

[routing]
top_supply_layer = "M9"
