// ============================================================================
// kcf_counters_check.sv : saturating error counter properties
// ============================================================================

module kcf_counters_check (
  input logic        clk,
  input logic        rst_n,
  input logic        axi_reset_n,
  input logic        stall,
  input logic [4:0]  request_toggle,
  input logic [3:0]  event_seen,
  input logic        register_tick,
  input logic        init_taken,
  input logic        inject_taken,
  input logic [2:0]  ecc_corrected_inc,
  input logic [2:0]  ecc_uncorrectable_inc,
  input logic        refused_event,
  input logic        frame_done_event,
  input logic [63:0] peak_record,
  input logic        framing_event
);

  localparam int          COUNTERS  = 3;
  localparam int          REQ_CLEAR = 2;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  logic [4:0]  request_ack;
  logic [3:0]  event_toggle;
  logic        init_pending;
  logic        inject_pending;
  logic [63:0] record_hold;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] refused_count;
  logic [31:0] frame_count;

  kcf_csr_core u_core (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .axi_reset_n           (axi_reset_n),
    .stall                 (stall),
    .request_toggle        (request_toggle),
    .request_ack           (request_ack),
    .event_toggle          (event_toggle),
    .event_seen            (event_seen),
    .register_tick         (register_tick),
    .init_taken            (init_taken),
    .inject_taken          (inject_taken),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .refused_event         (refused_event),
    .frame_done_event      (frame_done_event),
    .peak_record           (peak_record),
    .framing_event         (framing_event),
    .init_pending          (init_pending),
    .inject_pending        (inject_pending),
    .record_hold           (record_hold),
    .corrected_count       (corrected_count),
    .uncorrectable_count   (uncorrectable_count),
    .refused_count         (refused_count),
    .frame_count           (frame_count)
  );

  // --------------------------------------------------------------------------
  // Clear and increment of each cycle
  // --------------------------------------------------------------------------

  // Counter order: ECC_CORRECTED, ECC_UNCORRECTABLE, REFUSED_COUNT
  logic [31:0]         count     [COUNTERS];
  logic [2:0]          increment [COUNTERS];
  logic [COUNTERS-1:0] toggle;
  logic [COUNTERS-1:0] acknowledge;
  logic [COUNTERS-1:0] clear;

  assign count[0] = corrected_count;
  assign count[1] = uncorrectable_count;
  assign count[2] = refused_count;

  // A stalled cycle carries no increment, because the frozen datapath only
  // holds the event outputs of the cycle before the stall.
  assign increment[0] = stall ? 3'd0 : ecc_corrected_inc;
  assign increment[1] = stall ? 3'd0 : ecc_uncorrectable_inc;
  assign increment[2] = stall ? 3'd0 : {2'd0, refused_event};

  // A toggle difference during the register reset is the toggles being
  // restored, not a write.
  assign toggle      = request_toggle[REQ_CLEAR +: COUNTERS];
  assign acknowledge = request_ack[REQ_CLEAR +: COUNTERS];
  assign clear       = axi_reset_n ? (toggle ^ acknowledge) : '0;

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  logic                past_valid = 1'b0;
  logic                past_rst_n;
  logic [COUNTERS-1:0] past_toggle;
  logic [COUNTERS-1:0] past_clear;
  logic [31:0]         past_count     [COUNTERS];
  logic [2:0]          past_increment [COUNTERS];

  always_ff @(posedge clk) begin
    past_valid  <= 1'b1;
    past_rst_n  <= rst_n;
    past_toggle <= toggle;
    past_clear  <= clear;
    for (int i = 0; i < COUNTERS; i++) begin
      past_count[i]     <= count[i];
      past_increment[i] <= increment[i];
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  logic [31:0] headroom [COUNTERS];
  logic [31:0] expected [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      headroom[i] = COUNT_MAX - past_count[i];
      expected[i] = (headroom[i] < 32'(past_increment[i])) ? COUNT_MAX : past_count[i] + 32'(past_increment[i]);
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    always_comb begin
      if (past_valid && !past_rst_n) begin
        reset_clears: assert (count[i] == 32'd0);
        reset_acknowledge: assert (acknowledge[i] == 1'b0);
      end

      // Every clear is taken at the first clk edge, so it has exactly one
      // clearing cycle.
      if (past_valid && past_rst_n) begin
        clear_taken_once: assert (acknowledge[i] == past_toggle[i]);
      end

      if (past_valid && past_rst_n && !past_clear[i]) begin
        never_wraps: assert (count[i] >= past_count[i]);
        adds_increment: assert (count[i] == expected[i]);
      end

      if (past_valid && past_rst_n && past_clear[i]) begin
        clear_keeps_increment: assert (count[i] == 32'(past_increment[i]));
      end
    end
  end

endmodule
