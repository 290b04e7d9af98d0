{
  "top": "quail_acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_bank.sv",
    "rtl/acq_fft_buffer.sv",
    "rtl/acq_track_port.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_code.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_lane_array.sv",
    "rtl/acq_combine.sv",
    "rtl/acq_realign.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_control.sv",
    "rtl/acq_reg_file.sv",
    "rtl/acq_reg_port.sv",
    "rtl/quail_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "smp_clk", "period_ns": 12.2189, "target_ns": 12.2189},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "smp_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "quail_acq_tb",
    "files": ["tb/quail_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=dwell",
      "+test=workload",
      "+test=reset_smp +seed=3",
      "+test=reset_reg +seed=7",
      "+test=backpressure",
      "+test=strobe",
      "+test=start",
      "+test=b2b",
      "+test=drift",
      "+test=regs +seed=5",
      "+test=reset_ack +seed=5",
      "+test=handshake +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quail_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/quail_acq.sdc"]},
  "goal": {"figure": "bench_cycles_per_transform", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
