// Neighbour gather from the spinor banks and the site's largest exponent.
module dslash_gather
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
  input  logic in_leadin,
  input  logic in_site,
  input  logic has_next,
  input  logic [1:0] site_t,        // slice of site n, mod 4
  input  logic [4:0] site_k,
  input  logic [1:0] next_t,        // slice of site n+1, mod 4
  input  logic [4:0] next_k,
  input  logic short_period,

  // WRITE REQUEST FROM THE INPUT
  input  logic bank_write,
  input  logic [1:0] bank_write_index,
  input  logic [7:0] bank_write_addr,
  input  logic [7:0] own_exponent,

  // BANK PORTS
  output logic [3:0] bank_ce,
  output logic [3:0] bank_we,
  output logic [3:0][7:0] bank_addr,
  input  logic [3:0][255:0] bank_rdata,

  // TO THE PROJECTOR AND THE NORMALIZER
  output logic [255:0] bank_word,
  output logic [7:0] emax,
  output logic [7:0] e_own,
  output logic [7:0] norm_emax,
  output logic [1:0][5:0] clover_shift   // five lanes: lane 4's own-product shift, one per site parity
);

  // NEIGHBOUR INDEX
  // Spinor index within a slice: halo face f at 8f + h, interior odd sites at 48 + (l >> 1).
  function automatic logic [6:0] neighbour_index(input logic [4:0] k, input logic parity, input logic [2:0] towards);
    logic [1:0] x;
    logic [1:0] y;
    logic [1:0] z;
    logic [5:0] l;
    y = k[2:1];
    z = k[4:3];
    x = {k[0], y[0] ^ z[0] ^ parity};
    l = {z, y, x};
    neighbour_index = 7'd48 + 7'(k);
    case (towards)
      3'd0: neighbour_index = (x == 2'd3) ? 7'(8 + {z, y[1]}) : 7'd48 + 7'((l + 6'd1) >> 1);
      3'd1: neighbour_index = (x == 2'd0) ? 7'({z, y[1]}) : 7'd48 + 7'((l - 6'd1) >> 1);
      3'd2: neighbour_index = (y == 2'd3) ? 7'(24 + {z, x[1]}) : 7'd48 + 7'((l + 6'd4) >> 1);
      3'd3: neighbour_index = (y == 2'd0) ? 7'(16 + {z, x[1]}) : 7'd48 + 7'((l - 6'd4) >> 1);
      3'd4: neighbour_index = (z == 2'd3) ? 7'(40 + {y, x[1]}) : 7'd48 + 7'((l + 6'd16) >> 1);
      3'd5: neighbour_index = (z == 2'd0) ? 7'(32 + {y, x[1]}) : 7'd48 + 7'((l - 6'd16) >> 1);
      default: neighbour_index = 7'd48 + 7'(k);
    endcase
  endfunction

  // PERIOD END
  // Positions tied to the end of the period P: 66 at four lanes, 52 or 53 at five.
  logic [6:0] period_length;

  if (LANES == 5) begin : g_five_length
    assign period_length = short_period ? 7'd52 : 7'd53;
  end else begin : g_length
    assign period_length = 7'(264 / LANES);
  end

  // READ DECODE
  // Reads are decoded two positions ahead: site n's directions 1..7 at 6d-4 and 6d-3, the prefetch of site n+1 at 40+d
  // and its direction 0 at P-4 and P-3. The decode is registered, and the neighbour's bank and address are formed from
  // it one position ahead. At three lanes a direction takes 8 cycles, so the reads are at 8d-4 and 8d-3 and the
  // prefetch at 54+d.
  logic read;
  logic read_next_site;
  logic [2:0] read_direction;
  logic read_word;

  if (LANES == 3) begin : g_three_read
    always_comb begin
      read = 1'b0;
      read_next_site = 1'b0;
      read_direction = 3'(direction + 4'd1);
      read_word = step[0];
      if (position <= 7'd51) begin
        read = in_site & ((step == 3'd2) | (step == 3'd3));
      end else if (position <= 7'd59) begin
        read = has_next;
        read_next_site = 1'b1;
        read_direction = position[2:0] + 3'd4;
        read_word = 1'b1;
      end else if (position == 7'd82 || position == 7'd83) begin
        read = has_next;
        read_next_site = 1'b1;
        read_direction = 3'd0;
        read_word = position[0];
      end
    end
  end else begin : g_read
    always_comb begin
      read = 1'b0;
      read_next_site = 1'b0;
      read_direction = 3'(direction + 4'd1);
      read_word = step[0];
      if (position <= 7'd37) begin
        read = in_site & (step <= 3'd1);
      end else if (position <= 7'd45) begin
        read = has_next;
        read_next_site = 1'b1;
        read_direction = position[2:0] + 3'd2;
        read_word = 1'b1;
      end else if (LANES != 5 && (position == 7'd60 || position == 7'd61)) begin
        read = has_next;
        read_next_site = 1'b1;
        read_direction = 3'd0;
        read_word = position[0];
      end else if (LANES == 5 && (position == period_length - 7'd6 || position == period_length - 7'd5)) begin
        read = has_next;
        read_next_site = 1'b1;
        read_direction = 3'd0;
        read_word = (position == period_length - 7'd5);
      end
    end
  end

  logic read_q;
  logic read_next_site_q;
  logic [2:0] read_direction_q;
  logic read_word_q;
  logic [4:0] read_k;
  logic [1:0] read_t;
  logic [1:0] read_bank;
  logic [7:0] read_addr;

  assign read_k = read_next_site_q ? next_k : site_k;
  assign read_t = read_next_site_q ? next_t : site_t;
  assign read_addr = {neighbour_index(read_k, read_t[0], read_direction_q), read_word_q};

  always_comb begin
    case (read_direction_q)
      3'd6: read_bank = read_t + 2'd1;
      3'd7: read_bank = read_t - 2'd1;
      default: read_bank = read_t;
    endcase
  end

  // BANK PORT REGISTERS
  logic [3:0] read_select_q;
  logic [3:0] data_select_q;
  logic [3:0] bank_ce_q;
  logic [3:0] bank_we_q;
  logic [3:0][7:0] bank_addr_q;
  logic [3:0] read_request;
  logic [3:0] write_request;
  logic port_enable;
  logic port_clk;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b] = read_q & (read_bank == 2'(b));
      write_request[b] = bank_write & (bank_write_index == 2'(b));
    end
  end

  assign port_enable = ~stall | ~rst_n;

  dslash_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      bank_ce_q <= 4'd0;
      bank_we_q <= 4'd0;
      read_select_q <= 4'd0;
      data_select_q <= 4'd0;
    end else begin
      read_q <= read;
      bank_ce_q <= read_request | write_request;
      bank_we_q <= write_request;
      read_select_q <= read_request;
      data_select_q <= read_select_q;
    end
  end

  always_ff @(posedge port_clk) begin
    read_next_site_q <= read_next_site;
    read_direction_q <= read_direction;
    read_word_q <= read_word;
    for (int b = 0; b < 4; b++) begin
      bank_addr_q[b] <= write_request[b] ? bank_write_addr : read_addr;
    end
  end

  assign bank_ce = bank_ce_q;
  assign bank_we = bank_we_q;
  assign bank_addr = bank_addr_q;

  // READ DATA
  always_comb begin
    bank_word = '0;
    for (int b = 0; b < 4; b++) begin
      bank_word = bank_word | (bank_rdata[b] & {256{data_select_q[b]}});
    end
  end

  // EXPONENT PREFETCH
  // The eight neighbour exponents of site n+1 come back at 41..48 (55..62 at three lanes). Each is registered before
  // it meets the running maximum.
  localparam int PREFETCH = (LANES == 3) ? 54 : 40;   // position of the first prefetch read

  logic [7:0] exponent_q;
  logic [7:0] emax_next_q;
  logic [7:0] emax_base;
  logic prefetch_data;
  logic prefetch_max;
  logic exponent_enable;
  logic exponent_clk;

  assign prefetch_data = (position >= 7'(PREFETCH + 1)) && (position <= 7'(PREFETCH + 8));
  assign prefetch_max = (position >= 7'(PREFETCH + 2)) && (position <= 7'(PREFETCH + 9));
  assign emax_base = (position == 7'(PREFETCH + 2)) ? own_exponent : emax_next_q;

  assign exponent_enable = (~stall & (prefetch_data | prefetch_max)) | ~rst_n;

  dslash_clock_gate u_exponent_gate (
    .clk(clk),
    .enable(exponent_enable),
    .scan_en(scan_en),
    .gclk(exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    if (prefetch_data) begin
      exponent_q <= bank_word[135:128];
    end
    if (prefetch_max) begin
      emax_next_q <= (exponent_q > emax_base) ? exponent_q : emax_base;
    end
  end

  // SITE EXPONENTS
  // Both switch at the end of position P-2, so position P-1 already prepares the next site's first element.
  logic switch_enable;
  logic switch_clk;

  if (LANES != 4) begin : g_end_switch
    assign switch_enable = (~stall & (in_leadin | in_site) & (position == period_length - 7'd2)) | ~rst_n;
  end else begin : g_switch
    assign switch_enable = (~stall & (in_leadin | in_site) & (position == 7'd64)) | ~rst_n;
  end

  dslash_clock_gate u_switch_gate (
    .clk(clk),
    .enable(switch_enable),
    .scan_en(scan_en),
    .gclk(switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    emax <= emax_next_q;
    e_own <= own_exponent;
    norm_emax <= emax;
  end

  // LANE 4 SHIFTS
  // Lane 4 issues a site's last clover products after the switch, so it keeps the shift emax - e_own of each site
  // parity. Site n+1's copy loads with the switch, while site n's copy still serves.
  if (LANES == 5) begin : g_five_shift
    logic [7:0] distance;
    logic [5:0] shift;
    logic [1:0][5:0] shift_q;

    assign distance = emax_next_q - own_exponent;
    assign shift = (distance > 8'd63) ? 6'd63 : distance[5:0];

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic enable;
      logic gclk;
      logic [5:0] value_q;

      assign enable = (switch_enable & (next_k[0] == 1'(parity))) | ~rst_n;

      dslash_clock_gate u_shift_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        value_q <= shift;
      end

      assign shift_q[parity] = value_q;
    end

    assign clover_shift = shift_q;
  end else begin : g_no_shift
    assign clover_shift = '0;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Shift mode loads registers without their enables, so the checks stand
  // down from the start of shift mode until rst_n has reset the state.
  logic shifted_q = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) shifted_q <= scan_en | (shifted_q & rst_n);
  assign checks_off = !rst_n | scan_en | shifted_q;

  logic [1:0] site_bank_after;
  logic [1:0] site_bank_before;
  logic [1:0] next_bank_after;
  logic [1:0] next_bank_before;

  assign site_bank_after = site_t + 2'd1;
  assign site_bank_before = site_t - 2'd1;
  assign next_bank_after = next_t + 2'd1;
  assign next_bank_before = next_t - 2'd1;

  // One access per macro and cycle: a write never meets a read.
  assert property (@(posedge clk) disable iff (checks_off)
    (read_request & write_request) == 4'd0);

  // The fill never writes a bank that site n+1 reads.
  assert property (@(posedge clk) disable iff (checks_off)
    (bank_write & has_next) |-> (bank_write_index != next_t) && (bank_write_index != next_bank_after)
      && (bank_write_index != next_bank_before));

  // Site n reads its own slice and the one after, which no write touches. At a slice change the slice before is
  // written with halo words only, while site n reads interior words there.
  assert property (@(posedge clk) disable iff (checks_off)
    (bank_write & in_site) |-> (bank_write_index != site_t) && (bank_write_index != site_bank_after));
  assert property (@(posedge clk) disable iff (checks_off)
    (bank_write & in_site & (bank_write_index == site_bank_before)) |-> (bank_write_addr < 8'd96));
`endif

endmodule
