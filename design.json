{
  "top": "fte_top",
  "files": [
    "rtl/fte_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sram_1rw_256x64.sv",
    "rtl/lib/sram_2p_128x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_reset.sv",
    "rtl/crc16_step.sv",
    "rtl/crc32_step.sv",
    "rtl/credit_return.sv",
    "rtl/fte_port.sv",
    "rtl/fte_top.sv",
    "rtl/port_credit_fifo.sv",
    "rtl/port_csr.sv",
    "rtl/port_link.sv",
    "rtl/port_replay.sv",
    "rtl/port_rx.sv",
    "rtl/port_rx_fifo.sv",
    "rtl/port_tx.sv",
    "rtl/port_tx_fifo.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reorder_release.sv",
    "rtl/rx_egress.sv",
    "rtl/rx_merge.sv",
    "rtl/top_csr.sv",
    "rtl/tunnel_epoch.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_sequencer.sv",
    "rtl/tx_spray.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pclk0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pclk1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pclk2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pclk3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fte_tb",
    "files": [
      "tb/fte_tb_pkg.sv",
      "tb/fte_phy.sv",
      "tb/fte_peer.sv",
      "tb/fte_core_source.sv",
      "tb/fte_core_sink.sv",
      "tb/fte_scoreboard.sv",
      "tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.hex",
      "tests/cases/header_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +min_figure=760",
      "+test=errors",
      "+test=pclk_reset",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_reset",
      "+test=registers",
      "+test=long_tlp",
      "+test=stale_heads",
      "+test=dense_ready",
      "+test=clean",
      "+test=ports_alone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fte_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fte_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fte_top/config.mk",
    "sdc": [
      "flow/fte_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
