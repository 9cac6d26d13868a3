{
  "top": "cunner_ilm",
  "files": [
    "rtl/cunner_pkg.sv",
    "rtl/cunner_secded_encoder.sv",
    "rtl/cunner_secded_syndrome.sv",
    "rtl/cunner_secded_corrector.sv",
    "rtl/cunner_clock_mux.sv",
    "rtl/cunner_clock_gate.sv",
    "rtl/cunner_root_enable.sv",
    "rtl/cunner_sync.sv",
    "rtl/cunner_reset_sync.sv",
    "rtl/cunner_sram_2048x39.sv",
    "rtl/cunner_sram_256x128.sv",
    "rtl/cunner_sram_256x32.sv",
    "rtl/cunner_regfile_128x64.sv",
    "rtl/cunner_lookup_port.sv",
    "rtl/cunner_cam_bank.sv",
    "rtl/cunner_label_cam.sv",
    "rtl/cunner_update_frontend.sv",
    "rtl/cunner_update_engine.sv",
    "rtl/cunner_allocator.sv",
    "rtl/cunner_table_control.sv",
    "rtl/cunner_mbist_controller.sv",
    "rtl/cunner_mbist_slice.sv",
    "rtl/cunner_reg_frontend.sv",
    "rtl/cunner_reg_core.sv",
    "rtl/cunner_ilm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cunner_ilm_tb",
    "files": [
      "model/cunner_model.sv",
      "tb/cunner_ilm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gating",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=ecc +then=index_upset +stuck_macro=g_port[0].u_index_ram.u_macro +stuck_address=1234 +stuck_bit=20 +stuck_value=1",
      "+test=mbist +stuck_macro=g_port[1].u_pool_ram.u_macro +stuck_address=2047 +stuck_bit=12 +stuck_value=1",
      "+test=limits",
      "+test=commit +then=free_upset +stuck_macro=u_free_ram.u_macro +stuck_address=0 +stuck_bit=7 +stuck_value=1",
      "+test=collisions",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cunner_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
