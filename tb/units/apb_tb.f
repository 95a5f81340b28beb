rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/apb_regs.sv
tb/units/apb_tb.sv
