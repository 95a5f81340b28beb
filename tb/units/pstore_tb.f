rtl/belay_pkg.sv
rtl/clock_gate.sv
rtl/models/fakeram7_2048x39.sv
rtl/sram_2048x39.sv
rtl/secded_encoder.sv
rtl/secded_decoder.sv
rtl/pstore_mouth.sv
rtl/pstore.sv
tb/units/pstore_tb.sv
