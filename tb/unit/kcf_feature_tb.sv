// ============================================================================
// kcf_feature_tb.sv : input buffer and feature unit testbench
// ============================================================================

module kcf_feature_tb;

  import kcf_pkg::*;

  localparam int WINDOWS      = 3;
  localparam int WINDOW_BEATS = STRIPES * STRIPE_BEATS;
  localparam int WINDOW_WORDS = 512;
  localparam int TIMEOUT      = 200000;

  // ==========================================================================
  // Clock, random numbers and case data
  // ==========================================================================

  logic clk     = 1'b0;
  logic rst_n   = 1'b0;
  logic scan_en = 1'b0;

  always #421 clk = !clk;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random_next() % 100) < percent;
  endfunction

  logic [146:0] beats    [WINDOWS * WINDOW_BEATS];
  logic [127:0] expected [WINDOWS * WINDOW_WORDS];
  string        case_dir = "tests/cases/unit/front";
  int           failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [143:0] s_axis_tdata  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [1:0]   s_axis_tuser  = '0;

  logic         in_valid;
  logic [143:0] in_data;
  logic         in_first;
  logic         in_training;
  logic         in_last;
  logic         in_pop;

  logic         stall         = 1'b1;
  logic         accept_enable = 1'b0;
  logic         window_start;
  logic         window_done;
  logic         window_training;
  logic         framing_error;

  logic         fr_ce    [2];
  logic         fr_we    [2];
  logic [7:0]   fr_addr  [2];
  logic [127:0] fr_wdata [2];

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
    .fr_ce           (fr_ce),
    .fr_we           (fr_we),
    .fr_addr         (fr_addr),
    .fr_wdata        (fr_wdata)
  );

  // Feature memories, with the read port of the bench in place of the
  // sequencer
  logic         bench_owner = 1'b0;
  logic [1:0]   bench_ce    = '0;
  logic         bench_we    = 1'b0;
  logic [7:0]   bench_addr  = '0;
  logic [127:0] bench_wdata = '0;
  logic [127:0] ram_rdata [2];

  for (genvar i = 0; i < 2; i++) begin : g_ram
    kcf_sram #(.WIDTH(128), .DEPTH(256)) u_feature_ram (
      .clk     (clk),
      .rst_n   (rst_n),
      .stall   (bench_owner ? 1'b0 : stall),
      .scan_en (scan_en),
      .ce      (bench_owner ? bench_ce[i] : fr_ce[i]),
      .we      (bench_owner ? bench_we : fr_we[i]),
      .addr    (bench_owner ? bench_addr : fr_addr[i]),
      .wdata   (bench_owner ? bench_wdata : fr_wdata[i]),
      .rdata   (ram_rdata[i])
    );
  end

  // ==========================================================================
  // Fetcher
  // ==========================================================================

  logic [146:0] send_queue [$];
  int unsigned  gap_percent = 30;
  int unsigned  beats_sent  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      send_queue.delete();
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        beats_sent <= beats_sent + 1;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (send_queue.size() > 0 && !chance(gap_percent)) begin
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= send_queue.pop_front();
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  task automatic queue_window(int window, int first, int last);
    for (int b = first; b <= last; b++) begin
      send_queue.push_back(beats[window * WINDOW_BEATS + b]);
    end
  endtask

  // ==========================================================================
  // Stall and the sequencer side
  // ==========================================================================

  int unsigned stall_percent = 25;
  logic        force_stall   = 1'b1;

  // Stalls come in bursts of one to four cycles.
  int unsigned stall_left = 0;

  always @(posedge clk) begin
    if (force_stall) begin
      stall <= 1'b1;
    end else if (stall_left > 0) begin
      stall      <= 1'b1;
      stall_left <= stall_left - 1;
    end else if (chance(stall_percent)) begin
      stall      <= 1'b1;
      stall_left <= random_next() % 4;
    end else begin
      stall <= 1'b0;
    end
  end

  // accept_enable falls after window_start, as the sequencer's does, and is
  // raised again by the test once the memories have been read.
  logic raise_accept = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else if (window_start && !stall) begin
      accept_enable <= 1'b0;
    end else if (raise_accept) begin
      accept_enable <= 1'b1;
    end
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================

  int   start_count    = 0;
  int   done_count     = 0;
  int   framing_count  = 0;
  int   pop_count      = 0;
  logic last_training  = 1'b0;
  logic popped_before  = 1'b0;
  logic owned          = 1'b0;
  int   window_beat    = 0;
  logic in_window      = 1'b0;
  int   first_pop_time = 0;
  int   last_pop_time  = 0;
  int   cycle          = 0;
  int   write_seen [2][256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      popped_before <= 1'b0;
      owned         <= 1'b0;
      in_window     <= 1'b0;
    end else begin
      popped_before <= in_pop;

      // Pop rules
      if (in_pop && !in_valid) begin
        fail("pop from an empty buffer");
      end
      if (in_pop && stall) begin
        fail("pop while stalled");
      end
      if (in_pop && popped_before) begin
        fail("pops in two consecutive cycles");
      end
      if (in_pop && in_first && !in_window && !accept_enable) begin
        fail("window started while accept_enable was low");
      end
      if (in_pop) begin
        pop_count     <= pop_count + 1;
        last_pop_time <= cycle;
        if (in_first) begin
          in_window      <= 1'b1;
          window_beat    <= 1;
          first_pop_time <= cycle;
        end else if (in_window) begin
          window_beat <= window_beat + 1;
          if (window_beat == WINDOW_BEATS - 1) begin
            in_window <= 1'b0;
          end
        end
      end

      // Events of the frozen unit count in unstalled cycles only
      if (!stall) begin
        if (window_start) begin
          start_count <= start_count + 1;
          owned       <= 1'b1;
        end
        if (window_done) begin
          done_count    <= done_count + 1;
          last_training <= window_training;
          owned         <= 1'b0;
        end
        if (framing_error) begin
          framing_count <= framing_count + 1;
        end
        for (int i = 0; i < 2; i++) begin
          if (fr_ce[i]) begin
            if (!fr_we[i]) begin
              fail("feature memory read by the feature unit");
            end
            if (!owned || bench_owner) begin
              fail("feature memory written outside the window");
            end
            if ($isunknown({fr_addr[i], fr_wdata[i]})) begin
              fail("unknown feature memory write");
            end else begin
              write_seen[i][fr_addr[i]] <= write_seen[i][fr_addr[i]] + 1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(int count);
    int waited = 0;
    while (done_count < count && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (done_count < count) begin
      fail($sformatf("timeout waiting for window_done %0d", count));
    end
    wait_cycles(2);
  endtask

  task automatic wait_idle();
    int waited = 0;
    while ((send_queue.size() > 0 || s_axis_tvalid || in_valid) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(64);
  endtask

  // The stall is raised a cycle before the reset and dropped a cycle after
  // it, so that every reset edge meets a stalled unit.
  task automatic reset_core(int cycles, logic stalled);
    @(posedge clk);
    force_stall <= stalled;
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
    @(posedge clk);
    force_stall <= 1'b0;
  endtask

  task automatic allow_window(int delay);
    wait_cycles(delay);
    raise_accept <= 1'b1;
    @(posedge clk);
    raise_accept <= 1'b0;
  endtask

  task automatic check_counts(int starts, int dones, int framings, logic training);
    if (start_count != starts) begin
      fail($sformatf("window_start count %0d, expected %0d", start_count, starts));
    end
    if (done_count != dones) begin
      fail($sformatf("window_done count %0d, expected %0d", done_count, dones));
    end
    if (framing_count != framings) begin
      fail($sformatf("framing_error count %0d, expected %0d", framing_count, framings));
    end
    if (dones > 0 && last_training != training) begin
      fail($sformatf("window_training %0d, expected %0d", last_training, training));
    end
  endtask

  // The memories are read back through the sequencer port and then filled
  // with a pattern, so that a word the next window misses cannot pass.
  task automatic check_memories(int window, logic exactly_once);
    logic [127:0] seen;
    logic [127:0] want;
    int           mismatches = 0;

    @(posedge clk);
    bench_owner <= 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        @(posedge clk);
        bench_ce   <= 2'(1 << bank);
        bench_we   <= 1'b0;
        bench_addr <= 8'(address);
        @(posedge clk);
        bench_ce   <= 2'b00;

        // Read data is sampled in the middle of the cycle after the access.
        @(negedge clk);
        seen = ram_rdata[bank];
        want = expected[window * WINDOW_WORDS + bank * 256 + address];
        if (seen !== want) begin
          mismatches++;
          fail($sformatf("window %0d memory %0d word %0d: %h, expected %h",
                         window, bank, address, seen, want));
        end
        if (exactly_once && write_seen[bank][address] != 1) begin
          fail($sformatf("window %0d memory %0d word %0d written %0d times",
                         window, bank, address, write_seen[bank][address]));
        end
      end
    end
    fill_memories();
    bench_owner <= 1'b0;
    $display("window %0d: %0d word mismatches", window, mismatches);
  endtask

  task automatic fill_memories();
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      bench_ce    <= 2'b11;
      bench_we    <= 1'b1;
      bench_addr  <= 8'(address);
      bench_wdata <= {8{16'hA5C3 ^ 16'(address)}};
    end
    @(posedge clk);
    bench_ce <= 2'b00;
    bench_we <= 1'b0;
    for (int i = 0; i < 2; i++) begin
      for (int a = 0; a < 256; a++) begin
        write_seen[i][a] = 0;
      end
    end
  endtask

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_dir));
    random_state = 32'h9E37_79B9 ^ seed;
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/features.hex"}, expected);
    for (int i = 0; i < 2; i++) begin
      for (int a = 0; a < 256; a++) begin
        write_seen[i][a] = 0;
      end
    end

    // Reset with the stall high, which the clock gate must not block
    wait_cycles(4);
    rst_n <= 1'b1;
    @(posedge clk);
    force_stall <= 1'b0;
    fill_memories();

    // Stray beats outside a window are dropped as framing errors
    queue_window(0, 200, 202);
    wait_idle();
    check_counts(0, 0, 3, 1'b0);

    // Scene window, started late by accept_enable
    queue_window(0, 0, WINDOW_BEATS - 1);
    allow_window(300);
    wait_done(1);
    check_counts(1, 1, 3, 1'b0);
    check_memories(0, 1'b1);

    // A training window cuts short a partial window
    queue_window(2, 0, 1500);
    queue_window(1, 0, WINDOW_BEATS - 1);
    allow_window(random_next() % 64);
    wait_done(2);
    check_counts(3, 2, 4, 1'b1);
    check_memories(1, 1'b0);

    // Two wrong tlast flags leave the window intact
    begin
      automatic int early = 3 * STRIPE_BEATS + 50;
      automatic int late  = 7 * STRIPE_BEATS + STRIPE_BEATS - 1;
      for (int b = 0; b < WINDOW_BEATS; b++) begin
        automatic logic [146:0] beat = beats[2 * WINDOW_BEATS + b];
        if (b == early || b == late) begin
          beat[146] = !beat[146];
        end
        send_queue.push_back(beat);
      end
    end
    allow_window(random_next() % 64);
    wait_done(3);
    check_counts(4, 3, 6, 1'b0);
    check_memories(2, 1'b1);

    // Core reset in mid-window, held with the stall high
    begin
      automatic int sent_before = beats_sent;
      automatic int waited      = 0;
      queue_window(1, 0, WINDOW_BEATS - 1);
      allow_window(1);
      while (beats_sent < sent_before + 2000 && waited < TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
    end
    reset_core(4, 1'b1);
    fill_memories();
    start_count   = 0;
    done_count    = 0;
    framing_count = 0;
    queue_window(0, 0, WINDOW_BEATS - 1);
    allow_window(1);
    wait_done(1);
    check_counts(1, 1, 0, 1'b0);
    check_memories(0, 1'b1);

    // Full rate with no gaps and no stalls: one beat every two cycles
    gap_percent   = 0;
    stall_percent = 0;
    queue_window(1, 0, WINDOW_BEATS - 1);
    allow_window(1);
    wait_done(2);
    check_counts(2, 2, 0, 1'b1);
    if (last_pop_time - first_pop_time != 2 * (WINDOW_BEATS - 1)) begin
      fail($sformatf("full-rate window took %0d cycles from first to last beat",
                     last_pop_time - first_pop_time));
    end
    check_memories(1, 1'b1);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
