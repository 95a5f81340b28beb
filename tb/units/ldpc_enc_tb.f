rtl/belay_pkg.sv
rtl/ldpc_bg_pkg.sv
rtl/clock_gate.sv
rtl/models/fakeregfile_64x64.sv
rtl/rf_64x64.sv
rtl/cb_buffer.sv
rtl/ldpc_shifter.sv
rtl/ldpc_engine.sv
rtl/ldpc_bg_rom.sv
rtl/ldpc_seq.sv
rtl/ldpc_enc.sv
tb/units/ldpc_enc_tb.sv
