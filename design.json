{
  "top": "belay_harq",
  "files": [
    "rtl/belay_pkg.sv",
    "rtl/ldpc_bg_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/belay_harq.sv",
    "rtl/cb_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_port.sv",
    "rtl/event_port.sv",
    "rtl/harq_ctrl.sv",
    "rtl/ingest_port.sv",
    "rtl/ldpc_bg_rom.sv",
    "rtl/ldpc_enc.sv",
    "rtl/ldpc_engine.sv",
    "rtl/ldpc_seq.sv",
    "rtl/ldpc_shifter.sv",
    "rtl/page_alloc.sv",
    "rtl/proc_table.sv",
    "rtl/pstore.sv",
    "rtl/pstore_mouth.sv",
    "rtl/rate_match.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_64x64.sv",
    "rtl/rm_gearbox.sv",
    "rtl/sched.sv",
    "rtl/secded_decoder.sv",
    "rtl/secded_encoder.sv",
    "rtl/seg_crc24b.sv",
    "rtl/seg_divider.sv",
    "rtl/seg_funnel.sv",
    "rtl/seg_params.sv",
    "rtl/seg_reader.sv",
    "rtl/segmenter.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tb_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belay_harq_tb",
    "files": [
      "tb/belay_harq_tb_pkg.sv",
      "tb/belay_harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_match",
      "+test=lifting",
      "+test=backpressure +seed=2",
      "+test=commands",
      "+test=store",
      "+test=ingest_errors",
      "+test=ecc",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=overlap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/harq_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cb_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
