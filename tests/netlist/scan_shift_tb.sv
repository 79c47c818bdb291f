// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PERIOD_PS = 5000;
  localparam int CYCLES    = 3 * LONGEST;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axil_aclk = 1'b0;
  logic         s_axil_aresetn = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  kcf dut (.*);

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets its own LFSR start, so a link swapped between two chains
  // shows as a mismatch on both.
  bit [31:0] state [CHAINS];
  bit        pattern [CHAINS][CYCLES];

  function automatic bit [31:0] step(bit [31:0] value);
    return value[0] ? (value >> 1) ^ 32'hA3000000 : value >> 1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[chain][0];
        state[chain] = step(state[chain]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int compared [CHAINS];
  int mismatches [CHAINS];
  int total_compared;
  int total_mismatches;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $error("chain %0d has no flops", chain);
      end
    end

    // The input changes mid-cycle, and the output is read just before the
    // rising edge, when it holds the bit that entered one chain length ago.
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_PS / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("scan shift: chain %0d first mismatch at cycle %0d, out %b", chain, cycle,
                       scan_out[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      #1;
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #(PERIOD_PS / 2);
      clk = 1'b0;
      s_axil_aclk = 1'b0;
      #1;
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
      if (compared[chain] < 2 * CHAIN_LENGTH[chain]) begin
        $error("chain %0d: %0d bits compared, under twice its length", chain, compared[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d to %0d flops, %0d bits compared, %0d mismatches",
             CHAINS, CHAIN_LENGTH.min()[0], LONGEST, total_compared, total_mismatches);
    if (total_mismatches != 0) begin
      $error("scan shift: %0d mismatches", total_mismatches);
    end
    $finish;
  end

endmodule
