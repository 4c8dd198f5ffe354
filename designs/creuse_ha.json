{
  "top": "creuse_ha",
  "files": [
    "rtl/common/ha_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/slice/alloc_ctrl.sv",
    "rtl/slice/dir_pipe.sv",
    "rtl/slice/dir_ram.sv",
    "rtl/slice/fwd_pool.sv",
    "rtl/slice/req_pool.sv",
    "rtl/slice/req_queue.sv",
    "rtl/slice/rsp_pool.sv",
    "rtl/slice/slice_mbist.sv",
    "rtl/slice/ha_slice.sv",
    "rtl/top/mesh_ingress.sv",
    "rtl/top/perm_check.sv",
    "rtl/top/spill_fifo.sv",
    "rtl/top/spill_queue.sv",
    "rtl/top/spill_ram.sv",
    "rtl/top/steer_notice.sv",
    "rtl/top/steer_park.sv",
    "rtl/top/steer_queue.sv",
    "rtl/top/steer_window.sv",
    "rtl/top/slice_steer.sv",
    "rtl/top/mesh_egress.sv",
    "rtl/top/mem_port.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/creuse_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "creuse_ha_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_reg_host.sv",
      "tb/tb_memory.sv",
      "tb/tb_mesh.sv",
      "tb/ha_ref_model.sv",
      "tb/creuse_ha_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=opcodes",
      "+test=victims",
      "+test=collide",
      "+test=spill",
      "+test=stream",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ha_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/creuse_ha/config.mk",
    "sdc": [
      "constraints/creuse_ha.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
