{
  "top": "ecc_part",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_256x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/bist_collar.sv",
    "rtl/part/ecc_code_pkg.sv",
    "rtl/part/check_generator.sv",
    "rtl/part/syndrome_decoder.sv",
    "rtl/part/line_corrector.sv",
    "rtl/part/rmw_pipe.sv",
    "rtl/part/rmw_tracker.sv",
    "rtl/part/req_intake.sv",
    "rtl/part/mode_table.sv",
    "rtl/part/write_buffer.sv",
    "rtl/part/ready_pick.sv",
    "rtl/part/dfi_gearbox.sv",
    "rtl/part/ecc_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "ecc_part_tb", "files": ["tb/ecc_part_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 30,
            "plusargs": ["+test=workload", "+test=throughput", "+test=errors", "+test=mode", "+test=backpressure",
                         "+test=resets", "+test=hazards", "+test=bist", "+test=convert_stall", "+test=poison_alias",
                         "+test=convert_reset_rmw", "+test=poison_error"]},
  "spec": "doc/interface.rst",
  "model": "model/darwen_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ecc_part/setup.tcl", "sdc": ["constraints/ecc_part/func.sdc"]},
  "goal": {"figure": "bench_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
