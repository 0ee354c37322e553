// ============================================================================
// lane_remap.v : logical slot select from the eight lanes
// ============================================================================

module lane_remap (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          map_update,
  input  [23:0]  map_next,
  input  [255:0] lane_word,
  output [255:0] slot_word
);

  // ==========================================================================
  // Registered one-hot map
  // ==========================================================================

  // select[8*s+l] is set when logical slot s is carried by physical lane l.
  // The decode is registered so that the select below has no compare in it.
  localparam [63:0] IDENTITY = 64'h8040_2010_0804_0201;

  reg  [63:0] select;
  reg  [63:0] select_next;
  integer     slot;
  integer     lane;

  always @(*) begin
    for (slot = 0; slot < 8; slot = slot + 1)
      for (lane = 0; lane < 8; lane = lane + 1)
        select_next[8*slot+lane] = ({29'd0, map_next[3*slot +: 3]} == lane);
  end

  // The select's clock runs only in cycles that reset or switch it.
  wire select_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n | map_update),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always @(posedge select_clk) begin
    if (!rst_n)
      select <= IDENTITY;
    else
      select <= select_next;
  end

  // ==========================================================================
  // AND-OR select
  // ==========================================================================

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      wire [31:0] term [0:7];

      genvar l;
      for (l = 0; l < 8; l = l + 1) begin : g_lane
        assign term[l] = {32{select[8*s+l]}} & lane_word[32*l +: 32];
      end

      assign slot_word[32*s +: 32] = term[0] | term[1] | term[2] | term[3] |
                                     term[4] | term[5] | term[6] | term[7];
    end
  endgenerate

endmodule
