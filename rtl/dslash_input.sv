// Input stream sink that packs beats into bank and staging words.
module dslash_input
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,

  // STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic [7:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  input  logic s_axis_tready,

  // SCHEDULE
  input  logic [6:0] position,
  input  logic in_preamble,
  input  logic in_site,
  input  logic in_drain,
  input  logic slot,
  input  logic last_site,
  input  logic [7:0] site_base,
  input  logic [7:0] next_base,
  input  logic short_period,

  // WRITE REQUESTS FOR THE NEXT POSITION
  output logic bank_write,
  output logic [1:0] bank_write_index,
  output logic [7:0] bank_write_addr,
  output logic [255:0] bank_wdata,
  output logic link_write,
  output logic [7:0] link_write_addr,
  output logic site_write,
  output logic [7:0] site_write_addr,
  output logic [127:0] stage_wdata,
  output logic [8:0] clover_load,   // five lanes: clover register words that load from stage_wdata

  // STATUS
  output logic [7:0] own_exponent,
  output logic framing_error
);

  // INPUT REGISTER
  // Loads on every handshake, including an owed beat taken in a stalled cycle.
  logic [127:0] data_q;
  logic [7:0] user_q;
  logic last_q;
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = (s_axis_tvalid & s_axis_tready) | ~rst_n;

  dslash_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_enable),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_q <= s_axis_tdata;
    user_q <= s_axis_tuser;
    last_q <= s_axis_tlast;
  end

  // SLOT KINDS
  logic fill_slot;
  logic clover_slot;
  logic own_slot;
  logic link_slot;
  logic [3:0] link_word;

  assign fill_slot = slot & (in_preamble | (position >= 7'd9 && position <= 7'd17));
  if (LANES == 5) begin : g_five_clover_slot
    assign clover_slot = slot & ((in_site & (position <= 7'd8)) | (position == 7'd52));
  end else begin : g_clover_slot
    assign clover_slot = slot & in_site & (position <= 7'd8);
  end
  assign own_slot = slot & ~in_preamble & (position >= 7'd18 && position <= 7'd20);

  always_comb begin
    link_slot = 1'b0;
    link_word = 4'd0;
    if (position >= 7'd21 && position <= 7'd24) begin
      link_slot = slot & ~in_preamble;
      link_word = 4'(position - 7'd21);
    end else if (position >= 7'd27 && position <= 7'd30) begin
      link_slot = slot & ~in_preamble;
      link_word = 4'(position - 7'd23);
    end else if (LANES != 3 && position >= 7'd33 && position <= 7'd36) begin
      link_slot = slot & ~in_preamble;
      link_word = 4'(position - 7'd25);
    end else if (LANES == 3 && position >= 7'd35 && position <= 7'd38) begin
      link_slot = slot & ~in_preamble;
      link_word = 4'(position - 7'd27);
    end
  end

  // FILL POINTER
  // A stream starts at slice -1 in bank 3, and every 80 spinors move on to the next bank, through the preamble and the
  // fill alike.
  logic [1:0] fill_bank_q;
  logic [6:0] fill_index_q;
  logic [1:0] fill_beat_q;
  logic fill_enable;
  logic fill_clk;

  assign fill_enable = (~stall & (fill_slot | in_drain)) | ~rst_n;

  dslash_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_enable),
    .scan_en(scan_en),
    .gclk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n || in_drain) begin
      fill_bank_q <= 2'd3;
      fill_index_q <= 7'd0;
      fill_beat_q <= 2'd0;
    end else if (fill_beat_q == 2'd2) begin
      fill_beat_q <= 2'd0;
      if (fill_index_q == 7'd79) begin
        fill_index_q <= 7'd0;
        fill_bank_q <= fill_bank_q + 2'd1;
      end else begin
        fill_index_q <= fill_index_q + 7'd1;
      end
    end else begin
      fill_beat_q <= fill_beat_q + 2'd1;
    end
  end

  // BANK WORD 0
  // Beat 0 of a spinor waits here for beat 1, since word 0 holds both.
  logic [127:0] low_q;
  logic low_enable;
  logic low_clk;

  assign low_enable = (~stall & fill_slot & (fill_beat_q == 2'd1)) | ~rst_n;

  dslash_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_enable),
    .scan_en(scan_en),
    .gclk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= data_q;
  end

  // WRITE REQUESTS
  assign bank_write = fill_slot & (fill_beat_q != 2'd0);
  assign bank_write_index = fill_bank_q;
  assign bank_write_addr = {fill_index_q, fill_beat_q == 2'd2};

  if (LANES == 5) begin : g_five_site_write
    assign site_write = own_slot;
    assign site_write_addr = next_base + 8'(position - 7'd9);
  end else begin : g_site_write
    assign site_write = clover_slot | own_slot;
    assign site_write_addr = clover_slot ? site_base + 8'(position) : next_base + 8'(position - 7'd9);
  end

  assign link_write = link_slot;
  assign link_write_addr = next_base + 8'(link_word);

  // DATA SELECT AND FRAMING STATE
  logic word1_q;
  logic expect_last_q;
  logic check_q;
  logic control_enable;
  logic control_clk;

  assign control_enable = ~stall | ~rst_n;

  dslash_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      word1_q <= 1'b0;
      expect_last_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      word1_q <= fill_slot & (fill_beat_q == 2'd2);
      expect_last_q <= in_site & last_site & (position == ((LANES == 5 && short_period) ? 7'd7 : 7'd8));
      check_q <= slot;
    end
  end

  assign bank_wdata = word1_q ? {120'd0, user_q, data_q} : {data_q, low_q};
  assign stage_wdata = data_q;

  // FRAMING
  // The beat of the previous slot is checked in the cycle that writes it.
  assign framing_error = ~stall & check_q & (last_q ^ expect_last_q);

  // CLOVER BEATS
  // At five lanes each clover beat goes from the input register straight to its clover register word, in the cycle
  // after its slot. The beat of the slot at position 52 is beat 0 of a short site, whose positions 0..7 carry beats
  // 1..8.
  if (LANES == 5) begin : g_five_clover
    logic [3:0] beat;
    logic [8:0] load_q;

    assign beat = (position == 7'd52) ? 4'd0 : 4'(position) + 4'(short_period);

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        load_q <= 9'd0;
      end else begin
        load_q <= clover_slot ? 9'd1 << beat : 9'd0;
      end
    end

    assign clover_load = load_q;
  end else begin : g_staged_clover
    assign clover_load = 9'd0;
  end

  // OWN EXPONENT
  // The own spinor's third beat is in the input register at position 21.
  logic exponent_enable;
  logic exponent_clk;

  assign exponent_enable = (~stall & ~in_preamble & (position == 7'd21)) | ~rst_n;

  dslash_clock_gate u_exponent_gate (
    .clk(clk),
    .enable(exponent_enable),
    .scan_en(scan_en),
    .gclk(exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    own_exponent <= user_q;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Shift mode loads registers without their enables, so the checks stand
  // down from the start of shift mode until rst_n has reset the state.
  logic shifted_q = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) shifted_q <= scan_en | (shifted_q & rst_n);
  assign checks_off = !rst_n | scan_en | shifted_q;

  // Spinor beats come in whole spinors, so a fill slot never starts in the middle of one.
  assert property (@(posedge clk) disable iff (checks_off)
    (fill_slot & ~stall & ~in_preamble & (position == 7'd9)) |-> (fill_beat_q == 2'd0));

  // At most one macro group is written from one beat.
  assert property (@(posedge clk) disable iff (checks_off)
    $onehot0({bank_write, site_write, link_write}));
`endif

endmodule
