// Wilson-clover Dirac operator tile.
module dslash_tile
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES,
  localparam int LINK_LANES = (LANES == 5) ? 4 : LANES,
  localparam int ACCS = (LANES == 3) ? 5 : 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // INPUT STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic [7:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  // RESULT STREAM
  output logic [63:0] res_data,
  output logic res_valid,
  input  logic res_hold,

  // CONFIGURATION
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

  // SCAN
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  if (LANES < 3 || LANES > 5) begin : g_lanes_check
    $error("dslash_tile: LANES must be 3, 4 or 5, not %0d", LANES);
  end

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // SEQUENCER
  logic [STALL_COPIES-1:0] stall;
  logic [7:0] slices;
  logic hold_cycle;
  logic starve_cycle;
  logic stream_active;
  logic framing_error;
  logic result_sent;
  logic [6:0] position;
  logic [3:0] direction;
  logic [2:0] step;
  logic [6:0] issue_pos;
  logic in_preamble;
  logic in_leadin;
  logic in_site;
  logic in_drain;
  logic slot;
  logic has_next;
  logic last_site;
  logic [1:0] site_t;
  logic [4:0] site_k;
  logic [1:0] next_t;
  logic [4:0] next_k;
  logic first_slice;
  logic last_slice;
  logic [7:0] site_base;
  logic [7:0] next_base;
  logic norm_start;
  logic norm_second;
  logic short_period;
  logic [2:0] site_phase;

  dslash_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .res_hold(res_hold),
    .slices(slices),
    .stall(stall),
    .hold_cycle(hold_cycle),
    .starve_cycle(starve_cycle),
    .stream_active(stream_active),
    .position(position),
    .direction(direction),
    .step(step),
    .issue_pos(issue_pos),
    .in_preamble(in_preamble),
    .in_leadin(in_leadin),
    .in_site(in_site),
    .in_drain(in_drain),
    .slot(slot),
    .has_next(has_next),
    .last_site(last_site),
    .site_t(site_t),
    .site_k(site_k),
    .next_t(next_t),
    .next_k(next_k),
    .first_slice(first_slice),
    .last_slice(last_slice),
    .site_base(site_base),
    .next_base(next_base),
    .norm_start(norm_start),
    .norm_second(norm_second),
    .short_period(short_period),
    .site_phase(site_phase)
  );

  // INPUT
  logic bank_write;
  logic [1:0] bank_write_index;
  logic [7:0] bank_write_addr;
  logic [255:0] bank_wdata;
  logic link_write;
  logic [7:0] link_write_addr;
  logic site_write;
  logic [7:0] site_write_addr;
  logic [127:0] stage_wdata;
  logic [7:0] own_exponent;
  logic [8:0] clover_load;

  dslash_input #(
    .LANES(LANES)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[1]),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .position(position),
    .in_preamble(in_preamble),
    .in_site(in_site),
    .in_drain(in_drain),
    .slot(slot),
    .last_site(last_site),
    .site_base(site_base),
    .next_base(next_base),
    .short_period(short_period),
    .bank_write(bank_write),
    .bank_write_index(bank_write_index),
    .bank_write_addr(bank_write_addr),
    .bank_wdata(bank_wdata),
    .link_write(link_write),
    .link_write_addr(link_write_addr),
    .site_write(site_write),
    .site_write_addr(site_write_addr),
    .stage_wdata(stage_wdata),
    .clover_load(clover_load),
    .own_exponent(own_exponent),
    .framing_error(framing_error)
  );

  // GATHER
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [3:0][7:0] bank_addr;
  logic [3:0][255:0] bank_rdata;
  logic [255:0] bank_word;
  logic [7:0] emax;
  logic [7:0] e_own;
  logic [7:0] norm_emax;
  logic [1:0][5:0] clover_shift;

  dslash_gather #(
    .LANES(LANES)
  ) u_gather (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[2]),
    .scan_en(scan_en),
    .position(position),
    .direction(direction),
    .step(step),
    .in_leadin(in_leadin),
    .in_site(in_site),
    .has_next(has_next),
    .site_t(site_t),
    .site_k(site_k),
    .next_t(next_t),
    .next_k(next_k),
    .short_period(short_period),
    .bank_write(bank_write),
    .bank_write_index(bank_write_index),
    .bank_write_addr(bank_write_addr),
    .own_exponent(own_exponent),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_rdata(bank_rdata),
    .bank_word(bank_word),
    .emax(emax),
    .e_own(e_own),
    .norm_emax(norm_emax),
    .clover_shift(clover_shift)
  );

  // PROJECTOR
  logic signed [16:0] clover_v_re;
  logic signed [16:0] clover_v_im;
  logic [5:0] clover_v_shift;
  logic clover_v_scale;
  logic signed [16:0] bus_v_re;
  logic signed [16:0] bus_v_im;
  logic [5:0] bus_v_shift;
  logic bus_v_scale;
  logic [31:0] rebuild_v;

  dslash_project #(
    .LANES(LANES)
  ) u_project (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[3]),
    .scan_en(scan_en),
    .position(position),
    .direction(direction),
    .step(step),
    .short_period(short_period),
    .bank_word(bank_word),
    .emax(emax),
    .clover_v_re(clover_v_re),
    .clover_v_im(clover_v_im),
    .clover_v_shift(clover_v_shift),
    .clover_v_scale(clover_v_scale),
    .rebuild_v(rebuild_v),
    .bus_v_re(bus_v_re),
    .bus_v_im(bus_v_im),
    .bus_v_shift(bus_v_shift),
    .bus_v_scale(bus_v_scale)
  );

  // LINK UNIT
  logic link_ce;
  logic link_we;
  logic [7:0] link_addr;
  logic [127:0] link_rdata;
  logic site_ce;
  logic site_we;
  logic [7:0] site_addr;
  logic [127:0] site_rdata;
  logic signed [16:0] bus_r_re;
  logic signed [16:0] bus_r_im;
  logic [5:0] bus_r_shift;
  logic bus_r_scale;
  logic [LINK_LANES-1:0][15:0] matrix_re;
  logic [LINK_LANES-1:0][15:0] matrix_im;
  logic [LINK_LANES-1:0] matrix_conj;
  logic [LINK_LANES-1:0] matrix_neg;
  logic [LINK_LANES-1:0][ACCS-1:0][ACC_WIDTH-1:0] acc_re;
  logic [LINK_LANES-1:0][ACCS-1:0][ACC_WIDTH-1:0] acc_im;
  logic [ACC_WIDTH-1:0] rebuild_re;
  logic [ACC_WIDTH-1:0] rebuild_im;
  logic [2:0][ACC_WIDTH-1:0] rebuild_lanes_re;
  logic [2:0][ACC_WIDTH-1:0] rebuild_lanes_im;

  logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] sum_re;
  logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] sum_im;

  // The rebuild is summed in lane 3's acc[3], or at three lanes in acc[4] of lanes 0..2, which the normalizer does
  // not read.
  if (LANES == 3) begin : g_three_rebuild
    assign rebuild_re = '0;
    assign rebuild_im = '0;
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      assign rebuild_lanes_re[lane] = acc_re[lane][4];
      assign rebuild_lanes_im[lane] = acc_im[lane][4];
      assign sum_re[lane] = acc_re[lane][3:0];
      assign sum_im[lane] = acc_im[lane][3:0];
    end
  end else begin : g_rebuild
    assign rebuild_re = acc_re[3][3];
    assign rebuild_im = acc_im[3][3];
    assign rebuild_lanes_re = '0;
    assign rebuild_lanes_im = '0;
    assign sum_re = acc_re;
    assign sum_im = acc_im;
  end
  logic signed [16:0] bus_w_re;
  logic signed [16:0] bus_w_im;
  logic [5:0] bus_w_shift;
  logic bus_w_scale;
  logic [15:0] lane4_matrix_re;
  logic [15:0] lane4_matrix_im;
  logic lane4_matrix_conj;
  logic lane4_write;
  logic [4:0] lane4_target;
  logic lane4_load;
  logic [23:0][ACC_WIDTH-1:0] bank_re;
  logic [23:0][ACC_WIDTH-1:0] bank_im;

  dslash_link #(
    .LANES(LANES)
  ) u_link (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[7:4]),
    .scan_en(scan_en),
    .position(position),
    .direction(direction),
    .step(step),
    .in_site(in_site),
    .has_next(has_next),
    .first_slice(first_slice),
    .last_slice(last_slice),
    .site_base(site_base),
    .next_base(next_base),
    .short_period(short_period),
    .site_phase(site_phase),
    .site_parity(site_k[0]),
    .next_parity(next_k[0]),
    .link_write(link_write),
    .link_write_addr(link_write_addr),
    .site_write(site_write),
    .site_write_addr(site_write_addr),
    .stage_wdata(stage_wdata),
    .clover_load(clover_load),
    .link_ce(link_ce),
    .link_we(link_we),
    .link_addr(link_addr),
    .link_rdata(link_rdata),
    .site_ce(site_ce),
    .site_we(site_we),
    .site_addr(site_addr),
    .site_rdata(site_rdata),
    .rebuild_re(rebuild_re),
    .rebuild_im(rebuild_im),
    .rebuild_lanes_re(rebuild_lanes_re),
    .rebuild_lanes_im(rebuild_lanes_im),
    .emax(emax),
    .e_own(e_own),
    .clover_shift(clover_shift),
    .clover_v_re(clover_v_re),
    .clover_v_im(clover_v_im),
    .clover_v_shift(clover_v_shift),
    .clover_v_scale(clover_v_scale),
    .bus_r_re(bus_r_re),
    .bus_r_im(bus_r_im),
    .bus_r_shift(bus_r_shift),
    .bus_r_scale(bus_r_scale),
    .rebuild_v(rebuild_v),
    .matrix_re(matrix_re),
    .matrix_im(matrix_im),
    .matrix_conj(matrix_conj),
    .matrix_neg(matrix_neg),
    .bus_w_re(bus_w_re),
    .bus_w_im(bus_w_im),
    .bus_w_shift(bus_w_shift),
    .bus_w_scale(bus_w_scale),
    .lane4_matrix_re(lane4_matrix_re),
    .lane4_matrix_im(lane4_matrix_im),
    .lane4_matrix_conj(lane4_matrix_conj),
    .lane4_write(lane4_write),
    .lane4_target(lane4_target),
    .lane4_load(lane4_load)
  );

  // ARRAY
  dslash_array #(
    .LANES(LANES)
  ) u_array (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[8]),
    .scan_en(scan_en),
    .issue_pos(issue_pos),
    .bus_v_re(bus_v_re),
    .bus_v_im(bus_v_im),
    .bus_v_shift(bus_v_shift),
    .bus_v_scale(bus_v_scale),
    .bus_r_re(bus_r_re),
    .bus_r_im(bus_r_im),
    .bus_r_shift(bus_r_shift),
    .bus_r_scale(bus_r_scale),
    .matrix_re(matrix_re),
    .matrix_im(matrix_im),
    .matrix_conj(matrix_conj),
    .matrix_neg(matrix_neg),
    .acc_re(acc_re),
    .acc_im(acc_im),
    .bus_w_re(bus_w_re),
    .bus_w_im(bus_w_im),
    .bus_w_shift(bus_w_shift),
    .bus_w_scale(bus_w_scale),
    .lane4_matrix_re(lane4_matrix_re),
    .lane4_matrix_im(lane4_matrix_im),
    .lane4_matrix_conj(lane4_matrix_conj),
    .lane4_write(lane4_write),
    .lane4_target(lane4_target),
    .lane4_load(lane4_load),
    .bank_re(bank_re),
    .bank_im(bank_im)
  );

  // NORMALIZER
  dslash_normalize #(
    .LANES(LANES)
  ) u_normalize (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[9]),
    .scan_en(scan_en),
    .norm_start(norm_start),
    .norm_emax(norm_emax),
    .acc_re(sum_re),
    .acc_im(sum_im),
    .norm_second(norm_second),
    .norm_bank(~site_k[0]),
    .bank_re(bank_re),
    .bank_im(bank_im),
    .res_data(res_data),
    .res_valid(res_valid),
    .result_sent(result_sent)
  );

  // CONFIGURATION
  dslash_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .slices(slices),
    .stream_active(stream_active),
    .framing_error(framing_error),
    .hold_cycle(hold_cycle),
    .starve_cycle(starve_cycle),
    .result_sent(result_sent)
  );

  // SPINOR BANKS
  dslash_sram_256x256 u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[10]),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  dslash_sram_256x256 u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[11]),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  dslash_sram_256x256 u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[12]),
    .scan_en(scan_en),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  dslash_sram_256x256 u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[13]),
    .scan_en(scan_en),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[3])
  );

  // STAGING
  dslash_sram_256x128 u_link_stage (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[14]),
    .scan_en(scan_en),
    .ce(link_ce),
    .we(link_we),
    .addr(link_addr),
    .wdata(stage_wdata),
    .rdata(link_rdata)
  );

  dslash_sram_256x128 u_site_stage (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall[15]),
    .scan_en(scan_en),
    .ce(site_ce),
    .we(site_we),
    .addr(site_addr),
    .wdata(stage_wdata),
    .rdata(site_rdata)
  );

  // CHECKS
