// Configuration and status registers behind the AXI4-Lite slave.
module dslash_cfg (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] cfg_awaddr,
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  output logic [1:0] cfg_bresp,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  input  logic [7:0] cfg_araddr,
  input  logic cfg_arvalid,
  output logic cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  output logic [7:0] slices,
  input  logic stream_active,
  input  logic framing_error,
  input  logic hold_cycle,
  input  logic starve_cycle,
  input  logic result_sent
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SLICES = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_SITES = 8'h0C;
  localparam logic [7:0] ADDR_HOLD = 8'h10;
  localparam logic [7:0] ADDR_STARVE = 8'h14;
  localparam logic [7:0] ADDR_CLEAR = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h44534C31;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // cfg_clk domain
  logic write_ready_q;                // drives both cfg_awready and cfg_wready
  logic write_fire;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic read_ready_q;
  logic read_fire;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic byte0_write;
  logic slices_write;
  logic [7:0] slices_q;
  logic clear_counters_q;             // one cfg_clk cycle after a CLEAR write
  logic clear_framing_q;              // one cfg_clk cycle after a STATUS write of bit 1
  logic slices_enable;
  logic slices_clk;
  logic rdata_enable;
  logic rdata_clk;

  // clk domain
  logic active_q;
  logic framing_q;
  logic clear_counters_seen_q;
  logic clear_framing_seen_q;
  logic clear_counters;
  logic clear_framing;
  logic [31:0] sites_q;
  logic [31:0] hold_count_q;
  logic [31:0] starve_count_q;
  logic sites_enable;
  logic sites_clk;
  logic hold_enable;
  logic hold_clk;
  logic starve_enable;
  logic starve_clk;

  // AXI4-LITE HANDSHAKES
  // Ready rises for one cycle after the request is seen, so every AXI output comes straight from a flop.
  assign write_fire = write_ready_q & cfg_awvalid & cfg_wvalid;
  assign read_fire = read_ready_q & cfg_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      write_ready_q <= ~write_ready_q & ~bvalid_q & cfg_awvalid & cfg_wvalid;
      read_ready_q <= ~read_ready_q & ~rvalid_q & cfg_arvalid;

      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q <= RESP_OKAY;
      end else if (cfg_bready) begin
        bvalid_q <= 1'b0;
      end

      if (read_fire) begin
        rvalid_q <= 1'b1;
        rresp_q <= RESP_OKAY;
      end else if (cfg_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign cfg_awready = write_ready_q;
  assign cfg_wready = write_ready_q;
  assign cfg_bvalid = bvalid_q;
  assign cfg_bresp = bresp_q;
  assign cfg_arready = read_ready_q;
  assign cfg_rvalid = rvalid_q;
  assign cfg_rresp = rresp_q;
  assign cfg_rdata = rdata_q;

  // REGISTER WRITES
  // Every writable field lies in byte 0, so the other strobes are ignored.
  assign byte0_write = write_fire & cfg_wstrb[0];
  assign slices_write = byte0_write & (cfg_awaddr == ADDR_SLICES);
  assign slices_enable = slices_write | ~cfg_rst_n;

  dslash_clock_gate u_slices_gate (
    .clk(cfg_clk),
    .enable(slices_enable),
    .scan_en(scan_en),
    .gclk(slices_clk)
  );

  always_ff @(posedge slices_clk) begin
    if (!cfg_rst_n) begin
      slices_q <= 8'd1;
    end else begin
      slices_q <= cfg_wdata[7:0];
    end
  end

  assign slices = slices_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_counters_q <= 1'b0;
      clear_framing_q <= 1'b0;
    end else begin
      clear_counters_q <= byte0_write & (cfg_awaddr == ADDR_CLEAR) & cfg_wdata[0];
      clear_framing_q <= byte0_write & (cfg_awaddr == ADDR_STATUS) & cfg_wdata[1];
    end
  end

  // REGISTER READS
  // The clk-domain registers are read directly: both clocks come from one source and the path has a whole clk cycle.
  always_comb begin
    case (cfg_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SLICES: read_value = {24'd0, slices_q};
      ADDR_STATUS: read_value = {30'd0, framing_q, active_q};
      ADDR_SITES: read_value = sites_q;
      ADDR_HOLD: read_value = hold_count_q;
      ADDR_STARVE: read_value = starve_count_q;
      default: read_value = 32'd0;
    endcase
  end

  assign rdata_enable = read_fire;

  dslash_clock_gate u_rdata_gate (
    .clk(cfg_clk),
    .enable(rdata_enable),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  // CLEAR COMMANDS
  // A command stays high for a whole cfg_clk cycle, which spans two clk cycles, so only its first clk cycle acts.
  assign clear_counters = clear_counters_q & ~clear_counters_seen_q;
  assign clear_framing = clear_framing_q & ~clear_framing_seen_q;

  // These follow the cfg_clk registers without a reset of their own, so a command that meets the end of an rst_n reset still acts exactly once.
  always_ff @(posedge clk) begin
    clear_counters_seen_q <= clear_counters_q;
    clear_framing_seen_q <= clear_framing_q;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      framing_q <= 1'b0;
    end else begin
      active_q <= stream_active;
      if (framing_error) begin
        framing_q <= 1'b1;
      end else if (clear_framing) begin
        framing_q <= 1'b0;
      end
    end
  end

  // SITES COUNTER
  assign sites_enable = result_sent | clear_counters | ~rst_n;

  dslash_clock_gate u_sites_gate (
    .clk(clk),
    .enable(sites_enable),
    .scan_en(scan_en),
    .gclk(sites_clk)
  );

  always_ff @(posedge sites_clk) begin
    if (!rst_n || clear_counters) begin
      sites_q <= 32'd0;
    end else begin
      sites_q <= sites_q + 32'd1;
    end
  end

  // HOLD COUNTER
  assign hold_enable = hold_cycle | clear_counters | ~rst_n;

  dslash_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n || clear_counters) begin
      hold_count_q <= 32'd0;
    end else begin
      hold_count_q <= hold_count_q + 32'd1;
    end
  end

  // STARVE COUNTER
  assign starve_enable = starve_cycle | clear_counters | ~rst_n;

  dslash_clock_gate u_starve_gate (
    .clk(clk),
    .enable(starve_enable),
    .scan_en(scan_en),
    .gclk(starve_clk)
  );

  always_ff @(posedge starve_clk) begin
    if (!rst_n || clear_counters) begin
      starve_count_q <= 32'd0;
    end else begin
      starve_count_q <= starve_count_q + 32'd1;
    end
  end

endmodule
