// ============================================================================
// pointer_fault_tb.sv : elastic buffer read past its write pointer
// ============================================================================

`timescale 1ns/1ps

module pointer_fault_tb;

  reg         write_clk   = 1'b0;
  reg         read_clk    = 1'b0;
  reg         write_rst_n = 1'b0;
  reg         read_rst_n  = 1'b0;
  reg         write_valid = 1'b0;
  reg  [34:0] write_entry = 35'd0;
  reg         advance     = 1'b0;
  wire        writing;
  wire        has_word;
  wire [34:0] head;
  wire        skew_limit;
  wire        overrun;
  wire        moved;
  wire [33:0] read_word;

  elastic_buffer #(.DEPTH(12)) u_buffer (
    .scan_en     (1'b0),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .writing     (writing),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .advance     (advance),
    .follow      (1'b0),
    .load        (advance),
    .keep        (1'b1),
    .has_word    (has_word),
    .head        (head),
    .skew_limit  (skew_limit),
    .overrun     (overrun),
    .moved       (moved),
    .read_word   (read_word)
  );

  always #0.533 write_clk = ~write_clk;
  always #0.5   read_clk  = ~read_clk;

  always @(posedge write_clk)
    write_entry <= write_entry + 35'd1;

  // Words are read only while the buffer holds one, until the fault is
  // injected: then the reader keeps stepping on an empty buffer, as a
  // read pointer that jumped ahead would.
  reg fault = 1'b0;

  always @(negedge read_clk)
    advance <= fault | has_word;

  initial begin
    #20;
    @(negedge write_clk);
    write_rst_n = 1'b1;
    @(negedge read_clk);
    read_rst_n = 1'b1;
    #10;
    write_valid = 1'b1;
    #60;
    write_valid = 1'b0;
    #20;
    fault = 1'b1;
    #20;
    $display("pointer fault case finished");
    $finish;
  end

endmodule
