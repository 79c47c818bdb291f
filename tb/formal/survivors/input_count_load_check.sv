// ============================================================================
// input_count_load_check.sv : input unit against its count load mutant
// ============================================================================

`define SAME(signal) (u_reference.signal == u_mutant.signal)

module input_count_load_check (
  input logic         clk,
  input logic         rst_n,
  input logic         s_axis_tvalid,
  input logic [143:0] s_axis_tdata,
  input logic         s_axis_tlast,
  input logic [1:0]   s_axis_tuser,
  input logic         in_pop
);

  // --------------------------------------------------------------------------
  // Reference and mutant
  // --------------------------------------------------------------------------

  logic         reference_s_axis_tready;
  logic         reference_in_valid;
  logic [143:0] reference_in_data;
  logic         reference_in_first;
  logic         reference_in_training;
  logic         reference_in_last;

  logic         mutant_s_axis_tready;
  logic         mutant_in_valid;
  logic [143:0] mutant_in_data;
  logic         mutant_in_first;
  logic         mutant_in_training;
  logic         mutant_in_last;

  kcf_input u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (reference_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .in_valid      (reference_in_valid),
    .in_data       (reference_in_data),
    .in_first      (reference_in_first),
    .in_training   (reference_in_training),
    .in_last       (reference_in_last),
    .in_pop        (in_pop)
  );

  kcf_input u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (mutant_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .in_valid      (mutant_in_valid),
    .in_data       (mutant_in_data),
    .in_first      (mutant_in_first),
    .in_training   (mutant_in_training),
    .in_last       (mutant_in_last),
    .in_pop        (in_pop)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic s_axis_tready_same;
  logic in_valid_same;
  logic in_data_same;
  logic in_first_same;
  logic in_training_same;
  logic in_last_same;
  logic outputs_same;

  assign s_axis_tready_same = (reference_s_axis_tready == mutant_s_axis_tready);
  assign in_valid_same      = (reference_in_valid == mutant_in_valid);
  assign in_data_same       = (reference_in_data == mutant_in_data);
  assign in_first_same      = (reference_in_first == mutant_in_first);
  assign in_training_same   = (reference_in_training == mutant_in_training);
  assign in_last_same       = (reference_in_last == mutant_in_last);

  assign outputs_same = s_axis_tready_same && in_valid_same && in_data_same
                        && in_first_same && in_training_same && in_last_same;

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------

  logic buffer_same;
  logic count_same;
  logic count_held;
  logic invariant;

  assign buffer_same = `SAME(entry[0]) && `SAME(entry[1]) && `SAME(write_pointer)
                       && `SAME(read_pointer) && `SAME(ready_q);
  assign count_same  = `SAME(count);

  // The mutant loads the count in every cycle. In a cycle with neither
  // accept nor pop its next value is the count itself.
  assign count_held = u_mutant.accept || u_mutant.pop
                      || (u_mutant.count_next == u_mutant.count);

  assign invariant = outputs_same && buffer_same && count_same && count_held;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // The copies start from any state that meets the invariant.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      start_in_invariant: assume (invariant);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_comb begin
    s_axis_tready_equal: assert (s_axis_tready_same);
    in_valid_equal: assert (in_valid_same);
    in_data_equal: assert (in_data_same);
    in_first_equal: assert (in_first_same);
    in_training_equal: assert (in_training_same);
    in_last_equal: assert (in_last_same);

    buffer_registers_equal: assert (buffer_same);
    count_equal: assert (count_same);
    count_held_when_idle: assert (count_held);
  end

endmodule

config input_count_load_config;
  design work.input_count_load_check;
  default liblist work;
  instance input_count_load_check.u_mutant liblist mutant;
endconfig

`undef SAME
