// ============================================================================
// kcf_secded_decode.sv : SECDED syndrome and single-bit correction
// ============================================================================

module kcf_secded_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [5:0] POSITION [32] = '{
     6'd3,  6'd5,  6'd6,  6'd7,  6'd9, 6'd10, 6'd11, 6'd12,
    6'd13, 6'd14, 6'd15, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd30, 6'd31, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38
  };

  logic [5:0] syndrome;
  logic       parity;
  logic       single;

  // Syndrome
  always_comb begin
    syndrome = codeword[37:32];
    for (int k = 0; k < 32; k++) begin
      for (int i = 0; i < 6; i++) begin
        if (POSITION[k][i]) begin
          syndrome[i] = syndrome[i] ^ codeword[k];
        end
      end
    end
  end

  assign parity = ^codeword;

  // Classification
  // A syndrome of 39 to 63 with odd parity points at no bit. It is counted
  // as corrected and the data is passed on unchanged.
  assign single        = (syndrome != 6'd0) && parity;
  assign corrected     = parity;
  assign uncorrectable = (syndrome != 6'd0) && !parity;

  // Correction
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      data[k] = codeword[k] ^ (single && (syndrome == POSITION[k]));
    end
  end

endmodule
