// ============================================================================
// shadow_ram.v : wrapper of one 256x64 shadow SRAM with its clock gate
// ============================================================================
// The SRAM's clock runs only in the cycles that access it. A disabled SRAM
// neither reads nor writes, so the gate keeps the SRAM's function; its
// clock pin takes most of the SRAM model's power, and the shadow accesses
// its SRAMs in only part of the cycles. The gate passes every edge while
// scan_en is high, as the other gates of the shadow do.

module shadow_ram (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  wire ram_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (ram_clock)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clock),
    .ce_in   (enable)
  );

endmodule
