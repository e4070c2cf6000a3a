{
  "top": "celle_alf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/cdc_bit_sync.sv",
    "rtl/cdc_reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/sao_unit.sv",
    "rtl/alf_unit.sv",
    "rtl/lane.sv",
    "rtl/window.sv",
    "rtl/band_scan.sv",
    "rtl/row_store.sv",
    "rtl/delay_line.sv",
    "rtl/coef_loader.sv",
    "rtl/out_queue.sv",
    "rtl/picture.sv",
    "rtl/coef_store.sv",
    "rtl/csr_port.sv",
    "rtl/slot_control.sv",
    "rtl/dep_gate.sv",
    "rtl/celle_alf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "celle_alf_tb",
    "files": [
      "tb/celle_alf_reference.sv",
      "tb/celle_alf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=edges",
      "+test=sao",
      "+test=coef",
      "+test=ctu",
      "+test=csr",
      "+test=gate",
      "+test=core_reset",
      "+test=port_reset",
      "+test=model_case +cases=bands,owned,extreme,owned_right,owned_right_slot1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/celle_alf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/celle_alf_func.sdc",
      "constraints/celle_alf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
