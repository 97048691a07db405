// Lane sums, output exponent, rounding and the result beats.
module dslash_normalize
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES,
  localparam int LINK_LANES = (LANES == 5) ? 4 : LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,
  input  logic norm_start,
  input  logic [7:0] norm_emax,
  input  logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] acc_re,
  input  logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] acc_im,
  input  logic norm_second,             // five lanes: lane 4's snapshot
  input  logic norm_bank,               // five lanes: lane 4's bank of the site
  input  logic [23:0][ACC_WIDTH-1:0] bank_re,
  input  logic [23:0][ACC_WIDTH-1:0] bank_im,
  output logic [63:0] res_data,
  output logic res_valid,
  output logic result_sent
);

  localparam int VALUES = 24;
  localparam int BEATS = 7;
  // Results stay below 2^38 in magnitude by the number formats, so 40 bits
  // hold every lane sum exactly and the accumulators' top bits are only
  // sign copies.
  localparam int VALUE_WIDTH = 40;
  localparam int MAGNITUDE_WIDTH = VALUE_WIDTH - 1;
  localparam int TRUNCATED_WIDTH = 17;
  // The output exponent is emax + shift - 14, kept in 0..255.
  localparam int EXPONENT_OFFSET = 14;

  // STAGE CONTROL
  // At five lanes the stages start from the second snapshot, so every position below is 7 later.
  logic snapshot_valid_q;               // position 4
  logic magnitude_valid_q;              // position 5
  logic shift_valid_q;                  // position 6
  logic round_valid_q;                  // position 7
  logic buffer_valid_q;                 // position 8
  logic out_valid_q;
  logic [2:0] beat_q;
  logic last_beat;
  logic control_gclk;

  assign last_beat = beat_q == 3'(BEATS - 1);

  dslash_clock_gate u_gate_control (
    .clk(clk),
    .enable(~stall | ~rst_n),
    .scan_en(scan_en),
    .gclk(control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (!rst_n) begin
      snapshot_valid_q <= 1'b0;
      magnitude_valid_q <= 1'b0;
      shift_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      buffer_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      beat_q <= '0;
    end else begin
      snapshot_valid_q <= (LANES == 5) ? norm_second : norm_start;
      magnitude_valid_q <= snapshot_valid_q;
      shift_valid_q <= magnitude_valid_q;
      round_valid_q <= shift_valid_q;
      buffer_valid_q <= round_valid_q;
      if (buffer_valid_q) begin
        out_valid_q <= 1'b1;
        beat_q <= '0;
      end else if (out_valid_q) begin
        out_valid_q <= ~last_beat;
        beat_q <= beat_q + 3'd1;
      end
    end
  end

  // LANE SUMS
  // Output (s, r) is mantissa (3s + r)*2 + part. Spins 0..2 come from lane
  // r alone, spin 3 adds lane 3's clover sum to lane r's link sum. At five
  // lanes lane 3 holds a clover sum for (3, 0) only, and at three lanes
  // there is no lane 3.
  logic [VALUES-1:0][VALUE_WIDTH-1:0] lane_sum;

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar spin = 0; spin < 3; spin++) begin : g_spin
      assign lane_sum[(spin * 3 + row) * 2] = acc_re[row][spin][VALUE_WIDTH-1:0];
      assign lane_sum[(spin * 3 + row) * 2 + 1] = acc_im[row][spin][VALUE_WIDTH-1:0];
    end
    if ((LANES == 5 && row != 0) || LANES == 3) begin : g_link_only
      assign lane_sum[(9 + row) * 2] = acc_re[row][3][VALUE_WIDTH-1:0];
      assign lane_sum[(9 + row) * 2 + 1] = acc_im[row][3][VALUE_WIDTH-1:0];
    end else begin : g_with_lane3
      assign lane_sum[(9 + row) * 2] = acc_re[row][3][VALUE_WIDTH-1:0] + acc_re[3][row][VALUE_WIDTH-1:0];
      assign lane_sum[(9 + row) * 2 + 1] = acc_im[row][3][VALUE_WIDTH-1:0] + acc_im[3][row][VALUE_WIDTH-1:0];
    end
  end

  // SNAPSHOT, END OF POSITION 3
  // At five lanes a second snapshot at the end of position 10 adds lane 4's
  // accumulators of the site's bank.
  logic [VALUES-1:0][VALUE_WIDTH-1:0] value_q;
  logic [7:0] emax_q;
  logic snapshot_start;
  logic snapshot_gclk;

  assign snapshot_start = (LANES == 5) ? norm_start | norm_second : norm_start;

  dslash_clock_gate u_gate_snapshot (
    .clk(clk),
    .enable((snapshot_start & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(snapshot_gclk)
  );

  // The bank is taken at the first snapshot, one copy an element, so that
  // the second meets no select from the sequencer.
  if (LANES == 5) begin : g_two_snapshots
    logic [VALUES-1:0][VALUE_WIDTH-1:0] clover_sum;
    logic [11:0] bank_q;

    for (genvar element = 0; element < 12; element++) begin : g_element
      assign clover_sum[2 * element] = value_q[2 * element]
        + (bank_q[element] ? bank_re[12 + element][VALUE_WIDTH-1:0] : bank_re[element][VALUE_WIDTH-1:0]);
      assign clover_sum[2 * element + 1] = value_q[2 * element + 1]
        + (bank_q[element] ? bank_im[12 + element][VALUE_WIDTH-1:0] : bank_im[element][VALUE_WIDTH-1:0]);
    end

    always_ff @(posedge snapshot_gclk) begin
      value_q <= norm_second ? clover_sum : lane_sum;
      if (norm_start) begin
        emax_q <= norm_emax;
        bank_q <= {12{norm_bank}};
      end
    end
  end else begin : g_one_snapshot
    always_ff @(posedge snapshot_gclk) begin
      value_q <= lane_sum;
      emax_q <= norm_emax;
    end
  end

  // LARGEST MAGNITUDE
  // The one's complement of a negative value is its magnitude less one. Its
  // bit length is one short only for a negative power of two, which the
  // round-up stage catches as a value that reaches -2^16 after the shift.
  // A result is zero when that OR is zero and no value is negative.
  logic [MAGNITUDE_WIDTH-1:0] magnitude_or;
  logic any_negative;

  always_comb begin
    magnitude_or = '0;
    any_negative = 1'b0;
    for (int index = 0; index < VALUES; index++) begin
      magnitude_or = magnitude_or | (value_q[index][MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{value_q[index][VALUE_WIDTH-1]}});
      any_negative = any_negative | value_q[index][VALUE_WIDTH-1];
    end
  end

  // Shift limits that keep the exponent in 0..255: at least 14 - emax, at
  // most 269 - emax. A limit that no shift reaches is 0 or 31.
  logic [4:0] shift_floor;
  logic [4:0] shift_ceiling;

  always_comb begin
    shift_floor = '0;
    shift_ceiling = 5'd31;
    if (emax_q < 8'(EXPONENT_OFFSET)) begin
      shift_floor = 5'(8'(EXPONENT_OFFSET) - emax_q);
    end
    if (emax_q > 8'(255 + EXPONENT_OFFSET - 31)) begin
      shift_ceiling = 5'(9'(255 + EXPONENT_OFFSET) - {1'b0, emax_q});
    end
  end

  logic [MAGNITUDE_WIDTH-1:0] magnitude_or_q;
  logic any_negative_q;
  logic [4:0] shift_floor_q;
  logic [4:0] shift_ceiling_q;
  logic magnitude_gclk;

  dslash_clock_gate u_gate_magnitude (
    .clk(clk),
    .enable((snapshot_valid_q & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(magnitude_gclk)
  );

  always_ff @(posedge magnitude_gclk) begin
    magnitude_or_q <= magnitude_or;
    any_negative_q <= any_negative;
    shift_floor_q <= shift_floor;
    shift_ceiling_q <= shift_ceiling;
  end

  // SHIFT
  // s = max(0, bit length - 15), then kept between the limits. At the
  // ceiling the round-up is not taken and the mantissas saturate instead.
  logic [4:0] leading_shift;
  logic [4:0] shift;
  logic at_ceiling;
  logic zero_result;

  always_comb begin
    leading_shift = '0;
    for (int bit_index = 15; bit_index < MAGNITUDE_WIDTH; bit_index++) begin
      if (magnitude_or_q[bit_index]) begin
        leading_shift = 5'(bit_index - 14);
      end
    end
  end

  assign at_ceiling = leading_shift >= shift_ceiling_q;
  assign shift = at_ceiling ? shift_ceiling_q
               : (leading_shift < shift_floor_q) ? shift_floor_q : leading_shift;
  assign zero_result = magnitude_or_q == '0 && !any_negative_q;

  logic [4:0] shift_q;
  logic at_ceiling_q;
  logic zero_result_q;
  logic shift_gclk;

  dslash_clock_gate u_gate_shift (
    .clk(clk),
    .enable((magnitude_valid_q & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(shift_gclk)
  );

  always_ff @(posedge shift_gclk) begin
    shift_q <= shift;
    at_ceiling_q <= at_ceiling;
    zero_result_q <= zero_result;
  end

  // ROUND-UP CORRECTION
  // Each value is shifted right by s - 1, which keeps the rounding bit, and
  // the bits below it are kept only as a sticky bit. The exponent rises by
  // one when some magnitude would round to 32768 at the shift s, or when a
  // negative power of two made s one short. In 17 bits 0x0ffff, 0x10000
  // and 0x10001 stand for 65535, -65536 and -65535. Below the ceiling every
  // shifted value fits in 17 bits. At the ceiling a value overflows when
  // its magnitude, as above, has a bit at 15 + s or higher.
  logic [VALUE_WIDTH:0] sticky_mask;
  logic [MAGNITUDE_WIDTH-16:0] overflow_mask;
  logic [VALUES-1:0][TRUNCATED_WIDTH-1:0] truncated;
  logic [VALUES-1:0] sticky;
  logic [VALUES-1:0] round_up_hit;
  logic [VALUES-1:0] overflow;

  assign sticky_mask = ((VALUE_WIDTH + 1)'(1) << shift_q) - 1'b1;

  always_comb begin
    for (int bit_index = 0; bit_index <= MAGNITUDE_WIDTH - 16; bit_index++) begin
      overflow_mask[bit_index] = 5'(bit_index) >= shift_q;
    end
  end

  for (genvar index = 0; index < VALUES; index++) begin : g_truncate
    logic signed [VALUE_WIDTH:0] widened;
    logic signed [VALUE_WIDTH:0] shifted;

    assign widened = {value_q[index], 1'b0};
    assign shifted = widened >>> shift_q;
    assign truncated[index] = shifted[TRUNCATED_WIDTH-1:0];
    assign overflow[index] = |((value_q[index][MAGNITUDE_WIDTH-1:15]
                                ^ {(MAGNITUDE_WIDTH - 15){value_q[index][VALUE_WIDTH-1]}}) & overflow_mask);
    assign sticky[index] = |(widened & sticky_mask);
    assign round_up_hit[index] = truncated[index] == 17'h0ffff
                               || truncated[index] == 17'h10000
                               || (truncated[index] == 17'h10001 && !sticky[index]);
  end

  logic [VALUES-1:0][TRUNCATED_WIDTH-1:0] truncated_q;
  logic [VALUES-1:0] sticky_q;
  logic [VALUES-1:0] overflow_q;
  logic round_up_q;
  logic round_up_gclk;

  dslash_clock_gate u_gate_round_up (
    .clk(clk),
    .enable((shift_valid_q & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(round_up_gclk)
  );

  always_ff @(posedge round_up_gclk) begin
    truncated_q <= truncated;
    sticky_q <= sticky;
    overflow_q <= overflow;
    round_up_q <= |round_up_hit & ~at_ceiling_q;
  end

  // ROUNDING, NEAREST EVEN
  // Mantissas are clamped to [-32767, 32767]. The clamp acts only at the
  // ceiling, where an overflowing value saturates by its sign, and a zero
  // result takes exponent 0.
  logic [VALUES-1:0][15:0] mantissa;
  logic [7:0] exponent;

  for (genvar index = 0; index < VALUES; index++) begin : g_round
    logic signed [TRUNCATED_WIDTH-1:0] kept;
    logic [TRUNCATED_WIDTH-1:0] quotient;
    logic guard;
    logic rest;
    logic increment;
    logic negative;
    logic high;
    logic low;

    assign kept = truncated_q[index];
    assign quotient = round_up_q ? kept >>> 2 : kept >>> 1;
    assign guard = round_up_q ? kept[1] : kept[0];
    assign rest = round_up_q ? kept[0] | sticky_q[index] : sticky_q[index];
    assign increment = guard & (rest | quotient[0]);
    assign negative = value_q[index][VALUE_WIDTH-1];
    // quotient + increment is 32768, or quotient alone is -32768
    assign high = quotient == 17'h07fff && increment;
    assign low = quotient == 17'h18000 && !increment;
    // An overflowing value saturates by its sign first: at the ceiling its
    // truncated value may wrap in 17 bits and look like a high or low one.
    assign mantissa[index] = overflow_q[index] ? (negative ? 16'h8001 : 16'h7fff)
                           : high ? 16'h7fff
                           : low ? 16'h8001
                           : quotient[15:0] + 16'(increment);
  end

  assign exponent = zero_result_q ? 8'd0 : emax_q + 8'(shift_q) + 8'(round_up_q) - 8'(EXPONENT_OFFSET);

  logic [VALUES-1:0][15:0] mantissa_q;
  logic [7:0] exponent_q;
  logic buffer_gclk;

  dslash_clock_gate u_gate_buffer (
    .clk(clk),
    .enable((round_valid_q & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    mantissa_q <= mantissa;
    exponent_q <= exponent;
  end

  // RESULT BEATS
  // Beat b carries mantissas 4b..4b+3, and the last beat the exponent.
  logic [2:0] next_beat;
  logic [63:0] next_data;

  assign next_beat = buffer_valid_q ? 3'd0 : beat_q + 3'd1;

  always_comb begin
    if (next_beat < 3'(BEATS - 1)) begin
      next_data = mantissa_q[next_beat * 4 +: 4];
    end else begin
      next_data = {56'd0, exponent_q};
    end
  end

  logic [63:0] data_q;
  logic data_gclk;

  dslash_clock_gate u_gate_data (
    .clk(clk),
    .enable(((buffer_valid_q | (out_valid_q & ~last_beat)) & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= next_data;
  end

  assign res_data = data_q;
  assign res_valid = out_valid_q & ~stall;
  assign result_sent = res_valid & last_beat;

endmodule
