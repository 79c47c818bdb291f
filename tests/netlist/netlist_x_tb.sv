// ============================================================================
// netlist_x_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ps/1ps

module netlist_x_tb;

  localparam int          CLK_PS        = 842;
  localparam int          RESET_CYCLES  = 4;
  localparam int          IDLE_CYCLES   = 32;
  localparam int          TIMEOUT       = 64;
  localparam logic [31:0] ID_VALUE      = 32'h4B434601;
  localparam logic [11:0] LAMBDA_ADDR   = 12'h014;
  localparam logic [31:0] LAMBDA_VALUE  = 32'h0000_0123;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [143:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  kcf dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // s_axil_aclk is clk divided by two, rising with it.
  always #(CLK_PS / 2) clk = ~clk;

  always @(posedge clk) s_axil_aclk <= ~s_axil_aclk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // scan_out is only counted, because with scan_en low it shows the last flop
  // of each chain, which can be a data register that no reset clears.
  localparam int CONTROLS = 10;

  wire [CONTROLS-1:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                                 s_axil_rvalid, irq};
  string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                              "s_axil_rvalid", "irq"};

  bit watching;
  int samples;
  int unknown;
  int unknown_by_output [CONTROLS];
  int unknown_scan_out;

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[CONTROLS - 1 - index] === 1'bx || control[CONTROLS - 1 - index] === 1'bz) begin
          if (unknown < 10) begin
            $display("netlist x: %s unknown at %0t", names[index], $time);
          end
          unknown++;
          unknown_by_output[index]++;
        end
      end
      if (^scan_out === 1'bx) begin
        unknown_scan_out++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // A ref argument would count as a second driver of the port nets, so the
  // wait is a macro.
  `define WAIT_FOR(signal) \
    begin \
      int cycles = 0; \
      while (signal !== 1'b1 && cycles <= TIMEOUT) begin \
        @(posedge s_axil_aclk); \
        #1; \
        cycles++; \
      end \
      if (signal !== 1'b1) $error("netlist x: no %s", `"signal`"); \
    end

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    `WAIT_FOR(s_axil_arready)
    @(posedge s_axil_aclk);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    `WAIT_FOR(s_axil_rvalid)
    data = s_axil_rdata;
    @(posedge s_axil_aclk);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    `WAIT_FOR(s_axil_awready)
    `WAIT_FOR(s_axil_wready)
    @(posedge s_axil_aclk);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    `WAIT_FOR(s_axil_bvalid)
    @(posedge s_axil_aclk);
    #1;
    s_axil_bready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] data;

  initial begin
    // Both resets for their minimum length, four clk and two s_axil_aclk edges
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    watching       = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #1;
    read_register(12'h000, data);
    if (data !== ID_VALUE) begin
      $error("netlist x: ID reads %h", data);
    end
    write_register(LAMBDA_ADDR, LAMBDA_VALUE);
    read_register(LAMBDA_ADDR, data);
    if (data !== LAMBDA_VALUE) begin
      $error("netlist x: LAMBDA reads %h after a write of %h", data, LAMBDA_VALUE);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("netlist x: %0d samples of %0d control outputs after reset, %0d unknown, scan_out unknown in %0d",
             samples, CONTROLS, unknown, unknown_scan_out);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_by_output[index] != 0) begin
        $display("netlist x: %s unknown in %0d of %0d samples", names[index], unknown_by_output[index], samples);
      end
    end
    if (unknown != 0) begin
      $error("netlist x: %0d unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
