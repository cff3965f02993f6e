# Slice constraint that the budget reader does not know
# Expect: flat_timing: FAIL budget: tests/cases/flat/unread_command.sdc cannot be read
set_max_delay 400 -from [get_ports {cr_data[*]}]
