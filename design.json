{
  "top": "motala_iq",
  "files": ["rtl/iq_pkg.sv", "rtl/iq_clock_gate.sv", "rtl/iq_payload_ram.sv", "rtl/iq_parity_check.sv",
            "rtl/iq_dispatch.sv", "rtl/iq_entry_array.sv", "rtl/iq_bank_select.sv", "rtl/iq_payload_bank.sv", "rtl/iq_revision.sv",
            "rtl/iq_control.sv", "rtl/iq_regs.sv", "rtl/motala_iq.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "motala_iq_tb", "files": ["tb/iq_ref_model.sv", "tb/motala_iq_tb.sv"], "inc": [], "data": [],
            "seconds": 40,
            "plusargs": ["+test=hold", "+test=random +seed=1", "+test=random +seed=2", "+test=full_wrap",
                         "+test=wakeup", "+test=reset", "+test=mispredict", "+test=errors", "+test=workload",
                         "+test=ready_table", "+test=directed +verilator+rand+reset+2 +verilator+seed+3",
                         "+test=stagger"]},
  "spec": "doc/interface.rst",
  "model": "tb/iq_ref_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/motala_iq.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
