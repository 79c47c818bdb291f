// ============================================================================
// kcf_input_tb.sv : input skid buffer testbench
// ============================================================================

module kcf_input_tb;

  localparam int CYCLES = 60000;

  // ==========================================================================
  // Clock and random numbers
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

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

  int failures = 0;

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
  logic         in_pop        = 1'b0;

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

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // A handshake at an edge that samples rst_n low is void on both sides.
  logic [146:0] stored [$];
  logic         expect_ready   = 1'b0;
  logic         ready_early    = 1'b0;
  logic         took_last      = 1'b0;
  logic         reset_last     = 1'b1;
  int           accepted       = 0;
  int           delivered      = 0;
  int           voided         = 0;
  int           full_cycles    = 0;
  int           empty_pops     = 0;
  int           resets         = 0;
  logic         reset_seen     = 1'b0;

  task automatic check_outputs(logic [146:0] head);
    if (s_axis_tready !== expect_ready) begin
      fail($sformatf("tready %b, expected %b", s_axis_tready, expect_ready));
    end
    if (!reset_last && s_axis_tready) begin
      fail("tready high in the cycle after a reset edge");
    end
    if (in_valid !== (stored.size() != 0)) begin
      fail($sformatf("in_valid %b with %0d stored beats", in_valid, stored.size()));
    end
    if (in_valid && stored.size() != 0 && head !== stored[0]) begin
      fail($sformatf("head beat %h, expected %h", head, stored[0]));
    end
  endtask

  always @(posedge clk) begin
    automatic logic         took   = s_axis_tvalid && s_axis_tready;
    automatic logic         popped = in_pop && in_valid;
    automatic logic [146:0] head   = {in_training, in_first, in_last, in_data};

    // Outputs are unknown until the first reset edge
    if (reset_seen) begin
      check_outputs(head);
    end
    reset_seen <= reset_seen || !rst_n;

    if (in_pop && !in_valid) begin
      empty_pops++;
    end

    if (!rst_n) begin
      if (took) begin
        voided++;
      end
      if (reset_last) begin
        resets++;
      end
      stored.delete();
      expect_ready <= 1'b0;
    end else begin
      if (popped && stored.size() != 0) begin
        void'(stored.pop_front());
        delivered++;
      end
      if (took) begin
        stored.push_back({s_axis_tuser, s_axis_tlast, s_axis_tdata});
        accepted++;
      end
      if (stored.size() == 2) begin
        full_cycles++;
      end
      expect_ready <= (stored.size() != 2);
    end

    took_last  <= took && rst_n;
    reset_last <= rst_n;
    #1;
    ready_early = s_axis_tready;
  end

  // ==========================================================================
  // Fetcher and consumer
  // ==========================================================================

  // Inputs change in the middle of the cycle, so a path from tvalid, in_pop
  // or rst_n to tready shows as a change before the next edge.
  int unsigned valid_percent = 50;
  int unsigned pop_percent   = 50;
  int unsigned sequence_next = 0;
  logic        stopping      = 1'b0;

  always @(negedge clk) begin
    if (!reset_last) begin
      s_axis_tvalid = 1'b0;
    end else if (took_last || !s_axis_tvalid) begin
      if (!stopping && chance(valid_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = {random_next(), random_next(), random_next(), 16'(random_next()), sequence_next};
        s_axis_tlast  = 1'(random_next() % 2);
        s_axis_tuser  = 2'(random_next());
        sequence_next++;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
    in_pop = chance(pop_percent);
    #50;
    if (s_axis_tready !== ready_early) begin
      fail("tready changed within a cycle");
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // New rates every 1,000 cycles, including a full one
      if (cycle % 1000 == 0) begin
        valid_percent = (cycle % 7000 == 0) ? 100 : random_next() % 101;
        pop_percent   = (cycle % 5000 == 0) ? 100 : random_next() % 101;
      end

      // Core reset at its minimum length or a little longer
      if (chance(1) && random_next() % 16 == 0) begin
        rst_n = 1'b0;
        repeat (4 + random_next() % 3) @(negedge clk);
        rst_n = 1'b1;
      end
    end

    // Drain
    stopping    = 1'b1;
    pop_percent = 100;
    repeat (20) @(negedge clk);
    if (stored.size() != 0 || in_valid) begin
      fail($sformatf("%0d beats left after the drain", stored.size()));
    end

    // The run must have reached every case
    if (delivered < 10000 || resets < 5 || full_cycles < 100 || empty_pops < 100 || voided < 1) begin
      fail("too little traffic reached the cases");
    end
    $display("accepted %0d, delivered %0d, voided at reset %0d, full cycles %0d, empty pops %0d, resets %0d",
             accepted, delivered, voided, full_cycles, empty_pops, resets);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
