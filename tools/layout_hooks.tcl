# repairs go on past ends that stay missed, so that one unreachable path does not stop the rest
set_opt_config -close_reachable 1

# cell area is cheap in this core, so repairs may trade more of it for period
set_opt_config -area_per_period 10
