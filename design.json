{
  "top": "mdm",
  "files": [
    "rtl/mdm.sv",
    "rtl/mdm_async_fifo.sv",
    "rtl/mdm_clock_gate.sv",
    "rtl/mdm_clock_mux.sv",
    "rtl/mdm_clocks.sv",
    "rtl/mdm_crc16.sv",
    "rtl/mdm_datapath.sv",
    "rtl/mdm_ddr_out.sv",
    "rtl/mdm_emu_if.sv",
    "rtl/mdm_emu_if_core.sv",
    "rtl/mdm_emu_if_port.sv",
    "rtl/mdm_link.sv",
    "rtl/mdm_lookup.sv",
    "rtl/mdm_miss.sv",
    "rtl/mdm_receive.sv",
    "rtl/mdm_receive_lane.sv",
    "rtl/mdm_regfile_64x64.sv",
    "rtl/mdm_regs.sv",
    "rtl/mdm_regs_apb.sv",
    "rtl/mdm_regs_core.sv",
    "rtl/mdm_request.sv",
    "rtl/mdm_reset_sync.sv",
    "rtl/mdm_response.sv",
    "rtl/mdm_sram_128x64.sv",
    "rtl/mdm_sram_256x64.sv",
    "rtl/mdm_sram_64x256.sv",
    "rtl/mdm_sync.sv",
    "rtl/mdm_transmit.sv",
    "rtl/mdm_transmit_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "emu_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "emu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdm_tb",
    "files": [
      "model/mdm_model.sv",
      "tb/mdm_apb_master.sv",
      "tb/mdm_emulator.sv",
      "tb/mdm_host.sv",
      "tb/mdm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=writes",
      "+test=link_error",
      "+test=link_reset",
      "+test=core_reset",
      "+test=emu_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=replacement",
      "+test=drain"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mdm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}