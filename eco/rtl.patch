--- a/rtl/dslash_cfg.sv
+++ b/rtl/dslash_cfg.sv
@@ -29,7 +29,8 @@
   input  logic framing_error,
   input  logic hold_cycle,
   input  logic starve_cycle,
-  input  logic result_sent
+  input  logic result_sent,
+  input  logic saturated_set            // ECO 1: sets STATUS.SATURATED
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -58,6 +59,7 @@
   logic [7:0] slices_q;
   logic clear_counters_q;             // one cfg_clk cycle after a CLEAR write
   logic clear_framing_q;              // one cfg_clk cycle after a STATUS write of bit 1
+  logic clear_saturated_q;            // ECO 1: one cfg_clk cycle after a STATUS write of bit 2
   logic slices_enable;
   logic slices_clk;
   logic rdata_enable;
@@ -68,6 +70,9 @@
   logic framing_q;
   logic clear_counters_seen_q;
   logic clear_framing_seen_q;
+  logic saturated_q;                  // ECO 1: STATUS.SATURATED
+  logic clear_saturated_seen_q;
+  logic clear_saturated;
   logic clear_counters;
   logic clear_framing;
   logic [31:0] sites_q;
@@ -149,9 +154,11 @@
     if (!cfg_rst_n) begin
       clear_counters_q <= 1'b0;
       clear_framing_q <= 1'b0;
+      clear_saturated_q <= 1'b0;
     end else begin
       clear_counters_q <= byte0_write & (cfg_awaddr == ADDR_CLEAR) & cfg_wdata[0];
       clear_framing_q <= byte0_write & (cfg_awaddr == ADDR_STATUS) & cfg_wdata[1];
+      clear_saturated_q <= byte0_write & (cfg_awaddr == ADDR_STATUS) & cfg_wdata[2];
     end
   end
 
@@ -161,7 +168,7 @@
     case (cfg_araddr)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_SLICES: read_value = {24'd0, slices_q};
-      ADDR_STATUS: read_value = {30'd0, framing_q, active_q};
+      ADDR_STATUS: read_value = {29'd0, saturated_q, framing_q, active_q};
       ADDR_SITES: read_value = sites_q;
       ADDR_HOLD: read_value = hold_count_q;
       ADDR_STARVE: read_value = starve_count_q;
@@ -186,11 +193,13 @@
   // A command stays high for a whole cfg_clk cycle, which spans two clk cycles, so only its first clk cycle acts.
   assign clear_counters = clear_counters_q & ~clear_counters_seen_q;
   assign clear_framing = clear_framing_q & ~clear_framing_seen_q;
+  assign clear_saturated = clear_saturated_q & ~clear_saturated_seen_q;
 
   // These follow the cfg_clk registers without a reset of their own, so a command that meets the end of an rst_n reset still acts exactly once.
   always_ff @(posedge clk) begin
     clear_counters_seen_q <= clear_counters_q;
     clear_framing_seen_q <= clear_framing_q;
+    clear_saturated_seen_q <= clear_saturated_q;
   end
 
   // STATUS
@@ -198,6 +207,7 @@
     if (!rst_n) begin
       active_q <= 1'b0;
       framing_q <= 1'b0;
+      saturated_q <= 1'b0;
     end else begin
       active_q <= stream_active;
       if (framing_error) begin
@@ -205,6 +215,11 @@
       end else if (clear_framing) begin
         framing_q <= 1'b0;
       end
+      if (saturated_set) begin
+        saturated_q <= 1'b1;
+      end else if (clear_saturated) begin
+        saturated_q <= 1'b0;
+      end
     end
   end
 
--- a/rtl/dslash_normalize.sv
+++ b/rtl/dslash_normalize.sv
@@ -19,7 +19,8 @@
   input  logic [23:0][ACC_WIDTH-1:0] bank_im,
   output logic [63:0] res_data,
   output logic res_valid,
-  output logic result_sent
+  output logic result_sent,
+  output logic saturated_set            // ECO 1: a result with a clamped mantissa leaves the rounding stage
 );
 
   localparam int VALUES = 24;
@@ -279,6 +280,7 @@
   logic [VALUES-1:0] sticky_q;
   logic [VALUES-1:0] overflow_q;
   logic round_up_q;
+  logic round_up_refused_q;             // ECO 1: a round-up hit that the ceiling refused
   logic round_up_gclk;
 
   dslash_clock_gate u_gate_round_up (
@@ -293,8 +295,16 @@
     sticky_q <= sticky;
     overflow_q <= overflow;
     round_up_q <= |round_up_hit & ~at_ceiling_q;
+    round_up_refused_q <= |round_up_hit & at_ceiling_q;
   end
 
+  // SATURATION EVENT (ECO 1)
+  // A mantissa is clamped only at the ceiling: where its value overflows,
+  // or where its round-up was refused (it would round to 32768 or reach
+  // -32768). The event goes out once, as the result leaves the rounding
+  // stage at the end of position 7.
+  assign saturated_set = round_valid_q & ~stall & ((|overflow_q) | round_up_refused_q);
+
   // ROUNDING, NEAREST EVEN
   // Mantissas are clamped to [-32767, 32767]. The clamp acts only at the
   // ceiling, where an overflowing value saturates by its sign, and a zero
--- a/rtl/dslash_tile.sv
+++ b/rtl/dslash_tile.sv
@@ -63,6 +63,7 @@
   logic stream_active;
   logic framing_error;
   logic result_sent;
+  logic saturated_set;                  // ECO 1
   logic [6:0] position;
   logic [3:0] direction;
   logic [2:0] step;
@@ -433,7 +434,8 @@
     .bank_im(bank_im),
     .res_data(res_data),
     .res_valid(res_valid),
-    .result_sent(result_sent)
+    .result_sent(result_sent),
+    .saturated_set(saturated_set)
   );
 
   // CONFIGURATION
@@ -465,7 +467,8 @@
     .framing_error(framing_error),
     .hold_cycle(hold_cycle),
     .starve_cycle(starve_cycle),
-    .result_sent(result_sent)
+    .result_sent(result_sent),
+    .saturated_set(saturated_set)
   );
 
   // SPINOR BANKS
