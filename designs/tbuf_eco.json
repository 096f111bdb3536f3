{
  "top": "tbuf",
  "files": [
    "build/eco/src/rtl/tbuf_clock_gate.sv",
    "build/eco/src/rtl/tbuf_clock_mux.sv",
    "build/eco/src/rtl/tbuf_sync_cell.sv",
    "build/eco/src/rtl/tbuf_slot_ram.sv",
    "build/eco/src/rtl/tbuf_lane.sv",
    "build/eco/src/rtl/tbuf_bank.sv",
    "build/eco/src/rtl/tbuf_resolve_pixel.sv",
    "build/eco/src/rtl/tbuf_resolve.sv",
    "build/eco/src/rtl/tbuf_reset_sync.sv",
    "build/eco/src/rtl/tbuf_clkgen.sv",
    "build/eco/src/rtl/tbuf_ingress.sv",
    "build/eco/src/rtl/tbuf_sequencer.sv",
    "build/eco/src/rtl/tbuf_regs.sv",
    "build/eco/src/rtl/tbuf_egress.sv",
    "build/eco/src/rtl/tbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbuf_tb",
    "files": [
      "build/eco/src/tb/tbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=conflicts +seed=1",
      "+test=edges",
      "+test=registers +seed=4",
      "+test=axi +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=random_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random_a +seed=11",
      "+test=random_b +seed=12",
      "+test=ranking +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/tbuf_ref.py",
  "macros": [
    {
      "name": "tbuf_bank"
    },
    {
      "name": "tbuf_resolve"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/src/sim/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbuf/config.tcl",
    "sdc": [
      "flow/sdc/tbuf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
