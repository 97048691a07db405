--- a/tb/dslash_tile_tb.sv
+++ b/tb/dslash_tile_tb.sv
@@ -157,6 +157,7 @@
   logic [139:0] stream_beats [0:MAX_BEATS-1];
   logic [63:0] expected_results [0:MAX_RESULT_BEATS-1];
   logic [31:0] case_last_beats [0:MAX_SITES-1];
+  logic [3:0] case_saturated [0:MAX_SITES-1];
   logic [31:0] case_settings [0:4];
   string case_name = "";
   string case_folder = "tests/cases";
@@ -191,6 +192,27 @@
   int cumulative_starve [0:MAX_EDGES-1];
   int cumulative_sites [0:MAX_EDGES-1];
 
+  // STATUS.SATURATED MODEL
+  // saturated_after[e] is the bit after edge e, and saturated_cause[e] says
+  // what changed it there. A site's result sets the bit at the edge that
+  // ends its unstalled cycle LATENCY_SPECIFIED - 2 after its last input
+  // beat, which is its rounding stage, two unstalled cycles before its
+  // first result beat.
+  localparam int CAUSE_NONE = 0;
+  localparam int CAUSE_SET = 1;
+  localparam int CAUSE_CLEAR = 2;
+  localparam int CAUSE_RESET = 3;
+  bit saturated_after [0:MAX_EDGES-1];
+  byte saturated_cause [0:MAX_EDGES-1];
+  int site_set_edge [0:MAX_SITES-1];
+  bit saturated_model = 1'b0;
+  int set_cursor = 0;                    // next site whose rounding stage is due
+  int saturated_clear_edge = -1;         // edge of the last STATUS write of bit 2 that the tile took
+  int saturating_results = 0;
+  int saturated_reads = 0;
+  int saturated_reads_set = 0;
+  int saturated_clears = 0;
+
   // BENCH STATE
   int error_count = 0;
   int edge_count = 0;
@@ -268,6 +290,8 @@
   endtask
 
   task automatic finish_bench();
+    $display("saturated: %0d saturating results, %0d reads of STATUS checked bit 2 (%0d of them set), %0d writes of bit 2",
+             saturating_results, saturated_reads, saturated_reads_set, saturated_clears);
     $display("errors: %0d", error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -331,7 +355,8 @@
       name = load_name;
       stem = $sformatf("%s/%s", case_folder, name);
       if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".in.hex"}) ||
-          !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".last.hex"})) begin
+          !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".last.hex"}) ||
+          !file_exists({stem, ".sat.hex"})) begin
         fail($sformatf("case %s is missing from %s", name, case_folder));
         finish_bench();
       end
@@ -361,6 +386,7 @@
       $readmemh({stem, ".in.hex"}, stream_beats, 0, case_beat_count - 1);
       $readmemh({stem, ".out.hex"}, expected_results, 0, case_result_count - 1);
       $readmemh({stem, ".last.hex"}, case_last_beats, 0, case_site_count - 1);
