{
  "top": "belay_harq",
  "files": [
    "build/eco1/src/rtl/belay_pkg.sv",
    "build/eco1/src/rtl/ldpc_bg_pkg.sv",
    "build/eco1/src/rtl/apb_regs.sv",
    "build/eco1/src/rtl/belay_harq.sv",
    "build/eco1/src/rtl/cb_buffer.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/cmd_port.sv",
    "build/eco1/src/rtl/event_port.sv",
    "build/eco1/src/rtl/harq_ctrl.sv",
    "build/eco1/src/rtl/ingest_port.sv",
    "build/eco1/src/rtl/ldpc_bg_rom.sv",
    "build/eco1/src/rtl/ldpc_enc.sv",
    "build/eco1/src/rtl/ldpc_engine.sv",
    "build/eco1/src/rtl/ldpc_seq.sv",
    "build/eco1/src/rtl/ldpc_shifter.sv",
    "build/eco1/src/rtl/page_alloc.sv",
    "build/eco1/src/rtl/proc_table.sv",
    "build/eco1/src/rtl/pstore.sv",
    "build/eco1/src/rtl/pstore_mouth.sv",
    "build/eco1/src/rtl/rate_match.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/rf_64x64.sv",
    "build/eco1/src/rtl/rm_gearbox.sv",
    "build/eco1/src/rtl/sched.sv",
    "build/eco1/src/rtl/secded_decoder.sv",
    "build/eco1/src/rtl/secded_encoder.sv",
    "build/eco1/src/rtl/seg_crc24b.sv",
    "build/eco1/src/rtl/seg_divider.sv",
    "build/eco1/src/rtl/seg_funnel.sv",
    "build/eco1/src/rtl/seg_params.sv",
    "build/eco1/src/rtl/seg_reader.sv",
    "build/eco1/src/rtl/segmenter.sv",
    "build/eco1/src/rtl/sram_2048x39.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/tb_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
      "build/eco1/src/tb/belay_harq_tb_pkg.sv",
      "build/eco1/src/tb/belay_harq_tb.sv"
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
