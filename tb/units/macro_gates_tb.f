rtl/clock_gate.sv
rtl/models/fakeram7_2048x39.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_256x32.sv
rtl/models/fakeregfile_64x64.sv
rtl/sram_2048x39.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/rf_64x64.sv
tb/units/macro_gates_tb.sv
