tests/unit_regs/sync_2ff_metastable.sv
rtl/reset_sync.sv
rtl/reg_port.sv
rtl/tile_regs.sv
tests/unit_regs/tb_regs.sv
sim/kit_cells.sv
