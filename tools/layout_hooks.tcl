# repairs go on past ends that stay missed, so that one unreachable path does not stop the rest
set_opt_config -close_reachable 1
