{
  "top": "clu",
  "files": [
    "rtl/clu_sync.v",
    "rtl/clu_reset_sync.v",
    "rtl/clu_clock_gate.v",
    "rtl/clu_sram_64x256.v",
    "rtl/clu_sram_128x64.v",
    "rtl/clu_label_cell.v",
    "rtl/clu_label_array.v",
    "rtl/clu_apb_bridge.v",
    "rtl/clu_regs.v",
    "rtl/clu_stream_in.v",
    "rtl/clu_noise_bank.v",
    "rtl/clu_classifier.v",
    "rtl/clu_seed_sorter.v",
    "rtl/clu_energy_store.v",
    "rtl/clu_summer.v",
    "rtl/clu_sequencer.v",
    "rtl/clu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "clu_tb",
    "files": ["tb/clu_tb_probes.sv", "tb/models/fakeram7_64x256.v", "tb/models/fakeram7_128x64.v", "tb/clu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {"CLU_TB_PROBES": "1"},
    "plusargs": ["+test=workload", "+test=typical", "+test=clusters", "+test=stream_errors", "+test=core_reset",
                 "+test=apb_reset", "+test=contention", "+test=registers"]
  },
  "spec": "doc/spec.rst",
  "model": "model/clu_model.tcl",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/clu_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
