# Technology LEF that cannot be found

set ::env(FLOW_TECH_LEF) [file dirname $::env(FLOW_TECH_LEF)]/missing_tech.lef
