// ============================================================================
// kcf_peak_tb.sv : peak unit and response read-out bench
// ============================================================================

module kcf_peak_tb;

  import kcf_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int FRAMES         = 48;
  localparam int FRAME_TIMEOUT  = 20000;
  localparam int RESPONSE_LIMIT = 600;

  int unsigned seed;
  int          wrong_beat;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [4:0] bitrev5(logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                clk;
  logic                rst_n;
  logic                stall;
  logic                scan_en;
  logic                bs_valid;
  logic [3:0]          bs_pass;
  logic [3:0]          bs_line;
  logic [4:0]          bs_index;
  logic                bs_first;
  logic                bs_last;
  logic signed [15:0]  bs_re [LANES];
  logic                peak_start_refused;
  logic                rec_valid;
  logic                rec_init_frame;
  logic [7:0]          rec_ecc;
  logic [15:0]         rec_frame;
  logic                pk_ce;
  logic                pk_we;
  logic [7:0]          pk_addr;
  logic [127:0]        pk_wdata;
  logic [127:0]        pk_rdata;
  logic                out_valid;
  logic [63:0]         out_data;
  logic                out_last;
  logic                out_user;
  logic [63:0]         peak_record;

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
    .peak_start_refused (peak_start_refused),
    .rec_valid          (rec_valid),
    .rec_init_frame     (rec_init_frame),
    .rec_ecc            (rec_ecc),
    .rec_frame          (rec_frame),
    .pk_ce              (pk_ce),
    .pk_we              (pk_we),
    .pk_addr            (pk_addr),
    .pk_wdata           (pk_wdata),
    .pk_rdata           (pk_rdata),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_user           (out_user),
    .peak_record        (peak_record)
  );

  // Turn bank 1
  kcf_sram #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_turn_bank (
    .clk     (clk),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (pk_ce),
    .we      (pk_we),
    .addr    (pk_addr),
    .wdata   (pk_wdata),
    .rdata   (pk_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  localparam int STALL_NONE   = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_BURST  = 2;
  localparam int STALL_SINGLE = 3;

  int stall_kind;
  int burst_left;

  always @(posedge clk) begin
    case (stall_kind)
      STALL_RANDOM: stall <= chance(30);
      STALL_BURST: begin
        if (burst_left > 0) begin
          burst_left--;
          stall <= 1'b1;
        end else begin
          stall <= 1'b0;
          if (chance(5)) begin
            burst_left = 1 + next_random() % 40;
          end
        end
      end
      STALL_SINGLE: stall <= !stall && chance(70);
      default: stall <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Bin stream source
  // ==========================================================================

  // The source is frozen by the stall like the sequencer and the lanes: it
  // holds its outputs in a stalled cycle and moves on after an unstalled one.
  typedef struct {
    bit                 valid;
    logic [3:0]         pass;
    logic [3:0]         line;
    logic [4:0]         index;
    bit                 first;
    bit                 last;
    logic signed [15:0] re0;
    logic signed [15:0] re1;
    bit                 refused;
  } slot_t;

  slot_t slot_queue [$];
  int    unstalled;
  int    last_sample_cycle;

  always @(posedge clk) begin
    slot_t slot;
    if (!rst_n) begin
      bs_valid           <= 1'b0;
      peak_start_refused <= 1'b0;
    end else if (!stall) begin
      unstalled++;
      if (bs_valid && bs_pass == 4'd8 && bs_last) begin
        last_sample_cycle = unstalled;
      end
      if (slot_queue.size() != 0) begin
        slot = slot_queue.pop_front();
        bs_valid           <= slot.valid;
        bs_pass            <= slot.pass;
        bs_line            <= slot.line;
        bs_index           <= slot.index;
        bs_first           <= slot.first;
        bs_last            <= slot.last;
        bs_re[0]           <= slot.re0;
        bs_re[1]           <= slot.re1;
        peak_start_refused <= slot.refused;
      end else begin
        bs_valid           <= 1'b0;
        peak_start_refused <= 1'b0;
        bs_pass            <= 4'(next_random());
        bs_re[0]           <= 16'(next_random());
        bs_re[1]           <= 16'(next_random());
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  localparam int VALUES_RANDOM = 0;
  localparam int VALUES_TIES   = 1;
  localparam int VALUES_FLAT   = 2;
  localparam int VALUES_LOW    = 3;

  logic signed [15:0] response [32][32];
  logic [65:0]        expected_queue [$];
  logic [63:0]        expected_record;

  function automatic logic signed [15:0] pick_value(int kind);
    case (kind)
      VALUES_TIES: return 16'(signed'(int'(next_random() % 5) - 2));
      VALUES_FLAT: return 16'sh1234;
      VALUES_LOW:  return (next_random() % 64 == 0) ? 16'sh8001 : 16'sh8000;
      default:     return 16'(next_random());
    endcase
  endfunction

  // Expected beats, from the raster order and the peak rule of the
  // specification: the largest value, and on a tie the smallest y * 32 + x.
  task automatic expect_response(logic [15:0] frame, logic [7:0] ecc, bit init, bit valid);
    logic signed [15:0] best;
    int                 best_x;
    int                 best_y;
    logic [63:0]        word;
    best   = response[0][0];
    best_x = 0;
    best_y = 0;
    for (int n = 0; n < 256; n++) begin
      int y;
      int k;
      y = n / 8;
      k = n % 8;
      for (int l = 0; l < 4; l++) begin
        word[16*l +: 16] = response[4*k + l][y];
      end
      expected_queue.push_back({n == 0, 1'b0, word});
    end
    for (int index = 0; index < 1024; index++) begin
      int x;
      int y;
      x = index % 32;
      y = index / 32;
      if (response[x][y] > best) begin
        best   = response[x][y];
        best_x = x;
        best_y = y;
      end
    end
    expected_record = {frame, ecc, 6'd0, init, valid, 3'd0, 5'(best_y), 3'd0, 5'(best_x), best};
    expected_queue.push_back({1'b0, 1'b1, expected_record});
  endtask

  task automatic queue_k6(int value_kind, bit shuffled, int gap_percent);
    int order [16];
    int pick;
    int swap;
    slot_t slot;
    for (int x = 0; x < 32; x++) begin
      for (int y = 0; y < 32; y++) begin
        response[x][y] = pick_value(value_kind);
      end
    end
    for (int q = 0; q < 16; q++) begin
      order[q] = q;
    end
    if (shuffled) begin
      for (int q = 15; q > 0; q--) begin
        pick        = next_random() % (q + 1);
        swap        = order[q];
        order[q]    = order[pick];
        order[pick] = swap;
      end
    end
    for (int q = 0; q < 16; q++) begin
      for (int i = 0; i < 32; i++) begin
        while (chance(gap_percent)) begin
          slot         = '{default: 0};
          slot.valid   = chance(50);
          slot.pass    = 4'(1 + next_random() % 7);
          slot.re0     = 16'(next_random());
          slot.re1     = 16'(next_random());
          slot_queue.push_back(slot);
        end
        slot         = '{default: 0};
        slot.valid   = 1;
        slot.pass    = 4'd8;
        slot.line    = 4'(order[q]);
        slot.index   = 5'(i);
        slot.first   = (q == 0) && (i == 0);
        slot.last    = (q == 15) && (i == 31);
        slot.re0     = response[order[q]][bitrev5(5'(i))];
        slot.re1     = response[order[q] + 16][bitrev5(5'(i))];
        slot_queue.push_back(slot);
      end
    end
  endtask

  task automatic queue_refused();
    slot_t slot;
    logic [63:0] word;
    slot         = '{default: 0};
    slot.refused = 1;
    slot_queue.push_back(slot);
    word = {rec_frame, rec_ecc, 6'd0, rec_init_frame, 1'b0, 32'd0};
    expected_queue.push_back({1'b1, 1'b1, word});
    expected_record = word;
  endtask

  // ==========================================================================
  // Sink and checks
  // ==========================================================================

  int          received;
  int          mismatches;
  int          done_count;
  int          last_beat_cycle;
  int          record_cycle;
  int          longest_gap;
  int          longest_response;
  bit          record_due;
  bit          record_known;
  logic [63:0] record_before;
  bit          checking;

  task automatic fail(string what);
    mismatches++;
    if (mismatches <= 10) begin
      $display("kcf_peak_tb: time %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    logic [65:0] beat;
    logic [65:0] expected;
    if (!rst_n) begin
      last_beat_cycle = -1;
      record_due      = 0;
      record_known    = 0;
    end else begin
      // The registers take the record one edge after its beat, stalled or
      // not, and it holds until the next one.
      if (record_due) begin
        done_count++;
        if (peak_record !== expected_record) begin
          fail($sformatf("peak_record %h one edge after the record beat, expected %h", peak_record, expected_record));
        end
        record_due = 0;
      end else if (record_known && peak_record !== record_before) begin
        fail($sformatf("peak_record changed from %h to %h without a record beat", record_before, peak_record));
      end
      record_known  = 1;
      record_before = peak_record;
    end
    if (rst_n && !stall) begin
      if (out_valid) begin
        beat = {out_user, out_last, out_data};
        if (!checking || expected_queue.size() == 0) begin
          fail($sformatf("unexpected beat %h", beat));
        end else begin
          expected = expected_queue.pop_front();
          if (received == wrong_beat) begin
            expected[5] = !expected[5];
          end
          if (beat !== expected) begin
            fail($sformatf("beat %0d is %h, expected %h", received, beat, expected));
          end
        end
        if (last_beat_cycle >= 0 && !out_user && unstalled - last_beat_cycle > longest_gap) begin
          longest_gap = unstalled - last_beat_cycle;
        end
        last_beat_cycle = unstalled;
        if (out_last) begin
          record_due      = 1;
          last_beat_cycle = -1;
          if (!out_user && unstalled - last_sample_cycle > longest_response) begin
            longest_response = unstalled - last_sample_cycle;
          end
        end
        received++;
      end
    end
  end

  // ==========================================================================
  // Read-out counter
  // ==========================================================================

  // The counter is read inside the unit, because a count outside a read-out
  // leaves no trace at the outputs. Each edge that the stall lets through is
  // checked against the values before it.
  bit         count_known;
  logic [8:0] count_before;
  logic       readout_before;
  logic       port_taken_before;
  int         readouts_started;
  int         port_taken_in_readout;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_known = 0;
    end else if (!stall) begin
      if (count_known) begin
        if (!readout_before && u_peak.readout) begin
          readouts_started++;
          if (u_peak.read_count !== 9'd0) begin
            fail($sformatf("read_count %0d at the start of a read-out", u_peak.read_count));
          end
        end else if (readout_before && !port_taken_before) begin
          if (u_peak.read_count !== 9'(count_before + 9'd1)) begin
            fail($sformatf("read_count %0d after %0d in a read-out cycle", u_peak.read_count, count_before));
          end
        end else if (u_peak.read_count !== count_before) begin
          fail($sformatf("read_count %0d after %0d in a cycle without read-out", u_peak.read_count, count_before));
        end
      end

      if (u_peak.readout && (u_peak.merge_read || u_peak.write_ready)) begin
        port_taken_in_readout++;
      end

      count_known       = 1;
      count_before      = u_peak.read_count;
      readout_before    = u_peak.readout;
      port_taken_before = u_peak.merge_read || u_peak.write_ready;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic core_reset(int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_done(int done_before, output bit finished);
    finished = 0;
    for (int t = 0; t < FRAME_TIMEOUT; t++) begin
      @(posedge clk);
      if (done_count > done_before) begin
        finished = 1;
        break;
      end
    end
  endtask

  int frames_run;
  int frames_cut;
  int refused_run;

  initial begin
    bit finished;
    int done_before;
    int cut_at;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("wrong=%d", wrong_beat)) begin
      wrong_beat = -1;
    end
    random_state = seed * 32'h2545_F491 + 32'h1234_5677;
    stall_kind   = STALL_NONE;
    stall        = 1'b0;
    scan_en      = 1'b0;
    rst_n        = 1'b0;
    checking     = 1;
    longest_gap  = 0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      stall_kind     = (f < 4) ? STALL_NONE : int'(next_random() % 4);
      rec_valid      = chance(90);
      rec_init_frame = chance(50);
      rec_ecc        = 8'(next_random());
      rec_frame      = 16'(next_random());
      done_before         = done_count;
      cut_at         = (f >= 8 && chance(20)) ? int'(next_random() % 1400) : -1;

      if (f % 7 == 3) begin
        queue_refused();
        refused_run++;
      end else begin
        queue_k6(f % 4, f % 5 == 4, (f % 3 == 2) ? 20 : 0);
        expect_response(rec_frame, rec_ecc, rec_init_frame, rec_valid);
      end

      // Core reset in mid-frame at a random cycle
      if (cut_at >= 0) begin
        repeat (cut_at) @(posedge clk);
        core_reset(4);
        slot_queue.delete();
        expected_queue.delete();
        record_due = 0;
        frames_cut++;
        @(posedge clk);
        if (out_valid !== 1'b0 || pk_ce !== 1'b0) begin
          fail("outputs active after reset");
        end
        continue;
      end

      wait_done(done_before, finished);
      if (!finished) begin
        fail($sformatf("frame %0d did not finish", f));
        break;
      end
      if (expected_queue.size() != 0) begin
        fail($sformatf("frame %0d left %0d beats unsent", f, expected_queue.size()));
        expected_queue.delete();
      end
      frames_run++;

      // The record fields may change once the frame is answered.
      rec_ecc   = 8'(next_random());
      rec_frame = 16'(next_random());
      repeat (next_random() % 20) @(posedge clk);
    end

    repeat (20) @(posedge clk);
    if (longest_gap > 2) begin
      fail($sformatf("%0d unstalled cycles between response beats", longest_gap));
    end
    if (longest_response > RESPONSE_LIMIT) begin
      fail($sformatf("response took %0d unstalled cycles", longest_response));
    end
    if (mismatches != 0) begin
      $error("kcf_peak_tb: FAIL, %0d mismatches in %0d beats", mismatches, received);
    end else begin
      $display("kcf_peak_tb: PASS, %0d frames (%0d refused), %0d cut by reset, %0d beats, longest response %0d cycles, %0d read-outs counted, %0d read-out cycles with the port taken",
               frames_run, refused_run, frames_cut, received, longest_response, readouts_started, port_taken_in_readout);
    end
    $finish;
  end

endmodule
