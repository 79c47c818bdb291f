// ============================================================================
// kcf_output_tb.sv : output skid buffer and stall register bench
// ============================================================================

module kcf_output_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CYCLES = 40000;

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

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_user;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        stall;
  logic        record_entered;

  kcf_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_user      (out_user),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .stall          (stall),
    .record_entered (record_entered)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Traffic phases
  // ==========================================================================

  // Receiver kinds: random tready, a receiver that raises tready only after
  // it has seen tvalid, tready always high, and an idle receiver that holds
  // tready low for long spells.
  localparam int RECEIVER_RANDOM = 0;
  localparam int RECEIVER_WAITS  = 1;
  localparam int RECEIVER_READY  = 2;
  localparam int RECEIVER_IDLE   = 3;

  int cycle;
  int receiver_kind;
  int offer_percent;
  int ready_percent;
  bit draining;

  always @(posedge clk) begin
    if (cycle % 2000 == 0) begin
      receiver_kind = next_random() % 4;
      offer_percent = 10 + next_random() % 91;
      ready_percent = 10 + next_random() % 91;
    end
  end

  // ==========================================================================
  // Producer
  // ==========================================================================

  // The producer behaves as a frozen unit: it holds its beat in every cycle
  // with stall high and moves on at the end of an unstalled cycle.
  logic [31:0] beat_number;

  function automatic logic [65:0] make_beat(logic [31:0] number);
    logic [31:0] noise;
    noise = number * 32'h9E37_79B9;
    return {number[0], number[3:0] == 4'hF, noise, number};
  endfunction

  logic [65:0] expected_queue [$];
  int          sent;
  bit          after_reset;

  // The first beat after a reset is offered at the earliest edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      after_reset  = 1;
    end else if (!stall) begin
      if (out_valid) begin
        expected_queue.push_back({out_user, out_last, out_data});
        sent++;
        beat_number = beat_number + 1;
      end
      if (!draining && (after_reset || chance(offer_percent))) begin
        logic [65:0] beat;
        beat = make_beat(beat_number);
        out_valid <= 1'b1;
        out_user  <= beat[65];
        out_last  <= beat[64];
        out_data  <= beat[63:0];
      end else begin
        out_valid <= 1'b0;
        out_data  <= {next_random(), next_random()};
      end
      after_reset = 0;
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  always @(posedge clk) begin
    case (receiver_kind)
      RECEIVER_RANDOM: m_axis_tready <= chance(ready_percent);
      RECEIVER_WAITS:  m_axis_tready <= m_axis_tvalid && !(m_axis_tvalid && m_axis_tready) && chance(ready_percent);
      RECEIVER_READY:  m_axis_tready <= 1'b1;
      default:         m_axis_tready <= chance(3);
    endcase
    if (draining) begin
      m_axis_tready <= m_axis_tvalid && !(m_axis_tvalid && m_axis_tready);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The model keeps the occupancy and the stall from the handshakes seen at
  // each edge, using the rule stall = !tready && (occupancy after the edge).
  // record_entered is high in the cycle after an edge that takes a beat
  // with out_last, whatever the stall does.
  int          model_count;
  bit          model_stall;
  bit          model_record;
  int          records_entered;
  bit          in_reset;
  bit          powered;
  bit          held_valid;
  logic [65:0] held_beat;
  int          received;
  int          mismatches;
  int          stalled_cycles;
  int          idle_cycles;

  task automatic fail(string what);
    mismatches++;
    if (mismatches <= 10) begin
      $display("kcf_output_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    logic [65:0] beat;
    logic [65:0] expected;
    bit          push;
    bit          pop;

    cycle++;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // Outputs against the model, once a reset has reached the design
    if (powered && !in_reset) begin
      if (stall !== model_stall) begin
        fail($sformatf("stall %b, expected %b", stall, model_stall));
      end
      if (m_axis_tvalid !== (model_count != 0)) begin
        fail($sformatf("tvalid %b with %0d beats held", m_axis_tvalid, model_count));
      end
      if (held_valid && (!m_axis_tvalid || beat !== held_beat)) begin
        fail("beat changed or withdrawn before it was taken");
      end
    end else if (powered && (m_axis_tvalid !== 1'b0 || stall !== 1'b0)) begin
      fail($sformatf("tvalid %b stall %b during reset", m_axis_tvalid, stall));
    end
    if (powered && record_entered !== model_record) begin
      fail($sformatf("record_entered %b, expected %b", record_entered, model_record));
    end
    if (powered && record_entered === 1'b1) begin
      records_entered++;
    end
    if (stall) begin
      stalled_cycles++;
    end
    if (!in_reset && !m_axis_tready && model_count == 0) begin
      idle_cycles++;
    end

    // Handshakes at this edge
    push = rst_n && out_valid && !stall;
    pop  = rst_n && m_axis_tvalid && m_axis_tready;
    if (pop) begin
      if (expected_queue.size() == 0) begin
        fail("beat with none sent");
      end else begin
        expected = expected_queue.pop_front();
        if (received == wrong_beat) begin
          expected[0] = !expected[0];
        end
        if (beat !== expected) begin
          fail($sformatf("beat %0d is %h, expected %h", received, beat, expected));
        end
      end
      received++;
    end

    // Model update
    if (!rst_n) begin
      model_count  = 0;
      model_stall  = 0;
      model_record = 0;
      in_reset     = 1;
      powered     = 1;
      held_valid  = 0;
      expected_queue.delete();
    end else begin
      model_count = model_count + int'(push) - int'(pop);
      if (model_count > 2) begin
        fail("skid buffer would hold three beats");
      end
      model_stall  = !m_axis_tready && (model_count != 0);
      model_record = push && out_last;
      in_reset     = 0;
      held_valid  = m_axis_tvalid && !m_axis_tready;
      held_beat   = beat;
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

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("wrong=%d", wrong_beat)) begin
      wrong_beat = -1;
    end
    random_state  = seed * 32'h2545_F491 + 32'h1234_5677;
    receiver_kind = RECEIVER_RANDOM;
    offer_percent = 50;
    ready_percent = 50;
    beat_number   = 0;
    m_axis_tready = 1'b0;
    out_valid     = 1'b0;
    rst_n         = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Random traffic with resets of minimum length in mid-traffic
    for (int phase = 0; phase < CYCLES / 1000; phase++) begin
      repeat (200 + next_random() % 1600) @(posedge clk);
      if (chance(40)) begin
        core_reset(4 + next_random() % 3);
      end
    end

    // Drain with a receiver that waits for tvalid
    draining = 1;
    repeat (50) @(posedge clk);

    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d beats never left", expected_queue.size()));
    end
    if (received < CYCLES / 10) begin
      fail($sformatf("only %0d beats received", received));
    end
    if (records_entered < received / 20) begin
      fail($sformatf("only %0d records entered in %0d beats", records_entered, received));
    end
    if (mismatches != 0) begin
      $error("kcf_output_tb: FAIL, %0d mismatches in %0d beats", mismatches, received);
    end else begin
      $display("kcf_output_tb: PASS, %0d beats, %0d records entered, %0d stalled cycles, %0d idle cycles with tready low",
               received, records_entered, stalled_cycles, idle_cycles);
    end
    $finish;
  end

endmodule
