rtl/clock_gate.sv
rtl/belay_pkg.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/cmd_port.sv
rtl/event_port.sv
rtl/proc_table.sv
rtl/page_alloc.sv
rtl/sched.sv
rtl/harq_ctrl.sv
tb/units/ctrl_reset_tb.sv
