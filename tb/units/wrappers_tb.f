rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
tb/units/wrappers_tb.sv
