// ============================================================================
// turn_read_im_load_check.sv : miter for survivor 97 with its lemmas
// ============================================================================

module turn_read_im_load_check #(
  parameter bit ZERO_START = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         window_start,
  input  logic         window_done,
  input  logic         window_training,
  input  logic [255:0] fr_rdata,
  input  logic [255:0] acc_rdata,
  input  logic         spectral_done,
  input  logic         kernel_done,
  input  logic         out_valid,
  input  logic         out_last,
  input  logic [2:0]   ecc_corrected_inc,
  input  logic         init_pending,
  input  logic [15:0]  reg_eta,
  input  logic [15:0]  reg_lambda,
  input  logic [15:0]  reg_kw,
  input  logic [31:0]  bs_re,
  input  logic [31:0]  bs_im,
  input  logic         kt_we,
  input  logic [7:0]   kt_addr,
  input  logic [127:0] kt_wdata,
  input  logic         pk_ce,
  input  logic         pk_we,
  input  logic [7:0]   pk_addr,
  input  logic [127:0] pk_wdata,
  input  logic [255:0] turn_rdata
);

  localparam logic [1:0] SOURCE_TURN = 2'd3;

  // --------------------------------------------------------------------------
  // Reference and mutant
  // --------------------------------------------------------------------------

  logic         reference_front,           mutant_front;
  logic [9:0]   reference_feature_read,    mutant_feature_read;
  logic [9:0]   reference_accum_read,      mutant_accum_read;
  logic [11:0]  reference_lane_control,    mutant_lane_control;
  logic [31:0]  reference_lane_re,         mutant_lane_re;
  logic [31:0]  reference_lane_im,         mutant_lane_im;
  logic [18:0]  reference_bin_stream,      mutant_bin_stream;
  logic [49:0]  reference_frame_copy,      mutant_frame_copy;
  logic [26:0]  reference_peak_record,     mutant_peak_record;
  logic [3:0]   reference_register_side,   mutant_register_side;
  logic [127:0] reference_peak_port,       mutant_peak_port;
  logic [275:0] reference_turn_bank,       mutant_turn_bank;
  logic [11:0]  reference_turn_read,       mutant_turn_read;
  logic [31:0]  reference_turn_read_re,    mutant_turn_read_re;
  logic [31:0]  reference_turn_read_im,    mutant_turn_read_im;
  logic [1:0]   reference_turn_written,    mutant_turn_written;
  logic         reference_pass_active,     mutant_pass_active;
  logic [11:0]  reference_turn_request,    mutant_turn_request;
  logic [3:0]   reference_turn_return,     mutant_turn_return;
  logic [259:0] reference_turn_capture,    mutant_turn_capture;
  logic [202:0] reference_turn_pack,       mutant_turn_pack;
  logic [31:0]  reference_control_pass,    mutant_control_pass;
  logic [14:0]  reference_control_request, mutant_control_request;
  logic [15:0]  reference_control_return,  mutant_control_return;
  logic [525:0] reference_control_capture, mutant_control_capture;
  logic [117:0] reference_control_select,  mutant_control_select;
  logic [25:0]  reference_control_stream,  mutant_control_stream;
  logic [9:0]   reference_control_frame,   mutant_control_frame;

  logic         issue_active;
  logic [8:0]   issue_count;
  logic         pending_valid;
  logic [8:0]   pending_count;
  logic         bs_valid;
  logic [8:0]   output_count;
  logic [8:0]   output_delay;
  logic         control_active;
  logic [3:0]   control_valid;
  logic [7:0]   control_source;
  logic [2:0]   turn_valid;
  logic         write_valid;

  turn_read_im_load_reference reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall             (stall),
    .scan_en           (scan_en),
    .window_start      (window_start),
    .window_done       (window_done),
    .window_training   (window_training),
    .fr_rdata          (fr_rdata),
    .acc_rdata         (acc_rdata),
    .spectral_done     (spectral_done),
    .kernel_done       (kernel_done),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .ecc_corrected_inc (ecc_corrected_inc),
    .init_pending      (init_pending),
    .reg_eta           (reg_eta),
    .reg_lambda        (reg_lambda),
    .reg_kw            (reg_kw),
    .bs_re             (bs_re),
    .bs_im             (bs_im),
    .kt_we             (kt_we),
    .kt_addr           (kt_addr),
    .kt_wdata          (kt_wdata),
    .pk_ce             (pk_ce),
    .pk_we             (pk_we),
    .pk_addr           (pk_addr),
    .pk_wdata          (pk_wdata),
    .turn_rdata        (turn_rdata),
    .front             (reference_front),
    .feature_read      (reference_feature_read),
    .accum_read        (reference_accum_read),
    .lane_control      (reference_lane_control),
    .lane_re           (reference_lane_re),
    .lane_im           (reference_lane_im),
    .bin_stream        (reference_bin_stream),
    .frame_copy        (reference_frame_copy),
    .peak_record       (reference_peak_record),
    .register_side     (reference_register_side),
    .peak_port         (reference_peak_port),
    .turn_bank         (reference_turn_bank),
    .turn_read         (reference_turn_read),
    .turn_read_re      (reference_turn_read_re),
    .turn_read_im      (reference_turn_read_im),
    .turn_written      (reference_turn_written),
    .pass_active       (reference_pass_active),
    .turn_request      (reference_turn_request),
    .turn_return       (reference_turn_return),
    .turn_capture      (reference_turn_capture),
    .turn_pack         (reference_turn_pack),
    .control_pass      (reference_control_pass),
    .control_request   (reference_control_request),
    .control_return    (reference_control_return),
    .control_capture   (reference_control_capture),
    .control_select    (reference_control_select),
    .control_stream    (reference_control_stream),
    .control_frame     (reference_control_frame),
    .issue_active      (issue_active),
    .issue_count       (issue_count),
    .pending_valid     (pending_valid),
    .pending_count     (pending_count),
    .bs_valid          (bs_valid),
    .output_count      (output_count),
    .output_delay      (output_delay),
    .control_active    (control_active),
    .control_valid     (control_valid),
    .control_source    (control_source),
    .turn_valid        (turn_valid),
    .write_valid       (write_valid)
  );

  turn_read_im_load_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall             (stall),
    .scan_en           (scan_en),
    .window_start      (window_start),
    .window_done       (window_done),
    .window_training   (window_training),
    .fr_rdata          (fr_rdata),
    .acc_rdata         (acc_rdata),
    .spectral_done     (spectral_done),
    .kernel_done       (kernel_done),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .ecc_corrected_inc (ecc_corrected_inc),
    .init_pending      (init_pending),
    .reg_eta           (reg_eta),
    .reg_lambda        (reg_lambda),
    .reg_kw            (reg_kw),
    .bs_re             (bs_re),
    .bs_im             (bs_im),
    .kt_we             (kt_we),
    .kt_addr           (kt_addr),
    .kt_wdata          (kt_wdata),
    .pk_ce             (pk_ce),
    .pk_we             (pk_we),
    .pk_addr           (pk_addr),
    .pk_wdata          (pk_wdata),
    .turn_rdata        (turn_rdata),
    .front             (mutant_front),
    .feature_read      (mutant_feature_read),
    .accum_read        (mutant_accum_read),
    .lane_control      (mutant_lane_control),
    .lane_re           (mutant_lane_re),
    .lane_im           (mutant_lane_im),
    .bin_stream        (mutant_bin_stream),
    .frame_copy        (mutant_frame_copy),
    .peak_record       (mutant_peak_record),
    .register_side     (mutant_register_side),
    .peak_port         (mutant_peak_port),
    .turn_bank         (mutant_turn_bank),
    .turn_read         (mutant_turn_read),
    .turn_read_re      (mutant_turn_read_re),
    .turn_read_im      (mutant_turn_read_im),
    .turn_written      (mutant_turn_written),
    .pass_active       (mutant_pass_active),
    .turn_request      (mutant_turn_request),
    .turn_return       (mutant_turn_return),
    .turn_capture      (mutant_turn_capture),
    .turn_pack         (mutant_turn_pack),
    .control_pass      (mutant_control_pass),
    .control_request   (mutant_control_request),
    .control_return    (mutant_control_return),
    .control_capture   (mutant_control_capture),
    .control_select    (mutant_control_select),
    .control_stream    (mutant_control_stream),
    .control_frame     (mutant_control_frame)
  );

  // --------------------------------------------------------------------------
  // Clock and first reset
  // --------------------------------------------------------------------------

  // Every step of the solver is half a clk period. The gated registers load
  // only at the rising steps that their clock gate latch lets through.
  logic past_clk;
  logic past_rst_n;
  logic reset_taken;
  logic after_reset;

  always @($global_clock) begin
    past_clk    <= clk;
    past_rst_n  <= rst_n;
    reset_taken <= after_reset;
  end

  always @(*) begin
    assume (clk != past_clk);
  end

  // rst_n opens every clock gate, so a rising step after a low phase with
  // rst_n low resets every register that has a reset.
  assign after_reset = reset_taken || (!$initstate && !past_clk && clk && !past_rst_n);

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------

  logic request_turn;
  logic return_turn;
  logic capture_turn;
  logic select_turn;

  assign request_turn = control_valid[0] && control_source[1:0] == SOURCE_TURN;
  assign return_turn  = control_valid[1] && control_source[3:2] == SOURCE_TURN;
  assign capture_turn = control_valid[2] && control_source[5:4] == SOURCE_TURN;
  assign select_turn  = control_valid[3] && control_source[7:6] == SOURCE_TURN;

  // Turn gate opens only with the sequencer gate
  logic lemma_pass_in_control;
  logic lemma_write_in_control;

  assign lemma_pass_in_control  = !reference_pass_active || control_active;
  assign lemma_write_in_control = !write_valid || control_active;

  // Issue counter against the bin stream of the same pass
  // The stream of a pass starts output_delay cycles after its first issue,
  // so the issue count fixes the pending or stream count. The tails cover
  // the request and return stages after the last issue.
  logic lemma_issue_pending;
  logic lemma_issue_streaming;
  logic lemma_request_tail;
  logic lemma_return_tail;

  assign lemma_issue_pending   = !(issue_active && issue_count < output_delay) ||
                                 pending_valid && pending_count == output_delay - issue_count;
  assign lemma_issue_streaming = !(issue_active && issue_count >= output_delay) ||
                                 !pending_valid && bs_valid &&
                                 output_count == issue_count - output_delay;
  assign lemma_request_tail    = !(control_valid[0] && !issue_active) ||
                                 !pending_valid && bs_valid &&
                                 output_count == 9'd511 - output_delay + 9'd1;
  assign lemma_return_tail     = !(control_valid[1] && !control_valid[0]) ||
                                 bs_valid && output_count == 9'd511 - output_delay + 9'd2;

  // Turn gate open for every read in flight
  logic lemma_issue_in_pass;
  logic lemma_request_in_pass;
  logic lemma_return_in_pass;
  logic lemma_capture_in_pass;

  assign lemma_issue_in_pass   = !issue_active || reference_pass_active;
  assign lemma_request_in_pass = !control_valid[0] || reference_pass_active;
  assign lemma_return_in_pass  = !control_valid[1] || reference_pass_active;
  assign lemma_capture_in_pass = !control_valid[2] || reference_pass_active;

  // Turn stages hold every read of the sequencer
  logic lemma_request_in_turn;
  logic lemma_return_in_turn;
  logic lemma_capture_in_turn;

  assign lemma_request_in_turn = !request_turn || turn_valid[0];
  assign lemma_return_in_turn  = !return_turn || turn_valid[1];
  assign lemma_capture_in_turn = !capture_turn || turn_valid[2];

  // Sample taken by the lane input register
  logic lemma_read_im_1_selected;

  assign lemma_read_im_1_selected = !select_turn ||
                                    reference_turn_read_im[31:16] == mutant_turn_read_im[31:16];

  logic lemmas_hold;

  assign lemmas_hold = lemma_pass_in_control && lemma_write_in_control &&
                       lemma_issue_pending && lemma_issue_streaming &&
                       lemma_request_tail && lemma_return_tail &&
                       lemma_issue_in_pass && lemma_request_in_pass &&
                       lemma_return_in_pass && lemma_capture_in_pass &&
                       lemma_request_in_turn && lemma_return_in_turn &&
                       lemma_capture_in_turn && lemma_read_im_1_selected;

  // --------------------------------------------------------------------------
  // Equal start
  // --------------------------------------------------------------------------

  logic [1483:0] reference_state;
  logic [1483:0] mutant_state;

  assign reference_state = {reference_turn_request, reference_turn_return,
                            reference_turn_capture, reference_turn_pack,
                            reference_turn_read_re, reference_turn_read_im,
                            reference_control_pass, reference_control_request,
                            reference_control_return, reference_control_capture,
                            reference_control_select, reference_control_stream,
                            reference_control_frame, reference_lane_control,
                            reference_lane_re, reference_lane_im,
                            reference_front, reference_feature_read,
                            reference_accum_read, reference_bin_stream,
                            reference_frame_copy, reference_peak_record,
                            reference_register_side, reference_pass_active};
  assign mutant_state    = {mutant_turn_request, mutant_turn_return,
                            mutant_turn_capture, mutant_turn_pack,
                            mutant_turn_read_re, mutant_turn_read_im,
                            mutant_control_pass, mutant_control_request,
                            mutant_control_return, mutant_control_capture,
                            mutant_control_select, mutant_control_stream,
                            mutant_control_frame, mutant_lane_control,
                            mutant_lane_re, mutant_lane_im,
                            mutant_front, mutant_feature_read,
                            mutant_accum_read, mutant_bin_stream,
                            mutant_frame_copy, mutant_peak_record,
                            mutant_register_side, mutant_pass_active};

  // The two copies start equal, either before any reset or in a state
  // after one that meets the lemmas, such as in the middle of a pass.
  // A start of zeros is held to the lemmas and to lane 1 of lane_im from
  // the first step, as a state after a reset is.
  always @(*) begin
    if ($initstate) begin
      if (ZERO_START) begin
        assume (reset_taken);
      end else begin
        assume (reference_state == mutant_state);
        assume (!reset_taken || lemmas_hold);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers equal in every cycle
  // --------------------------------------------------------------------------

  // Lane 1 of turn_read_im and of lane_im may differ before the first reset,
  // because a start state can hold a captured valid that no read issued.
  always @(*) begin
    turn_request_equal:    assert (reference_turn_request == mutant_turn_request);
    turn_return_equal:     assert (reference_turn_return == mutant_turn_return);
    turn_capture_equal:    assert (reference_turn_capture == mutant_turn_capture);
    turn_pack_equal:       assert (reference_turn_pack == mutant_turn_pack);
    turn_read_re_equal:    assert (reference_turn_read_re == mutant_turn_read_re);
    turn_read_im_0_equal:  assert (reference_turn_read_im[15:0] == mutant_turn_read_im[15:0]);
    control_pass_equal:    assert (reference_control_pass == mutant_control_pass);
    control_request_equal: assert (reference_control_request == mutant_control_request);
    control_return_equal:  assert (reference_control_return == mutant_control_return);
    control_capture_equal: assert (reference_control_capture == mutant_control_capture);
    control_select_equal:  assert (reference_control_select == mutant_control_select);
    control_stream_equal:  assert (reference_control_stream == mutant_control_stream);
    control_frame_equal:   assert (reference_control_frame == mutant_control_frame);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @(*) begin
    front_equal:         assert (reference_front == mutant_front);
    feature_read_equal:  assert (reference_feature_read == mutant_feature_read);
    accum_read_equal:    assert (reference_accum_read == mutant_accum_read);
    lane_control_equal:  assert (reference_lane_control == mutant_lane_control);
    lane_re_equal:       assert (reference_lane_re == mutant_lane_re);
    lane_im_0_equal:     assert (reference_lane_im[15:0] == mutant_lane_im[15:0]);
    bin_stream_equal:    assert (reference_bin_stream == mutant_bin_stream);
    frame_copy_equal:    assert (reference_frame_copy == mutant_frame_copy);
    peak_record_equal:   assert (reference_peak_record == mutant_peak_record);
    register_side_equal: assert (reference_register_side == mutant_register_side);
    peak_port_equal:     assert (reference_peak_port == mutant_peak_port);
    turn_bank_equal:     assert (reference_turn_bank == mutant_turn_bank);
    turn_read_equal:     assert (reference_turn_read == mutant_turn_read);
    turn_written_equal:  assert (reference_turn_written == mutant_turn_written);
    pass_active_equal:   assert (reference_pass_active == mutant_pass_active);
    if (after_reset) begin
      lane_im_1_equal:   assert (reference_lane_im[31:16] == mutant_lane_im[31:16]);
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas after the first reset
  // --------------------------------------------------------------------------

  always @(*) begin
    if (after_reset) begin
      pass_in_control:    assert (lemma_pass_in_control);
      write_in_control:   assert (lemma_write_in_control);
      issue_pending:      assert (lemma_issue_pending);
      issue_streaming:    assert (lemma_issue_streaming);
      request_tail:       assert (lemma_request_tail);
      return_tail:        assert (lemma_return_tail);
      issue_in_pass:      assert (lemma_issue_in_pass);
      request_in_pass:    assert (lemma_request_in_pass);
      return_in_pass:     assert (lemma_return_in_pass);
      capture_in_pass:    assert (lemma_capture_in_pass);
      request_in_turn:    assert (lemma_request_in_turn);
      return_in_turn:     assert (lemma_return_in_turn);
      capture_in_turn:    assert (lemma_capture_in_turn);
      read_im_1_selected: assert (lemma_read_im_1_selected);
    end
  end

endmodule
