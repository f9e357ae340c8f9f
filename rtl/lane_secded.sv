// =============================================================================
// lane_secded.sv    Extended Hamming (64,57) encoder and decoder
// =============================================================================

module lane_secded
  import roi_pkg::*;
(
  // encoder
  input  logic [STORE_DATA_W-1:0] encode_data,
  output logic [STORE_W-1:0]      encode_word,

  // decoder
  input  logic [STORE_W-1:0]      decode_word,
  output logic [STORE_DATA_W-1:0] decode_data,
  output logic                    decode_single,
  output logic                    decode_double
);

  localparam int CHECK_BITS = 6;

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------

  // Data bits fill the positions that are not powers of two, from position 3 up.
  always_comb begin
    int data_index;

    encode_word = '0;
    data_index  = 0;
    for (int position = 3; position < STORE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        encode_word[position] = encode_data[data_index];
        data_index++;
      end
    end

    for (int j = 0; j < CHECK_BITS; j++) begin
      logic check;

      check = 1'b0;
      for (int position = 1; position < STORE_W; position++) begin
        if (position[j]) begin
          check ^= encode_word[position];
        end
      end
      encode_word[1 << j] = check;
    end

    encode_word[0] = ^encode_word[STORE_W-1:1];
  end

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------
  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      syndrome[j] = 1'b0;
      for (int position = 1; position < STORE_W; position++) begin
        if (position[j]) begin
          syndrome[j] ^= decode_word[position];
        end
      end
    end
    parity = ^decode_word;
  end

  // correction
  always_comb begin
    int data_index;

    decode_data = '0;
    data_index  = 0;
    for (int position = 3; position < STORE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        decode_data[data_index] = decode_word[position] ^ (parity && syndrome == CHECK_BITS'(position));
        data_index++;
      end
    end
  end

  assign decode_single = parity;
  assign decode_double = !parity && syndrome != '0;

endmodule
