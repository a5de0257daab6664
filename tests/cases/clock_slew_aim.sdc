# the clock tree's slew aim at SS (clock_slew_aim in the flow settings) as a clock-path limit
set_max_transition -clock_path 60 [get_clocks clk]
