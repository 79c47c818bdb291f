// ============================================================================
// kcf_lane.sv : 32-point radix-2 delay feedback FFT lane
// ============================================================================

module kcf_lane
  import kcf_pkg::*;
  import kcf_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic                    active,
  input  logic [4:0]              phase,
  input  logic signed [15:0]      in_re,
  input  logic signed [15:0]      in_im,
  input  logic                    in_inverse,
  input  logic [4:0]              in_mask,
  input  logic [TW_BUS_WIDTH-1:0] tw,
  output logic signed [15:0]      out_re,
  output logic signed [15:0]      out_im
);

  // ==========================================================================
  // Package consistency
  // ==========================================================================

  if (stage_entry(STAGES) != LANE_LATENCY) begin : g_latency_error
    $error("kcf_lane: stages add up to %0d cycles, LANE_LATENCY is %0d", stage_entry(STAGES), LANE_LATENCY);
  end

  if (TW_BUS_WIDTH != 32 * TWIDDLE_STAGES) begin : g_bus_error
    $error("kcf_lane: TW_BUS_WIDTH must be %0d", 32 * TWIDDLE_STAGES);
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The sequencer holds active from the first sample of a pass at the input
  // register to its last bin at the output, so the delay lines never stop
  // inside a pass. Between passes the lane keeps whatever it held.
  logic gated_clk;

  kcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active && !stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  // A tag holds the inverse flag above the five mask bits. It travels with
  // every sample, because blocks of different passes share the stages.
  logic signed [15:0] stage_re       [STAGES+1];
  logic signed [15:0] stage_im       [STAGES+1];
  logic [4:0]         stage_position [STAGES+1];
  logic [5:0]         stage_tag      [STAGES+1];

  logic signed [15:0] input_re_q;
  logic signed [15:0] input_im_q;
  logic [4:0]         input_position_q;
  logic [5:0]         input_tag_q;

  always_ff @(posedge gated_clk) begin
    input_re_q       <= in_re;
    input_im_q       <= in_im;
    input_position_q <= phase;
    input_tag_q      <= {in_inverse, in_mask};
  end

  // The twiddle bus crosses the floorplan from the centre line, so it is
  // registered here before it reaches a multiplier.
  logic [TW_BUS_WIDTH-1:0] tw_q;

  always_ff @(posedge gated_clk) begin
    tw_q <= tw;
  end

  assign stage_re[0]       = input_re_q;
  assign stage_im[0]       = input_im_q;
  assign stage_position[0] = input_position_q;
  assign stage_tag[0]      = input_tag_q;

  // ==========================================================================
  // Stages
  // ==========================================================================

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    localparam int SPAN = half_span(s);

    logic signed [16:0] x_re;
    logic signed [16:0] x_im;
    logic [4:0]         position;
    logic [5:0]         tag;
    logic               first_half;
    logic               quarter_turn;
    logic               inverse;

    assign x_re         = 17'(stage_re[s]);
    assign x_im         = 17'(stage_im[s]);
    assign position     = stage_position[s];
    assign tag          = stage_tag[s];
    assign first_half   = (position & 5'(SPAN)) == 5'd0;
    assign quarter_turn = 5'((position & 5'(SPAN - 1)) << s) == 5'd8;
    assign inverse      = tag[5];

    // Delay line
    logic signed [16:0] line_re [SPAN];
    logic signed [16:0] line_im [SPAN];
    logic signed [16:0] push_re;
    logic signed [16:0] push_im;
    logic signed [16:0] a_re;
    logic signed [16:0] a_im;

    always_ff @(posedge gated_clk) begin
      line_re[0] <= push_re;
      line_im[0] <= push_im;
      for (int i = 1; i < SPAN; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end

    assign a_re = line_re[SPAN-1];
    assign a_im = line_im[SPAN-1];

    // Butterfly
    // The twiddle index 8 turns the difference by a quarter before it is
    // stored, so that the output path treats it like index 0.
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;

    assign sum_re = a_re + x_re;
    assign sum_im = a_im + x_im;

    always_comb begin
      if (!quarter_turn) begin
        diff_re = a_re - x_re;
        diff_im = a_im - x_im;
      end else if (!inverse) begin
        diff_re = a_im - x_im;
        diff_im = x_re - a_re;
      end else begin
        diff_re = x_im - a_im;
        diff_im = a_re - x_re;
      end
    end

    assign push_re = first_half ? x_re : diff_re;
    assign push_im = first_half ? x_im : diff_im;

    // Candidate register
    // The first half of a chunk emits the previous chunk's differences, which
    // can belong to the previous block, so their tag is kept from then.
    logic signed [16:0] candidate_re_q;
    logic signed [16:0] candidate_im_q;
    logic [4:0]         candidate_position_q;
    logic [5:0]         candidate_tag_q;
    logic [5:0]         chunk_tag_q;

    always_ff @(posedge gated_clk) begin
      candidate_re_q       <= first_half ? a_re : sum_re;
      candidate_im_q       <= first_half ? a_im : sum_im;
      candidate_position_q <= position - 5'(SPAN);
      candidate_tag_q      <= first_half ? chunk_tag_q : tag;
      if (!first_half) begin
        chunk_tag_q <= tag;
      end
    end

    logic signed [15:0] result_re_q;
    logic signed [15:0] result_im_q;
    logic [4:0]         result_position_q;
    logic [5:0]         result_tag_q;

    if (s < MUL_STAGES) begin : g_multiply

      // Twiddle multiply
      logic signed [33:0] product_re;
      logic signed [33:0] product_im;

      if (s < TWIDDLE_STAGES) begin : g_general

        kcf_cmul u_cmul (
          .clk       (gated_clk),
          .a_re      (candidate_re_q),
          .a_im      (candidate_im_q),
          .w_re      (tw_q[32*s +: 16]),
          .w_im      (tw_q[32*s+16 +: 16]),
          .conjugate (!candidate_tag_q[5]),
          .p_re      (product_re),
          .p_im      (product_im)
        );

      end else begin : g_eighth

        kcf_lane_rotate u_rotate (
          .clk       (gated_clk),
          .a_re      (candidate_re_q),
          .a_im      (candidate_im_q),
          .bypass    (is_bypass(s, candidate_position_q)),
          .index_12  (candidate_position_q[1:0] == 2'd3),
          .conjugate (!candidate_tag_q[5]),
          .p_re      (product_re),
          .p_im      (product_im)
        );

      end

      logic [4:0] position_pipe [CMUL_LATENCY];
      logic [5:0] tag_pipe      [CMUL_LATENCY];
      logic       bypass_pipe   [CMUL_LATENCY];

      always_ff @(posedge gated_clk) begin
        position_pipe[0] <= candidate_position_q;
        tag_pipe[0]      <= candidate_tag_q;
        bypass_pipe[0]   <= is_bypass(s, candidate_position_q);
        for (int i = 1; i < CMUL_LATENCY; i++) begin
          position_pipe[i] <= position_pipe[i-1];
          tag_pipe[i]      <= tag_pipe[i-1];
          bypass_pipe[i]   <= bypass_pipe[i-1];
        end
      end

      // Rounding
      // A bypassed sample was multiplied by 2^14, one bit short of the
      // 2^15 scale of a twiddle, so it is shifted up before rounding.
      logic signed [33:0] aligned_re;
      logic signed [33:0] aligned_im;
      logic signed [15:0] rounded_re;
      logic signed [15:0] rounded_im;
      logic               extra;

      assign aligned_re = bypass_pipe[CMUL_LATENCY-1] ? product_re <<< 1 : product_re;
      assign aligned_im = bypass_pipe[CMUL_LATENCY-1] ? product_im <<< 1 : product_im;
      assign extra      = tag_pipe[CMUL_LATENCY-1][s];

      kcf_lane_round #(.WIDTH(34), .FRAC(15)) u_round_re (
        .value  (aligned_re),
        .extra  (extra),
        .result (rounded_re)
      );

      kcf_lane_round #(.WIDTH(34), .FRAC(15)) u_round_im (
        .value  (aligned_im),
        .extra  (extra),
        .result (rounded_im)
      );

      always_ff @(posedge gated_clk) begin
        result_re_q       <= rounded_re;
        result_im_q       <= rounded_im;
        result_position_q <= position_pipe[CMUL_LATENCY-1];
        result_tag_q      <= tag_pipe[CMUL_LATENCY-1];
      end

    end else begin : g_plain

      // Rounding
      logic signed [15:0] rounded_re;
      logic signed [15:0] rounded_im;

      kcf_lane_round #(.WIDTH(17), .FRAC(0)) u_round_re (
        .value  (candidate_re_q),
        .extra  (candidate_tag_q[s]),
        .result (rounded_re)
      );

      kcf_lane_round #(.WIDTH(17), .FRAC(0)) u_round_im (
        .value  (candidate_im_q),
        .extra  (candidate_tag_q[s]),
        .result (rounded_im)
      );

      always_ff @(posedge gated_clk) begin
        result_re_q       <= rounded_re;
        result_im_q       <= rounded_im;
        result_position_q <= candidate_position_q;
        result_tag_q      <= candidate_tag_q;
      end

    end

    assign stage_re[s+1]       = result_re_q;
    assign stage_im[s+1]       = result_im_q;
    assign stage_position[s+1] = result_position_q;
    assign stage_tag[s+1]      = result_tag_q;

  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign out_re = stage_re[STAGES];
  assign out_im = stage_im[STAGES];

endmodule
