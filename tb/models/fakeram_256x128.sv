// Behavioural model of the fakeram_256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // WRITE
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ
  // A write or an idle edge leaves rd_out unknown, so that a stage that takes read data a cycle late, or from a write cycle, shows up as X.
  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
