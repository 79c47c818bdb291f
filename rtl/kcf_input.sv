// ============================================================================
// kcf_input.sv : west stream slave with two-beat skid buffer
// ============================================================================

module kcf_input (
  input  logic         clk,
  input  logic         rst_n,

  // West stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [143:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // To the feature unit
  output logic         in_valid,
  output logic [143:0] in_data,
  output logic         in_first,
  output logic         in_training,
  output logic         in_last,
  input  logic         in_pop
);

  localparam int BEAT_WIDTH = 147;

  logic [BEAT_WIDTH-1:0] entry [2];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  ready_q;
  logic                  accept;
  logic                  pop;
  logic [BEAT_WIDTH-1:0] head;

  // Handshakes
  assign accept = s_axis_tvalid && ready_q;
  assign pop    = in_pop && (count != 2'd0);

  always_comb begin
    count_next = count;
    if (accept && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  // Occupancy and ready
  // Ready is computed from the occupancy after the edge, so a beat taken in
  // the cycle after a full buffer drains always finds a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      ready_q <= (count_next != 2'd2);
      if (accept || pop) begin
        count <= count_next;
      end
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept && (write_pointer == i[0])) begin
        entry[i] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
      end
    end
  end

  // Outputs
  assign s_axis_tready = ready_q;
  assign head          = entry[read_pointer];
  assign in_valid      = (count != 2'd0);
  assign in_data       = head[143:0];
  assign in_last       = head[144];
  assign in_first      = head[145];
  assign in_training   = head[146];

endmodule
