{
  "top": "vsb",
  "files": [
    "rtl/vsb_pkg.sv",
    "rtl/vsb.sv",
    "rtl/vsb_bank.sv",
    "rtl/vsb_commit_unit.sv",
    "rtl/vsb_hash.sv",
    "rtl/vsb_icg.sv",
    "rtl/vsb_load_unit.sv",
    "rtl/vsb_ram_line.sv",
    "rtl/vsb_ram_tag.sv",
    "rtl/vsb_ram_valid.sv",
    "rtl/vsb_regs.sv",
    "rtl/vsb_reset_sync.sv",
    "rtl/vsb_ring_node.sv",
    "rtl/vsb_sig_bank.sv",
    "rtl/vsb_snoop_unit.sv",
    "rtl/vsb_store_unit.sv",
    "rtl/vsb_sync.sv",
    "rtl/vsb_way_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vsb_tb",
    "files": ["tb/vsb_model.sv", "tb/vsb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset", "+test=abort", "+test=recall", "+test=pipeline", "+test=ring", "+test=corners", "+test=false_hits", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vsb_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/vsb_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
