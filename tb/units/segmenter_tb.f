rtl/belay_pkg.sv
rtl/clock_gate.sv
rtl/seg_divider.sv
rtl/seg_params.sv
rtl/seg_reader.sv
rtl/seg_crc24b.sv
rtl/seg_funnel.sv
rtl/segmenter.sv
tb/units/segmenter_tb.sv
