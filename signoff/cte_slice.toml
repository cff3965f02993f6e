# Jarosite-CTE slice partition
include = "signoff/cte_slice.limits.toml"
design = "designs/cte_slice.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
