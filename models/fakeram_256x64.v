// ============================================================================
// fakeram_256x64.v : behavioral model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer    word;

  // A write replaces the word. Every access, writes included, returns the
  // old contents, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0) begin
      // unknown enable, write or address
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {64{1'bx}};
    end
  end

endmodule
