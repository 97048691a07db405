// Sequencer: stream state, period position, stall flags and their copies.
module dslash_sched
  import dslash_pkg::*;
#(
  parameter int LANES = `DSLASH_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // STREAM AND HOLD
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic res_hold,
  input  logic [7:0] slices,

  // STALL
  output logic [STALL_COPIES-1:0] stall,
  output logic hold_cycle,
  output logic starve_cycle,
  output logic stream_active,

  // SCHEDULE
  output logic [6:0] position,
  output logic [3:0] direction,     // position div 6, or div 8 at three lanes
  output logic [2:0] step,          // position mod 6, or mod 8
  output logic [6:0] issue_pos,
  output logic in_preamble,
  output logic in_leadin,
  output logic in_site,
  output logic in_drain,
  output logic slot,
  output logic has_next,            // site n+1 exists
  output logic last_site,           // site n is the stream's last
  output logic [1:0] site_t,        // slice of site n, mod 4
  output logic [4:0] site_k,
  output logic [1:0] next_t,        // slice of site n+1, mod 4
  output logic [4:0] next_k,
  output logic first_slice,         // site n lies on slice 0
  output logic last_slice,          // site n lies on slice T-1
  output logic [7:0] site_base,     // staging ring base of site n
  output logic [7:0] next_base,     // staging ring base of site n+1
  output logic norm_start,
  output logic norm_second,         // five lanes: lane 4's snapshot
  output logic short_period,        // five lanes: site n's period is 52 cycles
  output logic [2:0] site_phase     // five lanes: n mod 5
);

  localparam int PERIOD = (264 + LANES - 1) / LANES;   // the longer period at five lanes
  localparam logic [2:0] LAST_STEP = (LANES == 3) ? 3'd7 : 3'd5;   // a direction takes 8 cycles at three lanes
  localparam int PREAMBLE_BEATS = 720;
  localparam int RING_LAST_BASE = 240;

  // STALL FLAGS
  // The flags sit on the plain clock and load in every cycle, stalled or not.
  logic hold_q;
  logic owed_q;
  logic slot_q;
  logic owed_if_idle;
  logic owed_if_taken;
  logic owed_d;
  logic [STALL_COPIES-1:0] hold_copy;
  logic [STALL_COPIES-1:0] owed_copy;

  assign s_axis_tready = ~hold_q & (slot_q | owed_q);

  // owed(t+1) = (tready & ~tvalid) | (owed & hold), split so that tvalid meets one mux
  assign owed_if_idle = (~hold_q & (slot_q | owed_q)) | (owed_q & hold_q);
  assign owed_if_taken = owed_q & hold_q;
  assign owed_d = rst_n & (s_axis_tvalid ? owed_if_taken : owed_if_idle);

  always_ff @(posedge clk) begin
    hold_q <= rst_n & res_hold;
    owed_q <= owed_d;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STALL_COPIES; i++) begin
      hold_copy[i] <= rst_n & res_hold;
      owed_copy[i] <= owed_d;
    end
  end

  assign stall = hold_copy | owed_copy;
  assign hold_cycle = hold_q;
  assign starve_cycle = owed_q;

  // STREAM START
  // SLICES is taken with the first beat, which may arrive as an owed beat in a stalled cycle, so this group has its
  // own gate.
  logic handshake;
  logic first_beat;
  logic stream_end;
  logic active_q;
  logic [7:0] slices_last_q;        // T-1, so that SLICES = 0 gives 255
  logic active_enable;
  logic active_clk;

  assign handshake = s_axis_tvalid & s_axis_tready;
  assign first_beat = handshake & ~active_q;

  assign active_enable = first_beat | (stream_end & ~stall[0]) | ~rst_n;

  dslash_clock_gate u_active_gate (
    .clk(clk),
    .enable(active_enable),
    .scan_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= first_beat;
    end
  end

  always_ff @(posedge active_clk) begin
    if (first_beat) begin
      slices_last_q <= slices - 8'd1;
    end
  end

  assign stream_active = active_q;

  // STATE AND POSITION
  typedef enum logic [3:0] {
    PREAMBLE = 4'b0001,
    LEADIN = 4'b0010,
    SITE = 4'b0100,
    DRAIN = 4'b1000
  } state_t;

  state_t state_q;
  state_t state_d;
  logic [6:0] position_q;
  logic [6:0] position_d;
  logic [3:0] direction_q;
  logic [3:0] direction_d;
  logic [2:0] step_q;
  logic [2:0] step_d;
  logic [9:0] preamble_count_q;
  logic [9:0] preamble_count_d;
  logic preamble_end;
  logic period_end;

  assign in_preamble = state_q[0];
  assign in_leadin = state_q[1];
  assign in_site = state_q[2];
  assign in_drain = state_q[3];

  assign preamble_end = in_preamble & slot_q & (preamble_count_q == 10'(PREAMBLE_BEATS - 1));
  // PERIOD LENGTH
  // Five lanes count n mod 5 from the lead-in, which is n = -1, and the period of a site with n mod 5 = 0 is one
  // cycle short.
  logic short_q;
  logic [2:0] phase_q;

  if (LANES == 5) begin : g_five_period
    assign period_end = ~in_preamble & (position_q == (short_q ? 7'd51 : 7'd52));
  end else begin : g_period
    assign period_end = ~in_preamble & (position_q == 7'(PERIOD - 1));
  end
  assign stream_end = in_drain & period_end;

  // SITE COUNTERS
  logic [1:0] site_t_q;
  logic [4:0] site_k_q;
  logic [7:0] site_base_q;
  logic first_slice_q;
  logic last_slice_q;
  logic last_site_q;
  logic [7:0] next_t_q;
  logic [4:0] next_k_q;
  logic [7:0] next_base_q;
  logic next_last_slice_q;
  logic has_next_q;
  logic after_site_q;

  logic [7:0] later_t;               // site n+2
  logic [4:0] later_k;
  logic [7:0] later_base;
  logic next_last_site;

  assign later_k = next_k_q + 5'd1;
  assign later_t = next_t_q + 8'(next_k_q == 5'd31);
  assign later_base = (next_base_q == 8'(RING_LAST_BASE)) ? 8'd0 : next_base_q + 8'd12;
  assign next_last_site = next_last_slice_q & (next_k_q == 5'd31);

  // SLOT DECODE
  // The decode is for the cycle after this one and is registered, so tready leaves a flop through one gate.
  logic [6:0] following;
  logic [3:0] fill_beats;
  logic period_slot;
  logic slot_d;
  logic norm_start_d;

  assign following = position_q + 7'd1;
  assign fill_beats = next_last_slice_q ? 4'd0 : (next_k_q[0] ? 4'd6 : 4'd9);

  if (LANES == 5) begin : g_five_slots
    // A short site's clover beat 0 takes the last position of the period before.
    always_comb begin
      period_slot = 1'b0;
      if (following <= 7'd8) begin
        period_slot = in_site & (~short_q | (following <= 7'd7));
      end else if (following <= 7'd17) begin
        period_slot = has_next_q & ({following - 7'd9} < {3'd0, fill_beats});
      end else if (following <= 7'd24) begin
        period_slot = has_next_q;
      end else if (following >= 7'd27 && following <= 7'd30) begin
        period_slot = has_next_q;
      end else if (following >= 7'd33 && following <= 7'd36) begin
        period_slot = has_next_q;
      end else if (following == 7'd52) begin
        period_slot = has_next_q & (phase_q == 3'd4);
      end
    end
  end else if (LANES == 3) begin : g_three_slots
    // The third group of link beats comes two positions later, after the rebuild's reads of links 6 and 7.
    always_comb begin
      period_slot = 1'b0;
      if (following <= 7'd8) begin
        period_slot = in_site;
      end else if (following <= 7'd17) begin
        period_slot = has_next_q & ({following - 7'd9} < {3'd0, fill_beats});
      end else if (following <= 7'd24) begin
        period_slot = has_next_q;
      end else if (following >= 7'd27 && following <= 7'd30) begin
        period_slot = has_next_q;
      end else if (following >= 7'd35 && following <= 7'd38) begin
        period_slot = has_next_q;
      end
    end
  end else begin : g_slots
    always_comb begin
      period_slot = 1'b0;
      if (following <= 7'd8) begin
        period_slot = in_site;
      end else if (following <= 7'd17) begin
        period_slot = has_next_q & ({following - 7'd9} < {3'd0, fill_beats});
      end else if (following <= 7'd24) begin
        period_slot = has_next_q;
      end else if (following >= 7'd27 && following <= 7'd30) begin
        period_slot = has_next_q;
      end else if (following >= 7'd33 && following <= 7'd36) begin
        period_slot = has_next_q;
      end
    end
  end

  always_comb begin
    state_d = state_q;
    position_d = position_q;
    direction_d = direction_q;
    step_d = step_q;
    preamble_count_d = preamble_count_q;
    slot_d = 1'b0;
    norm_start_d = 1'b0;
    if (in_preamble) begin
      slot_d = 1'b1;
      if (slot_q) begin
        preamble_count_d = preamble_count_q + 10'd1;
      end
      if (preamble_end) begin
        state_d = LEADIN;
        preamble_count_d = 10'd0;
        slot_d = 1'b0;
      end
    end else if (period_end) begin
      position_d = 7'd0;
      direction_d = 4'd0;
      step_d = 3'd0;
      if (in_leadin) begin
        state_d = SITE;
      end else if (in_site) begin
        state_d = last_site_q ? DRAIN : SITE;
      end else begin
        state_d = PREAMBLE;
      end
      slot_d = (in_site & ~last_site_q) | in_leadin | in_drain;
    end else begin
      position_d = following;
      direction_d = (step_q == LAST_STEP) ? direction_q + 4'd1 : direction_q;
      step_d = (step_q == LAST_STEP) ? 3'd0 : step_q + 3'd1;
      slot_d = period_slot;
      norm_start_d = after_site_q & (following == 7'd3);
    end
  end

  // SCHEDULE REGISTERS
  logic schedule_enable;
  logic schedule_clk;

  assign schedule_enable = ~stall[0] | ~rst_n;

  dslash_clock_gate u_schedule_gate (
    .clk(clk),
    .enable(schedule_enable),
    .scan_en(scan_en),
    .gclk(schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      state_q <= PREAMBLE;
      position_q <= 7'd0;
      direction_q <= 4'd0;
      step_q <= 3'd0;
      issue_pos <= 7'd0;
      preamble_count_q <= 10'd0;
      slot_q <= 1'b0;
      norm_start <= 1'b0;
      after_site_q <= 1'b0;
    end else begin
      state_q <= state_d;
      position_q <= position_d;
      direction_q <= direction_d;
      step_q <= step_d;
      issue_pos <= position_d;
      preamble_count_q <= preamble_count_d;
      slot_q <= slot_d;
      norm_start <= norm_start_d;
      if (period_end) begin
        after_site_q <= in_site;
      end
    end
  end

  // FIVE-LANE PHASE
  logic norm_second_q;

  if (LANES == 5) begin : g_five_phase
    always_ff @(posedge schedule_clk) begin
      if (!rst_n) begin
        phase_q <= 3'd4;
        short_q <= 1'b0;
        norm_second_q <= 1'b0;
      end else begin
        if (preamble_end) begin
          phase_q <= 3'd4;
          short_q <= 1'b0;
        end else if (period_end) begin
          phase_q <= (phase_q == 3'd4) ? 3'd0 : phase_q + 3'd1;
          short_q <= (phase_q == 3'd4);
        end
        norm_second_q <= ~in_preamble & after_site_q & (following == 7'd10);
      end
    end
  end else begin : g_four_phase
    assign phase_q = 3'd0;
    assign short_q = 1'b0;
    assign norm_second_q = 1'b0;
  end

  assign norm_second = norm_second_q;
  assign short_period = short_q;
  assign site_phase = phase_q;

  // Site n+1 is set to site 0 when the lead-in starts, and every period end moves it into site n.
  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      has_next_q <= 1'b0;
      last_site_q <= 1'b0;
      first_slice_q <= 1'b0;
      last_slice_q <= 1'b0;
      next_last_slice_q <= 1'b0;
    end else if (preamble_end) begin
      has_next_q <= 1'b1;
      last_site_q <= 1'b0;
      next_last_slice_q <= (slices_last_q == 8'd0);
    end else if (period_end) begin
      has_next_q <= (in_leadin | (in_site & ~last_site_q)) & ~next_last_site;
      last_site_q <= next_last_site;
      first_slice_q <= (next_t_q == 8'd0);
      last_slice_q <= next_last_slice_q;
      next_last_slice_q <= (later_t == slices_last_q);
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (preamble_end) begin
      next_t_q <= 8'd0;
      next_k_q <= 5'd0;
      next_base_q <= 8'd0;
    end else if (period_end) begin
      site_t_q <= next_t_q[1:0];
      site_k_q <= next_k_q;
      site_base_q <= next_base_q;
      next_t_q <= later_t;
      next_k_q <= later_k;
      next_base_q <= later_base;
    end
  end

  assign position = position_q;
  assign direction = direction_q;
  assign step = step_q;
  assign slot = slot_q;
  assign has_next = has_next_q;
  assign last_site = last_site_q;
  assign site_t = site_t_q;
  assign site_k = site_k_q;
  assign next_t = next_t_q[1:0];
  assign next_k = next_k_q;
  assign first_slice = first_slice_q;
  assign last_slice = last_slice_q;
  assign site_base = site_base_q;
  assign next_base = next_base_q;

  // CHECKS
`ifndef SYNTHESIS
  // Shift mode loads registers without their enables, so the checks stand
  // down from the start of shift mode until rst_n has reset the state.
  logic shifted_q = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) shifted_q <= scan_en | (shifted_q & rst_n);
  assign checks_off = !rst_n | scan_en | shifted_q;

  logic stall_q;

  assign stall_q = hold_q | owed_q;

  // An owed beat is set only by a slot of an unstalled cycle without a handshake.
  assert property (@(posedge clk) disable iff (checks_off)
    $rose(owed_q) |-> $past(slot_q & ~stall_q & ~s_axis_tvalid));

  // It is cleared only by a handshake or by the reset.
  assert property (@(posedge clk) disable iff (checks_off)
    $fell(owed_q) |-> $past(handshake) || !$past(rst_n));

  // While a beat is owed the schedule stands still.
  assert property (@(posedge clk) disable iff (checks_off)
    owed_q |=> $stable(position_q) && $stable(state_q));

  // No beat is taken outside a slot unless it is owed.
  assert property (@(posedge clk) disable iff (checks_off)
    handshake |-> (slot_q & ~stall_q) | owed_q);

  // The copies follow the master flags.
  assert property (@(posedge clk) disable iff (checks_off)
    stall == {STALL_COPIES{stall_q}});

  // Direction and step follow the position.
  assert property (@(posedge clk) disable iff (checks_off)
    (7'(direction_q) * 7'(LAST_STEP + 1) + 7'(step_q) == position_q) && (step_q <= LAST_STEP));

  // The state is one-hot.
  assert property (@(posedge clk) disable iff (checks_off)
    $onehot(state_q));

  if (LANES == 5) begin : g_five_checks
    // The short period is the one of sites with n mod 5 = 0, and the lead-in counts as n = -1.
    assert property (@(posedge clk) disable iff (checks_off)
      (short_q == (phase_q == 3'd0)) && (phase_q <= 3'd4) && (!in_leadin || phase_q == 3'd4));
  end
`endif

endmodule
