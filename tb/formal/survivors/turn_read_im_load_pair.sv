// ============================================================================
// turn_read_im_load_pair.sv : sequencer and corner turn as wired in kcf
// ============================================================================

module turn_read_im_load_pair
  import kcf_pkg::LANES;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    scan_en,

  // Inputs from the rest of the block
  input  logic                    window_start,
  input  logic                    window_done,
  input  logic                    window_training,
  input  logic [1:0][127:0]       fr_rdata,
  input  logic [255:0]            acc_rdata,
  input  logic                    spectral_done,
  input  logic                    kernel_done,
  input  logic                    out_valid,
  input  logic                    out_last,
  input  logic [2:0]              ecc_corrected_inc,
  input  logic                    init_pending,
  input  logic [15:0]             reg_eta,
  input  logic [15:0]             reg_lambda,
  input  logic [15:0]             reg_kw,
  input  logic [1:0][15:0]        bs_re,
  input  logic [1:0][15:0]        bs_im,
  input  logic                    kt_we,
  input  logic [7:0]              kt_addr,
  input  logic [127:0]            kt_wdata,
  input  logic                    pk_ce,
  input  logic                    pk_we,
  input  logic [7:0]              pk_addr,
  input  logic [127:0]            pk_wdata,
  input  logic [1:0][127:0]       turn_rdata,

  // Outputs to the rest of the block, by interface
  output logic                    front,
  output logic [9:0]              feature_read,
  output logic [9:0]              accum_read,
  output logic [11:0]             lane_control,
  output logic [1:0][15:0]        lane_re,
  output logic [1:0][15:0]        lane_im,
  output logic [18:0]             bin_stream,
  output logic [49:0]             frame_copy,
  output logic [26:0]             peak_record,
  output logic [3:0]              register_side,
  output logic [127:0]            peak_port,
  output logic [1:0][137:0]       turn_bank,

  // Nets between the two units
  output logic [11:0]             turn_read,
  output logic [1:0][15:0]        turn_read_re,
  output logic [1:0][15:0]        turn_read_im,
  output logic [1:0]              turn_written,
  output logic                    pass_active,

  // Turn registers other than read_re and read_im
  output logic [11:0]             turn_request,
  output logic [3:0]              turn_return,
  output logic [259:0]            turn_capture,
  output logic [202:0]            turn_pack,

  // Sequencer registers that are not outputs
  output logic [31:0]             control_pass,
  output logic [14:0]             control_request,
  output logic [15:0]             control_return,
  output logic [525:0]            control_capture,
  output logic [117:0]            control_select,
  output logic [25:0]             control_stream,
  output logic [9:0]              control_frame,

  // Terms of the lemmas
  output logic                    issue_active,
  output logic [8:0]              issue_count,
  output logic                    pending_valid,
  output logic [8:0]              pending_count,
  output logic                    bs_valid,
  output logic [8:0]              output_count,
  output logic [8:0]              output_delay,
  output logic                    control_active,
  output logic [3:0]              control_valid,
  output logic [3:0][1:0]         control_source,
  output logic [2:0]              turn_valid,
  output logic                    write_valid
);

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic                accept_enable;
  logic                fr_owner;
  logic                fr_read_ce;
  logic [7:0]          fr_read_addr;
  logic [127:0]        fr_rdata_array [2];
  logic                acc_owner;
  logic                acc_read_ce;
  logic [7:0]          acc_read_addr;
  logic                read_valid;
  logic                read_bank;
  logic                read_pattern;
  logic [3:0]          read_line;
  logic [4:0]          read_sample;
  logic signed [15:0]  read_re [LANES];
  logic signed [15:0]  read_im [LANES];
  logic                written;
  logic                written_bank;
  logic [4:0]          phase;
  logic signed [15:0]  lane_re_array [LANES];
  logic signed [15:0]  lane_im_array [LANES];
  logic                lane_inverse;
  logic [4:0]          lane_mask;
  logic                lane_active;
  logic [3:0]          bs_pass;
  logic [2:0]          bs_channel;
  logic [3:0]          bs_line;
  logic [4:0]          bs_index;
  logic                bs_first;
  logic                bs_last;
  logic [1:0]          frame_mode;
  logic [15:0]         par_eta;
  logic [15:0]         par_lambda;
  logic [15:0]         par_kw;
  logic                peak_start_refused;
  logic                rec_valid;
  logic                rec_init_frame;
  logic [7:0]          rec_ecc;
  logic [15:0]         rec_frame;
  logic                init_taken;
  logic                refused_event;
  logic                template_valid;
  logic                busy;
  logic signed [15:0]  lane_bs_re [LANES];
  logic signed [15:0]  lane_bs_im [LANES];
  logic                turn_ce    [2];
  logic                turn_we    [2];
  logic [7:0]          turn_addr  [2];
  logic [127:0]        turn_wdata [2];
  logic [127:0]        turn_rdata_array [2];
  logic [127:0]        pk_rdata;

  for (genvar i = 0; i < 2; i++) begin : g_arrays
    assign fr_rdata_array[i]   = fr_rdata[i];
    assign turn_rdata_array[i] = turn_rdata[i];
    assign lane_bs_re[i]       = bs_re[i];
    assign lane_bs_im[i]       = bs_im[i];
  end

  kcf_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .stall              (stall),
    .scan_en            (scan_en),
    .accept_enable      (accept_enable),
    .window_start       (window_start),
    .window_done        (window_done),
    .window_training    (window_training),
    .fr_owner           (fr_owner),
    .fr_read_ce         (fr_read_ce),
    .fr_read_addr       (fr_read_addr),
    .fr_rdata           (fr_rdata_array),
    .acc_owner          (acc_owner),
    .acc_read_ce        (acc_read_ce),
    .acc_read_addr      (acc_read_addr),
    .acc_rdata          (acc_rdata),
    .turn_read_valid    (read_valid),
    .turn_read_bank     (read_bank),
    .turn_read_pattern  (read_pattern),
    .turn_read_line     (read_line),
    .turn_read_sample   (read_sample),
    .turn_read_re       (read_re),
    .turn_read_im       (read_im),
    .turn_written       (written),
    .turn_written_bank  (written_bank),
    .phase              (phase),
    .lane_re            (lane_re_array),
    .lane_im            (lane_im_array),
    .lane_inverse       (lane_inverse),
    .lane_mask          (lane_mask),
    .lane_active        (lane_active),
    .pass_active        (pass_active),
    .bs_valid           (bs_valid),
    .bs_pass            (bs_pass),
    .bs_channel         (bs_channel),
    .bs_line            (bs_line),
    .bs_index           (bs_index),
    .bs_first           (bs_first),
    .bs_last            (bs_last),
    .frame_mode         (frame_mode),
    .par_eta            (par_eta),
    .par_lambda         (par_lambda),
    .par_kw             (par_kw),
    .spectral_done      (spectral_done),
    .kernel_done        (kernel_done),
    .out_valid          (out_valid),
    .out_last           (out_last),
    .ecc_corrected_inc  (ecc_corrected_inc),
    .peak_start_refused (peak_start_refused),
    .rec_valid          (rec_valid),
    .rec_init_frame     (rec_init_frame),
    .rec_ecc            (rec_ecc),
    .rec_frame          (rec_frame),
    .init_pending       (init_pending),
    .reg_eta            (reg_eta),
    .reg_lambda         (reg_lambda),
    .reg_kw             (reg_kw),
    .init_taken         (init_taken),
    .refused_event      (refused_event),
    .template_valid     (template_valid),
    .busy               (busy)
  );

  kcf_turn u_turn (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall             (stall),
    .scan_en           (scan_en),
    .active            (pass_active),
    .bs_valid          (bs_valid),
    .bs_pass           (bs_pass),
    .bs_odd_channel    (bs_channel[0]),
    .bs_line           (bs_line),
    .bs_index          (bs_index),
    .bs_last           (bs_last),
    .bs_re             (lane_bs_re),
    .bs_im             (lane_bs_im),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_pattern      (read_pattern),
    .read_line         (read_line),
    .read_sample       (read_sample),
    .read_re           (read_re),
    .read_im           (read_im),
    .kt_we             (kt_we),
    .kt_addr           (kt_addr),
    .kt_wdata          (kt_wdata),
    .pk_ce             (pk_ce),
    .pk_we             (pk_we),
    .pk_addr           (pk_addr),
    .pk_wdata          (pk_wdata),
    .pk_rdata          (pk_rdata),
    .turn_written      (written),
    .turn_written_bank (written_bank),
    .turn_ce           (turn_ce),
    .turn_we           (turn_we),
    .turn_addr         (turn_addr),
    .turn_wdata        (turn_wdata),
    .turn_rdata        (turn_rdata_array)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign front         = accept_enable;
  assign feature_read  = {fr_owner, fr_read_ce, fr_read_addr};
  assign accum_read    = {acc_owner, acc_read_ce, acc_read_addr};
  assign lane_control  = {phase, lane_inverse, lane_mask, lane_active};
  assign bin_stream    = {bs_valid, bs_pass, bs_channel, bs_line, bs_index, bs_first, bs_last};
  assign frame_copy    = {frame_mode, par_eta, par_lambda, par_kw};
  assign peak_record   = {peak_start_refused, rec_valid, rec_init_frame, rec_ecc, rec_frame};
  assign register_side = {init_taken, refused_event, template_valid, busy};
  assign peak_port     = pk_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign turn_bank[b] = {turn_ce[b], turn_we[b], turn_addr[b], turn_wdata[b]};
  end

  assign turn_read    = {read_valid, read_bank, read_pattern, read_line, read_sample};
  assign turn_written = {written, written_bank};

  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign turn_read_re[l] = read_re[l];
    assign turn_read_im[l] = read_im[l];
    assign lane_re[l]      = lane_re_array[l];
    assign lane_im[l]      = lane_im_array[l];
  end

  // --------------------------------------------------------------------------
  // Turn registers
  // --------------------------------------------------------------------------

  assign turn_request = {u_turn.request_valid, u_turn.request_bank, u_turn.request_pattern,
                         u_turn.request_half, u_turn.request_addr};
  assign turn_return  = {u_turn.return_valid, u_turn.return_bank, u_turn.return_pattern,
                         u_turn.return_half};
  assign turn_capture = {u_turn.capture_valid, u_turn.capture_bank, u_turn.capture_pattern,
                         u_turn.capture_half, u_turn.g_capture[1].word, u_turn.g_capture[0].word};
  assign turn_pack    = {u_turn.half_re[1], u_turn.half_re[0], u_turn.half_im[1],
                         u_turn.half_im[0], u_turn.write_valid, u_turn.write_last,
                         u_turn.write_bank, u_turn.write_addr, u_turn.write_word};

  // --------------------------------------------------------------------------
  // Sequencer registers
  // --------------------------------------------------------------------------

  assign control_pass    = {u_control.step, u_control.next_pass, u_control.next_channel,
                            u_control.issue_active, u_control.issue_count, u_control.issue_pass,
                            u_control.issue_channel, u_control.bank_ready, u_control.accum_ready};
  assign control_request = {u_control.request_valid, u_control.request_source,
                            u_control.request_half, u_control.request_cell,
                            u_control.request_channel, u_control.request_inverse,
                            u_control.request_mask, u_control.request_last};
  assign control_return  = {u_control.return_valid, u_control.return_feature,
                            u_control.return_accum, u_control.return_source,
                            u_control.return_half, u_control.return_cell,
                            u_control.return_channel, u_control.return_inverse,
                            u_control.return_mask};
  assign control_capture = {u_control.capture_valid, u_control.capture_source,
                            u_control.capture_half, u_control.capture_cell,
                            u_control.capture_channel, u_control.capture_inverse,
                            u_control.capture_mask, u_control.feature_word[1],
                            u_control.feature_word[0], u_control.accum_word};
  assign control_select  = {u_control.select_valid, u_control.select_source,
                            u_control.select_inverse, u_control.select_mask,
                            u_control.select_kept_re[1], u_control.select_kept_re[0],
                            u_control.select_kept_im[1], u_control.select_kept_im[0],
                            u_control.select_up_re[1], u_control.select_up_re[0],
                            u_control.select_up_im[1], u_control.select_up_im[0],
                            u_control.lane_valid};
  assign control_stream  = {u_control.pending_valid, u_control.pending_count,
                            u_control.pending_pass, u_control.pending_channel,
                            u_control.output_count};
  assign control_frame   = {u_control.window_stored, u_control.stored_training,
                            u_control.state, u_control.finish_on_kernel, u_control.has_copy,
                            u_control.copy_init, u_control.last_training_init,
                            u_control.ecc_counting, u_control.control_active};

  // --------------------------------------------------------------------------
  // Lemma terms
  // --------------------------------------------------------------------------

  assign issue_active   = u_control.issue_active;
  assign issue_count    = u_control.issue_count;
  assign pending_valid  = u_control.pending_valid;
  assign pending_count  = u_control.pending_count;
  assign output_count   = u_control.output_count;
  assign output_delay   = 9'(u_control.OUTPUT_DELAY);
  assign control_active = u_control.control_active;

  assign control_valid  = {u_control.select_valid, u_control.capture_valid,
                           u_control.return_valid, u_control.request_valid};
  assign control_source = {u_control.select_source, u_control.capture_source,
                           u_control.return_source, u_control.request_source};
  assign turn_valid     = {u_turn.capture_valid, u_turn.return_valid, u_turn.request_valid};
  assign write_valid    = u_turn.write_valid;

endmodule
