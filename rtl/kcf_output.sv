// ============================================================================
// kcf_output.sv : east stream skid buffer and stall register
// ============================================================================

module kcf_output (
  input  logic        clk,
  input  logic        rst_n,

  // From the peak unit
  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_last,
  input  logic        out_user,

  // East stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // Stall tree root
  output logic        stall,

  // Peak record taken into the buffer, a cycle late
  output logic        record_entered
);

  localparam int BEAT_WIDTH = 66;

  logic [BEAT_WIDTH-1:0] head_q;
  logic [BEAT_WIDTH-1:0] spare_q;
  logic [BEAT_WIDTH-1:0] beat_in;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  stall_q;
  logic                  record_q;
  logic                  push;
  logic                  pop;
  logic                  head_load;

  // Handshakes
  // The peak unit is frozen while stall_q is high and holds its beat, so a
  // beat is taken only in a cycle with stall_q low.
  assign beat_in = {out_user, out_last, out_data};
  assign push    = out_valid && !stall_q;
  assign pop     = m_axis_tready && (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Occupancy and stall
  // With tready low nothing leaves, so the buffer is occupied after the edge
  // exactly when it is now or a beat enters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= 2'd0;
      stall_q <= 1'b0;
    end else begin
      stall_q <= !m_axis_tready && ((count != 2'd0) || push);
      if (push || pop) begin
        count <= count_next;
      end
    end
  end

  // Record entry
  // The peak unit is frozen from the edge that pushes its record whenever
  // tready is low then, so the register events take the entry from here,
  // where the stall freezes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q <= 1'b0;
    end else begin
      record_q <= push && out_last;
    end
  end

  // Entries
  // Only the head load enable depends on tready, because tready arrives late
  // in the cycle. The spare entry is written on every push to an occupied
  // buffer and is read only when the head stays occupied.
  assign head_load = m_axis_tready ? ((count == 2'd2) || push) : ((count == 2'd0) && push);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q[63:0] <= (count == 2'd2) ? spare_q[63:0] : beat_in[63:0];
    end
    if (push && (count != 2'd0)) begin
      spare_q <= beat_in;
    end
  end

  // TLAST and TUSER are reset so that no control output of the east port is
  // unknown after reset, although they mean nothing while TVALID is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q[65:64] <= 2'b00;
    end else if (head_load) begin
      head_q[65:64] <= (count == 2'd2) ? spare_q[65:64] : beat_in[65:64];
    end
  end

  // Outputs
  assign m_axis_tvalid  = (count != 2'd0);
  assign m_axis_tdata   = head_q[63:0];
  assign m_axis_tlast   = head_q[64];
  assign m_axis_tuser   = head_q[65];
  assign stall          = stall_q;
  assign record_entered = record_q;

endmodule
