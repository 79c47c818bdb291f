// ============================================================================
// kcf_idle_tb.sv : activity window after or within one frame
// ============================================================================

`timescale 1ps/1ps

module kcf_idle_tb;

  localparam int          CLK_PS          = 842;
  localparam int          WINDOW_BEATS    = 32 * 130;
  localparam int          WINDOW_CYCLES   = 10000;
  localparam int          SETTLE_CYCLES   = 1000;
  localparam int          AXIL_TIMEOUT    = 64;
  localparam int          FRAME_TIMEOUT   = 40000;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_LEARN_RATE   = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA       = 12'h014;
  localparam logic [11:0] ADDR_KERNEL_WIDTH = 12'h018;

  localparam logic [31:0] ID_VALUE          = 32'h4B43_4601;
  localparam logic [31:0] CTRL_INIT         = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN       = 32'h2;
  localparam logic [31:0] STATUS_VALID      = 32'h01;
  localparam logic [31:0] STATUS_BUSY       = 32'h02;
  localparam logic [31:0] STATUS_ERRORS     = 32'h38;

  // Parameters of the workload case, the reset values of the registers
  localparam logic [31:0] LEARN_RATE        = 32'h0000_051F;
  localparam logic [31:0] LAMBDA            = 32'h0000_0010;
  localparam logic [31:0] KERNEL_WIDTH      = 32'h0000_0800;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks change in one step, so that s_axil_aclk rises exactly with
  // every other rising edge of clk. Cycle N is the rising edge at
  // N * CLK_PS - CLK_PS / 2.
  logic   clk         = 1'b0;
  logic   s_axil_aclk = 1'b0;
  longint cycle       = 0;

  initial begin
    forever begin
      #(CLK_PS / 2);
      cycle++;
      clk         = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(CLK_PS / 2);
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_n          = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic [143:0] s_axis_tdata   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic [1:0]   s_axis_tuser   = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [16:0]  scan_out;

  kcf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'b000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    $display("kcf window: FAIL %s (cycle %0d)", message, cycle);
    $fatal(1, "kcf window: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Drive and sample points
  // --------------------------------------------------------------------------

  // Inputs change a quarter period after a rising edge and outputs are
  // sampled at the falling edge, so a handshake seen at a sample completes at
  // the next rising edge.
  task automatic core_drive();
    @(posedge clk);
    #(CLK_PS / 4);
  endtask

  task automatic core_sample();
    @(negedge clk);
  endtask

  task automatic axil_drive();
    @(posedge s_axil_aclk);
    #(CLK_PS / 4);
  endtask

  // The falling edge of clk in the second half of an s_axil_aclk cycle
  task automatic axil_sample();
    do begin
      @(negedge clk);
    end while (s_axil_aclk);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    bit response      = 1'b0;
    int waited        = 0;

    axil_drive();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    while (!(address_taken && data_taken)) begin
      axil_sample();
      address_taken |= s_axil_awvalid && s_axil_awready;
      data_taken    |= s_axil_wvalid && s_axil_wready;
      axil_drive();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write to 0x%03h not taken", address));
    end

    s_axil_bready = 1'b1;
    while (!response) begin
      axil_sample();
      response = s_axil_bvalid;
      if (response && s_axil_bresp !== 2'b00) fail($sformatf("write to 0x%03h answered %b", address, s_axil_bresp));
      axil_drive();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("no response to the write to 0x%03h", address));
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    bit taken  = 1'b0;
    bit valid  = 1'b0;
    int waited = 0;

    axil_drive();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    while (!taken) begin
      axil_sample();
      taken = s_axil_arready;
      axil_drive();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read of 0x%03h not taken", address));
    end
    s_axil_arvalid = 1'b0;

    s_axil_rready = 1'b1;
    while (!valid) begin
      axil_sample();
      valid = s_axil_rvalid;
      data  = s_axil_rdata;
      axil_drive();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("no data for the read of 0x%03h", address));
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Fetcher
  // --------------------------------------------------------------------------

  // Lines of the case's window file: tdata, then tuser at [5:4] and tlast at
  // [0]
  logic [151:0] window [WINDOW_BEATS];
  longint       first_beat_cycle;
  longint       last_beat_cycle;
  bit           window_sent = 1'b0;

  task automatic send_window();
    int beat = 0;
    bit taken;

    core_drive();
    while (beat < WINDOW_BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = window[beat][151:8];
      s_axis_tuser  = window[beat][5:4];
      s_axis_tlast  = window[beat][0];
      do begin
        core_sample();
        taken = s_axis_tready;
        core_drive();
      end while (!taken);
      if (beat == 0) first_beat_cycle = cycle;
      beat++;
    end
    last_beat_cycle = cycle;
    s_axis_tvalid   = 1'b0;
    s_axis_tuser    = 2'b00;
    s_axis_tlast    = 1'b0;
    window_sent     = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Window watch
  // --------------------------------------------------------------------------

  // Nothing may leave the block while it is idle; the watch adds no activity.
  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching && (m_axis_tvalid !== 1'b0 || irq !== 1'b0 || s_axis_tready !== 1'b1)) begin
      fail($sformatf("idle block shows m_axis_tvalid %b, irq %b, s_axis_tready %b", m_axis_tvalid, irq, s_axis_tready));
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string       window_file = "tests/cases/workload/w00_train.hex";
  string       mode        = "idle";
  longint      window_ps   = 0;
  longint      window_cycle;
  longint      finish_cycle;
  logic [31:0] status;

  initial begin
    void'($value$plusargs("window_file=%s", window_file));
    void'($value$plusargs("mode=%s", mode));
    if (!$value$plusargs("window_ps=%d", window_ps)) fail("no +window_ps");
    if (mode != "idle" && mode != "busy") fail($sformatf("mode %s is neither idle nor busy", mode));

    // First rising edge inside the window
    window_cycle = window_ps / CLK_PS + 1;
    if (window_ps % CLK_PS == 0 || window_ps % CLK_PS == CLK_PS / 2) fail("window starts on a clock edge");
    if (window_ps % CLK_PS > CLK_PS / 2) window_cycle++;

    $readmemh(window_file, window);
    if (window[0][5:4] !== 2'b11 || ^window[WINDOW_BEATS-1] === 1'bx) fail($sformatf("%s is no training window", window_file));

    // Both resets at their minimum, four clk and two s_axil_aclk cycles
    repeat (4) @(posedge clk);
    #(CLK_PS / 4);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;

    // Registers
    expect_register(ADDR_ID, ID_VALUE);
    axil_write(ADDR_LEARN_RATE, LEARN_RATE);
    axil_write(ADDR_LAMBDA, LAMBDA);
    axil_write(ADDR_KERNEL_WIDTH, KERNEL_WIDTH);
    axil_write(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    expect_register(ADDR_LEARN_RATE, LEARN_RATE);
    expect_register(ADDR_LAMBDA, LAMBDA);
    expect_register(ADDR_KERNEL_WIDTH, KERNEL_WIDTH);
    expect_register(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    expect_register(ADDR_STATUS, 32'h0);

    // Initialising frame
    fork
      send_window();
    join_none

    if (mode == "idle") begin

      // The frame ends when BUSY falls; an initialising frame sends no peak
      // record, so DONE and irq stay low.
      wait (window_sent);
      axil_read(ADDR_STATUS, status);
      if (!(status & STATUS_BUSY)) fail("BUSY low after the training window");
      while (status & STATUS_BUSY) begin
        if (cycle > first_beat_cycle + FRAME_TIMEOUT) fail("frame not finished");
        axil_read(ADDR_STATUS, status);
      end
      finish_cycle = cycle;
      if (status !== STATUS_VALID) fail($sformatf("STATUS 0x%08h after the frame", status));
      expect_register(ADDR_CTRL, CTRL_IRQ_EN);
      if (irq !== 1'b0) fail("irq after an initialising frame");
      $display("kcf window: frame beats from cycle %0d to %0d, finished by cycle %0d",
               first_beat_cycle, last_beat_cycle, finish_cycle);
      if (finish_cycle + SETTLE_CYCLES > window_cycle) begin
        fail($sformatf("frame finished at cycle %0d, less than %0d cycles before the window at %0d",
                       finish_cycle, SETTLE_CYCLES, window_cycle));
      end
      #(window_ps - $time);
      watching = 1'b1;
      #(longint'(WINDOW_CYCLES) * CLK_PS);

    end else begin

      // The frame must be busy at both ends of the window. The second status
      // read lies inside the window, a few register cycles of its 10,000.
      if (window_ps < $time) fail("window starts before the registers are set");
      #(window_ps - $time);
      if (first_beat_cycle == 0) fail("window starts before the first beat");
      @(posedge s_axil_aclk);
      #(longint'(WINDOW_CYCLES - 40) * CLK_PS);
      axil_read(ADDR_STATUS, status);
      if (!(status & STATUS_BUSY) || (status & STATUS_ERRORS)) fail($sformatf("STATUS 0x%08h at the window end", status));
      #(window_ps + longint'(WINDOW_CYCLES) * CLK_PS - $time);

    end

    $display("kcf window: %s window of %0d cycles, cycles %0d to %0d, %0d ps from %0d ps",
             mode, WINDOW_CYCLES, window_cycle, window_cycle + WINDOW_CYCLES - 1,
             longint'(WINDOW_CYCLES) * CLK_PS, window_ps);
    $display("kcf window: PASS");
    $finish;
  end

endmodule
