{
  "top": "ldpc_codec",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_sram_64x256.sv",
    "rtl/ldpc_sram_256x256.sv",
    "rtl/ldpc_sram_256x128.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/dec_llr_map.sv",
    "rtl/dec_posterior.sv",
    "rtl/dec_shifter.sv",
    "rtl/dec_lane.sv",
    "rtl/dec_v2c_buffer.sv",
    "rtl/dec_check_state.sv",
    "rtl/dec_sequencer.sv",
    "rtl/dec_output.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/enc_accumulate.sv",
    "rtl/enc_multiply.sv",
    "rtl/enc_output.sv",
    "rtl/ldpc_encoder.sv",
    "rtl/cfg_apb.sv",
    "rtl/ldpc_codec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "ldpc_codec_tb",
    "files": [
      "tb/ldpc_codec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=apb",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=1",
      "+test=apb_reset +seed=2",
      "+test=framing",
      "+test=failing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ldpc_codec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Verification of a Single QC-LDPC Code for 100 Gb/s Optical Systems without Error Floor down to BER of 10^-15",
      "A Novel Method of Constructing Quasi-Cyclic RS-LDPC Codes for 10GBASE-T Ethernet"
    ]
  }
}
