rtl/belay_pkg.sv
rtl/clock_gate.sv
rtl/rm_gearbox.sv
rtl/rate_match.sv
tb/units/rate_match_tb.sv
