// Sizes, formats and the spin basis shared by the tile's units.
`ifndef DSLASH_LANES
`define DSLASH_LANES 4
`endif

package dslash_pkg;

  // SIZING
  localparam int LANES = `DSLASH_LANES;   // the testbenches' lane count; units take their own parameter
  localparam int PERIOD = 264 / LANES;
  localparam int LINK_CYCLES = 48;
  localparam int ACC_WIDTH = 48;
  localparam int STALL_COPIES = 16;

  // PHASES
  // Encoding of a phase factor on a complex value.
  localparam logic [1:0] PHASE_PLUS_ONE = 2'd0;
  localparam logic [1:0] PHASE_PLUS_I = 2'd1;
  localparam logic [1:0] PHASE_MINUS_ONE = 2'd2;
  localparam logic [1:0] PHASE_MINUS_I = 2'd3;

  // SPIN BASIS
  // Lower spin paired with upper spin s for direction d (mu = d >> 1).
  function automatic logic [1:0] partner_spin(input logic [2:0] direction, input logic spin);
    logic [1:0] mu;
    mu = direction[2:1];
    if (mu < 2'd2) begin
      partner_spin = spin ? 2'd2 : 2'd3;
    end else begin
      partner_spin = spin ? 2'd3 : 2'd2;
    end
  endfunction

  // Projection phase for direction d and upper spin s; backward negates.
  function automatic logic [1:0] projection_phase(input logic [2:0] direction, input logic spin);
    logic [1:0] forward;
    case ({direction[2:1], spin})
      3'b000: forward = PHASE_MINUS_I;
      3'b001: forward = PHASE_MINUS_I;
      3'b010: forward = PHASE_PLUS_ONE;
      3'b011: forward = PHASE_MINUS_ONE;
      3'b100: forward = PHASE_MINUS_I;
      3'b101: forward = PHASE_PLUS_I;
      3'b110: forward = PHASE_MINUS_ONE;
      default: forward = PHASE_MINUS_ONE;
    endcase
    projection_phase = forward + {direction[0], 1'b0};
  endfunction

  // Reconstruction phase for direction d and upper spin s; backward negates.
  function automatic logic [1:0] reconstruction_phase(input logic [2:0] direction, input logic spin);
    logic [1:0] forward;
    case ({direction[2:1], spin})
      3'b000: forward = PHASE_PLUS_I;
      3'b001: forward = PHASE_PLUS_I;
      3'b010: forward = PHASE_PLUS_ONE;
      3'b011: forward = PHASE_MINUS_ONE;
      3'b100: forward = PHASE_PLUS_I;
      3'b101: forward = PHASE_MINUS_I;
      3'b110: forward = PHASE_MINUS_ONE;
      default: forward = PHASE_MINUS_ONE;
    endcase
    reconstruction_phase = forward + {direction[0], 1'b0};
  endfunction

endpackage
