// ============================================================================
// kcf_control.sv : frame sequencer and lane input multiplexer
// ============================================================================

module kcf_control
  import kcf_pkg::LANES;
  import kcf_pkg::LANE_LATENCY;
  import kcf_pkg::FEAT_SHIFT;
  import kcf_pkg::ACC_SHIFT;
  import kcf_pkg::FWD_MASK;
  import kcf_pkg::INV1_MASK;
  import kcf_pkg::INV2_MASK;
  import kcf_pkg::ETA_RESET;
  import kcf_pkg::LAMBDA_RESET;
  import kcf_pkg::KW_RESET;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stall,
  input  logic                scan_en,

  // Front
  output logic                accept_enable,
  input  logic                window_start,
  input  logic                window_done,
  input  logic                window_training,

  // Feature memory reads
  output logic                fr_owner,
  output logic                fr_read_ce,
  output logic [7:0]          fr_read_addr,
  input  logic [127:0]        fr_rdata [2],

  // Accumulator reads
  output logic                acc_owner,
  output logic                acc_read_ce,
  output logic [7:0]          acc_read_addr,
  input  logic [255:0]        acc_rdata,

  // Turn bank reads
  output logic                turn_read_valid,
  output logic                turn_read_bank,
  output logic                turn_read_pattern,
  output logic [3:0]          turn_read_line,
  output logic [4:0]          turn_read_sample,
  input  logic signed [15:0]  turn_read_re [LANES],
  input  logic signed [15:0]  turn_read_im [LANES],
  input  logic                turn_written,
  input  logic                turn_written_bank,

  // Lane inputs
  output logic [4:0]          phase,
  output logic signed [15:0]  lane_re [LANES],
  output logic signed [15:0]  lane_im [LANES],
  output logic                lane_inverse,
  output logic [4:0]          lane_mask,
  output logic                lane_active,
  output logic                pass_active,

  // Bin stream
  output logic                bs_valid,
  output logic [3:0]          bs_pass,
  output logic [2:0]          bs_channel,
  output logic [3:0]          bs_line,
  output logic [4:0]          bs_index,
  output logic                bs_first,
  output logic                bs_last,

  // Frame copy
  output logic [1:0]          frame_mode,
  output logic [15:0]         par_eta,
  output logic [15:0]         par_lambda,
  output logic [15:0]         par_kw,

  // Unit events
  input  logic                spectral_done,
  input  logic                kernel_done,
  input  logic                out_valid,
  input  logic                out_last,
  input  logic [2:0]          ecc_corrected_inc,

  // Peak record fields
  output logic                peak_start_refused,
  output logic                rec_valid,
  output logic                rec_init_frame,
  output logic [7:0]          rec_ecc,
  output logic [15:0]         rec_frame,

  // Register side
  input  logic                init_pending,
  input  logic [15:0]         reg_eta,
  input  logic [15:0]         reg_lambda,
  input  logic [15:0]         reg_kw,
  output logic                init_taken,
  output logic                refused_event,
  output logic                template_valid,
  output logic                busy
);

  // ==========================================================================
  // Codes and timing
  // ==========================================================================

  localparam logic [3:0] PASS_IDLE = 4'd0;
  localparam logic [3:0] PASS_F1   = 4'd1;
  localparam logic [3:0] PASS_F2   = 4'd2;
  localparam logic [3:0] PASS_K1   = 4'd3;
  localparam logic [3:0] PASS_K2   = 4'd4;
  localparam logic [3:0] PASS_K3   = 4'd5;
  localparam logic [3:0] PASS_K4   = 4'd6;
  localparam logic [3:0] PASS_K5   = 4'd7;
  localparam logic [3:0] PASS_K6   = 4'd8;

  localparam logic [1:0] MODE_DETECT = 2'd0;
  localparam logic [1:0] MODE_UPDATE = 2'd1;
  localparam logic [1:0] MODE_INIT   = 2'd2;

  localparam logic [1:0] SOURCE_FEATURE = 2'd1;
  localparam logic [1:0] SOURCE_ACCUM   = 2'd2;
  localparam logic [1:0] SOURCE_TURN    = 2'd3;

  localparam logic PATTERN_ROW    = 1'b0;
  localparam logic PATTERN_COLUMN = 1'b1;

  // A pass is launched in the cycle with phase 26. Its first sample then
  // reaches the lane inputs six cycles later, at phase 0, through the issue,
  // request, macro, capture and select stages.
  localparam logic [4:0] LAUNCH_PHASE = 5'd26;
  localparam int         INPUT_LEAD   = 6;
  localparam int         OUTPUT_DELAY = INPUT_LEAD - 1 + LANE_LATENCY;

  localparam int DETECT_STEPS = 22;
  localparam int UPDATE_STEPS = 20;

  if (LANES != 2) begin : g_lanes_check
    $error("kcf_control schedules exactly two lanes");
  end

  if (OUTPUT_DELAY >= 480) begin : g_delay_check
    $error("kcf_control: lane latency too long for one pending pass");
  end

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FINISH
  } state_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The phase and the flags that wait for other units run on their own
  // gate, which only the stall closes. The sequencer gate opens from the
  // cycle after a window ends until its frame and every pass have drained.
  logic gclk;
  logic free_clock;
  logic feature_clock;
  logic accum_clock;
  logic control_active;

  kcf_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (free_clock)
  );

  kcf_clock_gate u_gate (
    .clk         (clk),
    .enable      (control_active && !stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Phase counter
  // ==========================================================================

  always_ff @(posedge free_clock) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // ==========================================================================
  // Pass order
  // ==========================================================================

  state_t     state;
  logic [4:0] step;
  logic [3:0] next_pass;
  logic [2:0] next_channel;
  logic       last_step;
  logic       next_ready;
  logic [1:0] bank_ready;
  logic       accum_ready;
  logic       finish_on_kernel;
  logic       issue_active;
  logic [8:0] issue_count;
  logic [3:0] issue_pass;
  logic [2:0] issue_channel;
  logic       lanes_free;
  logic       launch;

  // Forward passes interleave F1(c + 1) with F2(c), so that every F2 reads
  // a bank written two passes earlier. Kernel passes follow in code order.
  function automatic logic [6:0] pass_of_step(logic [4:0] number);
    logic [3:0] pass;
    logic [2:0] channel;
    pass    = PASS_F1;
    channel = 3'd0;
    if (number < 5'd2) begin
      channel = number[2:0];
    end else if (number == 5'd15) begin
      pass    = PASS_F2;
      channel = 3'd7;
    end else if (number < 5'd15 && number[0]) begin
      channel = 3'((number + 5'd1) >> 1);
    end else if (number < 5'd15) begin
      pass    = PASS_F2;
      channel = 3'((number - 5'd2) >> 1);
    end else begin
      pass = PASS_K1 + 4'(number - 5'd16);
    end
    return {pass, channel};
  endfunction

  // The pass after the next one is decoded from the step register, so that
  // the launch decision only selects between registers.
  logic [4:0] step_after;
  logic [6:0] pass_after;
  logic       run_start;

  assign step_after = step + 5'd1;
  assign pass_after = pass_of_step(step_after);

  always_ff @(posedge gclk) begin
    if (!rst_n || run_start) begin
      step                      <= 5'd0;
      {next_pass, next_channel} <= pass_of_step(5'd0);
    end else if (launch) begin
      step                      <= step_after;
      {next_pass, next_channel} <= pass_after;
    end
  end

  assign last_step = (frame_mode == MODE_DETECT) ? (step == 5'(DETECT_STEPS - 1))
                                                 : (step == 5'(UPDATE_STEPS - 1));

  // Dependencies
  always_comb begin
    case (next_pass)
      PASS_F1:                   next_ready = 1'b1;
      PASS_F2:                   next_ready = bank_ready[next_channel[0]];
      PASS_K1:                   next_ready = accum_ready;
      PASS_K2, PASS_K4, PASS_K6: next_ready = bank_ready[0];
      PASS_K3, PASS_K5:          next_ready = bank_ready[1];
      default:                   next_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Launch and issue counter
  // ==========================================================================

  assign lanes_free = !issue_active || issue_count == 9'd511;
  assign launch     = state == STATE_RUN && phase == LAUNCH_PHASE && lanes_free && next_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_count  <= 9'd0;
    end else if (launch) begin
      issue_active <= 1'b1;
      issue_count  <= 9'd0;
    end else if (issue_active) begin
      issue_active <= issue_count != 9'd511;
      issue_count  <= issue_count + 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      issue_pass    <= next_pass;
      issue_channel <= next_channel;
    end
  end

  // Bank readiness
  // A pass that writes a bank clears its flag at launch, and the last write
  // of that pass sets it again. Clearing wins, because a set in the same
  // cycle belongs to an older pass.
  logic [1:0] bank_clear;

  always_comb begin
    bank_clear = 2'b00;
    if (launch) begin
      case (next_pass)
        PASS_F1:                   bank_clear[next_channel[0]] = 1'b1;
        PASS_K1, PASS_K3, PASS_K5: bank_clear[0] = 1'b1;
        PASS_K2, PASS_K4:          bank_clear[1] = 1'b1;
        default:                   bank_clear = 2'b00;
      endcase
    end
  end

  always_ff @(posedge free_clock) begin
    if (!rst_n) begin
      bank_ready <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_clear[b]) begin
          bank_ready[b] <= 1'b0;
        end else if (turn_written && turn_written_bank == 1'(b)) begin
          bank_ready[b] <= 1'b1;
        end else if (kernel_done && b == 1) begin
          bank_ready[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge free_clock) begin
    if (!rst_n) begin
      accum_ready <= 1'b0;
    end else if (launch && next_pass == PASS_F2 && next_channel == 3'd0) begin
      accum_ready <= 1'b0;
    end else if (spectral_done) begin
      accum_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic       issue_feature;
  logic       issue_accum;
  logic       issue_turn;
  logic [4:0] issue_sample;
  logic [3:0] issue_line;
  logic       issue_inverse;
  logic [4:0] issue_mask;

  assign issue_sample  = issue_count[4:0];
  assign issue_line    = issue_count[8:5];
  assign issue_feature = issue_active && issue_pass == PASS_F1;
  assign issue_accum   = issue_active && issue_pass == PASS_K1;
  assign issue_turn    = issue_active && !issue_feature && !issue_accum;

  // Scale schedule
  always_comb begin
    case (issue_pass)
      PASS_K1, PASS_K5: begin
        issue_inverse = 1'b1;
        issue_mask    = INV1_MASK;
      end
      PASS_K2, PASS_K6: begin
        issue_inverse = 1'b1;
        issue_mask    = INV2_MASK;
      end
      default: begin
        issue_inverse = 1'b0;
        issue_mask    = FWD_MASK;
      end
    endcase
  end

  // Turn bank request
  always_comb begin
    turn_read_valid   = issue_turn;
    turn_read_line    = issue_line;
    turn_read_sample  = issue_sample;
    turn_read_bank    = (issue_pass == PASS_F2) ? issue_channel[0] :
                        (issue_pass == PASS_K3 || issue_pass == PASS_K5);
    turn_read_pattern = (issue_pass == PASS_K3 || issue_pass == PASS_K5) ? PATTERN_ROW
                                                                         : PATTERN_COLUMN;
  end

  // ==========================================================================
  // Lane input pipeline
  // ==========================================================================

  // Request stage
  logic       request_valid;
  logic [1:0] request_source;
  logic       request_half;
  logic       request_cell;
  logic [2:0] request_channel;
  logic       request_inverse;
  logic [4:0] request_mask;
  logic       request_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fr_read_ce    <= 1'b0;
      acc_read_ce   <= 1'b0;
    end else begin
      request_valid <= issue_active;
      fr_read_ce    <= issue_feature && !issue_sample[0];
      acc_read_ce   <= issue_accum;
    end
  end

  // One feature word holds two cells, so it is read on even samples only.
  always_ff @(posedge gclk) begin
    if (issue_feature && !issue_sample[0]) begin
      fr_read_addr <= {issue_line, issue_sample[4:1]};
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_accum) begin
      acc_read_addr <= {issue_sample[3:0], issue_line};
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_active) begin
      request_half    <= issue_sample[4];
      request_cell    <= issue_sample[0];
      request_channel <= issue_channel;
      request_inverse <= issue_inverse;
      request_mask    <= issue_mask;
      request_last    <= issue_count == 9'd511;
      if (issue_feature) begin
        request_source <= SOURCE_FEATURE;
      end else if (issue_accum) begin
        request_source <= SOURCE_ACCUM;
      end else begin
        request_source <= SOURCE_TURN;
      end
    end
  end

  // Return stage, aligned with the wrappers' read data
  logic       return_valid;
  logic       return_feature;
  logic       return_accum;
  logic [1:0] return_source;
  logic       return_half;
  logic       return_cell;
  logic [2:0] return_channel;
  logic       return_inverse;
  logic [4:0] return_mask;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      return_valid   <= 1'b0;
      return_feature <= 1'b0;
      return_accum   <= 1'b0;
    end else begin
      return_valid   <= request_valid;
      return_feature <= fr_read_ce;
      return_accum   <= acc_read_ce;
    end
  end

  always_ff @(posedge gclk) begin
    if (request_valid) begin
      return_source  <= request_source;
      return_half    <= request_half;
      return_cell    <= request_cell;
      return_channel <= request_channel;
      return_inverse <= request_inverse;
      return_mask    <= request_mask;
    end
  end

  // Capture stage
  // The feature and accumulator words are captured whole, straight from the
  // wrappers, each behind a clock gate that opens only for its own read.
  logic [127:0] feature_word [2];
  logic [255:0] accum_word;
  logic         capture_valid;
  logic [1:0]   capture_source;
  logic         capture_half;
  logic         capture_cell;
  logic [2:0]   capture_channel;
  logic         capture_inverse;
  logic [4:0]   capture_mask;

  kcf_clock_gate u_feature_gate (
    .clk         (clk),
    .enable      (return_feature && !stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (feature_clock)
  );

  kcf_clock_gate u_accum_gate (
    .clk         (clk),
    .enable      (return_accum && !stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (accum_clock)
  );

  always_ff @(posedge feature_clock) begin
    feature_word[0] <= fr_rdata[0];
    feature_word[1] <= fr_rdata[1];
  end

  always_ff @(posedge accum_clock) begin
    accum_word <= acc_rdata;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= return_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (return_valid) begin
      capture_source  <= return_source;
      capture_half    <= return_half;
      capture_cell    <= return_cell;
      capture_channel <= return_channel;
      capture_inverse <= return_inverse;
      capture_mask    <= return_mask;
    end
  end

  // Select stage
  // Features enter as z * 2^FEAT_SHIFT. An accumulator bin is split here
  // into its kept bits and the round-up bit, which the next stage adds and
  // saturates, so that neither stage is long. Turn samples bypass it.
  localparam int KEPT_WIDTH = 32 - ACC_SHIFT;

  logic                         select_valid;
  logic                         select_load;
  logic signed [KEPT_WIDTH-1:0] select_kept_re [LANES];
  logic signed [KEPT_WIDTH-1:0] select_kept_im [LANES];
  logic                         select_up_re   [LANES];
  logic                         select_up_im   [LANES];
  logic [1:0]                   select_source;
  logic                         select_inverse;
  logic [4:0]                   select_mask;

  function automatic logic round_up(logic signed [31:0] value);
    return value[ACC_SHIFT-1] && (value[ACC_SHIFT] || (value[ACC_SHIFT-2:0] != '0));
  endfunction

  assign select_load = capture_valid && capture_source != SOURCE_TURN;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic [7:0]         feature;
    logic [1:0]         element;
    logic signed [31:0] accum_re;
    logic signed [31:0] accum_im;

    assign feature  = feature_word[l][{capture_cell, capture_channel, 3'b000} +: 8];
    assign element  = {1'(l), capture_half};
    assign accum_re = accum_word[64 * element +: 32];
    assign accum_im = accum_word[64 * element + 32 +: 32];

    always_ff @(posedge gclk) begin
      if (select_load && capture_source == SOURCE_FEATURE) begin
        select_kept_re[l] <= KEPT_WIDTH'({feature, FEAT_SHIFT'(0)});
        select_kept_im[l] <= '0;
        select_up_re[l]   <= 1'b0;
        select_up_im[l]   <= 1'b0;
      end else if (select_load) begin
        select_kept_re[l] <= accum_re[31:ACC_SHIFT];
        select_kept_im[l] <= accum_im[31:ACC_SHIFT];
        select_up_re[l]   <= round_up(accum_re);
        select_up_im[l]   <= round_up(accum_im);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= capture_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture_valid) begin
      select_source  <= capture_source;
      select_inverse <= capture_inverse;
      select_mask    <= capture_mask;
    end
  end

  // Lane input registers
  // Saturation is decided from the kept bits alone: the one value that the
  // round-up bit carries over a limit saturates to that limit anyway.
  function automatic logic signed [15:0] round_saturate(logic signed [KEPT_WIDTH-1:0] kept,
                                                        logic up);
    if (!kept[KEPT_WIDTH-1] && (kept[KEPT_WIDTH-2:15] != '0 || &kept[14:0])) begin
      return 16'sh7FFF;
    end else if (kept[KEPT_WIDTH-1] && !(&kept[KEPT_WIDTH-2:15])) begin
      return 16'sh8000;
    end else begin
      return kept[15:0] + 16'(up);
    end
  endfunction

  logic lane_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= select_valid;
    end
  end

  // The lanes read zeros between passes, so the registers are cleared in
  // reset and once after every pass, and hold their zeros after that.
  for (genvar l = 0; l < LANES; l++) begin : g_input
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        lane_re[l] <= 16'sd0;
        lane_im[l] <= 16'sd0;
      end else if (select_valid && select_source == SOURCE_TURN) begin
        lane_re[l] <= turn_read_re[l];
        lane_im[l] <= turn_read_im[l];
      end else if (select_valid) begin
        lane_re[l] <= round_saturate(select_kept_re[l], select_up_re[l]);
        lane_im[l] <= round_saturate(select_kept_im[l], select_up_im[l]);
      end else if (lane_valid) begin
        lane_re[l] <= 16'sd0;
        lane_im[l] <= 16'sd0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (select_valid) begin
      lane_inverse <= select_inverse;
      lane_mask    <= select_mask;
    end
  end

  // ==========================================================================
  // Bin stream
  // ==========================================================================

  logic       pending_valid;
  logic [8:0] pending_count;
  logic [3:0] pending_pass;
  logic [2:0] pending_channel;
  logic       output_start;
  logic [8:0] output_count;

  // Lane delay
  // Passes are at least 512 cycles apart and the delay is shorter, so one
  // pending pass is enough.
  assign output_start = pending_valid && pending_count == 9'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_count <= 9'd0;
    end else if (launch) begin
      pending_valid <= 1'b1;
      pending_count <= 9'(OUTPUT_DELAY);
    end else if (pending_valid) begin
      pending_valid <= !output_start;
      pending_count <= pending_count - 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      pending_pass    <= next_pass;
      pending_channel <= next_channel;
    end
  end

  // Stream registers
  // Every bin stream signal is a register output, because the stream runs
  // to the turn, spectral, kernel and peak units across the block.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bs_valid     <= 1'b0;
      bs_pass      <= PASS_IDLE;
      bs_first     <= 1'b0;
      bs_last      <= 1'b0;
      output_count <= 9'd0;
    end else if (output_start) begin
      bs_valid     <= 1'b1;
      bs_pass      <= pending_pass;
      bs_first     <= 1'b1;
      bs_last      <= 1'b0;
      output_count <= 9'd0;
    end else if (bs_valid) begin
      bs_valid     <= output_count != 9'd511;
      bs_pass      <= (output_count == 9'd511) ? PASS_IDLE : bs_pass;
      bs_first     <= 1'b0;
      bs_last      <= output_count == 9'd510;
      output_count <= output_count + 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (output_start) begin
      bs_channel <= pending_channel;
    end
  end

  assign bs_line  = output_count[8:5];
  assign bs_index = output_count[4:0];

  // ==========================================================================
  // Lane and turn activity
  // ==========================================================================

  // Both are set a cycle ahead. A lane must run from the cycle in which its
  // input register takes the first sample of a pass until the last bin
  // leaves, because the delay lines and the twiddle registers shift through
  // the drain. The turn also serves the reads of the pass, from its first
  // issue on. Overlapping passes join into one window.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      lane_active <= select_valid || output_start || (bs_valid && output_count != 9'd511);
      pass_active <= launch || pending_valid || (bs_valid && output_count != 9'd511);
    end
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  logic window_stored;
  logic stored_training;
  logic release_features;
  logic decide;
  logic detect_decision;
  logic train_decision;
  logic take_copy;
  logic refuse;
  logic train_initialises;
  logic has_copy;
  logic copy_init;
  logic last_training_init;
  logic finish_event;

  assign release_features  = fr_owner && request_valid && request_source == SOURCE_FEATURE &&
                             request_last && request_channel == 3'd7;
  assign decide            = state == STATE_IDLE && window_stored;
  assign detect_decision   = decide && !stored_training;
  assign train_decision    = decide && stored_training;
  assign take_copy         = detect_decision || (train_decision && !has_copy);
  assign refuse            = detect_decision && !template_valid;
  assign train_initialises = !template_valid || (has_copy ? copy_init : init_pending);
  assign run_start         = decide && !refuse;

  // A frame without an update ends at the edge that pushes its record. The
  // sequencer clock runs only while the stall is low, and the output buffer
  // then takes every beat offered, whatever tready does next.
  assign finish_event = finish_on_kernel ? kernel_done : out_valid && out_last;

  // Feature memory ownership
  always_ff @(posedge free_clock) begin
    if (!rst_n) begin
      accept_enable   <= 1'b1;
      window_stored   <= 1'b0;
      stored_training <= 1'b0;
      fr_owner        <= 1'b0;
    end else begin
      if (window_start) begin
        accept_enable <= 1'b0;
      end else if (release_features || refuse) begin
        accept_enable <= 1'b1;
      end
      if (window_done) begin
        window_stored   <= 1'b1;
        stored_training <= window_training;
        fr_owner        <= 1'b1;
      end else if (release_features || refuse) begin
        fr_owner <= 1'b0;
      end
      if (decide) begin
        window_stored <= 1'b0;
      end
    end
  end

  // Sequencer state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      frame_mode       <= MODE_DETECT;
      finish_on_kernel <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (refuse) begin
            state            <= STATE_FINISH;
            finish_on_kernel <= 1'b0;
          end else if (detect_decision) begin
            state            <= STATE_RUN;
            frame_mode       <= MODE_DETECT;
            finish_on_kernel <= 1'b0;
          end else if (train_decision) begin
            state            <= STATE_RUN;
            frame_mode       <= train_initialises ? MODE_INIT : MODE_UPDATE;
            finish_on_kernel <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (launch && last_step) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          if (finish_event) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Accumulator ownership
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_owner <= 1'b0;
    end else if (launch && next_pass == PASS_K1) begin
      acc_owner <= 1'b1;
    end else if (request_valid && request_source == SOURCE_ACCUM && request_last) begin
      acc_owner <= 1'b0;
    end
  end

  // Frame copy of the parameters
  // A second detection window before the training window copies the
  // parameters again, but an INIT request that an earlier one took is kept
  // until a training window uses it.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      has_copy   <= 1'b0;
      copy_init  <= 1'b0;
      par_eta    <= ETA_RESET;
      par_lambda <= LAMBDA_RESET;
      par_kw     <= KW_RESET;
    end else if (take_copy) begin
      has_copy   <= 1'b1;
      copy_init  <= init_pending || (has_copy && copy_init);
      par_eta    <= reg_eta;
      par_lambda <= reg_lambda;
      par_kw     <= reg_kw;
    end else if (state == STATE_FINISH && finish_on_kernel && finish_event) begin
      has_copy <= 1'b0;
    end
  end

  // Template validity
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      template_valid     <= 1'b0;
      last_training_init <= 1'b0;
    end else if (state == STATE_FINISH && finish_on_kernel && finish_event) begin
      template_valid     <= template_valid || frame_mode == MODE_INIT;
      last_training_init <= frame_mode == MODE_INIT;
    end
  end

  // Events to the register side
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      init_taken         <= 1'b0;
      peak_start_refused <= 1'b0;
    end else begin
      init_taken         <= take_copy && init_pending;
      peak_start_refused <= refuse;
    end
  end

  assign refused_event = peak_start_refused;

  assign busy = state != STATE_IDLE || !accept_enable;

  // ==========================================================================
  // Peak record fields
  // ==========================================================================

  logic       ecc_counting;
  logic [8:0] ecc_sum;

  assign ecc_sum = 9'(rec_ecc) + 9'(ecc_corrected_inc);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rec_valid      <= 1'b0;
      rec_init_frame <= 1'b0;
      rec_frame      <= 16'd0;
      rec_ecc        <= 8'd0;
      ecc_counting   <= 1'b0;
    end else if (detect_decision) begin
      rec_valid      <= template_valid;
      rec_init_frame <= last_training_init;
      rec_frame      <= rec_frame + 16'd1;
      rec_ecc        <= 8'd0;
      ecc_counting   <= template_valid;
    end else if (ecc_counting) begin
      if (bs_first && bs_pass == PASS_K6) begin
        ecc_counting <= 1'b0;
      end else begin
        rec_ecc <= ecc_sum[8] ? 8'hFF : ecc_sum[7:0];
      end
    end
  end

  // ==========================================================================
  // Sequencer activity
  // ==========================================================================

  // Every register on the sequencer gate changes only in a frame, in a
  // pass or in the cycle after one of the terms below, so the gate closes
  // between frames. The end of a window opens it again.
  always_ff @(posedge free_clock) begin
    if (!rst_n) begin
      control_active <= 1'b0;
    end else begin
      control_active <= state != STATE_IDLE || window_done || window_stored || ecc_counting ||
                        issue_active || request_valid || return_valid || capture_valid ||
                        select_valid || lane_valid || pending_valid || bs_valid;
    end
  end

endmodule
