// ============================================================================
// kcf_turn.sv : corner-turn bank addressing and tile packing
// ============================================================================

module kcf_turn
  import kcf_pkg::LANES;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stall,
  input  logic                scan_en,
  input  logic                active,

  // Bin stream
  input  logic                bs_valid,
  input  logic [3:0]          bs_pass,
  input  logic                bs_odd_channel,
  input  logic [3:0]          bs_line,
  input  logic [4:0]          bs_index,
  input  logic                bs_last,
  input  logic signed [15:0]  bs_re [LANES],
  input  logic signed [15:0]  bs_im [LANES],

  // Lane input reads
  input  logic                read_valid,
  input  logic                read_bank,
  input  logic                read_pattern,
  input  logic [3:0]          read_line,
  input  logic [4:0]          read_sample,
  output logic signed [15:0]  read_re [LANES],
  output logic signed [15:0]  read_im [LANES],

  // Kernel unit writes
  input  logic                kt_we,
  input  logic [7:0]          kt_addr,
  input  logic [127:0]        kt_wdata,

  // Peak unit port
  input  logic                pk_ce,
  input  logic                pk_we,
  input  logic [7:0]          pk_addr,
  input  logic [127:0]        pk_wdata,
  output logic [127:0]        pk_rdata,

  // Pass written
  output logic                turn_written,
  output logic                turn_written_bank,

  // Turn banks
  output logic                turn_ce    [2],
  output logic                turn_we    [2],
  output logic [7:0]          turn_addr  [2],
  output logic [127:0]        turn_wdata [2],
  input  logic [127:0]        turn_rdata [2]
);

  // ==========================================================================
  // Pass codes
  // ==========================================================================

  localparam logic [3:0] PASS_F1 = 4'd1;
  localparam logic [3:0] PASS_K1 = 4'd3;
  localparam logic [3:0] PASS_K3 = 4'd5;
  localparam logic [3:0] PASS_K5 = 4'd7;

  // Read patterns
  localparam logic PATTERN_ROW    = 1'b0;
  localparam logic PATTERN_COLUMN = 1'b1;

  if (LANES != 2) begin : g_lanes_check
    $error("kcf_turn packs tiles for exactly two lanes");
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The sequencer holds active from the first read of a pass until its
  // bin stream ends. The last tile is written in the cycle after that.
  logic gclk;
  logic capture_clock [2];
  logic write_valid;

  kcf_clock_gate u_gate (
    .clk         (clk),
    .enable      ((active || write_valid) && !stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Lane input reads
  // ==========================================================================

  logic       request_valid;
  logic       request_bank;
  logic       request_pattern;
  logic       request_half;
  logic [7:0] request_addr;

  // Request register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      request_bank    <= read_bank;
      request_pattern <= read_pattern;
      request_half    <= read_sample[4];
      if (read_pattern == PATTERN_COLUMN) begin
        request_addr <= {read_line, read_sample[3:0]};
      end else begin
        request_addr <= {read_sample[3:0], read_line};
      end
    end
  end

  // Read return
  logic return_valid;
  logic return_bank;
  logic return_pattern;
  logic return_half;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= request_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (request_valid) begin
      return_bank    <= request_bank;
      return_pattern <= request_pattern;
      return_half    <= request_half;
    end
  end

  // Capture registers
  // Each bank has its own capture register so that the read data meets a
  // flop straight after the wrapper's hold multiplexer.
  logic [127:0] capture_word [2];
  logic         capture_valid;
  logic         capture_bank;
  logic         capture_pattern;
  logic         capture_half;

  for (genvar b = 0; b < 2; b++) begin : g_capture
    kcf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (return_valid && return_bank == 1'(b) && !stall || !rst_n),
      .test_enable (scan_en),
      .gclk        (capture_clock[b])
    );

    logic [127:0] word;

    always_ff @(posedge capture_clock[b]) begin
      word <= turn_rdata[b];
    end

    assign capture_word[b] = word;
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
      capture_bank    <= return_bank;
      capture_pattern <= return_pattern;
      capture_half    <= return_half;
    end
  end

  // Element select
  // Row reads give lane 0 elements 0 and 1 and lane 1 elements 2 and 3.
  // Column reads give lane 0 elements 0 and 2 and lane 1 elements 1 and 3.
  logic [127:0] selected_word;
  logic [1:0]   element [LANES];

  assign selected_word = capture_bank ? capture_word[1] : capture_word[0];

  always_comb begin
    if (capture_pattern == PATTERN_ROW) begin
      element[0] = {1'b0, capture_half};
      element[1] = {1'b1, capture_half};
    end else begin
      element[0] = {capture_half, 1'b0};
      element[1] = {capture_half, 1'b1};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_select
    always_ff @(posedge gclk) begin
      if (capture_valid) begin
        read_re[l] <= selected_word[32 * element[l] +: 16];
        read_im[l] <= selected_word[32 * element[l] + 16 +: 16];
      end
    end
  end

  // ==========================================================================
  // Tile packing
  // ==========================================================================

  logic               pack_pass;
  logic               pack_bank;
  logic signed [15:0] half_re [LANES];
  logic signed [15:0] half_im [LANES];

  logic               write_bank;
  logic               write_last;
  logic [7:0]         write_addr;
  logic [127:0]       write_word;

  assign pack_pass = bs_valid && (bs_pass == PASS_F1 || bs_pass == PASS_K1 ||
                                  bs_pass == PASS_K3 || bs_pass == PASS_K5);
  assign pack_bank = (bs_pass == PASS_F1) ? bs_odd_channel : 1'b0;

  // First half of a tile
  always_ff @(posedge gclk) begin
    if (pack_pass && !bs_index[0]) begin
      for (int l = 0; l < LANES; l++) begin
        half_re[l] <= bs_re[l];
        half_im[l] <= bs_im[l];
      end
    end
  end

  // Whole tile
  // Output numbers 2m and 2m + 1 are indices r and r + 16 with
  // r = bitrev5(2m), whose low four bits are bs_index[1:4].
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= pack_pass && bs_index[0];
      write_last  <= pack_pass && bs_index[0] && bs_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (pack_pass && bs_index[0]) begin
      write_bank <= pack_bank;
      write_addr <= {bs_index[1], bs_index[2], bs_index[3], bs_index[4], bs_line};
      write_word <= {bs_im[1], bs_re[1], half_im[1], half_re[1],
                     bs_im[0], bs_re[0], half_im[0], half_re[0]};
    end
  end

  assign turn_written      = write_valid && write_last;
  assign turn_written_bank = write_bank;

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic pack_to   [2];
  logic read_from [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign pack_to[b]   = write_valid && write_bank == 1'(b);
    assign read_from[b] = request_valid && request_bank == 1'(b);
  end

  // Bank 0: packing writes and lane reads
  always_comb begin
    turn_ce[0]    = pack_to[0] || read_from[0];
    turn_we[0]    = pack_to[0];
    turn_addr[0]  = pack_to[0] ? write_addr : request_addr;
    turn_wdata[0] = write_word;
  end

  // Bank 1: also the kernel writes and the peak port
  always_comb begin
    if (pack_to[1]) begin
      turn_ce[1]    = 1'b1;
      turn_we[1]    = 1'b1;
      turn_addr[1]  = write_addr;
      turn_wdata[1] = write_word;
    end else if (kt_we) begin
      turn_ce[1]    = 1'b1;
      turn_we[1]    = 1'b1;
      turn_addr[1]  = kt_addr;
      turn_wdata[1] = kt_wdata;
    end else if (pk_ce) begin
      turn_ce[1]    = 1'b1;
      turn_we[1]    = pk_we;
      turn_addr[1]  = pk_addr;
      turn_wdata[1] = pk_wdata;
    end else begin
      turn_ce[1]    = read_from[1];
      turn_we[1]    = 1'b0;
      turn_addr[1]  = request_addr;
      turn_wdata[1] = write_word;
    end
  end

  assign pk_rdata = turn_rdata[1];

  // Port collisions
  // The schedule gives every bank one source a cycle. A collision means
  // that a pass was started too early.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (!(pack_to[0] && read_from[0]))
        else $error("kcf_turn: bank 0 written and read in one cycle");
      assert (32'(pack_to[1]) + 32'(kt_we) + 32'(pk_ce) + 32'(read_from[1]) <= 1)
        else $error("kcf_turn: bank 1 has two sources in one cycle");
    end
  end
`endif

endmodule
