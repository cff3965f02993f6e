# Jarosite-CTE slice partition
include = "signoff/cte_slice.limits.toml"
design = "designs/cte_slice.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["cr_data[0]", "cr_data[1]", "cr_data[2]", "cr_data[3]", "cr_data[4]", "cr_data[5]",
         "cr_data[32]", "cr_data[33]", "cr_data[34]", "cr_data[35]", "cr_data[36]", "cr_data[37]"]
reason = "reserved bits [5:0] of each credit lane, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a slice port by the plan, but the slice's reset comes through the spine's test-mode bypass and its clock gates open on scan_en, so no slice logic reads it"

[[allow]]
what = "constant_output"
names = ["up_data[0]", "up_data[1]", "up_data[2]", "up_data[3]", "up_data[4]", "up_data[5]"]
reason = "reserved bits [5:0] of the up lane, which the interface says are 0"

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
