// ============================================================================
// crc32_chunk.v : CRC-32 share of one 128-bit flit chunk
// ============================================================================

module crc32_chunk #(
  parameter CHUNK = 0
) (
  input  [127:0] data,
  output [31:0]  share
);

  localparam [31:0] POLYNOMIAL   = 32'h04C11DB7;
  localparam integer MESSAGE_BITS = 480;

  // The CRC of a flit is linear in its bits. Message bit e places from the
  // end adds x^(e+32) mod P to the remainder, so the share of a chunk is the
  // XOR of those weights over its set bits. Flit bit 32w+b is message bit
  // 448-32w+b places from the end, word 0 bit 31 coming first.
  function [127:0] chunk_mask;
    input [4:0]   out_bit;
    integer       from_end;
    integer       position;
    integer       flit_bit;
    reg   [31:0]  weight;
    begin
      chunk_mask = 128'd0;
      weight     = POLYNOMIAL;
      for (from_end = 0; from_end < MESSAGE_BITS; from_end = from_end + 1) begin
        position = MESSAGE_BITS - 1 - from_end;
        flit_bit = 32 * (position / 32) + 31 - (position % 32);
        if (flit_bit / 128 == CHUNK)
          chunk_mask[flit_bit % 128] = weight[out_bit];
        weight = {weight[30:0], 1'b0} ^ (weight[31] ? POLYNOMIAL : 32'd0);
      end
    end
  endfunction

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_bit
      localparam [127:0] MASK = chunk_mask(out_bit);
      assign share[out_bit] = ^(data & MASK);
    end
  endgenerate

endmodule
