// Multiply-accumulate array: issue decode and the four lanes.
module dslash_array
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES,
  localparam int LINK_LANES = (LANES == 5) ? 4 : LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,
  input  logic [6:0] issue_pos,
  input  logic signed [16:0] bus_v_re,
  input  logic signed [16:0] bus_v_im,
  input  logic [5:0] bus_v_shift,
  input  logic bus_v_scale,
  input  logic signed [16:0] bus_r_re,
  input  logic signed [16:0] bus_r_im,
  input  logic [5:0] bus_r_shift,
  input  logic bus_r_scale,
  input  logic [LINK_LANES-1:0][15:0] matrix_re,
  input  logic [LINK_LANES-1:0][15:0] matrix_im,
  input  logic [LINK_LANES-1:0] matrix_conj,
  input  logic [LINK_LANES-1:0] matrix_neg,
  output logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] acc_re,
  output logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] acc_im,

  // LANE 4
  input  logic signed [16:0] bus_w_re,
  input  logic signed [16:0] bus_w_im,
  input  logic [5:0] bus_w_shift,
  input  logic bus_w_scale,
  input  logic [15:0] lane4_matrix_re,
  input  logic [15:0] lane4_matrix_im,
  input  logic lane4_matrix_conj,
  input  logic lane4_write,
  input  logic [4:0] lane4_target,
  input  logic lane4_load,
  output logic [23:0][ACC_WIDTH-1:0] bank_re,
  output logic [23:0][ACC_WIDTH-1:0] bank_im
);

  localparam int PERIOD = (264 + LANES - 1) / LANES;   // the longer period at five lanes

  // POSITION FIELDS
  // Positions 66 and above issue nothing.
  logic issue_valid;
  logic link_phase;
  logic [2:0] direction;
  logic [2:0] step;                     // c mod 6 in the link phase
  logic spin;
  logic [1:0] column;
  logic [4:0] clover_step;              // q = c - 48

  assign issue_valid = issue_pos < 7'(PERIOD);
  assign link_phase = issue_pos < 7'(LINK_CYCLES);
  assign clover_step = 5'(issue_pos - 7'(LINK_CYCLES));

  // Quotients come from parallel compares, not a divider, to keep the
  // issue decode shallow. The remainders need only the low bits.
  logic [2:0] clover_group;             // q div 3
  logic [1:0] clover_column;            // q mod 3

  always_comb begin
    direction = '0;
    for (int index = 1; index < 8; index++) begin
      if (issue_pos >= 7'(6 * index)) begin
        direction = 3'(index);
      end
    end
  end

  always_comb begin
    clover_group = '0;
    for (int index = 1; index < 6; index++) begin
      if (clover_step >= 5'(3 * index)) begin
        clover_group = 3'(index);
      end
    end
  end

  assign step = issue_pos[2:0] - 3'(direction * 3'd6);
  assign spin = step >= 3'd3;
  assign column = spin ? 2'(step - 3'd3) : 2'(step);
  assign clover_column = clover_step[1:0] - 2'(clover_group * 3'd3);

  // VECTOR LANES 0..2
  // Port A takes the upper spin and port B the lower spin that the
  // reconstruction names. In the clover phase only port A runs, into
  // acc[0] and acc[1] alternately and then acc[2], or acc[2] alone at
  // five lanes.
  logic [3:0] vector_write;
  logic [1:0] vector_a_target;
  logic vector_b_active;
  logic [1:0] partner;
  logic vector_load;

  assign partner = partner_spin(direction, spin);
  assign vector_b_active = link_phase;
  assign vector_load = link_phase && direction == 3'd0 && column == 2'd0;

  always_comb begin
    if (link_phase) begin
      vector_a_target = {1'b0, spin};
    end else if (clover_step < 5'd12 && LANES != 5) begin
      vector_a_target = {1'b0, clover_step[0]};
    end else begin
      vector_a_target = 2'd2;
    end
  end

  always_comb begin
    vector_write = '0;
    if (issue_valid) begin
      vector_write[vector_a_target] = 1'b1;
      if (link_phase) begin
        vector_write[partner] = 1'b1;
      end
    end
  end

  // REBUILD LANE 3
  // In the link phase term 0 of a cross product loads acc[3] and term 1
  // subtracts from it. In the clover phase acc[q mod 3] loads for q < 3,
  // or at five lanes acc[0] loads at q = 0.
  logic [3:0] rebuild_write;
  logic [1:0] rebuild_target;
  logic [1:0] rebuild_phase;
  logic rebuild_load;

  always_comb begin
    if (link_phase) begin
      rebuild_target = 2'd3;
      rebuild_phase = step[0] ? PHASE_MINUS_ONE : PHASE_PLUS_ONE;
      rebuild_load = ~step[0];
    end else if (LANES == 5) begin
      rebuild_target = 2'd0;
      rebuild_phase = PHASE_PLUS_ONE;
      rebuild_load = clover_step == 5'd0;
    end else begin
      rebuild_target = clover_column;
      rebuild_phase = PHASE_PLUS_ONE;
      rebuild_load = clover_step < 5'd3;
    end
  end

  always_comb begin
    rebuild_write = '0;
    if (issue_valid) begin
      rebuild_write[rebuild_target] = 1'b1;
    end
  end

  // LANES
  // The decode above follows the four- and five-lane schedules.
  if (LANES == 3) begin : g_lanes_check
    $error("dslash_array: the three-lane schedule (rebuild on lanes 0..2, clover on bus V) is not built");
  end

  logic [1:0] vector_b_phase;

  assign vector_b_phase = reconstruction_phase(direction, spin);

  for (genvar lane = 0; lane < LINK_LANES; lane++) begin : g_lane
    localparam bit REBUILD = lane == LINK_LANES - 1;

    dslash_lane #(
      .LANES(LANES),
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .stall(stall),
      .scan_en(scan_en),
      .issue_write(REBUILD ? rebuild_write : vector_write),
      .issue_a_target(REBUILD ? rebuild_target : vector_a_target),
      .issue_a_phase(REBUILD ? rebuild_phase : PHASE_PLUS_ONE),
      .issue_b_active(REBUILD ? 1'b0 : vector_b_active),
      .issue_b_target(partner[0]),
      .issue_b_phase(vector_b_phase),
      .issue_load(REBUILD ? rebuild_load : vector_load),
      .issue_bank_target(5'd0),
      .vector_re(REBUILD ? bus_r_re : bus_v_re),
      .vector_im(REBUILD ? bus_r_im : bus_v_im),
      .vector_shift(REBUILD ? bus_r_shift : bus_v_shift),
      .vector_scale(REBUILD ? bus_r_scale : bus_v_scale),
      .matrix_re(matrix_re[lane]),
      .matrix_im(matrix_im[lane]),
      .matrix_conj(matrix_conj[lane]),
      .matrix_neg(matrix_neg[lane]),
      .acc_re(acc_re[lane]),
      .acc_im(acc_im[lane]),
      .bank_re(),
      .bank_im()
    );
  end

  // LANE 4
  // Bus W carries the own spinor element, and every issue control comes from the link unit.
  if (LANES == 5) begin : g_lane4
    dslash_lane #(
      .LANES(LANES),
      .LANE(4)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .stall(stall),
      .scan_en(scan_en),
      .issue_write({3'd0, lane4_write}),
      .issue_a_target(2'd0),
      .issue_a_phase(PHASE_PLUS_ONE),
      .issue_b_active(1'b0),
      .issue_b_target(1'b0),
      .issue_b_phase(PHASE_PLUS_ONE),
      .issue_load(lane4_load),
      .issue_bank_target(lane4_target),
      .vector_re(bus_w_re),
      .vector_im(bus_w_im),
      .vector_shift(bus_w_shift),
      .vector_scale(bus_w_scale),
      .matrix_re(lane4_matrix_re),
      .matrix_im(lane4_matrix_im),
      .matrix_conj(lane4_matrix_conj),
      .matrix_neg(1'b0),
      .acc_re(),
      .acc_im(),
      .bank_re(bank_re),
      .bank_im(bank_im)
    );
  end else begin : g_no_lane4
    assign bank_re = '0;
    assign bank_im = '0;
  end

endmodule
