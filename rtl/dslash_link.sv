// Link unit: lane matrix entries, third-row rebuild, clover and own spinor operands.
module dslash_link
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES,
  localparam int LINK_LANES = (LANES == 5) ? 4 : LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] stall,         // ports and operands, clover, links, own spinor and rows
  input  logic scan_en,

  // SCHEDULE
  input  logic [6:0] position,
  input  logic [3:0] direction,
  input  logic [2:0] step,
  input  logic in_site,
  input  logic has_next,
  input  logic first_slice,
  input  logic last_slice,
  input  logic [7:0] site_base,
  input  logic [7:0] next_base,
  input  logic short_period,        // five lanes: site n's period is 52 cycles
  input  logic [2:0] site_phase,    // five lanes: n mod 5
  input  logic site_parity,         // n mod 2
  input  logic next_parity,         // (n+1) mod 2

  // WRITE REQUESTS FROM THE INPUT
  input  logic link_write,
  input  logic [7:0] link_write_addr,
  input  logic site_write,
  input  logic [7:0] site_write_addr,
  input  logic [127:0] stage_wdata,
  input  logic [8:0] clover_load,   // five lanes: clover words taken straight from the input

  // STAGING PORTS
  output logic link_ce,
  output logic link_we,
  output logic [7:0] link_addr,
  input  logic [127:0] link_rdata,
  output logic site_ce,
  output logic site_we,
  output logic [7:0] site_addr,
  input  logic [127:0] site_rdata,

  // REBUILD RESULT AND EXPONENTS
  input  logic [ACC_WIDTH-1:0] rebuild_re,
  input  logic [ACC_WIDTH-1:0] rebuild_im,
  input  logic [2:0][ACC_WIDTH-1:0] rebuild_lanes_re,   // three lanes: acc[4] of lanes 0..2
  input  logic [2:0][ACC_WIDTH-1:0] rebuild_lanes_im,
  input  logic [7:0] emax,
  input  logic [7:0] e_own,
  input  logic [1:0][5:0] clover_shift,

  // OPERANDS
  output logic signed [16:0] clover_v_re,
  output logic signed [16:0] clover_v_im,
  output logic [5:0] clover_v_shift,
  output logic clover_v_scale,
  output logic signed [16:0] bus_r_re,
  output logic signed [16:0] bus_r_im,
  output logic [5:0] bus_r_shift,
  output logic bus_r_scale,
  output logic [31:0] rebuild_v,    // three lanes: row 0 entry for bus V in a rebuild cycle
  output logic [LINK_LANES-1:0][15:0] matrix_re,
  output logic [LINK_LANES-1:0][15:0] matrix_im,
  output logic [LINK_LANES-1:0] matrix_conj,
  output logic [LINK_LANES-1:0] matrix_neg,

  // LANE 4
  output logic signed [16:0] bus_w_re,
  output logic signed [16:0] bus_w_im,
  output logic [5:0] bus_w_shift,
  output logic bus_w_scale,
  output logic [15:0] lane4_matrix_re,
  output logic [15:0] lane4_matrix_im,
  output logic lane4_matrix_conj,
  output logic lane4_write,
  output logic [4:0] lane4_target,
  output logic lane4_load
);

  localparam int PERIOD = (264 + LANES - 1) / LANES;   // the longer period at five lanes
  localparam int LINK_PHASE = (LANES == 3) ? 64 : LINK_CYCLES;   // a direction takes 8 cycles at three lanes
  localparam int CLOVER_STEPS = (LANES == 5) ? 5 : PERIOD - LINK_PHASE;
  localparam int OWN_WORDS = (LANES == 5) ? 6 : 3;

  // CLOVER EXPANSION
  // Value index of the real part of block entry (row, col). The imaginary part follows it, and a diagonal entry has
  // none.
  function automatic int clover_index(input int block, input int row, input int col);
    int low;
    int high;
    low = (row < col) ? row : col;
    high = (row < col) ? col : row;
    if (row == col) begin
      clover_index = 36 * block + row;
    end else begin
      clover_index = 36 * block + 6 + 2 * (low * (11 - low) / 2 + high - low - 1);
    end
  endfunction

  // Block, row and column that lane serves at clover step q.
  // At five lanes lanes 0..3 take column q of block 1, rows 0..3.
  function automatic int clover_block(input int lane, input int q);
    clover_block = (lane < 3 && q < 12 && LANES != 5) ? 0 : 1;
  endfunction

  // At three lanes lane r takes row 3h + r, column c of block q div 12, with q mod 12 = 2c + h.

  function automatic int clover_row(input int lane, input int q);
    if (LANES == 5) begin
      clover_row = lane;
    end else if (LANES == 3) begin
      clover_row = 3 * (q % 2) + lane;
    end else if (lane == 3) begin
      clover_row = 3 + q % 3;
    end else if (q < 12) begin
      clover_row = 3 * (q % 2) + lane;
    end else begin
      clover_row = lane;
    end
  endfunction

  function automatic int clover_col(input int lane, input int q);
    if (LANES == 5) begin
      clover_col = q;
    end else if (LANES == 3) begin
      clover_col = (q % 12) / 2;
    end else if (lane == 3) begin
      clover_col = q / 3;
    end else if (q < 12) begin
      clover_col = q / 2;
    end else begin
      clover_col = q - 12;
    end
  endfunction

  function automatic int clover_entry(input int lane, input int q);
    clover_entry = clover_index(clover_block(lane, q), clover_row(lane, q), clover_col(lane, q));
  endfunction

  // PERIOD END
  // Positions tied to the end of the period P: 66 at four lanes, 52 or 53 at five.
  logic [6:0] period_length;

  if (LANES == 5) begin : g_five_length
    assign period_length = short_period ? 7'd52 : 7'd53;
  end else begin : g_length
    assign period_length = 7'(264 / LANES);
  end

  // PORT DECODE
  // Reads of both staging macros are decoded two positions ahead and registered, so that the port registers only
  // merge them with the input's write requests.
  logic [6:0] ahead;
  logic link_site_slot;
  logic link_next_slot;
  logic [3:0] link_word;
  logic link_read;
  logic [7:0] link_read_addr;
  logic site_read;
  logic [7:0] site_read_addr;

  assign ahead = position + 7'd2;

  // Link L sits in words floor(3L/2) and the next. Links 3..7 of site n are read at 6L-16 and 6L-15, links 0..2 of
  // site n+1 at 32, 38 and P-4.
  logic link_end_first;
  logic link_end_second;

  // At three lanes links 2..7 of site n are read at 8L-14 and 8L-13, links 0 and 1 of site n+1 at 50 and 58.
  if (LANES == 3) begin : g_three_site_slot
    assign link_site_slot = ahead inside {7'd2, 7'd3, 7'd10, 7'd11, 7'd18, 7'd19, 7'd26, 7'd27, 7'd34, 7'd35, 7'd42,
                                          7'd43};
  end else begin : g_site_slot
    assign link_site_slot = ahead inside {7'd2, 7'd3, 7'd8, 7'd9, 7'd14, 7'd15, 7'd20, 7'd21, 7'd26, 7'd27};
  end

  if (LANES == 3) begin : g_three_link_slot
    assign link_end_first = 1'b0;
    assign link_end_second = 1'b0;
    assign link_next_slot = ahead inside {7'd50, 7'd51, 7'd58, 7'd59};
  end else if (LANES == 5) begin : g_five_link_slot
    assign link_end_first = ahead == period_length - 7'd4;
    assign link_end_second = ahead == period_length - 7'd3;
    assign link_next_slot = (ahead inside {7'd32, 7'd33, 7'd38, 7'd39}) | link_end_first | link_end_second;
  end else begin : g_link_slot
    assign link_end_first = 1'b0;
    assign link_end_second = 1'b0;
    assign link_next_slot = ahead inside {7'd32, 7'd33, 7'd38, 7'd39, 7'd62, 7'd63};
  end

  if (LANES == 3) begin : g_three_link_word
    always_comb begin
      case (ahead)
        7'd2: link_word = 4'd3;
        7'd3: link_word = 4'd4;
        7'd10: link_word = 4'd4;
        7'd11: link_word = 4'd5;
        7'd18: link_word = 4'd6;
        7'd19: link_word = 4'd7;
        7'd26: link_word = 4'd7;
        7'd27: link_word = 4'd8;
        7'd34: link_word = 4'd9;
        7'd35: link_word = 4'd10;
        7'd42: link_word = 4'd10;
        7'd43: link_word = 4'd11;
        7'd51: link_word = 4'd1;
        7'd58: link_word = 4'd1;
        7'd59: link_word = 4'd2;
        default: link_word = 4'd0;
      endcase
    end
  end else begin : g_link_word
  always_comb begin
    if (link_end_first) begin
      link_word = 4'd3;
    end else if (link_end_second) begin
      link_word = 4'd4;
    end else begin
      case (ahead)
        7'd2: link_word = 4'd4;
        7'd3: link_word = 4'd5;
        7'd8: link_word = 4'd6;
        7'd9: link_word = 4'd7;
        7'd14: link_word = 4'd7;
        7'd15: link_word = 4'd8;
        7'd20: link_word = 4'd9;
        7'd21: link_word = 4'd10;
        7'd26: link_word = 4'd10;
        7'd27: link_word = 4'd11;
        7'd33: link_word = 4'd1;
        7'd38: link_word = 4'd1;
        7'd39: link_word = 4'd2;
        7'd62: link_word = 4'd3;
        7'd63: link_word = 4'd4;
        default: link_word = 4'd0;
      endcase
    end
  end
  end

  assign link_read = (link_site_slot & in_site) | (link_next_slot & has_next);
  assign link_read_addr = (link_next_slot ? next_base : site_base) + 8'(link_word);

  // Clover words at 10..18 and own spinor words 9..11 at 22..24. At five lanes only the own spinor is staged, and it
  // is read for site n+1 right after its write.
  if (LANES == 5) begin : g_five_site_read
    assign site_read = has_next & (ahead >= 7'd22) & (ahead <= 7'd24);
    assign site_read_addr = next_base + 8'(ahead - 7'd13);
  end else begin : g_site_read
    always_comb begin
      site_read = 1'b0;
      site_read_addr = site_base + 8'(ahead - 7'd10);
      if (ahead >= 7'd10 && ahead <= 7'd18) begin
        site_read = in_site;
      end else if (ahead >= 7'd22 && ahead <= 7'd24) begin
        site_read = in_site;
        site_read_addr = site_base + 8'(ahead - 7'd13);
      end
    end
  end

  // PORT REGISTERS
  logic link_read_q;
  logic [7:0] link_read_addr_q;
  logic site_read_q;
  logic [7:0] site_read_addr_q;
  logic port_enable;
  logic port_clk;

  assign port_enable = ~stall[0] | ~rst_n;

  dslash_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      link_read_q <= 1'b0;
      site_read_q <= 1'b0;
      link_ce <= 1'b0;
      link_we <= 1'b0;
      site_ce <= 1'b0;
      site_we <= 1'b0;
    end else begin
      link_read_q <= link_read;
      site_read_q <= site_read;
      link_ce <= link_read_q | link_write;
      link_we <= link_write;
      site_ce <= site_read_q | site_write;
      site_we <= site_write;
    end
  end

  always_ff @(posedge port_clk) begin
    link_read_addr_q <= link_read_addr;
    site_read_addr_q <= site_read_addr;
    link_addr <= link_write ? link_write_addr : link_read_addr_q;
    site_addr <= site_write ? site_write_addr : site_read_addr_q;
  end

  // LINK WORDS
  // Words come back one position after their read. The first word of a link waits in its own register, because the
  // link register it goes to is still read in the cycle before the second word arrives. The last site's period loads
  // its unread next-site slots too, so that the turn of the link registers stays the same in every period.
  logic in_turn;
  logic first_word;
  logic second_word;
  logic odd_link;
  logic [127:0] first_word_q;
  logic [191:0] link_value;
  logic first_word_enable;
  logic first_word_clk;

  assign in_turn = in_site | has_next;

  if (LANES == 3) begin : g_three_words
    assign first_word = (in_site & (position inside {7'd3, 7'd11, 7'd19, 7'd27, 7'd35, 7'd43}))
      | (in_turn & (position inside {7'd51, 7'd59}));
    assign second_word = (in_site & (position inside {7'd4, 7'd12, 7'd20, 7'd28, 7'd36, 7'd44}))
      | (in_turn & (position inside {7'd52, 7'd60}));
    assign odd_link = position inside {7'd12, 7'd28, 7'd44, 7'd60};
  end else if (LANES == 5) begin : g_five_words
    assign first_word = (in_site & (position inside {7'd3, 7'd9, 7'd15, 7'd21, 7'd27}))
      | (in_turn & ((position inside {7'd33, 7'd39}) | (position == period_length - 7'd3)));
    assign second_word = (in_site & (position inside {7'd4, 7'd10, 7'd16, 7'd22, 7'd28}))
      | (in_turn & ((position inside {7'd34, 7'd40}) | (position == period_length - 7'd2)));
  end else begin : g_words
    assign first_word = (in_site & (position inside {7'd3, 7'd9, 7'd15, 7'd21, 7'd27}))
      | (in_turn & (position inside {7'd33, 7'd39, 7'd63}));
    assign second_word = (in_site & (position inside {7'd4, 7'd10, 7'd16, 7'd22, 7'd28}))
      | (in_turn & (position inside {7'd34, 7'd40, 7'd64}));
  end
  if (LANES != 3) begin : g_odd_link
    assign odd_link = position inside {7'd4, 7'd16, 7'd28, 7'd40};
  end

  assign first_word_enable = (~stall[2] & first_word) | ~rst_n;

  dslash_clock_gate u_first_word_gate (
    .clk(clk),
    .enable(first_word_enable),
    .scan_en(scan_en),
    .gclk(first_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    first_word_q <= link_rdata;
  end

  // An even link starts on a word boundary, an odd link in the middle of its first word.
  assign link_value = odd_link ? {link_rdata, first_word_q[127:64]} : {link_rdata[63:0], first_word_q};

  // LINK REGISTERS
  // Three registers in turn. In a direction's operand cycles its link is the oldest of the three (the one the pointer
  // names), and the link being rebuilt is the newest.
  logic [2:0] pointer_q;            // one-hot, the register loaded next
  logic [2:0][191:0] link_q;
  logic [2:0] link_enable;
  logic [2:0] link_clk;
  logic pointer_enable;
  logic pointer_clk;

  assign pointer_enable = (~stall[2] & second_word) | ~rst_n;

  dslash_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      pointer_q <= 3'b001;
    end else begin
      pointer_q <= {pointer_q[1:0], pointer_q[2]};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_link
    logic [191:0] value_q;

    assign link_enable[i] = (~stall[2] & second_word & pointer_q[i]) | ~rst_n;

    dslash_clock_gate u_link_gate (
      .clk(clk),
      .enable(link_enable[i]),
      .scan_en(scan_en),
      .gclk(link_clk[i])
    );

    always_ff @(posedge link_clk[i]) begin
      value_q <= link_value;
    end

    assign link_q[i] = value_q;
  end

  // CLOVER AND OWN SPINOR
  // Clover words of site n come back at 11..19 and its own spinor at 23..25. At five lanes the clover words come
  // from the input register, and the own spinor of site n+1 comes back at 23..25 into the bank of its parity.
  logic [8:0][127:0] clover_q;
  logic [OWN_WORDS-1:0][127:0] own_q;

  for (genvar i = 0; i < 9; i++) begin : g_clover
    logic enable;
    logic gclk;
    logic [127:0] word_q;

    if (LANES == 5) begin : g_direct
      assign enable = (~stall[1] & clover_load[i]) | ~rst_n;
    end else begin : g_staged
      assign enable = (~stall[1] & in_site & (position == 7'(11 + i))) | ~rst_n;
    end

    dslash_clock_gate u_clover_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= (LANES == 5) ? stage_wdata : site_rdata;
    end

    assign clover_q[i] = word_q;
  end

  for (genvar i = 0; i < OWN_WORDS; i++) begin : g_own
    logic enable;
    logic gclk;
    logic [127:0] word_q;

    if (LANES == 5) begin : g_banked
      assign enable = (~stall[3] & has_next & (next_parity == 1'(i / 3)) & (position == 7'(23 + i % 3))) | ~rst_n;
    end else begin : g_single
      assign enable = (~stall[3] & in_site & (position == 7'(23 + i))) | ~rst_n;
    end

    dslash_clock_gate u_own_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= site_rdata;
    end

    assign own_q[i] = word_q;
  end

  // REBUILD CAPTURE
  // Entry j of the link rebuilt in direction d sits in lane 3 acc[3] only at position 6d+2j+5, the cycle after its
  // second product lands. It is taken raw there and rounded one cycle later.
  logic capture;
  logic capture_valid_q;
  logic capture_parity_q;
  logic [1:0] capture_entry_q;
  logic [33:0] raw_re_q;
  logic [33:0] raw_im_q;
  logic capture_enable;
  logic capture_clk;
  logic tag_enable;
  logic tag_clk;

  // At three lanes the three entries of the link rebuilt in direction d sit in acc[4] of lanes 0..2 at 8d-5, and all
  // are taken there.
  if (LANES == 3) begin : g_three_capture
    assign capture = (step == 3'd3) & (position >= 7'd11) & (position <= 7'd67);
  end else begin : g_capture
    assign capture = step[0] & (position >= 7'd5) & (position <= 7'd51);
  end

  assign tag_enable = ~stall[3] | ~rst_n;

  dslash_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_enable),
    .scan_en(scan_en),
    .gclk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_parity_q <= 1'b0;
      capture_entry_q <= 2'd0;
    end else begin
      capture_valid_q <= capture;
      capture_parity_q <= (LANES == 3) ? ~direction[0] : (step == 3'd5) ? direction[0] : ~direction[0];
      capture_entry_q <= (step == 3'd5) ? 2'd0 : 2'(step[2:1] + 2'd1);
    end
  end

  assign capture_enable = (~stall[3] & capture) | ~rst_n;

  dslash_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    raw_re_q <= rebuild_re[33:0];
    raw_im_q <= rebuild_im[33:0];
  end

  // REBUILT ROWS
  // re = sat16(rne(v.re, 14)), im = sat16(rne(-v.im, 14)); rows are kept by the parity of their direction. The
  // imaginary part is rounded as ~(v >> 14) plus a carry from the fraction, which equals rne(-v, 14) without a
  // negation of the full word.
  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -21'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [19:0] whole_re;
  logic signed [19:0] whole_im;
  logic [13:0] fraction_re;
  logic [13:0] fraction_im;
  logic up_re;
  logic up_im;
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;
  logic [1:0][2:0][15:0] row_re_q;
  logic [1:0][2:0][15:0] row_im_q;
  logic [2:0][15:0] rounded_three_re;
  logic [2:0][15:0] rounded_three_im;

  assign whole_re = raw_re_q[33:14];
  assign whole_im = raw_im_q[33:14];
  assign fraction_re = raw_re_q[13:0];
  assign fraction_im = raw_im_q[13:0];
  assign up_re = fraction_re[13] & ((fraction_re[12:0] != 13'd0) | whole_re[0]);
  assign up_im = ~fraction_im[13] | ((fraction_im == 14'h2000) & ~whole_im[0]);
  assign rounded_re = saturate(21'(whole_re) + 21'(up_re));
  assign rounded_im = saturate(21'(~whole_im) + 21'(up_im));

  // At three lanes each entry has its own capture register and rounding.
  if (LANES == 3) begin : g_three_round
    for (genvar j = 0; j < 3; j++) begin : g_entry
      logic [33:0] entry_raw_re_q;
      logic [33:0] entry_raw_im_q;
      logic signed [19:0] entry_whole_re;
      logic signed [19:0] entry_whole_im;
      logic [13:0] entry_fraction_re;
      logic [13:0] entry_fraction_im;
      logic entry_up_re;
      logic entry_up_im;

      always_ff @(posedge capture_clk) begin
        entry_raw_re_q <= rebuild_lanes_re[j][33:0];
        entry_raw_im_q <= rebuild_lanes_im[j][33:0];
      end

      assign entry_whole_re = entry_raw_re_q[33:14];
      assign entry_whole_im = entry_raw_im_q[33:14];
      assign entry_fraction_re = entry_raw_re_q[13:0];
      assign entry_fraction_im = entry_raw_im_q[13:0];
      assign entry_up_re = entry_fraction_re[13] & ((entry_fraction_re[12:0] != 13'd0) | entry_whole_re[0]);
      assign entry_up_im = ~entry_fraction_im[13] | ((entry_fraction_im == 14'h2000) & ~entry_whole_im[0]);
      assign rounded_three_re[j] = saturate(21'(entry_whole_re) + 21'(entry_up_re));
      assign rounded_three_im[j] = saturate(21'(~entry_whole_im) + 21'(entry_up_im));
    end
  end else begin : g_one_round
    assign rounded_three_re = '0;
    assign rounded_three_im = '0;
  end

  for (genvar p = 0; p < 2; p++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_entry
      logic enable;
      logic gclk;
      logic [15:0] re_q;
      logic [15:0] im_q;

      if (LANES == 3) begin : g_all
        assign enable = (~stall[3] & capture_valid_q & (capture_parity_q == 1'(p))) | ~rst_n;
      end else begin : g_one
        assign enable = (~stall[3] & capture_valid_q & (capture_parity_q == 1'(p)) & (capture_entry_q == 2'(j))) | ~rst_n;
      end

      dslash_clock_gate u_row_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        re_q <= (LANES == 3) ? rounded_three_re[j] : rounded_re;
        im_q <= (LANES == 3) ? rounded_three_im[j] : rounded_im;
      end

      assign row_re_q[p][j] = re_q;
      assign row_im_q[p][j] = im_q;
    end
  end

  // OPERAND DECODE
  // Decoded two positions ahead into one-hot selects, so that the operand cycle is a select and a register. Lane r's
  // select names one of the link register's entries 0..5 (rows 0 and 1) or one of the rebuilt row's three.
  logic [3:0] issue_direction;
  logic [2:0] issue_step;
  logic [1:0] column;
  logic [1:0] entry;
  logic [1:0] entry_after;          // (j+1) mod 3
  logic [1:0] entry_before;         // (j+2) mod 3
  logic [1:0] rebuild_a;
  logic [1:0] rebuild_b;
  logic [4:0] clover_step;
  logic link_phase_q;
  logic [2:0] direction_q;
  logic [2:0][8:0] entry_q;
  logic [2:0] rebuild_a_q;          // row 0 entry on bus R
  logic [2:0] rebuild_b_q;          // row 1 entry at lane 3
  logic [LINK_LANES-1:0][CLOVER_STEPS-1:0] clover_step_q;  // one copy a lane, for fan-out
  logic [5:0] own_high_q;           // psi_hi element on bus R
  logic decode_enable;
  logic decode_clk;

  if (LANES == 3) begin : g_three_issue_direction
    always_comb begin
      if (position >= 7'd86) begin
        issue_direction = 4'd0;
      end else if (step >= 3'd6) begin
        issue_direction = direction + 4'd1;
      end else begin
        issue_direction = direction;
      end
    end
  end else begin : g_issue_direction
    always_comb begin
      if ((LANES != 5 && position >= 7'd64) || (LANES == 5 && position >= period_length - 7'd2)) begin
        issue_direction = 4'd0;
      end else if (step >= 3'd4) begin
        issue_direction = direction + 4'd1;
      end else begin
        issue_direction = direction;
      end
    end
  end

  // At five lanes the period ends at step 2 to 4 of direction 8, so its last two positions name steps 0 and 1 of the
  // next period's direction 0 directly.
  if (LANES == 5) begin : g_five_issue_step
    assign issue_step = (position >= period_length - 7'd2) ? 3'(position == period_length - 7'd1)
                      : (step >= 3'd4) ? step - 3'd4 : step + 3'd2;
  end else if (LANES == 3) begin : g_three_issue_step
    assign issue_step = (step >= 3'd6) ? step - 3'd6 : step + 3'd2;
  end else begin : g_issue_step
    assign issue_step = (step >= 3'd4) ? step - 3'd4 : step + 3'd2;
  end
  assign column = (issue_step >= 3'd3) ? 2'(issue_step - 3'd3) : 2'(issue_step);
  assign clover_step = 5'(position - 7'(LINK_PHASE - 2));

  // Term 0 of entry j takes a[j+1] and b[j+2], term 1 takes a[j+2] and b[j+1].
  assign entry = issue_step[2:1];
  assign entry_after = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  assign entry_before = (entry == 2'd0) ? 2'd2 : entry - 2'd1;
  assign rebuild_a = issue_step[0] ? entry_before : entry_after;
  assign rebuild_b = issue_step[0] ? entry_after : entry_before;

  assign decode_enable = ~stall[0] | ~rst_n;

  dslash_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_enable),
    .scan_en(scan_en),
    .gclk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      link_phase_q <= 1'b0;
      direction_q <= 3'd0;
      entry_q <= '0;
      rebuild_a_q <= 3'd0;
      rebuild_b_q <= 3'd0;
      clover_step_q <= '0;
      own_high_q <= 6'd0;
    end else begin
      link_phase_q <= (issue_direction < 4'd8) && (LANES != 3 || issue_step < 3'd6);
      direction_q <= issue_direction[2:0];
      for (int r = 0; r < 3; r++) begin
        if (!issue_direction[0]) begin
          entry_q[r] <= (r == 2) ? 9'd64 << column : 9'd1 << (3 * r + int'(column));
        end else begin
          entry_q[r] <= (column == 2'd2) ? 9'd64 << r : 9'd1 << (3 * int'(column) + r);
        end
      end
      rebuild_a_q <= (LANES == 3) ? 3'd4 : 3'd1 << rebuild_a;
      rebuild_b_q <= 3'd1 << rebuild_b;
      clover_step_q <= {LINK_LANES{CLOVER_STEPS'(1) << clover_step}};
      own_high_q <= (LANES == 5) ? 6'd1 << clover_step : 6'd1 << (clover_step / 5'd3);
    end
  end

  // THREE-LANE REBUILD
  // Positions 6 and 7 of each direction rebuild the newest link's third row on lanes 0..2 into acc[4]. Entry j,
  // a[j+1] b[j+2] - a[j+2] b[j+1], is summed on lane j: bus V carries a[1] and then a[0], bus R a[2].
  //   position 6: lane 0 a1 b2, lane 1 a2 b0 (bus R), lane 2 -a1 b0
  //   position 7: lane 0 -a2 b1 (bus R), lane 1 -a0 b2, lane 2 a0 b1
  logic rebuild_three_q;
  logic [2:0][2:0] rebuild_three_b_q;   // row 1 entry of each lane
  logic [2:0] rebuild_three_v_q;        // row 0 entry on bus V

  if (LANES == 3) begin : g_three_rebuild
    always_ff @(posedge decode_clk) begin
      if (!rst_n) begin
        rebuild_three_q <= 1'b0;
        rebuild_three_b_q <= '0;
        rebuild_three_v_q <= 3'd0;
      end else begin
        rebuild_three_q <= (issue_direction < 4'd8) && (issue_step >= 3'd6);
        rebuild_three_b_q <= issue_step[0] ? {3'b010, 3'b100, 3'b010} : {3'b001, 3'b001, 3'b100};
        rebuild_three_v_q <= issue_step[0] ? 3'b001 : 3'b010;
      end
    end
  end else begin : g_no_three_rebuild
    assign rebuild_three_q = 1'b0;
    assign rebuild_three_b_q = '0;
    assign rebuild_three_v_q = 3'd0;
  end

  // OPERAND SELECTION
  // The link phase takes the oldest of the three link registers, or at three lanes the middle one, since the link
  // rebuilt in a direction's positions 6 and 7 is loaded before them.
  logic [2:0] middle_pointer;
  logic [2:0] phase_pointer;
  logic [2:0] newest_pointer;
  logic [5:0][31:0] oldest_link;
  logic [5:0][31:0] newest_link;
  logic [2:0][31:0] rebuilt_row;
  logic [3:0][15:0] link_re;
  logic [3:0][15:0] link_im;
  logic [LINK_LANES-1:0][15:0] clover_re;
  logic [LINK_LANES-1:0][15:0] clover_im;
  logic [LINK_LANES-1:0] clover_conj;
  logic [31:0] rebuild_vector;
  logic [31:0] own_vector;
  logic [15:0] vector_re;
  logic [15:0] vector_im;
  logic time_boundary;
  logic [71:0][15:0] clover_values;
  logic [11:0][31:0] own_elements;

  assign newest_pointer = {pointer_q[0], pointer_q[2:1]};
  assign middle_pointer = {pointer_q[1:0], pointer_q[2]};
  assign phase_pointer = (LANES == 3) ? middle_pointer : pointer_q;
  assign clover_values = clover_q;
  if (LANES == 5) begin : g_five_site_own
    assign own_elements = site_parity ? own_q[5:3] : own_q[2:0];
  end else begin : g_site_own
    assign own_elements = own_q;
  end

  always_comb begin
    oldest_link = '0;
    newest_link = '0;
    for (int i = 0; i < 3; i++) begin
      oldest_link = oldest_link | (link_q[i] & {192{phase_pointer[i]}});
      newest_link = newest_link | (link_q[i] & {192{newest_pointer[i]}});
    end
    for (int j = 0; j < 3; j++) begin
      rebuilt_row[j] = direction_q[0] ? {row_im_q[1][j], row_re_q[1][j]} : {row_im_q[0][j], row_re_q[0][j]};
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      {link_im[r], link_re[r]} = '0;
      for (int e = 0; e < 6; e++) begin
        {link_im[r], link_re[r]} = {link_im[r], link_re[r]} | (oldest_link[e] & {32{entry_q[r][e]}});
      end
      for (int j = 0; j < 3; j++) begin
        {link_im[r], link_re[r]} = {link_im[r], link_re[r]} | (rebuilt_row[j] & {32{entry_q[r][6 + j]}});
      end
    end
    {link_im[3], link_re[3]} = '0;
    rebuild_vector = '0;
    for (int j = 0; j < 3; j++) begin
      {link_im[3], link_re[3]} = {link_im[3], link_re[3]} | (newest_link[3 + j] & {32{rebuild_b_q[j]}});
      rebuild_vector = rebuild_vector | (newest_link[j] & {32{rebuild_a_q[j]}});
    end
  end

  always_comb begin
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      clover_re[lane] = '0;
      clover_im[lane] = '0;
      clover_conj[lane] = 1'b0;
      for (int q = 0; q < CLOVER_STEPS; q++) begin
        if (clover_step_q[lane][q]) begin
          clover_re[lane] = clover_values[clover_entry(lane, q)];
          if (clover_row(lane, q) != clover_col(lane, q)) begin
            clover_im[lane] = clover_values[clover_entry(lane, q) + 1];
          end
          clover_conj[lane] = (clover_row(lane, q) > clover_col(lane, q));
        end
      end
    end
  end

  // Lane 3 takes the rebuild's row 0 entry in the link phase and psi_hi[q div 3] in the clover phase, or psi_hi[q] at
  // five lanes.
  logic [2:0][31:0] rebuild_three;

  always_comb begin
    rebuild_v = '0;
    for (int r = 0; r < 3; r++) begin
      rebuild_three[r] = '0;
      for (int j = 0; j < 3; j++) begin
        rebuild_three[r] = rebuild_three[r] | (newest_link[3 + j] & {32{rebuild_three_b_q[r][j]}});
      end
    end
    for (int j = 0; j < 3; j++) begin
      rebuild_v = rebuild_v | (newest_link[j] & {32{rebuild_three_v_q[j]}});
    end
  end

  always_comb begin
    own_vector = '0;
    for (int j = 0; j < 6; j++) begin
      own_vector = own_vector | (own_elements[6 + j] & {32{own_high_q[j]}});
    end
  end

  assign {vector_im, vector_re} = (link_phase_q || LANES == 3) ? rebuild_vector : own_vector;

  assign time_boundary = ((direction_q == 3'd6) & last_slice) | ((direction_q == 3'd7) & first_slice);

  // SHIFT OF OWN PRODUCTS
  logic [7:0] own_distance;
  logic [5:0] own_shift;

  assign own_distance = emax - e_own;
  assign own_shift = (own_distance > 8'd63) ? 6'd63 : own_distance[5:0];

  // OPERAND REGISTERS
  logic operand_enable;
  logic operand_clk;

  assign operand_enable = ~stall[0] | ~rst_n;

  dslash_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      if (link_phase_q) begin
        matrix_re[lane] <= link_re[lane];
        matrix_im[lane] <= link_im[lane];
        matrix_conj[lane] <= (lane < 3) & direction_q[0];
        matrix_neg[lane] <= (lane < 3) & time_boundary;
      end else if (LANES == 3 && rebuild_three_q) begin
        matrix_re[lane] <= rebuild_three[lane][15:0];
        matrix_im[lane] <= rebuild_three[lane][31:16];
        matrix_conj[lane] <= 1'b0;
        matrix_neg[lane] <= 1'b0;
      end else begin
        matrix_re[lane] <= clover_re[lane];
        matrix_im[lane] <= clover_im[lane];
        matrix_conj[lane] <= clover_conj[lane];
        matrix_neg[lane] <= 1'b0;
      end
    end
    bus_r_re <= 17'(signed'(vector_re));
    bus_r_im <= 17'(signed'(vector_im));
    bus_r_shift <= (link_phase_q || LANES == 3) ? 6'd0 : own_shift;
    bus_r_scale <= ~link_phase_q && LANES != 3;
  end

  // CLOVER ELEMENT FOR BUS V
  // Registered one cycle before the projector's bus register, which takes it in the clover phase. At step q, lanes 0..2
  // take psi_lo[q div 2] for q < 12 and psi_hi[q - 12] after, or psi_hi[q] at five lanes. At three lanes block
  // q div 12 takes column (q mod 12) div 2.
  logic [6:0] clover_v_issue;
  logic [3:0] clover_v_element;
  logic [15:0][31:0] own_padded;
  logic clover_v_enable;
  logic clover_v_clk;

  assign own_padded = {128'd0, own_elements};
  assign clover_v_issue = position + 7'd2;
  if (LANES == 5) begin : g_five_clover_v
    assign clover_v_element = 4'(clover_v_issue - 7'd42);
    assign clover_v_enable = (~stall[0] & (position >= 7'd46) & (position <= period_length - 7'd3)) | ~rst_n;
  end else if (LANES == 3) begin : g_three_clover_v
    logic [4:0] clover_v_step;

    assign clover_v_step = 5'(clover_v_issue - 7'd64);
    assign clover_v_element = (clover_v_step >= 5'd12) ? 4'(5'd6 + ((clover_v_step - 5'd12) >> 1))
                                                       : 4'(clover_v_step >> 1);
    assign clover_v_enable = (~stall[0] & (position >= 7'd62) & (position <= 7'd85)) | ~rst_n;
  end else begin : g_clover_v
    assign clover_v_element = (clover_v_issue < 7'd60) ? 4'((clover_v_issue - 7'd48) >> 1) : 4'(clover_v_issue - 7'd54);
    assign clover_v_enable = (~stall[0] & (position >= 7'd46) & (position <= 7'd63)) | ~rst_n;
  end

  dslash_clock_gate u_clover_v_gate (
    .clk(clk),
    .enable(clover_v_enable),
    .scan_en(scan_en),
    .gclk(clover_v_clk)
  );

  always_ff @(posedge clover_v_clk) begin
    clover_v_re <= 17'(signed'(own_padded[clover_v_element][15:0]));
    clover_v_im <= 17'(signed'(own_padded[clover_v_element][31:16]));
    clover_v_shift <= own_shift;
    clover_v_scale <= 1'b1;
  end

  // LANE 4 PRODUCTS
  localparam int STEPS = 56;
  localparam int KEYS = 42;                        // 21 distinct entries a block

  typedef logic [STEPS-1:0][7:0] product_table_t;  // load, block, row, column

  // Index of entry (row, col) among the block's 21: diagonal first, then the upper triangle by rows.
  function automatic int entry_key(input int block, input int row, input int col);
    int low;
    int high;
    low = (row < col) ? row : col;
    high = (row < col) ? col : row;
    if (row == col) begin
      entry_key = 21 * block + row;
    end else begin
      entry_key = 21 * block + 6 + low * (11 - low) / 2 + high - low - 1;
    end
  endfunction

  function automatic product_table_t product_table(input int columns);
    int index;
    logic [11:0] loaded;
    index = 0;
    loaded = '0;
    product_table = '0;
    for (int beat = 0; beat < 9; beat++) begin
      for (int block = 0; block < 2; block++) begin
        for (int row = 0; row < 6; row++) begin
          for (int col = 0; col < 6; col++) begin
            if (clover_index(block, row, col) / 8 == beat && !(block == 1 && row < 4 && col < columns)) begin
              product_table[index] = {~loaded[6 * block + row], 1'(block), 3'(row), 3'(col)};
              loaded[6 * block + row] = 1'b1;
              index++;
            end
          end
        end
      end
    end
  endfunction

  // LANE 4
  // Lane 4 takes the clover products that lanes 0..3 leave, in the order of their entries' clover beats, then by
  // block, row and column: 56 a site with a 52-cycle period, 52 otherwise. Site n starts at position 3 when n mod 5 is
  // 0 and at 8 - (n mod 5) otherwise, so that each site follows the last without a gap. Its products go to bank n mod
  // 2, accumulator 6 block + row, and the first product to each accumulator loads it. Products are decoded two
  // positions ahead like the other lanes' operands.
  if (LANES == 5) begin : g_lane4
    localparam product_table_t SHORT_TABLE = product_table(4);
    localparam product_table_t LONG_TABLE = product_table(5);

    // SITE COUNTER
    // The counter starts a site in the cycle before its first decode, which is also the cycle of the previous
    // site's last decode.
    logic [2:0] start_position;
    logic begin_site;
    logic active_q;
    logic [5:0] step_q;
    logic bank_q;
    logic short_q;
    logic last_step;

    assign start_position = (site_phase == 3'd0) ? 3'd0 : 3'd5 - site_phase;
    assign begin_site = in_site & (position == 7'(start_position));
    assign last_step = step_q == (short_q ? 6'd55 : 6'd51);

    always_ff @(posedge decode_clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        step_q <= 6'd0;
        bank_q <= 1'b0;
        short_q <= 1'b0;
      end else if (begin_site) begin
        active_q <= 1'b1;
        step_q <= 6'd0;
        bank_q <= site_parity;
        short_q <= short_period;
      end else if (active_q) begin
        active_q <= ~last_step;
        step_q <= step_q + 6'd1;
      end
    end

    // DECODE
    logic [7:0] product;
    logic [2:0] row;
    logic [2:0] col;
    logic block;
    logic [4:0] element;
    logic valid_q;
    logic [KEYS-1:0] key_q;
    logic [23:0] own_select_q;
    logic conj_q;
    logic select_bank_q;
    logic [4:0] target_q;
    logic load_q;

    always_comb begin
      product = '0;
      for (int k = 0; k < STEPS; k++) begin
        if (step_q == 6'(k)) begin
          product = short_q ? SHORT_TABLE[k] : LONG_TABLE[k];
        end
      end
    end

    assign block = product[6];
    assign row = product[5:3];
    assign col = product[2:0];
    assign element = 5'(6 * block) + 5'(col);

    always_ff @(posedge decode_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        key_q <= '0;
        own_select_q <= '0;
        conj_q <= 1'b0;
        select_bank_q <= 1'b0;
        target_q <= 5'd0;
        load_q <= 1'b0;
      end else begin
        valid_q <= active_q;
        for (int key = 0; key < KEYS; key++) begin
          key_q[key] <= 1'b0;
        end
        for (int b = 0; b < 2; b++) begin
          for (int r = 0; r < 6; r++) begin
            for (int c = 0; c < 6; c++) begin
              if (block == 1'(b) && row == 3'(r) && col == 3'(c)) begin
                key_q[entry_key(b, r, c)] <= 1'b1;
              end
            end
          end
        end
        own_select_q <= 24'd1 << (12 * bank_q + element);
        conj_q <= row > col;
        select_bank_q <= bank_q;
        target_q <= 5'(12 * bank_q) + 5'(6 * block) + 5'(row);
        load_q <= product[7];
      end
    end

    // OPERANDS
    logic [23:0][31:0] own_all;
    logic [31:0] matrix_value;
    logic [31:0] own_element;

    assign own_all = own_q;

    always_comb begin
      matrix_value = '0;
      for (int key = 0; key < KEYS; key++) begin
        if (key % 21 < 6) begin
          matrix_value = matrix_value | ({16'd0, clover_values[36 * (key / 21) + key % 21]} & {32{key_q[key]}});
        end else begin
          matrix_value = matrix_value | ({clover_values[36 * (key / 21) + 2 * (key % 21) - 5],
                            clover_values[36 * (key / 21) + 2 * (key % 21) - 6]} & {32{key_q[key]}});
        end
      end
      own_element = '0;
      for (int e = 0; e < 24; e++) begin
        own_element = own_element | (own_all[e] & {32{own_select_q[e]}});
      end
    end

    always_ff @(posedge operand_clk) begin
      lane4_matrix_re <= matrix_value[15:0];
      lane4_matrix_im <= matrix_value[31:16];
      lane4_matrix_conj <= conj_q;
      bus_w_re <= 17'(signed'(own_element[15:0]));
      bus_w_im <= 17'(signed'(own_element[31:16]));
      bus_w_shift <= clover_shift[select_bank_q];
      bus_w_scale <= 1'b1;
    end

    always_ff @(posedge operand_clk) begin
      if (!rst_n) begin
        lane4_write <= 1'b0;
        lane4_target <= 5'd0;
        lane4_load <= 1'b0;
      end else begin
        lane4_write <= valid_q;
        lane4_target <= target_q;
        lane4_load <= load_q;
      end
    end
  end else begin : g_no_lane4
    assign bus_w_re = '0;
    assign bus_w_im = '0;
    assign bus_w_shift = '0;
    assign bus_w_scale = 1'b0;
    assign lane4_matrix_re = '0;
    assign lane4_matrix_im = '0;
    assign lane4_matrix_conj = 1'b0;
    assign lane4_write = 1'b0;
    assign lane4_target = '0;
    assign lane4_load = 1'b0;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Shift mode loads registers without their enables, so the checks stand
  // down from the start of shift mode until rst_n has reset the state.
  logic shifted_q = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) shifted_q <= scan_en | (shifted_q & rst_n);
  assign checks_off = !rst_n | scan_en | shifted_q;

  // One access per staging macro and cycle.
  assert property (@(posedge clk) disable iff (checks_off)
    !(link_read_q & link_write) && !(site_read_q & site_write));

  // The pointer stays one-hot.
  assert property (@(posedge clk) disable iff (checks_off)
    $onehot(pointer_q));

  if (LANES == 5) begin : g_five_checks
    // A site starts on lane 4 only when the site before it has its last product decoded, or none is left.
    assert property (@(posedge clk) disable iff (checks_off)
      (g_lane4.begin_site & ~stall[0]) |-> !g_lane4.active_q || g_lane4.last_step);

    // Each site runs without a gap into the next while the schedule has sites.
    assert property (@(posedge clk) disable iff (checks_off)
      (g_lane4.active_q & g_lane4.last_step & in_site & ~stall[0]) |-> g_lane4.begin_site);

    // An own spinor bank loads only while lane 4 neither decodes nor selects from it, and while it is not site n's,
    // which lanes 0..3 read.
    for (genvar i = 0; i < OWN_WORDS; i++) begin : g_own_check
      assert property (@(posedge clk) disable iff (checks_off)
        g_own[i].enable |-> !(g_lane4.active_q && g_lane4.bank_q == 1'(i / 3))
          && !(g_lane4.valid_q && g_lane4.select_bank_q == 1'(i / 3))
          && !(in_site && site_parity == 1'(i / 3)));
    end
  end
`endif

endmodule
