// Wrapper of one staging macro that holds its read word across stalls.
module dslash_sram_256x128 (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ce_in;
  logic we_in;
  logic [127:0] rd_out;
  logic read_q;                  // rd_out carries the word of an unstalled read
  logic held_q;                  // rdata serves held_word
  logic [127:0] held_word;
  logic flag_enable;
  logic flag_clk;
  logic held_enable;
  logic held_clk;

  // MACRO
  assign ce_in = ce & ~stall;
  assign we_in = we & ~stall;

  fakeram_256x128 u_macro (
    .rd_out(rd_out),
    .addr_in(addr),
    .we_in(we_in),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce_in)
  );

  // READ FLAGS
  // These load in stalled cycles too, so their gate ignores the stall and opens whenever a flag is set or about to be set.
  assign flag_enable = read_q | held_q | (ce_in & ~we_in) | ~rst_n;

  dslash_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_enable),
    .scan_en(scan_en),
    .gclk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      read_q <= ce_in & ~we_in;
      held_q <= stall & (read_q | held_q);
    end
  end

  // HELD WORD
  // The macro drives X after an edge without ce_in, so the word is caught at the first stalled edge after the read.
  assign held_enable = stall & read_q;

  dslash_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_enable),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= rd_out;
  end

  // READ DATA
  assign rdata = held_q ? held_word : rd_out;

endmodule
