// ============================================================================
// kcf_secded_tb.sv : SECDED encoder and decoder against the model
// ============================================================================

module kcf_secded_tb;

  localparam int MAX_ENCODE = 256;
  localparam int MAX_DECODE = 16384;

  // ==========================================================================
  // Devices
  // ==========================================================================

  logic [31:0] encode_data;
  logic [38:0] encode_word;
  logic [38:0] decode_word;
  logic [31:0] decode_data;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  kcf_secded_encode u_encode (
    .data     (encode_data),
    .codeword (encode_word)
  );

  kcf_secded_decode u_decode (
    .codeword      (decode_word),
    .data          (decode_data),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // encode.hex: {codeword[38:0], data[31:0]}
  // decode.hex: {uncorrectable, corrected, data[31:0], 1'b0, codeword[38:0]}
  logic [70:0] encode_vector [MAX_ENCODE];
  logic [73:0] decode_vector [MAX_DECODE];
  logic [31:0] counts [2];
  string       folder;
  int          errors;
  int          encodes;
  int          decodes;

  // Classes seen, so that a vector set that misses one fails
  int clean_count;
  int data_count;
  int check_count;
  int top_count;
  int double_count;
  int other_count;

  function automatic int error_class(input logic [38:0] word, input logic [38:0] reference);
    logic [38:0] flips;
    flips = word ^ reference;
    if (flips == 39'd0) begin
      return 0;
    end else if ($countones(flips) == 1 && flips[31:0] != 32'd0) begin
      return 1;
    end else if ($countones(flips) == 1 && flips[37:32] != 6'd0) begin
      return 2;
    end else if ($countones(flips) == 1) begin
      return 3;
    end else if ($countones(flips) == 2) begin
      return 4;
    end
    return 5;
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [38:0] reference;
    logic [38:0] golden [MAX_ENCODE];

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/unit/arith";
    end
    $readmemh({folder, "/secded/counts.hex"}, counts);
    $readmemh({folder, "/secded/encode.hex"}, encode_vector);
    $readmemh({folder, "/secded/decode.hex"}, decode_vector);

    errors       = 0;
    encodes      = 0;
    decodes      = 0;
    clean_count  = 0;
    data_count   = 0;
    check_count  = 0;
    top_count    = 0;
    double_count = 0;
    other_count  = 0;

    // Encoder
    if (counts[0] > MAX_ENCODE || counts[1] > MAX_DECODE) begin
      $fatal(1, "FAIL kcf_secded_tb: vector counts %0d %0d too large", counts[0], counts[1]);
    end
    for (int n = 0; n < int'(counts[0]); n++) begin
      encode_data = encode_vector[n][31:0];
      #1;
      golden[n] = encode_vector[n][70:32];
      if (encode_word !== encode_vector[n][70:32]) begin
        errors++;
        if (errors < 10) begin
          $display("encode %0d: data %h gives %h, model %h", n, encode_data, encode_word, encode_vector[n][70:32]);
        end
      end
      encodes++;
    end

    // Decoder
    for (int n = 0; n < int'(counts[1]); n++) begin
      decode_word = decode_vector[n][38:0];
      #1;
      if (decode_data !== decode_vector[n][71:40]
          || decode_corrected !== decode_vector[n][72]
          || decode_uncorrectable !== decode_vector[n][73]) begin
        errors++;
        if (errors < 10) begin
          $display("decode %0d: word %h gives %h %b %b, model %h %b %b", n, decode_word,
                   decode_data, decode_corrected, decode_uncorrectable,
                   decode_vector[n][71:40], decode_vector[n][72], decode_vector[n][73]);
        end
      end

      // The nearest encoded word is the one whose data the model returns
      reference = 39'd0;
      for (int k = 0; k < encodes; k++) begin
        if ($countones(golden[k] ^ decode_word) < $countones(reference ^ decode_word) || k == 0) begin
          reference = golden[k];
        end
      end
      case (error_class(decode_word, reference))
        0:       clean_count++;
        1:       data_count++;
        2:       check_count++;
        3:       top_count++;
        4:       double_count++;
        default: other_count++;
      endcase
      decodes++;
    end

    $display("secded: %0d encodes, %0d decodes (clean %0d, data bit %0d, check bit %0d, bit 38 %0d, double %0d, other %0d)",
             encodes, decodes, clean_count, data_count, check_count, top_count, double_count, other_count);
    if (encodes == 0 || clean_count == 0 || data_count < 32 || check_count < 6 || top_count == 0
        || double_count == 0 || other_count == 0) begin
      $fatal(1, "FAIL kcf_secded_tb: vector set misses a decoder case");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL kcf_secded_tb: %0d mismatches", errors);
    end
    $display("PASS kcf_secded_tb");
    $finish;
  end

endmodule
