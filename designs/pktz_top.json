{
  "top": "pktz_top",
  "files": [
    "rtl/common/pktz_pkg.sv",
    "rtl/common/pktz_clkmux.sv",
    "rtl/common/pktz_icg.sv",
    "rtl/common/pktz_sync.sv",
    "rtl/common/pktz_rstsync.sv",
    "rtl/common/pktz_ram_cell.sv",
    "rtl/common/pktz_rf_128x64.sv",
    "rtl/common/pktz_rf_64x64.sv",
    "rtl/top/pktz_clkrst.sv",
    "rtl/top/pktz_ingress.sv",
    "rtl/top/pktz_enqueue.sv",
    "rtl/top/pktz_cellbuf.sv",
    "rtl/top/pktz_freelist.sv",
    "rtl/top/pktz_linkmem.sv",
    "rtl/top/pktz_queue.sv",
    "rtl/top/pktz_sched.sv",
    "rtl/top/pktz_dequeue.sv",
    "rtl/top/pktz_regs.sv",
    "rtl/lane/lane_clkrst.sv",
    "rtl/lane/lane_infifo.sv",
    "rtl/lane/lane_encap.sv",
    "rtl/lane/lane_framer.sv",
    "rtl/lane/lane_scrambler.sv",
    "rtl/lane/lane_packer.sv",
    "rtl/lane/pktz_lane.sv",
    "rtl/top/pktz_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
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
    "top": "pktz_tb",
    "files": [
      "tb/pktz_model_pkg.sv",
      "tb/pktz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +random_start=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +random_start=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=phase +random_start=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=groups +random_start=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=alignment +random_start=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +random_start=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=lengths +random_start=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=drops +random_start=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=drops +seed=2 +random_start=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=config +random_start=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=races +random_start=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=deficit_reset +random_start=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "pktz_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pktz_top.mk",
    "sdc": [
      "constraints/pktz_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
