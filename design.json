{
  "top": "doris_ido",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64_masked.sv",
    "rtl/rx_ingress.sv",
    "rtl/hdr_decode.sv",
    "rtl/slot_map.sv",
    "rtl/tracker.sv",
    "rtl/payload_buffer.sv",
    "rtl/issue.sv",
    "rtl/egress_aligner.sv",
    "rtl/axi_egress.sv",
    "rtl/stream_state.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/doris_ido.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "doris_ido_tb",
    "files": ["tb/ido_tb_pkg.sv", "tb/ido_scoreboard.sv", "tb/ido_fabric.sv", "tb/ido_apb_master.sv",
              "tb/ido_port_checks.sv", "tb/doris_ido_tb.sv"],
    "inc": [],
    "data": ["tests/cases/ido_cases.hex"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ordering", "+test=stalls +seed=3", "+test=offset", "+test=errors",
                 "+test=registers", "+test=resets", "+test=crossing", "+test=random +seed=1",
                 "+test=random +seed=2"]
  },

  "spec": "doc/plan.rst",
  "model": "model/ido_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_rate_256b_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
