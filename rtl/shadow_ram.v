// ============================================================================
// shadow_ram.v : wrapper of one 256x64 shadow SRAM
// ============================================================================

module shadow_ram (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
