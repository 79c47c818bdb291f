// ============================================================================
// kcf_peak.sv : response buffer, raster read-out and peak search
// ============================================================================

module kcf_peak
  import kcf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stall,
  input  logic                scan_en,

  // Bin stream, used on K6
  input  logic                bs_valid,
  input  logic [3:0]          bs_pass,
  input  logic [3:0]          bs_line,
  input  logic [4:0]          bs_index,
  input  logic                bs_first,
  input  logic                bs_last,
  input  logic signed [15:0]  bs_re [LANES],

  // Frame control and record fields
  input  logic                peak_start_refused,
  input  logic                rec_valid,
  input  logic                rec_init_frame,
  input  logic [7:0]          rec_ecc,
  input  logic [15:0]         rec_frame,

  // Response buffer in turn bank 1
  output logic                pk_ce,
  output logic                pk_we,
  output logic [7:0]          pk_addr,
  output logic [127:0]        pk_wdata,
  input  logic [127:0]        pk_rdata,

  // Beats to the output skid buffer
  output logic                out_valid,
  output logic [63:0]         out_data,
  output logic                out_last,
  output logic                out_user,

  // Record to the registers
  output logic [63:0]         peak_record
);

  localparam logic [3:0] PASS_K6 = 4'd8;

  logic gclk;
  logic k6_valid;
  logic active;
  logic busy_q;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The gate opens for a K6 sample or a refused start at the inputs, and
  // busy_q keeps it open while any stage, the read-out or a beat is in
  // flight.
  assign k6_valid = bs_valid && (bs_pass == PASS_K6);
  assign active   = busy_q || k6_valid || peak_start_refused;

  kcf_clock_gate u_gate (
    .clk         (clk),
    .enable      ((active && !stall) || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic                in_valid;
  logic                in_first;
  logic                in_last;
  logic [3:0]          in_line;
  logic [4:0]          in_index;
  logic signed [15:0]  in_re [2];
  logic                in_half;
  logic [3:0]          in_row;
  logic [2:0]          in_pair;
  logic                in_odd;
  logic                in_second;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= k6_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (k6_valid) begin
      in_first <= bs_first;
      in_last  <= bs_last;
      in_line  <= bs_line;
      in_index <= bs_index;
      in_re[0] <= bs_re[0];
      in_re[1] <= bs_re[1];
    end
  end

  // Sample position
  // Output number i of a column pass holds y = bitrev5(i). Lane 0 carries
  // x = line and lane 1 x = line + 16.
  assign in_half = in_index[0];
  assign in_row  = {in_index[1], in_index[2], in_index[3], in_index[4]};
  assign in_pair = in_line[3:1];
  assign in_odd  = in_line[0];

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  logic                pick_valid;
  logic                pick_first;
  logic signed [15:0]  pick_value;
  logic [4:0]          pick_x;
  logic [4:0]          pick_y;
  logic signed [15:0]  best_value;
  logic [4:0]          best_x;
  logic [4:0]          best_y;
  logic                pick_wins;

  // Lane 1 has the larger raster index, so it wins only on a strictly larger
  // value.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      pick_first <= in_first;
      pick_y     <= {in_half, in_row};
      if (in_re[1] > in_re[0]) begin
        pick_value <= in_re[1];
        pick_x     <= {1'b1, in_line};
      end else begin
        pick_value <= in_re[0];
        pick_x     <= {1'b0, in_line};
      end
    end
  end

  assign pick_wins = (pick_value > best_value)
                  || ((pick_value == best_value) && ({pick_y, pick_x} < {best_y, best_x}));

  always_ff @(posedge gclk) begin
    if (pick_valid && (pick_first || pick_wins)) begin
      best_value <= pick_value;
      best_x     <= pick_x;
      best_y     <= pick_y;
    end
  end

  // Record fields
  logic        frame_valid;
  logic        frame_init;
  logic [7:0]  frame_ecc;
  logic [15:0] frame_number;

  always_ff @(posedge gclk) begin
    if (in_valid && in_first) begin
      frame_valid  <= rec_valid;
      frame_init   <= rec_init_frame;
      frame_ecc    <= rec_ecc;
      frame_number <= rec_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Response buffer writes
  // --------------------------------------------------------------------------

  // Word {pair, row} of the buffer holds x = 2 pair + {0, 1, 16, 17} at
  // y = row and row + 16, field {y >= 16, x >= 16, x odd}. The two lines of
  // a pair arrive 32 cycles apart, so the second line reads the word back
  // and merges its four values into it.

  logic [7:0]          pair_seen;
  logic [31:0]         half_word;
  logic [63:0]         group_word;
  logic [6:0]          group_address;
  logic                group_odd;
  logic                group_second;
  logic                group_last;
  logic                write_pending;
  logic                merge_ready;
  logic                write_ready;
  logic                merge_read;
  logic [127:0]        capture;
  logic                capture_fresh;
  logic [127:0]        merged;

  assign in_second  = pair_seen[in_pair];
  assign merge_read = in_valid && !in_half && in_second;

  always_ff @(posedge gclk) begin
    if (in_valid && !in_half) begin
      half_word <= {in_re[1], in_re[0]};
    end
    if (in_valid && in_half) begin
      group_word    <= {in_re[1], in_re[0], half_word};
      group_address <= {in_pair, in_row};
      group_odd     <= in_odd;
      group_second  <= in_second;
      group_last    <= in_last;
    end
  end

  // Merge
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      merged[32*j +: 16]      = (group_odd && group_second) ? capture[32*j +: 16] : group_word[16*j +: 16];
      merged[32*j + 16 +: 16] = (!group_odd && group_second) ? capture[32*j + 16 +: 16] : group_word[16*j +: 16];
    end
  end

  assign merge_ready = !group_second || capture_fresh;

  // --------------------------------------------------------------------------
  // Raster read-out
  // --------------------------------------------------------------------------

  logic       readout;
  logic [8:0] read_count;
  logic [7:0] read_beat;
  logic       read_word;

  assign read_beat = read_count[8:1];
  assign read_word = read_count[0];

  // --------------------------------------------------------------------------
  // Buffer port
  // --------------------------------------------------------------------------

  // Port order: merge reads, then writes, then read-out. A merge read comes
  // only in a first-half cycle, so a waiting write always finds the port
  // free within two cycles, before its group or capture is overwritten.

  typedef struct packed {
    logic       response;
    logic       second_word;
    logic       x_high;
    logic       y_high;
    logic       first_beat;
    logic       last_beat;
  } access_t;

  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_address;
  logic [127:0] port_data;
  access_t      port_access;
  access_t      access_d1;
  access_t      access_d2;
  logic         read_d1;

  assign write_ready = write_pending && merge_ready && !merge_read;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      port_ce       <= 1'b0;
      port_access   <= '0;
      write_pending <= 1'b0;
      capture_fresh <= 1'b0;
      pair_seen     <= 8'b0;
      readout       <= 1'b0;
      read_count    <= 9'd0;
    end else begin
      port_ce     <= 1'b0;
      port_access <= '0;

      if (merge_read) begin
        port_ce <= 1'b1;
      end else if (write_ready) begin
        port_ce <= 1'b1;
      end else if (readout) begin
        port_ce                 <= 1'b1;
        port_access.response    <= 1'b1;
        port_access.second_word <= read_word;
        port_access.x_high      <= read_beat[2];
        port_access.y_high      <= read_beat[7];
        port_access.first_beat  <= (read_beat == 8'd0);
        port_access.last_beat   <= (read_beat == 8'd255);
      end

      if (in_valid && in_half) begin
        write_pending <= 1'b1;
      end else if (write_ready) begin
        write_pending <= 1'b0;
      end

      if (read_d1 && !access_d1.response) begin
        capture_fresh <= 1'b1;
      end else if (write_ready) begin
        capture_fresh <= 1'b0;
      end

      if (in_valid && (in_index == 5'd31)) begin
        pair_seen[in_pair] <= 1'b1;
      end

      if (write_ready && group_last) begin
        readout    <= 1'b1;
        pair_seen  <= 8'b0;
        read_count <= 9'd0;
      end else if (readout && !merge_read && !write_ready) begin
        read_count <= read_count + 9'd1;
        if (read_count == 9'd511) begin
          readout <= 1'b0;
        end
      end
    end
  end

  // The port registers load only with an access, and the write enable is
  // reset so that it is never unknown beside a low chip enable.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      port_we <= 1'b0;
    end else if (merge_read) begin
      port_we      <= 1'b0;
      port_address <= {1'b0, in_pair, in_row};
    end else if (write_ready) begin
      port_we      <= 1'b1;
      port_address <= {1'b0, group_address};
      port_data    <= merged;
    end else if (readout) begin
      port_we      <= 1'b0;
      port_address <= {1'b0, read_beat[1:0], read_word, read_beat[6:3]};
    end
  end

  assign pk_ce    = port_ce;
  assign pk_we    = port_we;
  assign pk_addr  = port_address;
  assign pk_wdata = port_data;

  // Read data
  // The buffer output is captured with no logic in front of it.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_d1   <= 1'b0;
      access_d1 <= '0;
      access_d2 <= '0;
    end else begin
      read_d1   <= port_ce && !port_we;
      access_d1 <= port_access;
      access_d2 <= access_d1;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_d1) begin
      capture <= pk_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  logic [31:0] lane_pair;
  logic [31:0] low_half;
  logic        record_next;
  logic [63:0] record_word;
  logic [63:0] refused_word;

  assign lane_pair = capture[32*{access_d2.y_high, access_d2.x_high} +: 32];

  assign record_word = {frame_number, frame_ecc, 6'd0, frame_init, frame_valid,
                        3'd0, best_y, 3'd0, best_x, best_value};
  assign refused_word = {rec_frame, rec_ecc, 6'd0, rec_init_frame, 1'b0,
                         3'd0, 5'd0, 3'd0, 5'd0, 16'd0};

  always_ff @(posedge gclk) begin
    if (access_d2.response && !access_d2.second_word) begin
      low_half <= lane_pair;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      out_user    <= 1'b0;
      record_next <= 1'b0;
    end else begin
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      out_user    <= 1'b0;
      record_next <= 1'b0;
      if (peak_start_refused) begin
        out_valid <= 1'b1;
        out_last  <= 1'b1;
        out_user  <= 1'b1;
      end else if (record_next) begin
        out_valid <= 1'b1;
        out_last  <= 1'b1;
      end else if (access_d2.response && access_d2.second_word) begin
        out_valid   <= 1'b1;
        out_user    <= access_d2.first_beat;
        record_next <= access_d2.last_beat;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (peak_start_refused) begin
      out_data <= refused_word;
    end else if (record_next) begin
      out_data <= record_word;
    end else if (access_d2.response && access_d2.second_word) begin
      out_data <= {lane_pair, low_half};
    end
  end

  always_ff @(posedge gclk) begin
    if (out_valid && out_last) begin
      peak_record <= out_data;
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // Every stage valid of the next cycle follows from one of these terms.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= k6_valid || peak_start_refused || in_valid || write_pending || readout
             || port_ce || access_d1.response || access_d2.response || record_next || out_valid;
    end
  end

endmodule
