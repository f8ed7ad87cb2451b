{
  "top": "benguela_sga",
  "files": [
    "rtl/benguela_sga.sv",
    "rtl/sga_ahb_slave.sv",
    "rtl/sga_burst_fifo.sv",
    "rtl/sga_clock_gate.sv",
    "rtl/sga_clock_gen.sv",
    "rtl/sga_clock_mux.sv",
    "rtl/sga_coalesce_queue.sv",
    "rtl/sga_histogram.sv",
    "rtl/sga_ingress.sv",
    "rtl/sga_range_engine.sv",
    "rtl/sga_reset_sync.sv",
    "rtl/sga_sram_256x32.sv",
    "rtl/sga_sram_512x32.sv",
    "rtl/sga_stats.sv",
    "rtl/sga_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sga_tb",
    "files": [
      "tb/sga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=directed",
      "+test=coalesce,queue_newest,jump_inside_gap",
      "+test=clear_race",
      "+test=fifo_storm,pipeline_turns,bank_rate",
      "+test=ahb",
      "+test=resets,reset_release",
      "+test=mode_change +after_resets +seed=2 +hclk_ps=25170 +hclk_phase_ps=13900",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+3",
      "+test=throughput_2lane,queue_neighbours,queue_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sga_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
