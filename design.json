{
  "top": "reacq",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_link.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_dual_512x16.sv",
    "rtl/sample_writer.sv",
    "rtl/carrier_nco.sv",
    "rtl/replica_gen.sv",
    "rtl/window_state.sv",
    "rtl/aiding_port.sv",
    "rtl/sequencer.sv",
    "rtl/correlator_tap.sv",
    "rtl/correlator.sv",
    "rtl/bank_accumulator.sv",
    "rtl/combiner.sv",
    "rtl/peak_search.sv",
    "rtl/report_port.sv",
    "rtl/code_access.sv",
    "rtl/ahb_regs.sv",
    "rtl/reacq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "sample_clk", "period_ns": 122.19, "target_ns": 122.19},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sample_rst_n", "active": "low", "sync": false},
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "reacq_tb",
    "files": ["tb/ahb_master.sv", "tb/aid_source.sv", "tb/report_sink.sv", "tb/sample_source.sv", "tb/reacq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=single,pair,retag,strong25", "+test=rowend,retag_wrap,edgesat",
                 "+test=closing_reset,closing_write,ctrl_switch", "+test=reset_core", "+test=reset_sample",
                 "+test=reset_fabric", "+test=registers", "+test=framing", "+test=events", "+test=unload",
                 "+test=reset_release,reset_pulse_read,reset_pulse_write,reset_pulse_irq,reset_pulse_sample"]
  },
  "spec": "doc/plan.rst",
  "model": "model/reacq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Coprocessor for Fast Searching in Large Databases: Associative Computing Engine"]}
}
