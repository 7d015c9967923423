{
  "top": "songlark_hdn",
  "files": [
    "rtl/hdn_sync.sv",
    "rtl/hdn_reset_sync.sv",
    "rtl/hdn_clock_gate.sv",
    "rtl/hdn_sram_256x256.sv",
    "rtl/hdn_sram_256x128.sv",
    "rtl/hdn_sram_256x32.sv",
    "rtl/hdn_stream_in.sv",
    "rtl/hdn_sequencer.sv",
    "rtl/hdn_row_store.sv",
    "rtl/hdn_tap_select.sv",
    "rtl/hdn_mac.sv",
    "rtl/hdn_mac_array.sv",
    "rtl/hdn_requant.sv",
    "rtl/hdn_argmax_head.sv",
    "rtl/hdn_model_store.sv",
    "rtl/hdn_ring_node.sv",
    "rtl/songlark_hdn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "songlark_hdn_tb",
    "files": ["tb/songlark_hdn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +ring_phase_ns=6.9",
      "+test=model",
      "+test=model +seed=4 +ring_phase_ns=8.45",
      "+test=core_reset",
      "+test=core_reset +seed=3 +ring_phase_ns=1.15",
      "+test=ring_reset",
      "+test=sof",
      "+test=row_pause",
      "+test=stream",
      "+test=slow_core +core_period_ns=50"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hdn_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
