// Half-spinor projector that drives vector bus V.
module dslash_project
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,

  // SCHEDULE
  input  logic [6:0] position,
  input  logic [3:0] direction,
  input  logic [2:0] step,
  input  logic short_period,

  // NEIGHBOUR AND EXPONENT
  input  logic [255:0] bank_word,
  input  logic [7:0] emax,

  // CLOVER ELEMENT FROM THE LINK UNIT
  input  logic signed [16:0] clover_v_re,
  input  logic signed [16:0] clover_v_im,
  input  logic [5:0] clover_v_shift,
  input  logic clover_v_scale,

  // BUS V
  output logic signed [16:0] bus_v_re,
  output logic signed [16:0] bus_v_im,
  output logic [5:0] bus_v_shift,
  output logic bus_v_scale
);

  // NEIGHBOUR SPINOR
  // Word 0 comes back one cycle before word 1 and waits here, because the spinor register still serves the previous
  // direction until word 1 arrives.
  logic [255:0] word0_q;
  logic [383:0] mantissa_q;
  logic [7:0] exponent_q;
  logic word0_data;
  logic word1_data;
  logic word0_enable;
  logic word0_clk;
  logic spinor_enable;
  logic spinor_clk;

  // Site n+1's direction 0 comes back at P-3 and P-2: 63 and 64 at four lanes, 49..51 at five.
  logic [6:0] period_length;

  if (LANES == 5) begin : g_five_length
    assign period_length = short_period ? 7'd52 : 7'd53;
    assign word0_data = ((position <= 7'd39) && (step == 3'd3)) || (position == period_length - 7'd3);
    assign word1_data = ((position <= 7'd40) && (step == 3'd4)) || (position == period_length - 7'd2);
  end else begin : g_length
    assign period_length = 7'd66;
    assign word0_data = ((position <= 7'd39) && (step == 3'd3)) || (position == 7'd63);
    assign word1_data = ((position <= 7'd40) && (step == 3'd4)) || (position == 7'd64);
  end

  assign word0_enable = (~stall & word0_data) | ~rst_n;

  dslash_clock_gate u_word0_gate (
    .clk(clk),
    .enable(word0_enable),
    .scan_en(scan_en),
    .gclk(word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0_q <= bank_word;
  end

  assign spinor_enable = (~stall & word1_data) | ~rst_n;

  dslash_clock_gate u_spinor_gate (
    .clk(clk),
    .enable(spinor_enable),
    .scan_en(scan_en),
    .gclk(spinor_clk)
  );

  always_ff @(posedge spinor_clk) begin
    mantissa_q <= {bank_word[127:0], word0_q};
    exponent_q <= bank_word[135:128];
  end

  // OPERAND DECODE
  // Decoded two positions ahead into one-hot selects, so that the operand cycle is a select and an add. The phase p is
  // folded into the selects: a swap of the lower element's parts and an add or subtract for each part.
  logic [3:0] issue_direction;
  logic [2:0] issue_step;
  logic spin;
  logic [1:0] column;
  logic [1:0] phase;
  logic [3:0] upper;
  logic [3:0] lower;
  logic link_phase_q;
  logic [5:0] upper_q;              // psi[s][col], s = 0, 1
  logic [11:0] lower_re_q;          // lower mantissa that meets the real part
  logic [11:0] lower_im_q;          // lower mantissa that meets the imaginary part
  logic subtract_re_q;
  logic subtract_im_q;
  logic decode_enable;
  logic decode_clk;

  always_comb begin
    if ((LANES != 5 && position >= 7'd64) || (LANES == 5 && position >= period_length - 7'd2)) begin
      issue_direction = 4'd0;
    end else if (step >= 3'd4) begin
      issue_direction = direction + 4'd1;
    end else begin
      issue_direction = direction;
    end
  end

  // At five lanes the period ends at step 2 to 4 of direction 8, so its last two positions name steps 0 and 1 of the
  // next period's direction 0 directly.
  if (LANES == 5) begin : g_five_issue_step
    assign issue_step = (position >= period_length - 7'd2) ? 3'(position == period_length - 7'd1)
                      : (step >= 3'd4) ? step - 3'd4 : step + 3'd2;
  end else begin : g_issue_step
    assign issue_step = (step >= 3'd4) ? step - 3'd4 : step + 3'd2;
  end
  assign spin = (issue_step >= 3'd3);
  assign column = 2'(spin ? issue_step - 3'd3 : issue_step);
  assign phase = projection_phase(issue_direction[2:0], spin);
  assign upper = 4'(spin) * 4'd3 + 4'(column);
  assign lower = 4'(partner_spin(issue_direction[2:0], spin) - 2'd2) * 4'd3 + 4'(column);

  assign decode_enable = ~stall | ~rst_n;

  dslash_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_enable),
    .scan_en(scan_en),
    .gclk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      link_phase_q <= 1'b0;
      upper_q <= 6'd0;
      lower_re_q <= 12'd0;
      lower_im_q <= 12'd0;
      subtract_re_q <= 1'b0;
      subtract_im_q <= 1'b0;
    end else begin
      link_phase_q <= (issue_direction < 4'd8);
      upper_q <= 6'd1 << upper;
      lower_re_q <= 12'd1 << {lower, phase[0]};
      lower_im_q <= 12'd1 << {lower, ~phase[0]};
      subtract_re_q <= (phase == PHASE_PLUS_I) | (phase == PHASE_MINUS_ONE);
      subtract_im_q <= (phase == PHASE_MINUS_ONE) | (phase == PHASE_MINUS_I);
    end
  end

  // HALF-SPINOR ELEMENT
  // h = psi[s][col] + p psi[pi(s)][col], exact in 17 bits.
  logic [23:0][15:0] mantissa;
  logic [15:0] upper_re;
  logic [15:0] upper_im;
  logic [15:0] lower_re;
  logic [15:0] lower_im;
  logic signed [16:0] upper_wide_re;
  logic signed [16:0] upper_wide_im;
  logic signed [16:0] lower_wide_re;
  logic signed [16:0] lower_wide_im;
  logic signed [16:0] half_re;
  logic signed [16:0] half_im;
  logic [7:0] distance;
  logic [5:0] shift;

  assign mantissa = mantissa_q;

  always_comb begin
    upper_re = '0;
    upper_im = '0;
    lower_re = '0;
    lower_im = '0;
    for (int i = 0; i < 6; i++) begin
      upper_re = upper_re | (mantissa[2 * i] & {16{upper_q[i]}});
      upper_im = upper_im | (mantissa[2 * i + 1] & {16{upper_q[i]}});
    end
    for (int i = 0; i < 12; i++) begin
      lower_re = lower_re | (mantissa[12 + i] & {16{lower_re_q[i]}});
      lower_im = lower_im | (mantissa[12 + i] & {16{lower_im_q[i]}});
    end
  end

  assign upper_wide_re = 17'(signed'(upper_re));
  assign upper_wide_im = 17'(signed'(upper_im));
  assign lower_wide_re = 17'(signed'(lower_re));
  assign lower_wide_im = 17'(signed'(lower_im));
  assign half_re = subtract_re_q ? upper_wide_re - lower_wide_re : upper_wide_re + lower_wide_re;
  assign half_im = subtract_im_q ? upper_wide_im - lower_wide_im : upper_wide_im + lower_wide_im;

  assign distance = emax - exponent_q;
  assign shift = (distance > 8'd63) ? 6'd63 : distance[5:0];

  // BUS V
  logic bus_enable;
  logic bus_clk;

  assign bus_enable = ~stall | ~rst_n;

  dslash_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_enable),
    .scan_en(scan_en),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (link_phase_q) begin
      bus_v_re <= half_re;
      bus_v_im <= half_im;
      bus_v_shift <= shift;
      bus_v_scale <= 1'b0;
    end else begin
      bus_v_re <= clover_v_re;
      bus_v_im <= clover_v_im;
      bus_v_shift <= clover_v_shift;
      bus_v_scale <= clover_v_scale;
    end
  end

endmodule