`ifndef SYNTHESIS
  // Shift mode loads registers without their enables, so the checks stand
  // down from the start of shift mode until rst_n has reset the state.
  logic shifted_q = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) shifted_q <= scan_en | (shifted_q & rst_n);
  assign checks_off = !rst_n | scan_en | shifted_q;

  // No macro is enabled in a stalled cycle.
  assert property (@(posedge clk) disable iff (checks_off)
    stall[0] |-> !(u_bank0.u_macro.ce_in | u_bank1.u_macro.ce_in | u_bank2.u_macro.ce_in | u_bank3.u_macro.ce_in
      | u_link_stage.u_macro.ce_in | u_site_stage.u_macro.ce_in));

  if (LANES == 5) begin : g_five_checks
    logic [4:0] multiply_target;
    logic [4:0] combine_target;
    logic [4:0] align_target;
    logic multiply_valid;
    logic combine_valid;
    logic align_valid;
    logic second_bank;

    assign multiply_target = u_array.g_lane4.u_lane.g_bank.multiply_target_q;
    assign combine_target = u_array.g_lane4.u_lane.g_bank.combine_target_q;
    assign align_target = u_array.g_lane4.u_lane.g_bank.align_target_q;
    assign multiply_valid = u_array.g_lane4.u_lane.multiply_write_q[0];
    assign combine_valid = u_array.g_lane4.u_lane.combine_write_q[0];
    assign align_valid = u_array.g_lane4.u_lane.align_write_q[0];
    assign second_bank = ~site_k[0];

    // Lane 4 has nothing left for the bank that the second snapshot reads: no product in its pipeline and none
    // issued in that cycle.
    assert property (@(posedge clk) disable iff (checks_off)
      (norm_second & ~stall[0]) |-> !(multiply_valid && (multiply_target >= 5'd12) == second_bank)
        && !(combine_valid && (combine_target >= 5'd12) == second_bank)
        && !(align_valid && (align_target >= 5'd12) == second_bank)
        && !(lane4_write && (lane4_target >= 5'd12) == second_bank));

    // The shift of a bank is loaded while lane 4 neither decodes nor selects for that bank.
    for (genvar parity = 0; parity < 2; parity++) begin : g_shift_check
      assert property (@(posedge clk) disable iff (checks_off)
        u_gather.g_five_shift.g_parity[parity].enable
          |-> !(u_link.g_lane4.active_q && u_link.g_lane4.bank_q == 1'(parity))
            && !(u_link.g_lane4.valid_q && u_link.g_lane4.select_bank_q == 1'(parity)));
    end
  end
`endif

endmodule
