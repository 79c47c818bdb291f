// ============================================================================
// kcf.sv : Gibbons-KCF correlation filter tracker, top level
// ============================================================================

module kcf (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // West: patch input
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [143:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // East: response output
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  // North: register interface
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import kcf_pkg::*;

  // ==========================================================================
  // Stall tree
  // ==========================================================================

  // The stall leaves kcf_output as one register and reaches every frozen
  // unit and every wrapper unregistered, so that the whole block freezes in
  // the same cycle and two beats of output skid suffice.
  logic stall;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Scan chains are stitched into the netlist after placement, so scan_in
  // is read and scan_out driven only there. The protection bits of the
  // register interface are accepted and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_unused;
  logic [5:0]  prot_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign prot_unused = {s_axil_awprot, s_axil_arprot};
  assign scan_out    = '0;

  // ==========================================================================
  // Shared signals
  // ==========================================================================

  // Bin stream
  logic               bs_valid;
  logic [3:0]         bs_pass;
  logic [2:0]         bs_channel;
  logic [3:0]         bs_line;
  logic [4:0]         bs_index;
  logic               bs_first;
  logic               bs_last;
  logic signed [15:0] bs_re [LANES];
  logic signed [15:0] bs_im [LANES];

  // Frame copy
  logic [1:0]         frame_mode;
  logic [15:0]        par_eta;
  logic [15:0]        par_lambda;
  logic [15:0]        par_kw;
  logic [15:0]        reg_eta;
  logic [15:0]        reg_lambda;
  logic [15:0]        reg_kw;

  // Unit events
  logic               spectral_done;
  logic               kernel_done;
  logic               record_entered;
  logic [63:0]        peak_record;
  logic               out_valid;
  logic [63:0]        out_data;
  logic               out_last;
  logic               out_user;
  logic [2:0]         ecc_corrected_inc;
  logic [2:0]         ecc_uncorrectable_inc;
  logic               framing_error;
  logic               init_pending;
  logic               init_taken;
  logic               inject_pending;
  logic               inject_double;
  logic [5:0]         inject_pos;
  logic               inject_taken;
  logic               refused_event;
  logic               template_valid;
  logic               busy;

  // ==========================================================================
  // West: input buffer and feature unit
  // ==========================================================================

  logic         in_valid;
  logic [143:0] in_data;
  logic         in_first;
  logic         in_training;
  logic         in_last;
  logic         in_pop;
  logic         accept_enable;
  logic         window_start;
  logic         window_done;
  logic         window_training;

  logic         feature_ce    [2];
  logic         feature_we    [2];
  logic [7:0]   feature_addr  [2];
  logic [127:0] feature_wdata [2];

  kcf_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_training   (in_training),
    .in_last       (in_last),
    .in_pop        (in_pop)
  );

  kcf_feature u_feature (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_training     (in_training),
    .in_last         (in_last),
    .in_pop          (in_pop),
    .accept_enable   (accept_enable),
    .window_start    (window_start),
    .window_done     (window_done),
    .window_training (window_training),
    .framing_error   (framing_error),
    .fr_ce           (feature_ce),
    .fr_we           (feature_we),
    .fr_addr         (feature_addr),
    .fr_wdata        (feature_wdata)
  );

  // ==========================================================================
  // Feature memories
  // ==========================================================================

  logic         fr_owner;
  logic         fr_read_ce;
  logic [7:0]   fr_read_addr;
  logic [127:0] fr_rdata [2];

  // The feature unit writes a window and the sequencer reads it for F1.
  for (genvar r = 0; r < 2; r++) begin : u_feature_ram
    kcf_sram #(
      .WIDTH (128),
      .DEPTH (256)
    ) u_sram (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (fr_owner ? fr_read_ce : feature_ce[r]),
      .we      (!fr_owner && feature_we[r]),
      .addr    (fr_owner ? fr_read_addr : feature_addr[r]),
      .wdata   (feature_wdata[r]),
      .rdata   (fr_rdata[r])
    );
  end

  // ==========================================================================
  // Sequencer and lanes
  // ==========================================================================

  logic [4:0]               phase;
  logic signed [15:0]       lane_re [LANES];
  logic signed [15:0]       lane_im [LANES];
  logic                     lane_inverse;
  logic [4:0]               lane_mask;
  logic                     lane_active;
  logic                     pass_active;
  logic [TW_BUS_WIDTH-1:0]  tw;

  logic                     acc_owner;
  logic                     acc_read_ce;
  logic [7:0]               acc_read_addr;
  logic [255:0]             acc_rdata;

  logic                     turn_read_valid;
  logic                     turn_read_bank;
  logic                     turn_read_pattern;
  logic [3:0]               turn_read_line;
  logic [4:0]               turn_read_sample;
  logic signed [15:0]       turn_read_re [LANES];
  logic signed [15:0]       turn_read_im [LANES];
  logic                     turn_written;
  logic                     turn_written_bank;

  logic                     peak_start_refused;
  logic                     rec_valid;
  logic                     rec_init_frame;
  logic [7:0]               rec_ecc;
  logic [15:0]              rec_frame;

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
    .fr_rdata           (fr_rdata),
    .acc_owner          (acc_owner),
    .acc_read_ce        (acc_read_ce),
    .acc_read_addr      (acc_read_addr),
    .acc_rdata          (acc_rdata),
    .turn_read_valid    (turn_read_valid),
    .turn_read_bank     (turn_read_bank),
    .turn_read_pattern  (turn_read_pattern),
    .turn_read_line     (turn_read_line),
    .turn_read_sample   (turn_read_sample),
    .turn_read_re       (turn_read_re),
    .turn_read_im       (turn_read_im),
    .turn_written       (turn_written),
    .turn_written_bank  (turn_written_bank),
    .phase              (phase),
    .lane_re            (lane_re),
    .lane_im            (lane_im),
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

  kcf_twiddle u_twiddle (
    .clk     (clk),
    .rst_n   (rst_n),
    .stall   (stall),
    .scan_en (scan_en),
    .active  (lane_active),
    .phase   (phase),
    .tw      (tw)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kcf_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall      (stall),
      .scan_en    (scan_en),
      .active     (lane_active),
      .phase      (phase),
      .in_re      (lane_re[l]),
      .in_im      (lane_im[l]),
      .in_inverse (lane_inverse),
      .in_mask    (lane_mask),
      .tw         (tw),
      .out_re     (bs_re[l]),
      .out_im     (bs_im[l])
    );
  end

  // ==========================================================================
  // Corner turn
  // ==========================================================================

  logic         kt_we;
  logic [7:0]   kt_addr;
  logic [127:0] kt_wdata;
  logic         pk_ce;
  logic         pk_we;
  logic [7:0]   pk_addr;
  logic [127:0] pk_wdata;
  logic [127:0] pk_rdata;

  logic         turn_ce    [2];
  logic         turn_we    [2];
  logic [7:0]   turn_addr  [2];
  logic [127:0] turn_wdata [2];
  logic [127:0] turn_rdata [2];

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
    .bs_re             (bs_re),
    .bs_im             (bs_im),
    .read_valid        (turn_read_valid),
    .read_bank         (turn_read_bank),
    .read_pattern      (turn_read_pattern),
    .read_line         (turn_read_line),
    .read_sample       (turn_read_sample),
    .read_re           (turn_read_re),
    .read_im           (turn_read_im),
    .kt_we             (kt_we),
    .kt_addr           (kt_addr),
    .kt_wdata          (kt_wdata),
    .pk_ce             (pk_ce),
    .pk_we             (pk_we),
    .pk_addr           (pk_addr),
    .pk_wdata          (pk_wdata),
    .pk_rdata          (pk_rdata),
    .turn_written      (turn_written),
    .turn_written_bank (turn_written_bank),
    .turn_ce           (turn_ce),
    .turn_we           (turn_we),
    .turn_addr         (turn_addr),
    .turn_wdata        (turn_wdata),
    .turn_rdata        (turn_rdata)
  );

  for (genvar b = 0; b < 2; b++) begin : u_turn_ram
    kcf_sram #(
      .WIDTH (128),
      .DEPTH (256)
    ) u_sram (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (turn_ce[b]),
      .we      (turn_we[b]),
      .addr    (turn_addr[b]),
      .wdata   (turn_wdata[b]),
      .rdata   (turn_rdata[b])
    );
  end

  // ==========================================================================
  // Spectral unit, template banks and accumulator
  // ==========================================================================

  logic [47:0]       norm_win;
  logic [47:0]       norm_tpl;
  logic [3:0]        tb_ce;
  logic [3:0]        tb_we;
  logic [3:0][10:0]  tb_addr;
  logic [3:0][38:0]  tb_wdata;
  logic [3:0][38:0]  tb_rdata;
  logic              spectral_acc_ce;
  logic              spectral_acc_we;
  logic [7:0]        spectral_acc_addr;
  logic [255:0]      acc_wdata;

  kcf_spectral u_spectral (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .scan_en               (scan_en),
    .bs_valid              (bs_valid),
    .bs_pass               (bs_pass),
    .bs_channel            (bs_channel),
    .bs_line               (bs_line),
    .bs_index              (bs_index),
    .bs_first              (bs_first),
    .bs_last               (bs_last),
    .bs_re                 (bs_re),
    .bs_im                 (bs_im),
    .frame_mode            (frame_mode),
    .par_eta               (par_eta),
    .tb_ce                 (tb_ce),
    .tb_we                 (tb_we),
    .tb_addr               (tb_addr),
    .tb_wdata              (tb_wdata),
    .tb_rdata              (tb_rdata),
    .acc_ce                (spectral_acc_ce),
    .acc_we                (spectral_acc_we),
    .acc_addr              (spectral_acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_rdata             (acc_rdata),
    .norm_win              (norm_win),
    .norm_tpl              (norm_tpl),
    .spectral_done         (spectral_done),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .inject_pending        (inject_pending),
    .inject_double         (inject_double),
    .inject_pos            (inject_pos),
    .inject_taken          (inject_taken)
  );

  for (genvar q = 0; q < 4; q++) begin : u_template_bank
    kcf_sram #(
      .WIDTH (39),
      .DEPTH (2048)
    ) u_sram (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (tb_ce[q]),
      .we      (tb_we[q]),
      .addr    (tb_addr[q]),
      .wdata   (tb_wdata[q]),
      .rdata   (tb_rdata[q])
    );
  end

  // The spectral unit owns the accumulator except while K1 reads it.
  if (1) begin : u_accum_ram
    kcf_sram #(
      .WIDTH (256),
      .DEPTH (256)
    ) u_sram (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (acc_owner ? acc_read_ce : spectral_acc_ce),
      .we      (!acc_owner && spectral_acc_we),
      .addr    (acc_owner ? acc_read_addr : spectral_acc_addr),
      .wdata   (acc_wdata),
      .rdata   (acc_rdata)
    );
  end

  // ==========================================================================
  // Kernel unit and dual coefficients
  // ==========================================================================

  logic        dual_ce;
  logic        dual_we;
  logic [7:0]  dual_addr;
  logic [63:0] dual_wdata;
  logic [63:0] dual_rdata;

  kcf_kernel u_kernel (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (scan_en),
    .bs_valid    (bs_valid),
    .bs_pass     (bs_pass),
    .bs_line     (bs_line),
    .bs_index    (bs_index),
    .bs_last     (bs_last),
    .bs_re       (bs_re),
    .bs_im       (bs_im),
    .frame_mode  (frame_mode),
    .par_eta     (par_eta),
    .par_lambda  (par_lambda),
    .par_kw      (par_kw),
    .norm_win    (norm_win),
    .norm_tpl    (norm_tpl),
    .kt_we       (kt_we),
    .kt_addr     (kt_addr),
    .kt_wdata    (kt_wdata),
    .dual_ce     (dual_ce),
    .dual_we     (dual_we),
    .dual_addr   (dual_addr),
    .dual_wdata  (dual_wdata),
    .dual_rdata  (dual_rdata),
    .kernel_done (kernel_done)
  );

  if (1) begin : u_dual_ram
    kcf_sram #(
      .WIDTH (64),
      .DEPTH (256)
    ) u_sram (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (dual_ce),
      .we      (dual_we),
      .addr    (dual_addr),
      .wdata   (dual_wdata),
      .rdata   (dual_rdata)
    );
  end

  // ==========================================================================
  // East: peak unit and output buffer
  // ==========================================================================

  kcf_peak u_peak (
    .clk                (clk),
    .rst_n              (rst_n),
    .stall              (stall),
    .scan_en            (scan_en),
    .bs_valid           (bs_valid),
    .bs_pass            (bs_pass),
    .bs_line            (bs_line),
    .bs_index           (bs_index),
    .bs_first           (bs_first),
    .bs_last            (bs_last),
    .bs_re              (bs_re),
    .pk_ce              (pk_ce),
    .pk_we              (pk_we),
    .pk_addr            (pk_addr),
    .pk_wdata           (pk_wdata),
    .pk_rdata           (pk_rdata),
    .peak_start_refused (peak_start_refused),
    .rec_valid          (rec_valid),
    .rec_init_frame     (rec_init_frame),
    .rec_ecc            (rec_ecc),
    .rec_frame          (rec_frame),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_user           (out_user),
    .peak_record        (peak_record)
  );

  kcf_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_user       (out_user),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .stall          (stall),
    .record_entered (record_entered)
  );

  // ==========================================================================
  // North: registers
  // ==========================================================================

  kcf_csr u_csr (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .s_axil_aclk           (s_axil_aclk),
    .s_axil_aresetn        (s_axil_aresetn),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .irq                   (irq),
    .init_pending          (init_pending),
    .init_taken            (init_taken),
    .inject_pending        (inject_pending),
    .inject_double         (inject_double),
    .inject_pos            (inject_pos),
    .inject_taken          (inject_taken),
    .par_eta               (reg_eta),
    .par_lambda            (reg_lambda),
    .par_kw                (reg_kw),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .refused_event         (refused_event),
    .frame_done_event      (record_entered),
    .peak_record           (peak_record),
    .framing_event         (framing_error),
    .template_valid        (template_valid),
    .busy                  (busy)
  );

endmodule
