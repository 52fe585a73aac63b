{
  "top": "tse",
  "files": [
    "rtl/tse_sync.sv",
    "rtl/tse_icg.sv",
    "rtl/tse.sv",
    "rtl/tse_ahb.sv",
    "rtl/tse_capture.sv",
    "rtl/tse_cfg_cdc.sv",
    "rtl/tse_merge.sv",
    "rtl/tse_moment_tree.sv",
    "rtl/tse_pair_lane.sv",
    "rtl/tse_pair_reader.sv",
    "rtl/tse_read_cdc.sv",
    "rtl/tse_result_buf.sv",
    "rtl/tse_solver.sv",
    "rtl/tse_sram_128x64.sv",
    "rtl/tse_sram_64x256.sv",
    "rtl/tse_status.sv",
    "rtl/tse_subband_acc.sv",
    "rtl/tse_table_port.sv",
    "rtl/tse_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tse_tb",
    "files": [
      "tb/tse_tb_tap.sv",
      "tb/tse_tb_ahb.sv",
      "tb/tse_tb_link.sv",
      "tb/tse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +sram_fill=ones",
      "+test=quarter +sram_fill=ones",
      "+test=idle +sram_fill=ones",
      "+test=registers +sram_fill=ones",
      "+test=recovery_skew +sram_fill=ones",
      "+test=recovery_gain +sram_fill=ones",
      "+test=reset_compute +sram_fill=ones",
      "+test=reset_fabric +sram_fill=ones",
      "+test=stall +sram_fill=ones",
      "+test=extremes +sram_fill=ones",
      "+test=workload +sram_fill=alternate",
      "+test=reset_compute +sram_fill=alternate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
