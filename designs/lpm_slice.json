{
  "top": "lpm_slice",
  "files": [
    "rtl/wrap/lpm_sram.sv",
    "rtl/wrap/lpm_clock_gate.sv",
    "rtl/slice/slice_in.sv",
    "rtl/slice/slice_out.sv",
    "rtl/slice/node_decode.sv",
    "rtl/slice/walk.sv",
    "rtl/slice/bank_arb.sv",
    "rtl/slice/bank.sv",
    "rtl/slice/mbist.sv",
    "rtl/slice/lpm_slice.sv"
  ],
  "inc": [
    "rtl/slice"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kelpfish_lpm_tb",
    "files": [
      "rtl/wrap/lpm_sync.sv",
      "rtl/wrap/lpm_reset_sync.sv",
      "rtl/wrap/lpm_clock_mux.sv",
      "rtl/top/skid_buffer.sv",
      "rtl/top/small_fifo.sv",
      "rtl/top/hdr_in.sv",
      "rtl/top/key_extract.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/spine_pipe.sv",
      "rtl/top/update.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/ring_cdc.sv",
      "rtl/top/csr.sv",
      "rtl/top/collect.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/kelpfish_lpm.sv",
      "tb/lpm_tb_pkg.sv",
      "tb/lpm_ring_agent.sv",
      "tb/lpm_traffic.sv",
      "tb/kelpfish_lpm_tb.sv"
    ],
    "inc": [
      "rtl/slice",
      "rtl/top"
    ],
    "defines": [
      "KELPFISH_PORTS=24"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=capacity_v6",
      "+test=capacity_v4",
      "+test=subnet",
      "+test=keys",
      "+test=resets",
      "+test=ring",
      "+test=gating",
      "+test=bist",
      "+test=bist +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/walk.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "sdc/lpm_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
