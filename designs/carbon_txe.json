{
  "top": "carbon_txe",
  "files": [
    "rtl/txe_sync.sv",
    "rtl/txe_reset_sync.sv",
    "rtl/txe_clock_gate.sv",
    "rtl/txe_sram_vtab.sv",
    "rtl/txe_sram_payload.sv",
    "rtl/txe_port_dq.sv",
    "rtl/txe_line_find.sv",
    "rtl/txe_line_table.sv",
    "rtl/txe_slot_pool.sv",
    "rtl/txe_port_send.sv",
    "rtl/txe_async_fifo.sv",
    "rtl/txe_framer.sv",
    "rtl/txe_port.sv",
    "rtl/txe_vtab_queue.sv",
    "rtl/txe_vtab_bank.sv",
    "rtl/txe_vtab.sv",
    "rtl/txe_issue.sv",
    "rtl/txe_recall.sv",
    "rtl/txe_payload.sv",
    "rtl/txe_send.sv",
    "rtl/txe_desc_intake.sv",
    "rtl/txe_ring.sv",
    "rtl/carbon_txe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carbon_txe_tb",
    "files": [
      "rtl/models/fakeram7_256x256.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/txe_tb_pkg.sv",
      "tb/txe_link_model.sv",
      "tb/txe_mac_monitor.sv",
      "tb/carbon_txe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=snoop_race",
      "+test=abort",
      "+test=recall_frame",
      "+test=refcount",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ring_reset +start=ring_stopped +verilator+rand+reset+2",
      "+test=resets_together +start=min +verilator+rand+reset+2",
      "+test=latency",
      "+test=fill_early",
      "+test=long_frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txe_ref.py",
  "macros": [
    "txe_port",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/carbon_txe.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}