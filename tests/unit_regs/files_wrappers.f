rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/clock_gate.sv
sim/fakeram_256x128.sv
sim/fakeram_256x64.sv
sim/fakeram7_64x256.sv
sim/kit_cells.sv
tests/unit_regs/tb_wrappers.sv
