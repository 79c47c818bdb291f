// ============================================================================
// kcf_revision.sv : metal-programmable revision field of the ID register
// ============================================================================

module kcf_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] REVISION = 8'h01;

  // One tie cell per bit, each placed beside a spare tie of the other value,
  // so that a respin changes a bit by moving one via or wire.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (revision[bit_index])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_L u_tie (
        .L (revision[bit_index])
      );
    end
  end

endmodule
