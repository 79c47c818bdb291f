// ============================================================================
// kcf_sram_tb.sv : SRAM wrapper clock gating and read data bench
// ============================================================================

module kcf_sram_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int PORTS          = 4;
  localparam int RANDOM_CYCLES  = 20000;
  localparam int REPORT_LIMIT   = 10;
  localparam int WATCHDOG       = 2000000;

  // Floors on the counts, set somewhat below those of a normal run, so that a
  // bench cut short or a phase that silently checks nothing fails.
  localparam int MIN_CYCLES          = 92000;
  localparam int MIN_DATA_CHECKS     = 89000;
  localparam int MIN_READ_CHECKS     = 34000;
  localparam int MIN_REFUSED_CHECKS  = 2700;
  localparam int MIN_PORT_REFUSED    = 300;
  localparam int MIN_HELD_CHECKS     = 4000;

  // Kinds of cycle without an access
  localparam int HELD_IDLE  = 0;
  localparam int HELD_STALL = 1;
  localparam int HELD_SCAN  = 2;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  int edge_checks;
  int data_checks;
  int read_checks;
  int refused_checks;
  int held_checks [3];
  int port_refused [PORTS];
  int port_cycles [PORTS];
  bit port_done [PORTS];

  task automatic fail(string port, int cycle, string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("kcf_sram_tb: cycle %0d %s: %s", cycle, port, what);
    end
  endtask

  task automatic shortfall(string what);
    errors++;
    $display("kcf_sram_tb: only %s", what);
  endtask

  // ==========================================================================
  // One wrapper per macro size
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    localparam int WIDTH = p == 0 ? 128 : p == 1 ? 39 : p == 2 ? 256 : 64;
    localparam int DEPTH = p == 1 ? 2048 : 256;
    localparam int ADDR  = $clog2(DEPTH);

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic             stall   = 1'b0;
    logic             scan_en = 1'b0;
    logic             ce      = 1'b0;
    logic             we      = 1'b0;
    logic [ADDR-1:0]  addr    = '0;
    logic [WIDTH-1:0] wdata   = '0;
    logic [WIDTH-1:0] rdata;

    kcf_sram #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) dut (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );

    // ------------------------------------------------------------------------
    // Macro clock edges
    // ------------------------------------------------------------------------

    logic macro_clk;
    int   macro_edges;

    if (WIDTH == 39) begin : g_probe
      assign macro_clk = dut.g_2048x39.u_macro.clk;
    end else if (WIDTH == 256) begin : g_probe
      assign macro_clk = dut.g_256x256.u_macro.clk;
    end else if (WIDTH == 128) begin : g_probe
      assign macro_clk = dut.g_256x128.u_macro.clk;
    end else begin : g_probe
      assign macro_clk = dut.g_256x64.u_macro.clk;
    end

    always @(posedge macro_clk) begin
      macro_edges++;
    end

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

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

    function automatic logic [WIDTH-1:0] random_word();
      logic [255:0] bits;
      for (int i = 0; i < 8; i++) begin
        bits[32*i +: 32] = next_random();
      end
      return bits[WIDTH-1:0];
    endfunction

    function automatic int random_address();
      return int'(next_random() % DEPTH);
    endfunction

    // ------------------------------------------------------------------------
    // Reference memory
    // ------------------------------------------------------------------------

    // A word is compared only once it has been written. A refused write
    // (stall or scan_en high) marks its address, and the next access there
    // must still return the word of the last write that landed.
    logic [WIDTH-1:0] model_word    [DEPTH];
    bit               model_known   [DEPTH];
    bit               model_refused [DEPTH];
    logic [WIDTH-1:0] expected;
    bit               expected_known;
    string            name;
    int               cycle;

    // ------------------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------------------

    // Inputs change a tenth of a period after the rising edge, while the
    // clock is high, as they would from the registers of the driving logic.
    // The checks run a tenth of a period after the next rising edge.
    task automatic step(bit enable, bit write, int address, logic [WIDTH-1:0] data, bit hold, bit shift);
      bit access;
      int edges_before;
      int edges;

      ce      = enable;
      we      = write;
      addr    = address[ADDR-1:0];
      wdata   = data;
      stall   = hold;
      scan_en = shift;
      access  = enable && !hold && !shift;
      edges_before = macro_edges;

      @(posedge clk);
      #1;
      cycle++;
      port_cycles[p]++;

      // Clock edge
      edges = macro_edges - edges_before;
      edge_checks++;
      if (access && edges != 1) begin
        fail(name, cycle, $sformatf("macro clock rose %0d times in an access cycle (ce %b we %b stall %b scan_en %b)",
                                    edges, enable, write, hold, shift));
      end else if (!access && edges != 0) begin
        fail(name, cycle, $sformatf("macro clock rose %0d times with the enable low (ce %b we %b stall %b scan_en %b)",
                                    edges, enable, write, hold, shift));
      end

      // Reference update
      if (access) begin
        expected       = model_word[address];
        expected_known = model_known[address];
        if (model_known[address]) begin
          read_checks++;
        end
        if (model_refused[address]) begin
          refused_checks++;
          port_refused[p]++;
          model_refused[address] = 0;
        end
        if (write) begin
          model_word[address]  = data;
          model_known[address] = 1;
        end
      end else if (enable && write && model_known[address] && data != model_word[address]) begin
        model_refused[address] = 1;
      end

      // Read data
      if (expected_known) begin
        data_checks++;
        if (!access) begin
          held_checks[shift ? HELD_SCAN : hold ? HELD_STALL : HELD_IDLE]++;
        end
        if (rdata !== expected) begin
          fail(name, cycle, $sformatf("rdata %h, expected %h (ce %b we %b addr %0d stall %b scan_en %b)",
                                      rdata, expected, enable, write, address, hold, shift));
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Access patterns
    // ------------------------------------------------------------------------

    task automatic read(int address);
      step(1'b1, 1'b0, address, random_word(), 1'b0, 1'b0);
    endtask

    task automatic write(int address, logic [WIDTH-1:0] data);
      step(1'b1, 1'b1, address, data, 1'b0, 1'b0);
    endtask

    // ce low, other inputs random
    task automatic idle(int cycles, int stall_percent);
      repeat (cycles) begin
        step(1'b0, chance(50), random_address(), random_word(), chance(stall_percent), 1'b0);
      end
    endtask

    task automatic read_all();
      for (int address = 0; address < DEPTH; address++) begin
        read(address);
      end
    endtask

    // Six accesses on two addresses, with a stall of the given length before
    // access number position. The stalled request is either held, as a
    // frozen pipeline holds it, or random.
    task automatic stalled_sequence(int position, int length, bit held);
      int               address [2];
      bit               writes  [6];
      int               targets [6];
      logic [WIDTH-1:0] words   [6];

      address[0] = random_address();
      address[1] = (address[0] + 1 + next_random() % (DEPTH - 1)) % DEPTH;
      writes  = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      targets = '{address[0], address[0], address[1], address[0], address[1], address[0]};
      for (int i = 0; i < 6; i++) begin
        words[i] = random_word();
      end

      for (int i = 0; i <= 6; i++) begin
        if (i == position) begin
          repeat (length) begin
            if (held && i < 6) begin
              step(1'b1, writes[i], targets[i], words[i], 1'b1, 1'b0);
            end else begin
              step(chance(70), chance(50), random_address(), random_word(), 1'b1, 1'b0);
            end
          end
        end
        if (i < 6) begin
          step(1'b1, writes[i], targets[i], words[i], 1'b0, 1'b0);
        end
      end
      idle(1, 0);
    endtask

    // scan_en high with random requests and stalls meanwhile
    task automatic scan_shift(int cycles);
      repeat (cycles) begin
        step(chance(70), chance(50), random_address(), random_word(), chance(20), 1'b1);
      end
    endtask

    // The driving logic in reset holds ce low, then resumes with an access
    // in the first cycle after.
    task automatic driver_reset(int cycles, bit resume_write, int address);
      repeat (cycles) begin
        step(1'b0, chance(50), random_address(), random_word(), chance(30), 1'b0);
      end
      if (resume_write) begin
        write(address, random_word());
      end else begin
        read(address);
      end
    endtask

    // ------------------------------------------------------------------------
    // Constrained-random traffic
    // ------------------------------------------------------------------------

    // The mix changes every 500 cycles. Half of the addresses come from a set
    // of eight, so that accesses meet on one word often. A stall burst holds
    // the request in most bursts, as a frozen pipeline would.
    task automatic random_traffic(int cycles);
      int               enable_percent;
      int               write_percent;
      int               stall_percent;
      int               scan_permille;
      int               hot [8];
      int               stall_left;
      int               scan_left;
      bit               hold_request;
      bit               enable;
      bit               write;
      int               address;
      logic [WIDTH-1:0] data;

      stall_left = 0;
      scan_left  = 0;
      enable     = 1'b0;
      write      = 1'b0;
      address    = 0;
      data       = '0;
      for (int i = 0; i < cycles; i++) begin
        if (i % 500 == 0) begin
          enable_percent = 10 + next_random() % 91;
          write_percent  = 10 + next_random() % 81;
          stall_percent  = next_random() % 30;
          scan_permille  = next_random() % 4;
          foreach (hot[k]) begin
            hot[k] = random_address();
          end
        end

        if (stall_left == 0 && scan_left == 0) begin
          if (chance(stall_percent)) begin
            stall_left   = 1 + next_random() % 8;
            hold_request = chance(75);
          end else if (next_random() % 1000 < scan_permille) begin
            scan_left = 10 + next_random() % 120;
          end
        end

        if (!(stall_left > 0 && hold_request)) begin
          enable  = chance(enable_percent);
          write   = chance(write_percent);
          address = chance(50) ? hot[next_random() % 8] : random_address();
          data    = random_word();
        end

        step(enable, write, address, data, stall_left > 0, scan_left > 0);

        if (stall_left > 0) begin
          stall_left--;
        end
        if (scan_left > 0) begin
          scan_left--;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
      int unsigned seed;
      int          address;

      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      random_state = (seed + p) * 32'h2545_F491 + 32'h1234_5677;
      name         = $sformatf("%0dx%0d", DEPTH, WIDTH);

      // Fill and read back
      for (int i = 0; i < DEPTH; i++) begin
        write(i, random_word());
      end
      read_all();

      // Back-to-back accesses on one word and on neighbours
      repeat (40) begin
        address = random_address();
        write(address, random_word());
        read(address);
        write(address, random_word());
        write(address, random_word());
        read(address);
        read((address + 1) % DEPTH);
        read(address);
        write((address + 1) % DEPTH, random_word());
        read((address + 1) % DEPTH);
      end

      // Stall before, in and after every access of a sequence
      for (int position = 0; position <= 6; position++) begin
        for (int length = 1; length <= 5; length += 2) begin
          stalled_sequence(position, length, 1'b1);
          stalled_sequence(position, length, 1'b0);
        end
      end

      // Long stalls
      repeat (20) begin
        address = random_address();
        read(address);
        repeat (3 + next_random() % 30) begin
          step(1'b1, 1'b1, address, random_word(), 1'b1, 1'b0);
        end
        read(address);
      end

      // Idle gaps
      repeat (40) begin
        address = random_address();
        if (chance(50)) begin
          write(address, random_word());
        end else begin
          read(address);
        end
        idle(1 + next_random() % 12, 20);
      end

      // Scan shift, then every word read back
      scan_shift(100);
      read_all();
      scan_shift(257);
      idle(3, 0);
      read_all();

      // Resets of the driving logic
      for (int i = 0; i < 12; i++) begin
        address = random_address();
        read(address);
        driver_reset(2 + next_random() % 20, i % 2 == 1, address);
        read(address);
      end

      // Random traffic and a last read-back
      random_traffic(RANDOM_CYCLES);
      read_all();

      port_done[p] = 1;
    end

  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #WATCHDOG;
    $display("kcf_sram_tb: FAIL, watchdog at time %0d", WATCHDOG);
    $finish;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    int cycles;
    bit done;

    do begin
      @(posedge clk);
      done = 1;
      foreach (port_done[i]) begin
        done = done && port_done[i];
      end
    end while (!done);

    cycles = 0;
    foreach (port_cycles[i]) begin
      cycles += port_cycles[i];
    end
    if (cycles < MIN_CYCLES) begin
      shortfall($sformatf("%0d cycles", cycles));
    end
    if (data_checks < MIN_DATA_CHECKS) begin
      shortfall($sformatf("%0d read data checks", data_checks));
    end
    if (read_checks < MIN_READ_CHECKS) begin
      shortfall($sformatf("%0d accesses of written words", read_checks));
    end
    if (refused_checks < MIN_REFUSED_CHECKS) begin
      shortfall($sformatf("%0d accesses after a refused write", refused_checks));
    end
    foreach (port_refused[i]) begin
      if (port_refused[i] < MIN_PORT_REFUSED) begin
        shortfall($sformatf("%0d accesses after a refused write on port %0d", port_refused[i], i));
      end
    end
    if (held_checks[HELD_IDLE] < MIN_HELD_CHECKS) begin
      shortfall($sformatf("%0d read data checks in idle cycles", held_checks[HELD_IDLE]));
    end
    if (held_checks[HELD_STALL] < MIN_HELD_CHECKS) begin
      shortfall($sformatf("%0d read data checks in stalled cycles", held_checks[HELD_STALL]));
    end
    if (held_checks[HELD_SCAN] < MIN_HELD_CHECKS) begin
      shortfall($sformatf("%0d read data checks in scan shift cycles", held_checks[HELD_SCAN]));
    end

    $display("kcf_sram_tb: %0d cycles, %0d clock edge checks, %0d read data checks, %0d accesses of written words, %0d after a refused write",
             cycles, edge_checks, data_checks, read_checks, refused_checks);
    $display("kcf_sram_tb: read data held and checked in %0d idle, %0d stalled and %0d scan shift cycles",
             held_checks[HELD_IDLE], held_checks[HELD_STALL], held_checks[HELD_SCAN]);
    $display("kcf_sram_tb: accesses after a refused write by port (256x128, 2048x39, 256x256, 256x64): %0d %0d %0d %0d",
             port_refused[0], port_refused[1], port_refused[2], port_refused[3]);
    if (errors == 0) begin
      $display("kcf_sram_tb: PASS, %0d checks", edge_checks + data_checks);
    end else begin
      $display("kcf_sram_tb: FAIL, %0d errors in %0d checks", errors, edge_checks + data_checks);
    end
    $finish;
  end

endmodule