+      $readmemh({stem, ".sat.hex"}, case_saturated, 0, case_site_count - 1);
       build_beat_table();
       check_case_framing();
       $display("case %s: %0d slices, %0d streams, %0d beats, %0d sites", name, case_slices,
@@ -671,7 +697,9 @@
     end
     for (int site = 0; site < case_site_count; site++) begin
       site_last_seen[site] = 1'b0;
+      site_set_edge[site] = -1;
     end
+    set_cursor = 0;
     pass_request = 1'b0;
     pass_running = 1'b1;
     pass_count++;
@@ -823,6 +851,9 @@
     bit site_sent;
     bit owed_next;
     bit reset_at_next_edge;
+    bit unstalled_cycle;
+    bit next_saturated;
+    int cause;
     in_reset = !rst_at_edge;
     reset_at_next_edge = (rst_n !== 1'b1);
     cfg_in_reset = !cfg_rst_at_edge;
@@ -854,12 +885,14 @@
     end
     take = 1'b0;
     site_sent = 1'b0;
+    unstalled_cycle = 1'b0;
 
     // A beat or result at an edge that samples rst_n low is lost, because
     // rst_n resets the fabric and the solver as well as the tile.
     if (!in_reset && clk_reset_seen) begin
       if (!(hold_model || owed_model)) begin
         unstalled_count++;
+        unstalled_cycle = 1'b1;
       end
       take = !reset_at_next_edge && (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
       if (take && !stale_stream) begin
@@ -882,6 +915,35 @@
       fail("run longer than the bench's counter history");
       finish_bench();
     end
+
+    // SATURATED
+    // rst_n wins over everything and drops the results in flight. A set
+    // wins over a clear in the same cycle.
+    next_saturated = saturated_model;
+    cause = CAUSE_NONE;
+    if (reset_at_next_edge) begin
+      next_saturated = 1'b0;
+      cause = saturated_model ? CAUSE_RESET : CAUSE_NONE;
+      set_cursor = site_cursor;
+    end else begin
+      if (saturated_clear_edge == edge_count) begin
+        next_saturated = 1'b0;
+        cause = saturated_model ? CAUSE_CLEAR : CAUSE_NONE;
+      end
+      if (unstalled_cycle && set_cursor < site_cursor &&
+          unstalled_count == site_last_unstalled[set_cursor] + LATENCY_SPECIFIED - 2) begin
+        site_set_edge[set_cursor] = edge_count + 1;
+        if (case_saturated[set_cursor] != 0) begin
+          next_saturated = 1'b1;
+          cause = CAUSE_SET;
+          saturating_results++;
+        end
+        set_cursor++;
+      end
+    end
+    saturated_model = next_saturated;
+    saturated_after[edge_count + 1] = next_saturated;
+    saturated_cause[edge_count + 1] = byte'(cause);
     cumulative_hold[edge_count + 1] = cumulative_hold[edge_count] + int'(hold_model);
     cumulative_starve[edge_count + 1] = cumulative_starve[edge_count] + int'(owed_model);
     cumulative_sites[edge_count + 1] = cumulative_sites[edge_count] + int'(site_sent);
@@ -993,6 +1055,57 @@
     end
   endtask
 
+  // SATURATED CHECKS
+  // A write that the tile takes at edge e clears the bit in the cycle that
+  // ends at e + 1. The model reads the edge one cycle after it is noted.
+  task automatic note_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                            input int done_edge);
+    if (address == ADDRESS_STATUS && strobe[0] && data[2]) begin
+      saturated_clear_edge = done_edge;
+      saturated_clears++;
+    end
+  endtask
+
+  // A read returns the bit as it was after the edge before its address edge
+  function automatic bit saturated_at(input int address_edge);
+    if (address_edge < 1) begin
+      return 1'b0;
+    end
+    return saturated_after[address_edge - 1];
+  endfunction
+
+  function automatic string saturated_story(input int edge_number);
+    for (int index = edge_number; index > 0; index--) begin
+      case (int'(saturated_cause[index]))
+        CAUSE_SET: begin
+          for (int site = 0; site < case_site_count; site++) begin
+            if (site_set_edge[site] == index) begin
+              return $sformatf("set at edge %0d by site %0d", index, site);
+            end
+          end
+          return $sformatf("set at edge %0d", index);
+        end
+        CAUSE_CLEAR: return $sformatf("cleared at edge %0d by a STATUS write", index);
+        CAUSE_RESET: return $sformatf("reset at edge %0d by rst_n", index);
+        default: ;
+      endcase
+    end
+    return "never set";
+  endfunction
+
+  task automatic check_saturated(input logic [31:0] data, input int address_edge, input string what);
+    bit expected;
+    expected = saturated_at(address_edge);
+    saturated_reads++;
+    if (data[2] === 1'b1) begin
+      saturated_reads_set++;
+    end
+    if (data[2] !== expected) begin
+      fail($sformatf("%s: STATUS.SATURATED reads %b at address edge %0d, expected %0d (%s)", what, data[2],
+                     address_edge, expected, saturated_story(address_edge - 1)));
+    end
+  endtask
+
   // AXI4-LITE MASTER
   task automatic cfg_drive_point();
     @(posedge cfg_clk);
@@ -1047,6 +1160,9 @@
           fail($sformatf("write 0x%02h: awready %b and wready %b differ", write_address, cfg_awready, cfg_wready));
         end
         accepted = (cfg_awready === 1'b1 && cfg_wready === 1'b1);
+        if (accepted && cfg_rst_n === 1'b1) begin
+          note_write(write_address, write_data, write_strobe, edge_count + 1);
+        end
         if (axi_timing_checks && accepted != (cycle == 2)) begin
           fail($sformatf("write 0x%02h: ready %b in cycle %0d of the request, expected in cycle 2 only",
                          write_address, accepted, cycle));
@@ -1193,7 +1309,13 @@
     forever begin
       wait (check_request);
       axi_read(check_address, data, address_edge);
-      if (check_which < 0) begin
+      if (check_which < 0 && check_address == ADDRESS_STATUS) begin
+        check_saturated(data, address_edge, check_what);
+        if ((data & check_mask & ~32'h4) !== (check_expected & check_mask & ~32'h4)) begin
+          fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", check_what, check_address, data,
+                         check_expected, check_mask & ~32'h4));
+        end
+      end else if (check_which < 0) begin
         if ((data & check_mask) !== (check_expected & check_mask)) begin
           fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", check_what, check_address, data,
                          check_expected, check_mask));
@@ -1210,6 +1332,7 @@
     end
   end
 
+  // Bit 2 of STATUS is always checked against the model, whatever the mask
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input string what);
     check_address = address;
@@ -1237,6 +1360,59 @@
     expect_counter(ADDRESS_STARVE, COUNT_STARVE, clear_edge, "STARVE after the stream");
   endtask
 
+  // STATUS WATCH
+  // While a stream pass runs, this process reads STATUS at random times and
+  // clears SATURATED when it is set, now and then with a read on the same
+  // edge. It draws from its own random sequence, so the stall plans stay as
+  // they were.
+  bit watch_on = 1'b0;
+  bit watch_busy = 1'b0;
+  int unsigned watch_state = 32'h1;
+
+  function automatic int unsigned watch_random();
+    watch_state = watch_state ^ (watch_state << 13);
+    watch_state = watch_state ^ (watch_state >> 17);
+    watch_state = watch_state ^ (watch_state << 5);
+    return watch_state;
+  endfunction
+
+  initial begin : status_watch
+    logic [31:0] data;
+    int address_edge;
+    int done_edge;
+    int gap;
+    forever begin
+      wait (watch_on);
+      watch_busy = 1'b1;
+      gap = 2 + watch_random() % 24;
+      while (watch_on && gap > 0) begin
+        cfg_drive_point();
+        gap--;
+      end
+      if (watch_on) begin
+        if (watch_random() % 4 == 0) begin
+          write_and_read(ADDRESS_STATUS, 32'h4, ADDRESS_STATUS, data, address_edge);
+        end else begin
+          axi_read(ADDRESS_STATUS, data, address_edge);
+        end
+        check_saturated(data, address_edge, "STATUS read during the stream");
+        if (saturated_model && watch_random() % 2 == 0) begin
+          axi_write(ADDRESS_STATUS, 32'h4, done_edge);
+        end
+      end
+      watch_busy = 1'b0;
+    end
+  end
+
+  task automatic start_watch();
+    watch_on = 1'b1;
+  endtask
+
+  task automatic stop_watch();
+    watch_on = 1'b0;
+    wait (!watch_busy);
+  endtask
+
   // RESET AND START
   task automatic initialise_inputs();
     rst_n = 1'b0;
@@ -1299,7 +1475,9 @@
       plan_directed_stalls();
     end
     power_on(case_slices, 1'b1);
+    start_watch();
     wait_pass_done();
+    stop_watch();
     report_pass(1'b1);
     check_registers_after_run(0);
     if (next_name != "") begin
@@ -1316,7 +1494,9 @@
     end
     write_register(ADDRESS_SLICES, case_slices % 256);
     start_pass();
+    start_watch();
     wait_pass_done();
+    stop_watch();
     report_pass(1'b1);
     check_registers_after_run(0);
   endtask
@@ -1677,6 +1857,360 @@
     print_figures();
   endtask
 
+  // SATURATION
+  // The stream of the case saturation runs without stalls unless a step
+  // makes one, so a site's setting edge follows from the unstalled count at
+  // any drive point, and each step below places its accesses on exact edges
+  // around it. cfg_clk rises with the odd clk edges, and a read or write
+  // issued at the drive point after an even edge e completes its handshake
+  // at e + 5.
+  function automatic int set_edge_ahead(input int site);
+    return edge_count + site_last_unstalled[site] + LATENCY_SPECIFIED - 2 - unstalled_count;
+  endfunction
+
+  task automatic wait_edge(input int edge_number);
+    while (edge_count < edge_number) begin
+      at_drive();
+    end
+    if (edge_count != edge_number) begin
+      fail($sformatf("bench: step meant for edge %0d reached at edge %0d", edge_number, edge_count));
+    end
+  endtask
+
+  task automatic wait_taken(input int site);
+    while (!site_last_seen[site]) begin
+      at_drive();
+    end
+  endtask
+
+  task automatic wait_first_beat(input int site);
+    while (result_index <= BEATS_PER_RESULT * site) begin
+      at_drive();
+    end
+  endtask
+
+  task automatic wait_result(input int site);
+    while (result_index < BEATS_PER_RESULT * (site + 1)) begin
+      at_drive();
+    end
+  endtask
+
+  // A one-cycle hold moves the setting edge onto the given parity (-1 takes it as it is)
+  task automatic find_set_edge(input int site, input int parity, output int set_edge);
+    wait_taken(site);
+    at_drive();
+    if (next_hold || hold_left > 0 || manual_hold_request > 0 || hold_at_edge || owed_model) begin
+      fail($sformatf("bench: a stall is pending where site %0d's setting edge is predicted", site));
+    end
+    set_edge = set_edge_ahead(site);
+    if (parity >= 0 && set_edge % 2 != parity) begin
+      manual_hold_request = 1;
+      wait_cycles(4);
+      set_edge = set_edge_ahead(site);
+    end
+  endtask
+
+  task automatic expect_model(input int address_edge, input int expected, input string what);
+    if (expected >= 0 && saturated_at(address_edge) != expected) begin
+      fail($sformatf("bench: %s: the model has SATURATED %0d at address edge %0d, the step expects %0d", what,
+                     saturated_at(address_edge), address_edge, expected));
+    end
+  endtask
+
+  task automatic read_status(input int expected, input string what);
+    logic [31:0] data;
+    int address_edge;
+    axi_read(ADDRESS_STATUS, data, address_edge);
+    check_saturated(data, address_edge, what);
+    expect_model(address_edge, expected, what);
+  endtask
+
+  task automatic read_status_at(input int address_edge, input int expected, input string what);
+    logic [31:0] data;
+    int edge_number;
+    wait_edge(address_edge - 5);
+    axi_read(ADDRESS_STATUS, data, edge_number);
+    if (edge_number != address_edge) begin
+      fail($sformatf("bench: %s: read completed at edge %0d, placed at %0d", what, edge_number, address_edge));
+    end
+    check_saturated(data, edge_number, what);
+    expect_model(edge_number, expected, what);
+  endtask
+
+  task automatic write_status_at(input int done_edge, input logic [31:0] data, input string what);
+    int edge_number;
+    wait_edge(done_edge - 5);
+    axi_write(ADDRESS_STATUS, data, edge_number);
+    if (edge_number != done_edge) begin
+      fail($sformatf("bench: %s: write completed at edge %0d, placed at %0d", what, edge_number, done_edge));
+    end
+  endtask
+
+  task automatic clear_status(input string what);
+    write_register(ADDRESS_STATUS, 32'h4);
+    read_status(0, what);
+  endtask
+
+  function automatic int odd_edge(input int edge_number);
+    return edge_number + 1 - (edge_number % 2);
+  endfunction
+
+  task automatic check_set_edge(input int site, input int expected);
+    if (site_set_edge[site] != expected) begin
+      fail($sformatf("bench: site %0d reached the end of its rounding stage at edge %0d, the step placed it at %0d",
+                     site, site_set_edge[site], expected));
+    end
+  endtask
+
+  // The requests are valid in the release cycle, the cfg_clk cycle that
+  // ends with the first edge sampling cfg_rst_n high, and complete one
+  // cycle later.
+  task automatic release_cfg_with_requests(input bit clear, input int expected, input string what);
+    int address_edge;
+    cfg_rst_n = 1'b1;
+    cfg_araddr = ADDRESS_STATUS;
+    cfg_arvalid = 1'b1;
+    cfg_rready = 1'b1;
+    if (clear) begin
+      cfg_awaddr = ADDRESS_STATUS;
+      cfg_wdata = 32'h4;
+      cfg_wstrb = 4'hF;
+      cfg_awvalid = 1'b1;
+      cfg_wvalid = 1'b1;
+      cfg_bready = 1'b1;
+    end
+    cfg_sample_point();
+    if (cfg_arready !== 1'b0 || cfg_awready !== 1'b0) begin
+      fail($sformatf("%s: ready high in the release cycle of cfg_rst_n", what));
+    end
+    cfg_drive_point();
+    cfg_sample_point();
+    address_edge = edge_count + 1;
+    if (cfg_arready !== 1'b1 || (clear && (cfg_awready !== 1'b1 || cfg_wready !== 1'b1))) begin
+      fail($sformatf("%s: ready not high in the cycle after the release cycle", what));
+    end else if (clear) begin
+      note_write(ADDRESS_STATUS, 32'h4, 4'hF, address_edge);
+    end
+    cfg_drive_point();
+    cfg_arvalid = 1'b0;
+    cfg_awvalid = 1'b0;
+    cfg_wvalid = 1'b0;
+    cfg_sample_point();
+    if (cfg_rvalid !== 1'b1 || (clear && cfg_bvalid !== 1'b1)) begin
+      fail($sformatf("%s: no response in the second cycle after the release cycle", what));
+    end else begin
+      check_saturated(cfg_rdata, address_edge, what);
+      expect_model(address_edge, expected, what);
+    end
+    cfg_drive_point();
+    cfg_rready = 1'b0;
+    cfg_bready = 1'b0;
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] data;
+    int set_edge;
+    int address_edge;
+    int rst_edge;
+    load_case("saturation");
+    stall_mode = STALLS_NONE;
+    tlast_flip_index = 40;
+    power_on(case_slices, 1'b1);
+
+    // a read on the setting edge returns the old value, one on the next edge the new
+    find_set_edge(0, 0, set_edge);
+    read_status_at(set_edge + 1, 0, "site 0, on the edge after its setting edge");
+    find_set_edge(1, 0, set_edge);
+    read_status_at(set_edge + 1, 1, "site 1, on the edge after its setting edge");
+    wait_first_beat(1);
+    clear_status("cleared after site 1");
+    find_set_edge(2, 1, set_edge);
+    read_status_at(set_edge, 0, "site 2, on its setting edge");
+    find_set_edge(3, 1, set_edge);
+    read_status_at(set_edge, 0, "site 3, on its setting edge");
+    read_status_at(set_edge + 8, 1, "site 3, after its setting edge");
+    clear_status("cleared after site 3");
+
+    // a clear in the cycle that ends with the setting edge loses
+    find_set_edge(5, 0, set_edge);
+    fork
+      write_status_at(set_edge - 1, 32'h4, "clear acting in site 5's setting cycle");
+      read_status_at(set_edge + 1, 1, "site 5 set over a clear in its setting cycle");
+    join
+    check_set_edge(5, set_edge);
+
+    // a clear one cycle later wins, and a read on the write's edge returns the bit still set
+    find_set_edge(7, 1, set_edge);
+    fork
+      write_status_at(set_edge, 32'h4, "clear on site 7's setting edge");
+      read_status_at(set_edge, 1, "read on the edge of a clear, site 5's bit");
+    join
+    read_status_at(set_edge + 8, 0, "site 7 cleared by a write on its setting edge");
+    check_set_edge(7, set_edge);
+
+    // a read and a clear on one edge
+    find_set_edge(9, -1, set_edge);
+    wait_edge(odd_edge(set_edge + 1) - 5);
+    write_and_read(ADDRESS_STATUS, 32'h4, ADDRESS_STATUS, data, address_edge);
+    check_saturated(data, address_edge, "read on the edge of a clear, site 9");
+    expect_model(address_edge, 1, "read on the edge of a clear, site 9");
+    read_status_at(address_edge + 8, 0, "after a clear that met a read");
+
+    // res_hold over site 11's rounding stage moves the setting edge
+    find_set_edge(11, -1, set_edge);
+    fork
+      begin
+        wait_edge(set_edge - 3);
+        manual_hold_request = 6;
+      end
+      begin
+        read_status_at(odd_edge(set_edge + 1), 0, "site 11 held in its rounding stage");
+        read_status_at(odd_edge(set_edge + 1) + 8, 1, "site 11 after the hold");
+      end
+    join
+    check_set_edge(11, set_edge + 6);
+    clear_status("cleared after site 11");
+
+    // site 13 is held after its rounding stage and cleared meanwhile, and does not set the bit again
+    find_set_edge(13, -1, set_edge);
+    fork
+      begin
+        wait_edge(set_edge - 2);
+        manual_hold_request = 10;
+      end
+      begin
+        read_status_at(odd_edge(set_edge + 1), 1, "site 13 held after its rounding stage");
+        read_status_at(odd_edge(set_edge + 1) + 8, 0, "site 13 cleared while held");
+      end
+      write_status_at(odd_edge(set_edge + 1) + 2, 32'h4, "clear while site 13 is held");
+    join
+    check_set_edge(13, set_edge);
+    wait_result(13);
+    read_status(0, "after site 13's last beat");
+
+    // writes that leave SATURATED set
+    find_set_edge(15, -1, set_edge);
+    wait_first_beat(15);
+    write_register(ADDRESS_STATUS, 32'h0);
+    read_status(1, "after writing 0 to STATUS");
+    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "STATUS with FRAMING and SATURATED set");
+    write_register(ADDRESS_STATUS, 32'h1);
+    write_register(ADDRESS_STATUS, 32'h2);
+    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS after writing 1 to bit 1, which clears FRAMING alone");
+    write_register(ADDRESS_STATUS, 32'hFFFF_FFFB);
+    write_strobe = 4'b1110;
+    write_register(ADDRESS_STATUS, 32'h4);
+    read_status(1, "after writing all bits but bit 2, and bit 2 without strobe 0");
+    write_register(ADDRESS_CLEAR, 32'h4);
+    write_register(8'h09, 32'h4);
+    write_register(ADDRESS_SITES, 32'h4);
+    read_status(1, "after writing bit 2 to other addresses");
+    if (edge_count >= set_edge + 2 * LONG_PERIOD) begin
+      fail("bench: the writes after site 15 ran past site 17's setting edge");
+    end
+    find_set_edge(17, -1, set_edge);
+    wait_first_beat(17);
+    clear_status("cleared after site 17");
+
+    // rst_n alone, with the bit set by site 19 and site 21 in flight
+    find_set_edge(21, -1, set_edge);
+    read_status(1, "before rst_n, set by site 19");
+    rst_edge = odd_edge(set_edge - 24);
+    fork
+      begin
+        wait_edge(rst_edge);
+        rst_n = 1'b0;
+        stop_stream();
+      end
+      read_status_at(rst_edge + 2, 0, "on the edge after the first one sampling rst_n low");
+    join
+    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS during rst_n");
+    write_register(ADDRESS_STATUS, 32'h4);
+    wait_edge(set_edge + 4);
+    read_status(0, "after the setting edge of site 21, which rst_n dropped");
+    report_pass(1'b0);
+
+    // a read and a clear in the first cycle after rst_n, then the stream again
+    tlast_flip_index = -1;
+    first_result_due = 1'b1;
+    if (edge_count % 2 != 0) begin
+      at_drive();
+    end
+    start_pass();
+    fork
+      write_and_read(ADDRESS_STATUS, 32'h4, ADDRESS_STATUS, data, address_edge);
+      begin
+        at_drive();
+        rst_n = 1'b1;
+      end
+    join
+    check_saturated(data, address_edge, "read in the first cycle after rst_n");
+    expect_model(address_edge, 0, "read in the first cycle after rst_n");
+    find_set_edge(1, -1, set_edge);
+    wait_first_beat(1);
+    read_status(1, "site 1 of the stream after rst_n");
+
+    // cfg_rst_n alone: a clear whose handshake meets its first edge is lost
+    cfg_drive_point();
+    cfg_awaddr = ADDRESS_STATUS;
+    cfg_wdata = 32'h4;
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1'b1;
+    cfg_wvalid = 1'b1;
+    cfg_bready = 1'b1;
+    cfg_drive_point();
+    cfg_rst_n = 1'b0;
+    cfg_sample_point();
+    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1) begin
+      fail("STATUS write before cfg_rst_n: ready not high in cycle 2 of the request");
+    end
+    cfg_drive_point();
+    cfg_awvalid = 1'b0;
+    cfg_wvalid = 1'b0;
+    cfg_bready = 1'b0;
+    repeat (2) cfg_drive_point();
+    release_cfg_with_requests(1'b1, 1, "read beside a clear in the first cycle after cfg_rst_n");
+    read_status(0, "after the clear in the first cycle after cfg_rst_n");
+
+    // site 3 sets the bit while cfg_rst_n is low
+    find_set_edge(3, -1, set_edge);
+    wait_edge(set_edge - 9);
+    cfg_drive_point();
+    cfg_rst_n = 1'b0;
+    wait_edge(set_edge + 2);
+    cfg_drive_point();
+    release_cfg_with_requests(1'b0, 1, "first read after cfg_rst_n, set by site 3 during it");
+    clear_status("cleared after cfg_rst_n");
+
+    // the rest of the stream, then the case again with directed and random stalls
+    start_watch();
+    wait_pass_done();
+    stop_watch();
+    report_pass(1'b1);
+    check_registers_after_run(0);
+    stall_mode = STALLS_DIRECTED;
+    plan_directed_stalls();
+    start_pass();
+    start_watch();
+    wait_pass_done();
+    stop_watch();
+    report_pass(1'b1);
+    check_registers_after_run(0);
+
+    // the densest plan of the random test
+    stall_mode = STALLS_RANDOM;
+    hold_permille = 200;
+    max_hold = 12;
+    starve_permille = 350;
+    max_gap = 16;
+    start_pass();
+    start_watch();
+    wait_pass_done();
+    stop_watch();
+    report_pass(1'b1);
+    check_registers_after_run(0);
+  endtask
+
   // SLICES is written 0 for this stream, and the stalls are sparse so that
   // the run stays within the edge history.
   task automatic test_long();
@@ -1710,6 +2244,7 @@
       begin
         axi_read(ADDRESS_ID, data, address_edge);
         axi_read(ADDRESS_STATUS, data, address_edge);
+        check_saturated(data, address_edge, "STATUS after reset");
         write_register(ADDRESS_SLICES, 32'h1);
       end
     join
@@ -1733,12 +2268,16 @@
       seed = 1;
     end
     if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
+      case_folder = "build/dslash_tile_eco1/src/tests/cases";
     end
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
     if (random_state == 0) begin
       random_state = 32'h1;
     end
+    watch_state = 32'h2545_F491 ^ (seed * 32'h0100_0193);
+    if (watch_state == 0) begin
+      watch_state = 32'h1;
+    end
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     stream_mode = -1;
     next_case = "";
@@ -1782,6 +2321,8 @@
       test_cfg_rst();
     end else if (test_name == "regs") begin
       test_regs();
+    end else if (test_name == "saturation") begin
+      test_saturation();
     end else if (test_name == "long") begin
       test_long();
     end else if (test_name == "xcheck") begin
