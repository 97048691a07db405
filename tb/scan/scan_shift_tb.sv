// Shift test of the stitched netlist: a random bit stream goes through every scan chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;     // room for the longest chain
  localparam int CHECKED = 256;      // bits checked at each scan output

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [127:0] s_axis_tdata;
  logic [7:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_hold;
  logic [7:0]   cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [7:0]   cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic [31:0] lengths [CHAINS];
  bit          stream [CHAINS][LONGEST + CHECKED];
  int          errors;
  int          longest;
  string       lengths_file;

  dslash_tile dut (.*);

  // CLOCKS
  // Shift mode runs both clocks at 100 MHz from the one source.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end
  assign cfg_clk = clk;

  // QUIET FUNCTIONAL INPUTS
  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    res_hold = 1'b0;
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
  end

  // SHIFT AND COMPARE
  // Inputs change at the falling edge, and each output is compared there
  // too. The flops have QN only, so a chain of odd length inverts.
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: give the chain lengths with +lengths=FILE");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || lengths[chain] > LONGEST) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, lengths[chain]);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      for (int bit_index = 0; bit_index < LONGEST + CHECKED; bit_index++) begin
        stream[chain][bit_index] = 1'($urandom);
      end
    end

    errors = 0;
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + CHECKED) begin
          if (scan_out[chain] !== (stream[chain][cycle - lengths[chain]] ^ lengths[chain][0])) begin
            errors++;
            if (errors <= 8) begin
              $display("scan shift: chain %0d cycle %0d gives %b, expected %b", chain, cycle,
                       scan_out[chain], stream[chain][cycle - lengths[chain]] ^ lengths[chain][0]);
            end
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    if (errors != 0) begin
      $error("scan shift: %0d of %0d bits wrong", errors, CHAINS * CHECKED);
    end else begin
      $display("scan shift: %0d chains of %0d flops at most, %0d bits each, all passed", CHAINS, longest, CHECKED);
    end
    $finish;
  end

endmodule
