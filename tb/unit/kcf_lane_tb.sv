// ============================================================================
// kcf_lane_tb.sv : FFT lane and twiddle unit bench
// ============================================================================

module kcf_lane_tb;

  import kcf_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_SLOTS  = 4 * MAX_BLOCKS;

  string       vector_dir;
  int unsigned seed;
  int          corrupt_sample;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [5:0]  block_ctrl   [MAX_BLOCKS];
  logic [31:0] block_input  [MAX_BLOCKS*32];
  logic [31:0] block_output [MAX_BLOCKS*32];
  int          block_count;

  task automatic read_hex(input string path, output int count, ref logic [31:0] data [MAX_BLOCKS*32]);
    int          fd;
    logic [31:0] word;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%h\n", word) == 1) begin
      data[count] = word;
      count++;
    end
    $fclose(fd);
  endtask

  task automatic read_vectors();
    int          fd;
    logic [31:0] word;
    int          input_count;
    int          output_count;
    block_count = 0;
    fd = $fopen({vector_dir, "/ctrl.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/ctrl.hex", vector_dir);
    end
    while ($fscanf(fd, "%h\n", word) == 1) begin
      block_ctrl[block_count] = word[5:0];
      block_count++;
    end
    $fclose(fd);
    read_hex({vector_dir, "/in.hex"}, input_count, block_input);
    read_hex({vector_dir, "/out.hex"}, output_count, block_output);
    if (block_count == 0 || input_count != 32 * block_count || output_count != 32 * block_count) begin
      $fatal(1, "vector files disagree: %0d blocks, %0d inputs, %0d outputs",
             block_count, input_count, output_count);
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator gives the same stream in every simulator.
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
  // Schedule
  // ==========================================================================

  // A slot is 32 unstalled cycles and carries one vector block or, with -1,
  // an idle block of random samples and tags.
  int slot_block [MAX_SLOTS];
  int slot_count;
  int slot_stall [MAX_SLOTS];

  task automatic build_schedule();
    int order [MAX_BLOCKS];
    int pick;
    int swap;
    slot_count = 0;

    // File order, back to back, no stall
    for (int b = 0; b < block_count; b++) begin
      slot_block[slot_count] = b;
      slot_stall[slot_count] = 0;
      slot_count++;
    end

    // Shuffled, with idle blocks and stalls
    for (int b = 0; b < block_count; b++) begin
      order[b] = b;
    end
    for (int b = block_count - 1; b > 0; b--) begin
      pick        = next_random() % (b + 1);
      swap        = order[b];
      order[b]    = order[pick];
      order[pick] = swap;
    end
    for (int b = 0; b < block_count; b++) begin
      while (chance(25)) begin
        slot_block[slot_count] = -1;
        slot_stall[slot_count] = 30;
        slot_count++;
      end
      slot_block[slot_count] = order[b];
      slot_stall[slot_count] = chance(50) ? 30 : 5;
      slot_count++;
    end

    // Drain
    for (int q = 0; q < (LANE_LATENCY + 63) / 32; q++) begin
      slot_block[slot_count] = -1;
      slot_stall[slot_count] = 10;
      slot_count++;
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    clk;
  logic                    rst_n;
  logic                    stall;
  logic                    scan_en;
  logic                    active;
  int                      window_low;
  int                      window_high;
  int                      gated_cycles;

  function automatic bit window_open(input int e);
    for (int k = e - LANE_LATENCY + window_low; k <= e - window_high; k++) begin
      if (k >= 0 && k < 32 * slot_count && slot_block[k / 32] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction
  logic [4:0]              phase;
  logic signed [15:0]      in_re;
  logic signed [15:0]      in_im;
  logic                    in_inverse;
  logic [4:0]              in_mask;
  logic [TW_BUS_WIDTH-1:0] tw;
  logic signed [15:0]      out_re;
  logic signed [15:0]      out_im;

  kcf_twiddle u_twiddle (
    .clk     (clk),
    .rst_n   (rst_n),
    .stall   (stall),
    .scan_en (scan_en),
    .active  (active),
    .phase   (phase),
    .tw      (tw)
  );

  kcf_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall      (stall),
    .scan_en    (scan_en),
    .active     (active),
    .phase      (phase),
    .in_re      (in_re),
    .in_im      (in_im),
    .in_inverse (in_inverse),
    .in_mask    (in_mask),
    .tw         (tw),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The count of clock edges that reached the lane since reset ended. A
  // sample offered in a cycle is taken at its end unless stall is high, and
  // the output in a cycle depends only on this count.
  int edges;
  bit running;
  bit done;

  task automatic drive_garbage();
    logic [31:0] word;
    word       = next_random();
    in_re      = word[15:0];
    in_im      = word[31:16];
    word       = next_random();
    in_inverse = word[5];
    in_mask    = word[4:0];
  endtask

  task automatic drive_sample(input int index);
    int slot;
    int block;
    slot  = index / 32;
    block = slot_block[slot];
    if (block < 0) begin
      drive_garbage();
    end else begin
      in_re      = block_input[block*32 + index%32][15:0];
      in_im      = block_input[block*32 + index%32][31:16];
      in_inverse = block_ctrl[block][5];
      in_mask    = block_ctrl[block][4:0];
    end
  endtask

  initial begin
    logic [31:0] word;
    int          stall_left;
    bit          stalled;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases/unit/lane";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt_sample)) begin
      corrupt_sample = -1;
    end
    if (!$value$plusargs("low=%d", window_low)) window_low = 0;
    if (!$value$plusargs("high=%d", window_high)) window_high = 0;
    gated_cycles = 0;
    random_state = seed * 2654435761 + 1;

    read_vectors();
    build_schedule();
    if (corrupt_sample >= 0) begin
      block_output[corrupt_sample] = block_output[corrupt_sample] ^ 32'h1;
    end
    $display("kcf_lane_tb: %0d blocks, %0d slots, seed %0d", block_count, slot_count, seed);

    // Reset
    edges   = 0;
    running = 1'b0;
    done    = 1'b0;
    rst_n   = 1'b0;
    stall   = 1'b0;
    scan_en = 1'b0;
    phase   = 5'd0;
    active  = 1'b0;
    drive_garbage();
    repeat (4) @(posedge clk);
    #1;

    // Stream
    rst_n      = 1'b1;
    active     = window_open(0);
    running    = 1'b1;
    stall_left = 0;
    stalled    = 1'b0;
    drive_sample(0);
    while (edges < 32 * slot_count) begin
      @(posedge clk);
      #1;
      if (!stalled) begin
        edges++;
      end
      if (edges >= 32 * slot_count) begin
        break;
      end

      // Stalls come in bursts of one to four cycles.
      if (stall_left > 0) begin
        stall_left--;
      end else if (chance(slot_stall[edges / 32])) begin
        stall_left = next_random() % 4;
      end else begin
        stall_left = -1;
      end
      stalled = stall_left >= 0;
      if (stall_left < 0) begin
        stall_left = 0;
      end

      // The lane must ignore every input while it is frozen.
      stall = stalled;
      if (stalled) begin
        word   = next_random();
        phase  = word[4:0];
        active = word[7];
        drive_garbage();
      end else begin
        phase  = 5'(edges % 32);
        active = window_open(edges);
        if (!active) begin
          gated_cycles++;
          drive_garbage();
        end else begin
          drive_sample(edges);
        end
      end
    end
    done = 1'b1;
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int checked;
  int mismatches;
  int stalled_cycles;
  int last_checked_edge;

  initial begin
    int          offset;
    int          block;
    logic [31:0] expected;
    logic [31:0] seen;

    checked           = 0;
    mismatches        = 0;
    stalled_cycles    = 0;
    last_checked_edge = -1;
    wait (running);
    while (!done) begin
      @(negedge clk);
      if (stall) begin
        stalled_cycles++;
      end
      offset = edges - LANE_LATENCY;
      if (offset < 0 || offset >= 32 * slot_count) begin
        continue;
      end
      block = slot_block[offset / 32];
      if (block < 0) begin
        continue;
      end
      expected = block_output[block*32 + offset%32];
      seen     = {out_im, out_re};
      if (seen !== expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("mismatch: block %0d (ctrl %02h) output %0d at edge %0d: got %08h, expected %08h",
                   block, block_ctrl[block], offset % 32, edges, seen, expected);
        end
      end
      if (edges != last_checked_edge) begin
        checked++;
        last_checked_edge = edges;
      end
    end

    if (checked != 2 * 32 * block_count) begin
      $error("kcf_lane_tb: FAIL, %0d samples checked, %0d expected", checked, 2 * 32 * block_count);
    end else if (mismatches != 0) begin
      $error("kcf_lane_tb: FAIL, %0d mismatches in %0d samples", mismatches, checked);
    end else begin
      $display("kcf_lane_tb: %0d cycles with the lane gate closed", gated_cycles);
      $display("kcf_lane_tb: PASS, %0d samples in %0d blocks, %0d stalled cycles",
               checked, 2 * block_count, stalled_cycles);
    end
    $finish;
  end

endmodule
