// ============================================================================
// kcf_sram_model_tb.sv : overwrite and enable test of the macro models
// ============================================================================

`timescale 1ns/1ps

module kcf_sram_model_tb;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic        ce;
  logic        we;
  logic [10:0] addr;
  logic [255:0] wdata;

  logic [38:0]  rd_2048x39;
  logic [255:0] rd_256x256;
  logic [127:0] rd_256x128;
  logic [63:0]  rd_256x64;

  int errors = 0;

  localparam logic [255:0] PATTERN = {8{32'hA5C3_0FF0}};

  fakeram7_2048x39 u_2048x39 (.rd_out(rd_2048x39), .addr_in(addr),      .we_in(we), .wd_in(wdata[38:0]),  .clk(clk), .ce_in(ce));
  fakeram7_256x256 u_256x256 (.rd_out(rd_256x256), .addr_in(addr[7:0]), .we_in(we), .wd_in(wdata),        .clk(clk), .ce_in(ce));
  fakeram_256x128  u_256x128 (.rd_out(rd_256x128), .addr_in(addr[7:0]), .we_in(we), .wd_in(wdata[127:0]), .clk(clk), .ce_in(ce));
  fakeram_256x64   u_256x64  (.rd_out(rd_256x64),  .addr_in(addr[7:0]), .we_in(we), .wd_in(wdata[63:0]),  .clk(clk), .ce_in(ce));

  // One access, applied after the falling edge
  task automatic access(input logic write, input logic [10:0] address, input logic [255:0] data);
    @(negedge clk);
    ce    = 1'b1;
    we    = write;
    addr  = address;
    wdata = data;
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
  endtask

  // Write presented with the enable low
  task automatic disabled_write(input logic [10:0] address, input logic [255:0] data);
    @(negedge clk);
    we    = 1'b1;
    addr  = address;
    wdata = data;
    @(negedge clk);
    we    = 1'b0;
  endtask

  // An X becomes a constant in the two-state Verilator build, so there the
  // check can only ask that the stored word is not read.
  task automatic expect_unknown(input logic [255:0] stored, input string what);
    logic known;
`ifdef VERILATOR
    known = rd_2048x39 == stored[38:0] || rd_256x256 == stored ||
            rd_256x128 == stored[127:0] || rd_256x64 == stored[63:0];
`else
    known = rd_2048x39 !== 'x || rd_256x256 !== 'x || rd_256x128 !== 'x || rd_256x64 !== 'x;
`endif
    if (known) begin
      $display("BENCH FAIL %s: read %h %h %h %h, expected unknown", what,
               rd_2048x39, rd_256x256, rd_256x128, rd_256x64);
      errors++;
    end
  endtask

  task automatic expect_word(input logic [255:0] expected, input string what);
    if (rd_2048x39 !== expected[38:0] || rd_256x256 !== expected ||
        rd_256x128 !== expected[127:0] || rd_256x64 !== expected[63:0]) begin
      $display("BENCH FAIL %s: read %h %h %h %h, expected %h", what,
               rd_2048x39, rd_256x256, rd_256x128, rd_256x64, expected);
      errors++;
    end
  endtask

  initial begin
    ce    = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = '0;

    // Write 1 then 2, read 2
    access(1'b1, 11'd5, 256'd1);
    access(1'b1, 11'd5, 256'd2);
    access(1'b0, 11'd5, '0);
    expect_word(256'd2, "second write overwrites the first");

    // Other words and all bits
    access(1'b1, 11'd6, {256{1'b1}});
    access(1'b1, 11'd6, 256'd0);
    access(1'b0, 11'd6, '0);
    expect_word(256'd0, "write of zeros over ones");
    access(1'b0, 11'd5, '0);
    expect_word(256'd2, "neighbouring word kept");

    // Write with the enable low
    access(1'b1, 11'd7, PATTERN);
    disabled_write(11'd7, ~PATTERN);
    expect_unknown(PATTERN, "output after a cycle with ce_in low");
    access(1'b0, 11'd7, '0);
    expect_word(PATTERN, "write with ce_in low ignored");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
