// ============================================================================
// kcf_csr_core.sv : core-side counters and toggles of the registers
// ============================================================================

module kcf_csr_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_reset_n,
  input  logic        stall,

  // Toggles exchanged with the register side
  input  logic [4:0]  request_toggle,
  output logic [4:0]  request_ack,
  output logic [3:0]  event_toggle,
  input  logic [3:0]  event_seen,
  input  logic        register_tick,

  // Core events, counted only in cycles with stall low, but the record
  // entry, which comes from the unfrozen output buffer
  input  logic        init_taken,
  input  logic        inject_taken,
  input  logic [2:0]  ecc_corrected_inc,
  input  logic [2:0]  ecc_uncorrectable_inc,
  input  logic        refused_event,
  input  logic        frame_done_event,
  input  logic [63:0] peak_record,
  input  logic        framing_event,

  // Requests to the core
  output logic        init_pending,
  output logic        inject_pending,

  // Values read across by the register side
  output logic [63:0] record_hold,
  output logic [31:0] corrected_count,
  output logic [31:0] uncorrectable_count,
  output logic [31:0] refused_count,
  output logic [31:0] frame_count
);

  localparam int REQ_INIT                = 0;
  localparam int REQ_ARM                 = 1;
  localparam int REQ_CLEAR_CORRECTED     = 2;
  localparam int REQ_CLEAR_UNCORRECTABLE = 3;
  localparam int REQ_CLEAR_REFUSED       = 4;

  localparam int EVENT_DONE          = 0;
  localparam int EVENT_REFUSED       = 1;
  localparam int EVENT_UNCORRECTABLE = 2;
  localparam int EVENT_FRAMING       = 3;

  logic [4:0]  request_open;
  logic [3:0]  event_raw;
  logic [3:0]  event_in;
  logic [3:0]  event_idle;
  logic [3:0]  event_flip;
  logic        tick_q;
  logic        register_edge;
  logic [31:0] corrected_next;
  logic [31:0] uncorrectable_next;
  logic [31:0] refused_next;
  logic [32:0] corrected_sum;
  logic [32:0] uncorrectable_sum;
  logic [32:0] refused_sum;
  logic [31:0] corrected_base;
  logic [31:0] uncorrectable_base;
  logic [31:0] refused_base;

  // Open requests
  // Nothing is acted on while the register side is in reset, because its
  // toggles are then being restored rather than flipped.
  assign request_open   = axi_reset_n ? (request_toggle ^ request_ack) : 5'b0;
  assign init_pending   = request_open[REQ_INIT];
  assign inject_pending = request_open[REQ_ARM];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ack <= 5'b0;
    end else if (!axi_reset_n) begin
      request_ack <= request_toggle;
    end else begin
      if (init_taken && !stall) begin
        request_ack[REQ_INIT] <= request_toggle[REQ_INIT];
      end
      if (inject_taken && !stall) begin
        request_ack[REQ_ARM] <= request_toggle[REQ_ARM];
      end
      request_ack[REQ_CLEAR_REFUSED:REQ_CLEAR_CORRECTED] <= request_toggle[REQ_CLEAR_REFUSED:REQ_CLEAR_CORRECTED];
    end
  end

  // Register clock phase
  // register_tick flips at every s_axil_aclk edge. When it has not changed
  // over the last clk cycle, the coming clk edge is also an s_axil_aclk edge.
  always_ff @(posedge clk) begin
    tick_q <= register_tick;
  end

  assign register_edge = (tick_q == register_tick);

  // Event toggles
  // A toggle still in flight is taken by the register side at the coming
  // edge when that edge is an s_axil_aclk edge, so a new event may flip it
  // again then. At the other edges a new event is merged with the one in
  // flight, which lands at the same s_axil_aclk edge anyway.
  assign event_raw[EVENT_DONE]          = frame_done_event;
  assign event_raw[EVENT_REFUSED]       = refused_event;
  assign event_raw[EVENT_UNCORRECTABLE] = (ecc_uncorrectable_inc != 3'd0);
  assign event_raw[EVENT_FRAMING]       = framing_event;
  assign event_in[EVENT_DONE]          = frame_done_event;
  assign event_in[EVENT_REFUSED]       = refused_event && !stall;
  assign event_in[EVENT_UNCORRECTABLE] = (ecc_uncorrectable_inc != 3'd0) && !stall;
  assign event_in[EVENT_FRAMING]       = framing_event && !stall;
  assign event_idle                    = ~(event_toggle ^ event_seen) | {4{register_edge}};
  assign event_flip                    = event_in & event_idle;

  // The toggles load on any event, with the stall left to the data, because
  // the stall arrives late through its tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= 4'b0;
    end else if (!axi_reset_n) begin
      event_toggle <= event_seen;
    end else if (event_raw != 4'b0) begin
      event_toggle <= event_toggle ^ event_flip;
    end
  end

  // Peak record hold
  always_ff @(posedge clk) begin
    if (event_flip[EVENT_DONE]) begin
      record_hold <= peak_record;
    end
  end

  // Error and refusal counters
  // The sums are formed without the stall, which arrives late through its
  // tree, and the stall only selects at the end. A clear keeps the
  // increments of its own cycle.
  assign corrected_base     = request_open[REQ_CLEAR_CORRECTED]     ? 32'd0 : corrected_count;
  assign uncorrectable_base = request_open[REQ_CLEAR_UNCORRECTABLE] ? 32'd0 : uncorrectable_count;
  assign refused_base       = request_open[REQ_CLEAR_REFUSED]       ? 32'd0 : refused_count;
  assign corrected_sum      = {1'b0, corrected_base} + {30'd0, ecc_corrected_inc};
  assign uncorrectable_sum  = {1'b0, uncorrectable_base} + {30'd0, ecc_uncorrectable_inc};
  assign refused_sum        = {1'b0, refused_base} + {32'd0, refused_event};
  assign corrected_next     = corrected_sum[32] ? '1 : corrected_sum[31:0];
  assign uncorrectable_next = uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
  assign refused_next       = refused_sum[32] ? '1 : refused_sum[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count     <= 32'd0;
      uncorrectable_count <= 32'd0;
      refused_count       <= 32'd0;
    end else if (stall) begin
      corrected_count     <= corrected_base;
      uncorrectable_count <= uncorrectable_base;
      refused_count       <= refused_base;
    end else begin
      corrected_count     <= corrected_next;
      uncorrectable_count <= uncorrectable_next;
      refused_count       <= refused_next;
    end
  end

  // Frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (event_in[EVENT_DONE]) begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
