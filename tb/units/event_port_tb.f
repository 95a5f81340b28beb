rtl/clock_gate.sv
rtl/event_port.sv
tb/units/event_port_tb.sv
