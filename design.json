{
  "top": "levelgen",
  "files": [
    "rtl/levelgen_pkg.sv",
    "rtl/stream_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_strong.sv",
    "rtl/cfg_clock_divider.sv",
    "rtl/reset_pipeline.sv",
    "rtl/axil_regs.sv",
    "rtl/mbist_controller.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/ingest_stager.sv",
    "rtl/offset_window.sv",
    "rtl/bitmap_window.sv",
    "rtl/value_window.sv",
    "rtl/list_reader.sv",
    "rtl/leaf_reader.sv",
    "rtl/depth_walker.sv",
    "rtl/slot_evaluator.sv",
    "rtl/level_packer.sv",
    "rtl/value_compactor.sv",
    "rtl/levelgen.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "levelgen_tb",
    "files": ["tb/levelgen_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=directed,ring_wrap,value_lap", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=phase,empty,malformed,rate,counter_clear",
                 "+test=resets", "+test=resets +seed=3", "+test=resets +seed=4", "+test=resets +seed=13",
                 "+test=resets +seed=15", "+test=bist",
                 "+test=bist_fault +stuck_macro=u_bitmap_window_2 +stuck_bit=5 +stuck_value=1 +late_macro=u_offset_window_3.u_even +late_bit=37 +late_after=5119",
                 "+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/levelgen_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
