# a clock-path transition limit that no tree in this kit meets
set_max_transition -clock_path 15 [get_clocks clk]
