--- a/rtl/dslash_cfg.sv
+++ b/rtl/dslash_cfg.sv
@@ -25,6 +25,7 @@
   input  logic cfg_rready,
 
   output logic [7:0] slices,
+  output logic periodic,                // ECO 2: SLICES.PERIODIC
   input  logic stream_active,
   input  logic framing_error,
   input  logic hold_cycle,
@@ -62,6 +63,8 @@
   logic clear_saturated_q;            // ECO 1: one cfg_clk cycle after a STATUS write of bit 2
   logic slices_enable;
   logic slices_clk;
+  logic periodic_write;               // ECO 2: a SLICES write with byte 1's strobe
+  logic periodic_q;                   // ECO 2: SLICES.PERIODIC
   logic rdata_enable;
   logic rdata_clk;
 
@@ -150,6 +153,22 @@
 
   assign slices = slices_q;
 
+  // SLICES.PERIODIC (ECO 2)
+  // Bit 8 lies in byte 1, so only byte 1's strobe writes it. The register
+  // is a plain cfg_clk flop with a hold mux, since the SLICES group's gate
+  // opens on byte 0's strobe.
+  assign periodic_write = write_fire & cfg_wstrb[1] & (cfg_awaddr == ADDR_SLICES);
+
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_rst_n) begin
+      periodic_q <= 1'b0;
+    end else if (periodic_write) begin
+      periodic_q <= cfg_wdata[8];
+    end
+  end
+
+  assign periodic = periodic_q;
+
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       clear_counters_q <= 1'b0;
@@ -167,7 +186,7 @@
   always_comb begin
     case (cfg_araddr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_SLICES: read_value = {24'd0, slices_q};
+      ADDR_SLICES: read_value = {23'd0, periodic_q, slices_q};
       ADDR_STATUS: read_value = {29'd0, saturated_q, framing_q, active_q};
       ADDR_SITES: read_value = sites_q;
       ADDR_HOLD: read_value = hold_count_q;
--- a/rtl/dslash_sched.sv
+++ b/rtl/dslash_sched.sv
@@ -13,6 +13,7 @@
   output logic s_axis_tready,
   input  logic res_hold,
   input  logic [7:0] slices,
+  input  logic periodic,            // ECO 2: SLICES.PERIODIC, cfg_clk domain
 
   // STALL
   output logic [STALL_COPIES-1:0] stall,
@@ -93,6 +94,7 @@
   logic stream_end;
   logic active_q;
   logic [7:0] slices_last_q;        // T-1, so that SLICES = 0 gives 255
+  logic periodic_q;                 // ECO 2: the stream's copy of SLICES.PERIODIC
   logic active_enable;
   logic active_clk;
 
@@ -122,6 +124,17 @@
     end
   end
 
+  // ECO 2: PERIODIC is taken with SLICES and holds for the whole stream.
+  // The copy runs on plain clk: a new sink on this group's gated leaf would
+  // delay the SLICES crossing's ends past the published clock-port budget.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      periodic_q <= 1'b0;
+    end else if (first_beat) begin
+      periodic_q <= periodic;
+    end
+  end
+
   assign stream_active = active_q;
 
   // STATE AND POSITION
@@ -404,8 +417,10 @@
   assign site_k = site_k_q;
   assign next_t = next_t_q[1:0];
   assign next_k = next_k_q;
-  assign first_slice = first_slice_q;
-  assign last_slice = last_slice_q;
+  // ECO 2: a periodic stream negates no time link, so the boundary flags
+  // are gated with the stream's copy where they leave their registers.
+  assign first_slice = first_slice_q & ~periodic_q;
+  assign last_slice = last_slice_q & ~periodic_q;
   assign site_base = site_base_q;
   assign next_base = next_base_q;
 
--- a/rtl/dslash_tile.sv
+++ b/rtl/dslash_tile.sv
@@ -58,6 +58,7 @@
   // SEQUENCER
   logic [STALL_COPIES-1:0] stall;
   logic [7:0] slices;
+  logic periodic;                       // ECO 2
   logic hold_cycle;
   logic starve_cycle;
   logic stream_active;
@@ -98,6 +99,7 @@
     .s_axis_tready(s_axis_tready),
     .res_hold(res_hold),
     .slices(slices),
+    .periodic(periodic),
     .stall(stall),
     .hold_cycle(hold_cycle),
     .starve_cycle(starve_cycle),
@@ -463,6 +465,7 @@
     .cfg_rvalid(cfg_rvalid),
     .cfg_rready(cfg_rready),
     .slices(slices),
+    .periodic(periodic),
     .stream_active(stream_active),
     .framing_error(framing_error),
     .hold_cycle(hold_cycle),
