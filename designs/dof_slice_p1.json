{
  "top": "dof_slice",
  "files": [
    "build/rtl_p1/dof_pkg.sv",
    "rtl/dof_sram.sv",
    "rtl/dof_clock_gate.sv",
    "rtl/dof_in_fifo.sv",
    "rtl/dof_builder.sv",
    "rtl/dof_bank.sv",
    "rtl/dof_sequencer.sv",
    "rtl/dof_combiner.sv",
    "rtl/dof_near_test.sv",
    "rtl/dof_accumulator.sv",
    "rtl/dof_divider.sv",
    "rtl/dof_normalizer.sv",
    "rtl/dof_out_fifo.sv",
    "rtl/dof_pipe.sv",
    "rtl/dof_tables.sv",
    "rtl/dof_slice_arbiter.sv",
    "rtl/dof_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.704,
      "target_ns": 0.704
    }
  ],
  "spec": "doc/spec.rst",
  "model": "model/dof_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dof_tb",
    "files": [
      "rtl/dof_sync.sv",
      "rtl/dof_reset.sv",
      "rtl/dof_skid.sv",
      "rtl/dof_fifo.sv",
      "rtl/dof_relay.sv",
      "rtl/dof_ingress.sv",
      "rtl/dof_egress.sv",
      "rtl/dof_top.sv",
      "tb/dof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=heights",
      "+test=handover",
      "+test=config",
      "+test=errors",
      "+test=tables",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/parts/p1.tcl",
    "sdc": [
      "constraints/dof_slice_func.sdc"
    ]
  }
}
