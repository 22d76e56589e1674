{
  "top": "rudp",
  "files": [
    "rtl/rudp_pkg.sv",
    "rtl/rudp_reset_sync.sv",
    "rtl/rudp_clock_gate.sv",
    "rtl/rudp_page_ram.sv",
    "rtl/rudp_page_pair.sv",
    "rtl/rudp_seg_writer.sv",
    "rtl/rudp_axi_regs.sv",
    "rtl/rudp_addr_gen.sv",
    "rtl/rudp_desc_seq.sv",
    "rtl/rudp_unit_sched.sv",
    "rtl/rudp_read_xbar.sv",
    "rtl/rudp_window.sv",
    "rtl/rudp_cw_finisher.sv",
    "rtl/rudp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "axi_aclk", "period_ns": 1.6667, "target_ns": 1.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rudp_tb",
    "files": ["tb/rudp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ready +seed=7",
      "+test=mu",
      "+test=bpsk_rep_abort +seed=3",
      "+test=overrun +then=x20_flush_err",
      "+test=copies",
      "+test=reset_core +then=x7_start_reset +seed=11",
      "+test=reset_axi +then=x19_start_axi_reset +seed=12",
      "+test=reset_both +then=x4_reset_matrix +seed=13",
      "+test=axi",
      "+test=corners +then=x9_end_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rudp_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rudp_func.sdc", "constraints/rudp_shift.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
