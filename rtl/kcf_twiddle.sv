// ============================================================================
// kcf_twiddle.sv : twiddle table broadcast to the FFT lanes
// ============================================================================

module kcf_twiddle
  import kcf_pkg::*;
  import kcf_lane_pkg::*;
  import kcf_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic                    active,
  input  logic [4:0]              phase,
  output logic [TW_BUS_WIDTH-1:0] tw
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The weights run on the lane window. After a gap they are valid from its
  // second cycle, long before the first sample of the pass meets a
  // multiplier.
  logic gated_clk;

  kcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active && !stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // ==========================================================================
  // Twiddle per multiplier stage
  // ==========================================================================

  // Sums and the exact indices 0 and 8 get the weight (2^14, 0), which the
  // lane undoes by its rounding shift. The clamped table entries TW_COS[0]
  // and TW_SIN[8] are therefore never sent.
  for (genvar s = 0; s < TWIDDLE_STAGES; s++) begin : g_stage

    localparam int SPAN = half_span(s);

    logic [4:0]         position;
    logic [3:0]         index;
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;

    assign position = phase - twiddle_lag(s);
    assign index    = 4'((position & 5'(SPAN - 1)) << s);

    always_comb begin
      if (is_bypass(s, position)) begin
        weight_re = 16'(BYPASS_REAL);
        weight_im = 16'sd0;
      end else begin
        weight_re = TW_COS[index];
        weight_im = TW_SIN[index];
      end
    end

    always_ff @(posedge gated_clk) begin
      tw[32*s +: 32] <= {weight_im, weight_re};
    end

  end

endmodule
