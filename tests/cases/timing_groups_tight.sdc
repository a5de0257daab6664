# the freeze replicas must follow the port flop within 20 ps
set_max_delay 20 -from [get_cells [dict get $names port_flop]] -to [get_cells [dict get $names replicas]]
