# the clock tree builder's slew aim (clock_max_slew in the flow settings) as a clock-path limit, for a report
set_max_transition -clock_path 60 [get_clocks clk]
