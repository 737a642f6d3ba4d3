{
  "top": "brc_bank",
  "files": [
    "rtl/common/brc_pkg.sv",
    "rtl/common/brc_sync.sv",
    "rtl/common/brc_clock_gate.sv",
    "rtl/common/brc_sram_128x64.sv",
    "rtl/common/brc_gray_counter.sv",
    "rtl/bank/brc_secded_encode.sv",
    "rtl/bank/brc_secded_decode.sv",
    "rtl/bank/brc_staging.sv",
    "rtl/bank/brc_multicast_issue.sv",
    "rtl/bank/brc_bank_ring.sv",
    "rtl/bank/brc_window_timer.sv",
    "rtl/bank/brc_fetch_table.sv",
    "rtl/bank/brc_fetch_queue.sv",
    "rtl/bank/brc_lookup.sv",
    "rtl/bank/brc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "brc_top_tb",
    "files": [
      "rtl/top/brc_reset_sync.sv",
      "rtl/top/brc_leaf_station.sv",
      "rtl/top/brc_request_crossbar.sv",
      "rtl/top/brc_response_root.sv",
      "rtl/top/brc_branch_station.sv",
      "rtl/top/brc_axi_read_port.sv",
      "rtl/top/brc_ring_top.sv",
      "rtl/top/brc_top.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/brc_tb_pkg.sv",
      "tb/brc_tb_axi_slave.sv",
      "tb/brc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_limits.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=fairness",
      "+test=credits",
      "+test=window",
      "+test=ecc",
      "+test=axi",
      "+test=core_reset",
      "+test=resets",
      "+test=random",
      "+test=starve",
      "+test=hold_rules"
    ],
    "instance": "dut.u_bank3"
  },
  "spec": "doc/specification.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc_bank/config.mk",
    "sdc": [
      "constraints/brc_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "JTAG Boundary-Scan Interface, section 2.2"
    ]
  }
}
