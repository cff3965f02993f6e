# Abstract without the scan enable pin
# Check: lef_lib/cte_slice/typical
# View: cte_slice/cte_slice.lef
# Expect: LEF lacks 1 netlist pins: scan_en
/^ *PIN scan_en$/,/^ *END scan_en$/d
