// ============================================================================
// kcf_lane_pkg.sv : FFT lane stage timing
// ============================================================================

package kcf_lane_pkg;

  // ==========================================================================
  // Stage structure
  // ==========================================================================

  // Stages 0 and 1 take their twiddles from the bus, stage 2 has only the
  // eighth turns and multiplies by a constant, stages 3 and 4 only add.
  localparam int STAGES         = 5;
  localparam int TWIDDLE_STAGES = 2;
  localparam int MUL_STAGES     = 3;
  localparam int CMUL_LATENCY   = 3;
  localparam int BYPASS_REAL    = 16384;

  function automatic int half_span(int stage);
    return 16 >> stage;
  endfunction

  // Butterfly delay line, candidate register, multiplier, rounding register
  function automatic int stage_depth(int stage);
    int depth;
    depth = half_span(stage) + 2;
    if (stage < MUL_STAGES) begin
      depth = depth + CMUL_LATENCY;
    end
    return depth;
  endfunction

  // Cycles from the lane input port to the input of a stage
  function automatic int stage_entry(int stage);
    int entry;
    entry = 1;
    for (int i = 0; i < stage; i++) begin
      entry = entry + stage_depth(i);
    end
    return entry;
  endfunction

  // ==========================================================================
  // Twiddle alignment
  // ==========================================================================

  // The twiddle unit registers each weight from the phase, and the lane
  // registers it again before its multiplier, so the position a weight is
  // meant for lags the phase by this offset.
  function automatic logic [4:0] twiddle_lag(int stage);
    return 5'((stage_entry(stage) + half_span(stage) - 1) % 32);
  endfunction

  // Positions whose output is a sum, or whose twiddle index is 0 or 8, pass
  // the multiplier with the exact weight BYPASS_REAL and one less bit of
  // rounding shift.
  function automatic logic is_bypass(int stage, logic [4:0] position);
    logic [4:0] n;
    logic [4:0] k;
    n = position & 5'(half_span(stage) - 1);
    k = 5'(n << stage);
    return (position & 5'(half_span(stage))) == 5'd0 || k == 5'd0 || k == 5'd8;
  endfunction

endpackage
