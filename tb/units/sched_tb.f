rtl/belay_pkg.sv
rtl/clock_gate.sv
rtl/sched.sv
tb/units/sched_tb.sv
