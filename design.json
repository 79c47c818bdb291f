{
  "top": "kcf",
  "files": [
    "rtl/kcf_pkg.sv",
    "rtl/kcf_tables_pkg.sv",
    "rtl/kcf_lane_pkg.sv",
    "rtl/models/fakeram7_2048x39.sv",
    "rtl/models/fakeram7_256x256.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/ICGx2_ASAP7_75t_L.sv",
    "rtl/models/TIEHIx1_ASAP7_75t_L.sv",
    "rtl/models/TIELOx1_ASAP7_75t_L.sv",
    "rtl/kcf_clock_gate.sv",
    "rtl/kcf_sram.sv",
    "rtl/kcf_cmul.sv",
    "rtl/kcf_lane_rotate.sv",
    "rtl/kcf_lane_round.sv",
    "rtl/kcf_feature_pixel.sv",
    "rtl/kcf_feature_norm.sv",
    "rtl/kcf_secded_encode.sv",
    "rtl/kcf_secded_decode.sv",
    "rtl/kcf_spectral_mult.sv",
    "rtl/kcf_spectral_round.sv",
    "rtl/kcf_spectral_dot.sv",
    "rtl/kcf_spectral_power.sv",
    "rtl/kcf_csr_core.sv",
    "rtl/kcf_input.sv",
    "rtl/kcf_feature.sv",
    "rtl/kcf_twiddle.sv",
    "rtl/kcf_lane.sv",
    "rtl/kcf_turn.sv",
    "rtl/kcf_spectral.sv",
    "rtl/kcf_kernel.sv",
    "rtl/kcf_peak.sv",
    "rtl/kcf_output.sv",
    "rtl/kcf_control.sv",
    "rtl/kcf_revision.sv",
    "rtl/kcf_csr.sv",
    "rtl/kcf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.842, "target_ns": 0.842},
    {"port": "s_axil_aclk", "period_ns": 1.684, "target_ns": 1.684}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "kcf_tb",
    "files": ["tb/kcf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=single_stalls",
      "+test=wait_valid",
      "+test=resets",
      "+test=reset_in_response",
      "+test=axil_after_reset",
      "+test=secded",
      "+test=refused",
      "+test=registers",
      "+test=params"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kcf_model.py",
  "macros": ["fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kcf_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
