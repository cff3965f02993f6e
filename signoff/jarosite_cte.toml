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
scheme = "other"
modes = ["shift"]
from = ["rst_n", "axi_aresetn"]
reason = "test mode takes both resets straight from their pins, which the tester holds steady while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock"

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
