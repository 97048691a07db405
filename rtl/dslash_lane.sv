// One complex multiply-accumulate lane of the array.
module dslash_lane
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES,
  parameter int LANE = 0,
  localparam int ACCS = (LANES == 3) ? 5 : 4,        // acc[4] holds the rebuild at three lanes
  localparam int TARGET_BITS = (LANES == 3) ? 3 : 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,

  // ISSUE CONTROLS
  input  logic [ACCS-1:0] issue_write,  // accumulators that this product writes
  input  logic [TARGET_BITS-1:0] issue_a_target,
  input  logic [1:0] issue_a_phase,
  input  logic issue_b_active,
  input  logic issue_b_target,          // 0: acc[2], 1: acc[3]
  input  logic [1:0] issue_b_phase,
  input  logic issue_load,
  input  logic [4:0] issue_bank_target,  // banked lane: accumulator 0..23

  // OPERANDS
  input  logic signed [16:0] vector_re,
  input  logic signed [16:0] vector_im,
  input  logic [5:0] vector_shift,
  input  logic vector_scale,
  input  logic signed [15:0] matrix_re,
  input  logic signed [15:0] matrix_im,
  input  logic matrix_conj,
  input  logic matrix_neg,

  output logic [ACCS-1:0][ACC_WIDTH-1:0] acc_re,
  output logic [ACCS-1:0][ACC_WIDTH-1:0] acc_im,
  output logic [23:0][ACC_WIDTH-1:0] bank_re,
  output logic [23:0][ACC_WIDTH-1:0] bank_im
);

  localparam int LINK_LANES = (LANES == 5) ? 4 : LANES;
  localparam bit TWO_PORTS = LANES == 3 || LANE < LINK_LANES - 1;
  localparam bit BANKED = LANE == 4;
  localparam int WRITES = BANKED ? 1 : ACCS;   // a banked lane carries one valid bit
  localparam int COMBINED_WIDTH = 34;
  localparam int ALIGNED_WIDTH = 37;

  // CONTROL PIPELINE
  logic [WRITES-1:0] multiply_write_q;
  logic [WRITES-1:0] combine_write_q;
  logic [WRITES-1:0] align_write_q;
  logic control_gclk;

  dslash_clock_gate u_gate_control (
    .clk(clk),
    .enable(~stall | ~rst_n),
    .scan_en(scan_en),
    .gclk(control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (!rst_n) begin
      multiply_write_q <= '0;
      combine_write_q <= '0;
      align_write_q <= '0;
    end else begin
      multiply_write_q <= issue_write[WRITES-1:0];
      combine_write_q <= multiply_write_q;
      align_write_q <= combine_write_q;
    end
  end

  // BOOTH MULTIPLIER
  // Stage 1 keeps each 17x16 product in carry-save form. Radix-4 Booth
  // digits of the matrix entry select the vector element, and a tree of
  // 3:2 compressors takes the nine rows down to two. The carry-propagate
  // add is left to stage 2, because it does not fit beside the multiply
  // array in one cycle at the SS corner.
  typedef struct packed {
    logic [COMBINED_WIDTH-1:0] sum;
    logic [COMBINED_WIDTH-1:0] carry;
  } redundant_t;

  // Each row keeps its sign as a complement at bit 17 in place of a sign
  // extension. The constant row takes back the 2^(17 + 2j) that this adds.
  localparam logic [COMBINED_WIDTH-1:0] SIGN_CORRECTION = 34'h3_5556_0000;

  function automatic redundant_t compress(input logic [COMBINED_WIDTH-1:0] x, input logic [COMBINED_WIDTH-1:0] y,
                                          input logic [COMBINED_WIDTH-1:0] z);
    compress.sum = x ^ y ^ z;
    compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic redundant_t multiply(input logic signed [16:0] multiplicand, input logic signed [15:0] multiplier);
    logic [COMBINED_WIDTH-1:0] row [9];
    logic [17:0] magnitude;
    logic [17:0] selected;
    logic low;
    logic one;
    logic two;
    logic negative;
    redundant_t first [3];
    redundant_t second [2];
    redundant_t third;

    row[8] = SIGN_CORRECTION;
    for (int digit = 0; digit < 8; digit++) begin
      low = digit == 0 ? 1'b0 : multiplier[2 * digit - 1];
      one = multiplier[2 * digit] ^ low;
      two = (multiplier[2 * digit + 1] & ~multiplier[2 * digit] & ~low) | (~multiplier[2 * digit + 1] & multiplier[2 * digit] & low);
      negative = multiplier[2 * digit + 1];
      magnitude = one ? {multiplicand[16], multiplicand} : (two ? {multiplicand, 1'b0} : 18'd0);
      selected = magnitude ^ {18{negative}};
      row[digit] = COMBINED_WIDTH'({~selected[17], selected[16:0]}) << (2 * digit);
      row[8][2 * digit] = negative;
    end

    first[0] = compress(row[0], row[1], row[2]);
    first[1] = compress(row[3], row[4], row[5]);
    first[2] = compress(row[6], row[7], row[8]);
    second[0] = compress(first[0].sum, first[0].carry, first[1].sum);
    second[1] = compress(first[1].carry, first[2].sum, first[2].carry);
    third = compress(second[0].sum, second[0].carry, second[1].sum);
    multiply = compress(third.sum, third.carry, second[1].carry);
  endfunction

  // STAGE 1: REAL PRODUCTS
  redundant_t product_ac_q;
  redundant_t product_bd_q;
  redundant_t product_ad_q;
  redundant_t product_bc_q;
  logic multiply_negate_q;
  logic multiply_cross_negate_q;        // conj xor neg, the sign of the d terms
  logic [5:0] multiply_shift_q;
  logic multiply_scale_q;
  logic [TARGET_BITS-1:0] multiply_a_target_q;
  logic [1:0] multiply_a_phase_q;
  logic multiply_b_active_q;
  logic multiply_b_target_q;
  logic [1:0] multiply_b_phase_q;
  logic multiply_load_q;
  logic multiply_gclk;

  dslash_clock_gate u_gate_multiply (
    .clk(clk),
    .enable((|issue_write & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    product_ac_q <= multiply(vector_re, matrix_re);
    product_bd_q <= multiply(vector_im, matrix_im);
    product_ad_q <= multiply(vector_re, matrix_im);
    product_bc_q <= multiply(vector_im, matrix_re);
    multiply_negate_q <= matrix_neg;
    multiply_cross_negate_q <= matrix_conj ^ matrix_neg;
    multiply_shift_q <= vector_shift;
    multiply_scale_q <= vector_scale;
    multiply_a_target_q <= issue_a_target;
    multiply_a_phase_q <= issue_a_phase;
    multiply_b_active_q <= issue_b_active;
    multiply_b_target_q <= issue_b_target;
    multiply_b_phase_q <= issue_b_phase;
    multiply_load_q <= issue_load;
  end

  // STAGE 2: COMPLEX COMBINE
  // re = ac - bd and im = ad + bc, with conj flipping the d terms and neg
  // flipping both results. A negated product is the complement of both
  // its vectors plus two, so each sum takes a small constant beside the
  // four vectors.
  logic negate_bd;
  logic [COMBINED_WIDTH-1:0] mask_ac;
  logic [COMBINED_WIDTH-1:0] mask_bd;
  logic [COMBINED_WIDTH-1:0] mask_ad;
  logic [COMBINED_WIDTH-1:0] mask_bc;
  logic [2:0] correction_re;
  logic [2:0] correction_im;

  assign negate_bd = ~multiply_cross_negate_q;
  assign mask_ac = {COMBINED_WIDTH{multiply_negate_q}};
  assign mask_bd = {COMBINED_WIDTH{negate_bd}};
  assign mask_ad = {COMBINED_WIDTH{multiply_cross_negate_q}};
  assign mask_bc = {COMBINED_WIDTH{multiply_negate_q}};
  assign correction_re = {multiply_negate_q & negate_bd, multiply_negate_q ^ negate_bd, 1'b0};
  assign correction_im = {multiply_cross_negate_q & multiply_negate_q, multiply_cross_negate_q ^ multiply_negate_q, 1'b0};

  logic signed [COMBINED_WIDTH-1:0] combined_re_q;
  logic signed [COMBINED_WIDTH-1:0] combined_im_q;
  logic [5:0] combine_shift_q;
  logic combine_scale_q;
  logic [TARGET_BITS-1:0] combine_a_target_q;
  logic [1:0] combine_a_phase_q;
  logic combine_b_active_q;
  logic combine_b_target_q;
  logic [1:0] combine_b_phase_q;
  logic combine_load_q;
  logic combine_gclk;

  dslash_clock_gate u_gate_combine (
    .clk(clk),
    .enable((|multiply_write_q & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(combine_gclk)
  );

  always_ff @(posedge combine_gclk) begin
    combined_re_q <= (product_ac_q.sum ^ mask_ac) + (product_ac_q.carry ^ mask_ac)
                   + (product_bd_q.sum ^ mask_bd) + (product_bd_q.carry ^ mask_bd) + COMBINED_WIDTH'(correction_re);
    combined_im_q <= (product_ad_q.sum ^ mask_ad) + (product_ad_q.carry ^ mask_ad)
                   + (product_bc_q.sum ^ mask_bc) + (product_bc_q.carry ^ mask_bc) + COMBINED_WIDTH'(correction_im);
    combine_shift_q <= multiply_shift_q;
    combine_scale_q <= multiply_scale_q;
    combine_a_target_q <= multiply_a_target_q;
    combine_a_phase_q <= multiply_a_phase_q;
    combine_b_active_q <= multiply_b_active_q;
    combine_b_target_q <= multiply_b_target_q;
    combine_b_phase_q <= multiply_b_phase_q;
    combine_load_q <= multiply_load_q;
  end

  // STAGE 3: ALIGNMENT
  logic signed [ALIGNED_WIDTH-1:0] scaled_re;
  logic signed [ALIGNED_WIDTH-1:0] scaled_im;

  assign scaled_re = combine_scale_q ? {combined_re_q, 3'b000} : ALIGNED_WIDTH'(combined_re_q);
  assign scaled_im = combine_scale_q ? {combined_im_q, 3'b000} : ALIGNED_WIDTH'(combined_im_q);

  logic signed [ALIGNED_WIDTH-1:0] aligned_re_q;
  logic signed [ALIGNED_WIDTH-1:0] aligned_im_q;
  logic [TARGET_BITS-1:0] align_a_target_q;
  logic [1:0] align_a_phase_q;
  logic align_b_active_q;
  logic align_b_target_q;
  logic [1:0] align_b_phase_q;
  logic align_load_q;
  logic align_gclk;

  dslash_clock_gate u_gate_align (
    .clk(clk),
    .enable((|combine_write_q & ~stall) | ~rst_n),
    .scan_en(scan_en),
    .gclk(align_gclk)
  );

  always_ff @(posedge align_gclk) begin
    aligned_re_q <= scaled_re >>> combine_shift_q;
    aligned_im_q <= scaled_im >>> combine_shift_q;
    align_a_target_q <= combine_a_target_q;
    align_a_phase_q <= combine_a_phase_q;
    align_b_active_q <= combine_b_active_q;
    align_b_target_q <= combine_b_target_q;
    align_b_phase_q <= combine_b_phase_q;
    align_load_q <= combine_load_q;
  end

  // STAGE 4: PHASE AND ACCUMULATE
  // A phase is a swap of re and im and a negation of either. The negation
  // is a complement here and a carry into the accumulator adder.
  logic [ACC_WIDTH-1:0] extended_re;
  logic [ACC_WIDTH-1:0] extended_im;
  logic [ACC_WIDTH-1:0] sum_a_re;
  logic [ACC_WIDTH-1:0] sum_a_im;

  assign extended_re = ACC_WIDTH'(aligned_re_q);
  assign extended_im = ACC_WIDTH'(aligned_im_q);

  logic swap_a;
  logic negate_a_re;
  logic negate_a_im;
  logic [ACC_WIDTH-1:0] base_a_re;
  logic [ACC_WIDTH-1:0] base_a_im;
  logic [ACC_WIDTH-1:0] addend_a_re;
  logic [ACC_WIDTH-1:0] addend_a_im;

  assign swap_a = align_a_phase_q[0];
  assign negate_a_re = align_a_phase_q[0] ^ align_a_phase_q[1];
  assign negate_a_im = align_a_phase_q[1];
  assign base_a_re = align_load_q ? '0 : acc_re[align_a_target_q];
  assign base_a_im = align_load_q ? '0 : acc_im[align_a_target_q];
  assign addend_a_re = (swap_a ? extended_im : extended_re) ^ {ACC_WIDTH{negate_a_re}};
  assign addend_a_im = (swap_a ? extended_re : extended_im) ^ {ACC_WIDTH{negate_a_im}};
  assign sum_a_re = base_a_re + addend_a_re + ACC_WIDTH'(negate_a_re);
  assign sum_a_im = base_a_im + addend_a_im + ACC_WIDTH'(negate_a_im);

  // ACCUMULATORS
  // Port A writes acc[0..2] and port B acc[2..3] on a two-port lane, so
  // only acc[2] needs a choice. The single-port lane writes all four from A.
  // At three lanes port A also writes the rebuild's acc[4].
  logic [ACCS-1:0][ACC_WIDTH-1:0] write_re;
  logic [ACCS-1:0][ACC_WIDTH-1:0] write_im;

  if (TWO_PORTS) begin : g_port_b
    logic swap_b;
    logic negate_b_re;
    logic negate_b_im;
    logic [ACC_WIDTH-1:0] base_b_re;
    logic [ACC_WIDTH-1:0] base_b_im;
    logic [ACC_WIDTH-1:0] addend_b_re;
    logic [ACC_WIDTH-1:0] addend_b_im;
    logic [ACC_WIDTH-1:0] sum_b_re;
    logic [ACC_WIDTH-1:0] sum_b_im;

    assign swap_b = align_b_phase_q[0];
    assign negate_b_re = align_b_phase_q[0] ^ align_b_phase_q[1];
    assign negate_b_im = align_b_phase_q[1];
    assign base_b_re = align_load_q ? '0 : acc_re[{1'b1, align_b_target_q}];
    assign base_b_im = align_load_q ? '0 : acc_im[{1'b1, align_b_target_q}];
    assign addend_b_re = (swap_b ? extended_im : extended_re) ^ {ACC_WIDTH{negate_b_re}};
    assign addend_b_im = (swap_b ? extended_re : extended_im) ^ {ACC_WIDTH{negate_b_im}};
    assign sum_b_re = base_b_re + addend_b_re + ACC_WIDTH'(negate_b_re);
    assign sum_b_im = base_b_im + addend_b_im + ACC_WIDTH'(negate_b_im);

    assign write_re[0] = sum_a_re;
    assign write_im[0] = sum_a_im;
    assign write_re[1] = sum_a_re;
    assign write_im[1] = sum_a_im;
    assign write_re[2] = align_b_active_q ? sum_b_re : sum_a_re;
    assign write_im[2] = align_b_active_q ? sum_b_im : sum_a_im;
    assign write_re[3] = sum_b_re;
    assign write_im[3] = sum_b_im;

    if (ACCS > 4) begin : g_rebuild_acc
      assign write_re[4] = sum_a_re;
      assign write_im[4] = sum_a_im;
    end
  end else begin : g_port_a_only
    assign write_re = {ACCS{sum_a_re}};
    assign write_im = {ACCS{sum_a_im}};
  end

  for (genvar index = 0; index < (BANKED ? 0 : ACCS); index++) begin : g_acc
    logic [ACC_WIDTH-1:0] value_re_q;
    logic [ACC_WIDTH-1:0] value_im_q;
    logic acc_gclk;

    dslash_clock_gate u_gate_acc (
      .clk(clk),
      .enable((align_write_q[index] & ~stall) | ~rst_n),
      .scan_en(scan_en),
      .gclk(acc_gclk)
    );

    always_ff @(posedge acc_gclk) begin
      value_re_q <= write_re[index];
      value_im_q <= write_im[index];
    end

    assign acc_re[index] = value_re_q;
    assign acc_im[index] = value_im_q;
  end

  // BANKED ACCUMULATORS
  // Lane 4 has 24 accumulators, so its loop does not read through a 24-way select. The next product's accumulator is
  // read one cycle early into a base register, and when it is the one that the product ahead writes in that cycle,
  // the adder's result is taken instead.
  if (BANKED) begin : g_bank
    logic [4:0] multiply_target_q;
    logic [4:0] combine_target_q;
    logic [4:0] align_target_q;
    logic [ACC_WIDTH-1:0] base_re_q;
    logic [ACC_WIDTH-1:0] base_im_q;
    logic [ACC_WIDTH-1:0] sum_re;
    logic [ACC_WIDTH-1:0] sum_im;
    logic [23:0][ACC_WIDTH-1:0] value_re;
    logic [23:0][ACC_WIDTH-1:0] value_im;
    logic bypass;

    always_ff @(posedge multiply_gclk) begin
      multiply_target_q <= issue_bank_target;
    end

    always_ff @(posedge combine_gclk) begin
      combine_target_q <= multiply_target_q;
    end

    assign sum_re = base_re_q + extended_re;
    assign sum_im = base_im_q + extended_im;
    assign bypass = align_write_q[0] & (align_target_q == combine_target_q);

    always_ff @(posedge align_gclk) begin
      align_target_q <= combine_target_q;
      if (combine_load_q) begin
        base_re_q <= '0;
        base_im_q <= '0;
      end else if (bypass) begin
        base_re_q <= sum_re;
        base_im_q <= sum_im;
      end else begin
        base_re_q <= value_re[combine_target_q];
        base_im_q <= value_im[combine_target_q];
      end
    end

    for (genvar index = 0; index < 24; index++) begin : g_acc
      logic [ACC_WIDTH-1:0] value_re_q;
      logic [ACC_WIDTH-1:0] value_im_q;
      logic acc_gclk;

      dslash_clock_gate u_gate_acc (
        .clk(clk),
        .enable((align_write_q[0] & (align_target_q == 5'(index)) & ~stall) | ~rst_n),
        .scan_en(scan_en),
        .gclk(acc_gclk)
      );

      always_ff @(posedge acc_gclk) begin
        value_re_q <= sum_re;
        value_im_q <= sum_im;
      end

      assign value_re[index] = value_re_q;
      assign value_im[index] = value_im_q;
    end

    assign bank_re = value_re;
    assign bank_im = value_im;

`ifndef SYNTHESIS
    // Shift mode loads registers without their enables, so the checks stand
    // down from the start of shift mode until rst_n has reset the state.
    logic shifted_q = 1'b0;
    logic checks_off;

    always_ff @(posedge clk) shifted_q <= scan_en | (shifted_q & rst_n);
    assign checks_off = !rst_n | scan_en | shifted_q;

    // The base register reads the bank with a 5-bit target, and the RTL gives x past entry 23. Whenever the value read
    // is taken (this lane's write is in the combine stage, the pipeline moves, and neither a fresh load nor the bypass
    // takes its place), the target names one of the 24 accumulators.
    assert property (@(posedge clk) disable iff (checks_off)
      (combine_write_q[0] & ~stall & ~combine_load_q & ~bypass) |-> (combine_target_q < 5'd24))
      else $error("lane 4 reads its accumulator bank past entry 23: target %0d", combine_target_q);
`endif
    assign acc_re = '0;
    assign acc_im = '0;
  end else begin : g_no_bank
    assign bank_re = '0;
    assign bank_im = '0;
  end

endmodule
