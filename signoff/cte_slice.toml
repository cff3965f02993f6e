# Jarosite-CTE slice partition
include = "signoff/cte_slice.limits.toml"
design = "designs/cte_slice.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[files]
synth = "build/cte_slice/1_synth.v"
odb = "build/cte_slice/6_final.odb"
gds = "build/cte_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cte_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cte_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["cr_*", "bnd_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
