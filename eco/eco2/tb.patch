--- a/tb/dslash_tile_tb.sv
+++ b/tb/dslash_tile_tb.sv
@@ -30,7 +30,7 @@
   localparam int LATENCY_SPECIFIED = LONG_PERIOD + OUTPUT_POSITION - 8;   // from clover beat 8 at position 8
   localparam int WATCHDOG_CYCLES = 20000;
   localparam int AXI_TIMEOUT = 200;
-  localparam int MAX_REPORTS = 20;
+  localparam int MAX_REPORTS = 20;       // +reports=N raises it
 
   // REGISTER MAP
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -158,7 +158,7 @@
   logic [63:0] expected_results [0:MAX_RESULT_BEATS-1];
   logic [31:0] case_last_beats [0:MAX_SITES-1];
   logic [3:0] case_saturated [0:MAX_SITES-1];
-  logic [31:0] case_settings [0:4];
+  logic [31:0] case_settings [0:5];
   string case_name = "";
   string case_folder = "tests/cases";
   int case_slices = 1;
@@ -166,6 +166,7 @@
   int case_result_count = 0;
   int case_site_count = 0;
   int case_stream_count = 0;
+  int case_periodic = 0;                 // PERIODIC of each stream, bit s for stream s
   int stream_length = 0;
   int sites_per_stream = 0;
 
@@ -213,8 +214,27 @@
   int saturated_reads_set = 0;
   int saturated_clears = 0;
 
+  // SLICES.PERIODIC MODEL
+  // Each event is an edge at which the register takes a value: the edge of
+  // a SLICES write with byte 1's strobe, or one that samples cfg_rst_n low.
+  // A stream takes the value that a read with its first beat's edge as the
+  // address edge would return.
+  localparam int MAX_PERIODIC_EVENTS = 4096;
+  localparam int MAX_STREAMS = 16;
+  int periodic_event_edge [0:MAX_PERIODIC_EVENTS-1];
+  bit periodic_event_value [0:MAX_PERIODIC_EVENTS-1];
+  int periodic_events = 0;
+  int stream_first_edge [0:MAX_STREAMS-1];
+  bit stream_started [0:MAX_STREAMS-1];
+  int next_setting = 0;                  // next stream of the pass whose SLICES the watch writes
+  int periodic_streams = 0;
+  int periodic_reads = 0;
+  int periodic_reads_set = 0;
+  int periodic_writes = 0;
+
   // BENCH STATE
   int error_count = 0;
+  int max_reports = MAX_REPORTS;
   int edge_count = 0;
   bit rst_at_edge = 1'b1;
   bit hold_at_edge = 1'b0;
@@ -284,7 +304,7 @@
   // REPORTING
   task automatic fail(input string message);
     error_count++;
-    if (error_count <= MAX_REPORTS) begin
+    if (error_count <= max_reports) begin
       $display("ERROR cycle %0d: %s", edge_count, message);
     end
   endtask
@@ -292,6 +312,8 @@
   task automatic finish_bench();
     $display("saturated: %0d saturating results, %0d reads of STATUS checked bit 2 (%0d of them set), %0d writes of bit 2",
              saturating_results, saturated_reads, saturated_reads_set, saturated_clears);
+    $display("periodic: %0d streams took PERIODIC 1, %0d reads of SLICES checked bit 8 (%0d of them set), %0d writes of byte 1",
+             periodic_streams, periodic_reads, periodic_reads_set, periodic_writes);
     $display("errors: %0d", error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -343,6 +365,22 @@
     return 1'b1;
   endfunction
 
+  function automatic int count_lines(input string path);
+    int handle;
+    int count;
+    string line;
+    count = 0;
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      return 0;
+    end
+    while ($fgets(line, handle) > 0) begin
+      count++;
+    end
+    $fclose(handle);
+    return count;
+  endfunction
+
   bit load_request = 1'b0;
   string load_name = "";
 
@@ -361,14 +399,20 @@
         finish_bench();
       end
       case_name = name;
+      if (count_lines({stem, ".cfg.hex"}) != 6) begin
+        fail($sformatf("case %s: %0d values in its cfg file, expected 6", name, count_lines({stem, ".cfg.hex"})));
+        finish_bench();
+      end
       $readmemh({stem, ".cfg.hex"}, case_settings);
       case_slices = (case_settings[0][7:0] == 8'd0) ? 256 : int'(case_settings[0][7:0]);
       case_beat_count = case_settings[1];
       case_result_count = case_settings[2];
       case_site_count = case_settings[3];
       case_stream_count = case_settings[4];
-      if (case_stream_count < 1 || case_beat_count > MAX_BEATS || case_result_count > MAX_RESULT_BEATS ||
-          case_site_count > MAX_SITES) begin
+      case_periodic = case_settings[5];
+      if (case_stream_count < 1 || case_stream_count > MAX_STREAMS || case_beat_count > MAX_BEATS ||
+          case_result_count > MAX_RESULT_BEATS || case_site_count > MAX_SITES ||
+          case_periodic >= (1 << case_stream_count)) begin
         fail($sformatf("case %s: settings out of range", name));
         finish_bench();
       end
@@ -389,8 +433,8 @@
       $readmemh({stem, ".sat.hex"}, case_saturated, 0, case_site_count - 1);
       build_beat_table();
       check_case_framing();
-      $display("case %s: %0d slices, %0d streams, %0d beats, %0d sites", name, case_slices,
-               case_stream_count, case_beat_count, case_site_count);
+      $display("case %s: %0d slices, %0d streams, %0d beats, %0d sites, PERIODIC by stream%s", name, case_slices,
+               case_stream_count, case_beat_count, case_site_count, periodic_list());
       load_request = 1'b0;
     end
   end
@@ -700,6 +744,10 @@
       site_set_edge[site] = -1;
     end
     set_cursor = 0;
+    for (int stream = 0; stream < MAX_STREAMS; stream++) begin
+      stream_started[stream] = 1'b0;
+    end
+    next_setting = 1;
     pass_request = 1'b0;
     pass_running = 1'b1;
     pass_count++;
@@ -721,6 +769,9 @@
     end
     beat_taken[index] = 1'b1;
     beat_unstalled[index] = unstalled_count;
+    if (index % stream_length == 0) begin
+      take_periodic(index / stream_length, edge_count + 1);
+    end
     if (index > 0 && beat_taken[index - 1]) begin
       distance = unstalled_count - beat_unstalled[index - 1];
       if (beat_distance[index] > 0 && distance != beat_distance[index]) begin
@@ -762,8 +813,8 @@
     site = result_index / BEATS_PER_RESULT;
     beat = result_index % BEATS_PER_RESULT;
     if (res_data !== expected_results[result_index]) begin
-      fail($sformatf("result beat %0d (site %0d, beat %0d): got %h, expected %h", result_index, site, beat,
-                     res_data, expected_results[result_index]));
+      fail($sformatf("result beat %0d (site %0d, beat %0d, %s): got %h, expected %h", result_index, site, beat,
+                     stream_label(site / sites_per_stream), res_data, expected_results[result_index]));
       if (first_bad_result < 0) begin
         first_bad_result = result_index;
       end
@@ -903,8 +954,8 @@
           fail($sformatf("result beat %h sent from the abandoned stream's beats after rst_n", res_data));
         end else begin
           if (first_result_due && (result_index != 0 || res_data !== expected_results[0])) begin
-            fail($sformatf("first result beat after rst_n: beat %0d of the pass, %h, expected beat 0 of site 0, %h",
-                           result_index, res_data, expected_results[0]));
+            fail($sformatf("first result beat after rst_n: beat %0d of the pass, %h, expected beat 0 of site 0 (%s), %h",
+                           result_index, res_data, stream_label(0), expected_results[0]));
           end
           first_result_due = 1'b0;
           record_result(site_sent);
@@ -1064,6 +1115,99 @@
       saturated_clear_edge = done_edge;
       saturated_clears++;
     end
+    if (address == ADDRESS_SLICES && strobe[1]) begin
+      note_periodic(done_edge, data[8]);
+      periodic_writes++;
+    end
+  endtask
+
+  // PERIODIC CHECKS
+  task automatic note_periodic(input int edge_number, input bit value);
+    if (periodic_events >= MAX_PERIODIC_EVENTS) begin
+      fail("bench: more SLICES.PERIODIC events than the model holds");
+      finish_bench();
+    end
+    periodic_event_edge[periodic_events] = edge_number;
+    periodic_event_value[periodic_events] = value;
+    periodic_events++;
+  endtask
+
+  // The value after the last event before the given edge
+  function automatic bit periodic_at(input int address_edge);
+    int latest;
+    bit value;
+    latest = -1;
+    value = 1'b0;
+    for (int index = 0; index < periodic_events; index++) begin
+      if (periodic_event_edge[index] < address_edge && periodic_event_edge[index] >= latest) begin
+        latest = periodic_event_edge[index];
+        value = periodic_event_value[index];
+      end
+    end
+    return value;
+  endfunction
+
+  // The value after the coming edge, as far as it is known
+  function automatic bit periodic_now();
+    return periodic_at(edge_count + 2);
+  endfunction
+
+  always @(posedge cfg_clk) begin
+    if (cfg_rst_n !== 1'b1 && periodic_now()) begin
+      note_periodic(edge_count + 1, 1'b0);
+    end
+  end
+
+  function automatic bit case_flag(input int stream);
+    return case_periodic[stream % MAX_STREAMS];
+  endfunction
+
+  function automatic logic [31:0] stream_setting(input int stream);
+    return {23'd0, case_flag(stream), case_settings[0][7:0]};
+  endfunction
+
+  function automatic string periodic_list();
+    string text;
+    text = "";
+    for (int stream = 0; stream < case_stream_count; stream++) begin
+      text = $sformatf("%s %0d", text, case_flag(stream));
+    end
+    return text;
+  endfunction
+
+  function automatic string stream_label(input int stream);
+    if (case_flag(stream)) begin
+      return $sformatf("periodic stream %0d", stream);
+    end
+    return $sformatf("stream %0d", stream);
+  endfunction
+
+  // The stream takes PERIODIC at the edge that transfers its first beat
+  task automatic take_periodic(input int stream, input int take_edge);
+    bit value;
+    value = periodic_at(take_edge);
+    stream_first_edge[stream] = take_edge;
+    stream_started[stream] = 1'b1;
+    if (value) begin
+      periodic_streams++;
+    end
+    if (value != case_flag(stream)) begin
+      fail($sformatf("bench: stream %0d of case %s takes PERIODIC %0d at edge %0d by the register model, the case has %0d",
+                     stream, case_name, value, take_edge, case_flag(stream)));
+    end
+  endtask
+
+  task automatic check_periodic(input logic [31:0] data, input int address_edge, input string what);
+    bit expected;
+    expected = periodic_at(address_edge);
+    periodic_reads++;
+    if (data[8] === 1'b1) begin
+      periodic_reads_set++;
+    end
+    if (data[8] !== expected) begin
+      fail($sformatf("%s: SLICES.PERIODIC reads %b at address edge %0d, expected %0d", what, data[8], address_edge,
+                     expected));
+    end
   endtask
 
   // A read returns the bit as it was after the edge before its address edge
@@ -1315,6 +1459,12 @@
           fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", check_what, check_address, data,
                          check_expected, check_mask & ~32'h4));
         end
+      end else if (check_which < 0 && check_address == ADDRESS_SLICES) begin
+        check_periodic(data, address_edge, check_what);
+        if ((data & check_mask & ~32'h100) !== (check_expected & check_mask & ~32'h100)) begin
+          fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", check_what, check_address, data,
+                         check_expected, check_mask & ~32'h100));
+        end
       end else if (check_which < 0) begin
         if ((data & check_mask) !== (check_expected & check_mask)) begin
           fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", check_what, check_address, data,
@@ -1332,7 +1482,7 @@
     end
   end
 
-  // Bit 2 of STATUS is always checked against the model, whatever the mask
+  // Bit 2 of STATUS and bit 8 of SLICES are always checked against their models, whatever the mask
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input string what);
     check_address = address;
@@ -1364,7 +1514,8 @@
   // While a stream pass runs, this process reads STATUS at random times and
   // clears SATURATED when it is set, now and then with a read on the same
   // edge. It draws from its own random sequence, so the stall plans stay as
-  // they were.
+  // they were. Once a stream has taken its first beat, it also writes SLICES
+  // for the next stream of the case where that stream's PERIODIC differs.
   bit watch_on = 1'b0;
   bit watch_busy = 1'b0;
   int unsigned watch_state = 32'h1;
@@ -1384,6 +1535,12 @@
     forever begin
       wait (watch_on);
       watch_busy = 1'b1;
+      if (next_setting > 0 && next_setting < case_stream_count && stream_started[next_setting - 1]) begin
+        if (periodic_now() != case_flag(next_setting)) begin
+          axi_write(ADDRESS_SLICES, stream_setting(next_setting), done_edge);
+        end
+        next_setting++;
+      end
       gap = 2 + watch_random() % 24;
       while (watch_on && gap > 0) begin
         cfg_drive_point();
@@ -1453,8 +1610,8 @@
     repeat (4) cfg_drive_point();
     cfg_rst_n = 1'b1;
     repeat (2) cfg_drive_point();
-    if (slices != 1) begin
-      write_register(ADDRESS_SLICES, slices % 256);
+    if (slices != 1 || case_flag(0)) begin
+      write_register(ADDRESS_SLICES, {23'd0, case_flag(0), 8'(slices % 256)});
     end
     at_drive();
     release_rst(start);
@@ -1492,7 +1649,7 @@
     if (stall_mode == STALLS_DIRECTED) begin
       plan_directed_stalls();
     end
-    write_register(ADDRESS_SLICES, case_slices % 256);
+    write_register(ADDRESS_SLICES, stream_setting(0));
     start_pass();
     start_watch();
     wait_pass_done();
@@ -1641,9 +1798,11 @@
     cfg_drive_point();
     cfg_arvalid = 1'b0;
     cfg_sample_point();
-    if (cfg_rvalid !== 1'b1 || cfg_rdata !== 32'd1) begin
+    if (cfg_rvalid !== 1'b1 || (cfg_rdata & ~32'h100) !== 32'd1) begin
       fail($sformatf("read held over cfg_rst_n: rvalid %b, SLICES %h, expected 1 after cfg_rst_n", cfg_rvalid,
                      cfg_rdata));
+    end else begin
+      check_periodic(cfg_rdata, address_edge, "read held over cfg_rst_n");
     end
     cfg_drive_point();
     cfg_rready = 1'b0;
@@ -1697,7 +1856,8 @@
     int expected;
     write_register(ADDRESS_SLICES, 32'h0000_0007);
     write_and_read(ADDRESS_SLICES, 32'h0000_0030, ADDRESS_SLICES, data, edge_number);
-    if (data !== 32'h0000_0007) begin
+    check_periodic(data, edge_number, "read of SLICES on the edge of its write");
+    if ((data & ~32'h100) !== 32'h0000_0007) begin
       fail($sformatf("read of SLICES on the edge of its write: got %h, expected the old 00000007", data));
     end
     expect_register(ADDRESS_SLICES, 32'h0000_0030, 32'hFFFF_FFFF, "SLICES after a write met a read");
@@ -2211,6 +2371,215 @@
     check_registers_after_run(0);
   endtask
 
+  // PERIODIC
+  // The case periodic has three streams of three slices with PERIODIC 1, 0
+  // and 1. Stalls are off unless a step makes one, so the next stream's
+  // first beat comes a fixed number of edges after the last one, and each
+  // step places its SLICES accesses on exact edges around it. A write
+  // issued at the drive point after an even edge e completes at e + 5.
+  task automatic wait_stream(input int stream);
+    while (pass_request || !stream_started[stream]) begin
+      at_drive();
+    end
+  endtask
+
+  task automatic wait_even_edge();
+    at_drive();
+    if (edge_count % 2 != 0) begin
+      at_drive();
+    end
+  endtask
+
+  task automatic expect_slices(input logic [31:0] data, input int address_edge, input logic [31:0] expected,
+                               input string what);
+    check_periodic(data, address_edge, what);
+    if ((data & ~32'h100) !== (expected & ~32'h100)) begin
+      fail($sformatf("%s: SLICES reads %h, expected %h", what, data, expected));
+    end
+    if (periodic_at(address_edge) != expected[8]) begin
+      fail($sformatf("bench: %s: the model has PERIODIC %0d at address edge %0d, the step expects %0d", what,
+                     periodic_at(address_edge), address_edge, expected[8]));
+    end
+  endtask
+
+  task automatic read_slices(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    int address_edge;
+    axi_read(ADDRESS_SLICES, data, address_edge);
+    expect_slices(data, address_edge, expected, what);
+  endtask
+
+  task automatic write_slices(input logic [7:0] address, input logic [3:0] strobe, input logic [31:0] data,
+                              input logic [31:0] expected, input string what);
+    write_strobe = strobe;
+    write_register(address, data);
+    read_slices(expected, what);
+  endtask
+
+  task automatic check_edges(input int stream, input int take_edge, input int done_edge, input int write_edge,
+                             input string what);
+    if (stream_first_edge[stream] != take_edge || done_edge != write_edge) begin
+      fail($sformatf("bench: %s: first beat of stream %0d at edge %0d and write at %0d, placed at %0d and %0d", what,
+                     stream, stream_first_edge[stream], done_edge, take_edge, write_edge));
+    end
+  endtask
+
+  // The requests are valid in the release cycle of cfg_rst_n and complete
+  // one cycle later, at the same edge.
+  task automatic release_cfg_with_slices(input logic [3:0] strobe, input logic [31:0] value,
+                                         input logic [31:0] expected, input string what);
+    int address_edge;
+    cfg_rst_n = 1'b1;
+    cfg_araddr = ADDRESS_SLICES;
+    cfg_arvalid = 1'b1;
+    cfg_rready = 1'b1;
+    cfg_awaddr = ADDRESS_SLICES;
+    cfg_wdata = value;
+    cfg_wstrb = strobe;
+    cfg_awvalid = 1'b1;
+    cfg_wvalid = 1'b1;
+    cfg_bready = 1'b1;
+    cfg_sample_point();
+    if (cfg_arready !== 1'b0 || cfg_awready !== 1'b0) begin
+      fail($sformatf("%s: ready high in the release cycle of cfg_rst_n", what));
+    end
+    cfg_drive_point();
+    cfg_sample_point();
+    address_edge = edge_count + 1;
+    if (cfg_arready !== 1'b1 || cfg_awready !== 1'b1 || cfg_wready !== 1'b1) begin
+      fail($sformatf("%s: ready not high in the cycle after the release cycle", what));
+    end else begin
+      note_write(ADDRESS_SLICES, value, strobe, address_edge);
+    end
+    cfg_drive_point();
+    cfg_arvalid = 1'b0;
+    cfg_awvalid = 1'b0;
+    cfg_wvalid = 1'b0;
+    cfg_sample_point();
+    if (cfg_rvalid !== 1'b1 || cfg_bvalid !== 1'b1) begin
+      fail($sformatf("%s: no response in the second cycle after the release cycle", what));
+    end else begin
+      expect_slices(cfg_rdata, address_edge, expected, what);
+    end
+    cfg_drive_point();
+    cfg_rready = 1'b0;
+    cfg_bready = 1'b0;
+  endtask
+
+  task automatic test_periodic();
+    logic [31:0] data;
+    int address_edge;
+    int done_edge;
+    int take_edge;
+    int stream_edges;
+    int even_edge;
+    load_case("periodic");
+    if (case_slices != 3 || case_stream_count != 3 || case_periodic != 5) begin
+      fail("bench: case periodic must hold three streams of three slices with PERIODIC 1, 0 and 1");
+      finish_bench();
+    end
+    stall_mode = STALLS_NONE;
+    power_on(case_slices, 1'b1);
+
+    // a write during stream 0 acts from stream 1, and a read on its edge returns the old value
+    wait_stream(0);
+    wait_results(BEATS_PER_RESULT * (SITES_PER_SLICE + 8));
+    write_and_read(ADDRESS_SLICES, 32'h0000_0003, ADDRESS_SLICES, data, address_edge);
+    expect_slices(data, address_edge, 32'h0000_0103, "read on the edge of a write during stream 0");
+    read_slices(32'h0000_0003, "after the write during stream 0");
+
+    // writes of one byte of the two, during stream 1
+    wait_stream(1);
+    write_slices(ADDRESS_SLICES, 4'b0010, 32'h0000_01FF, 32'h0000_0103, "after writing byte 1 alone");
+    write_slices(ADDRESS_SLICES, 4'b0001, 32'h0000_0003, 32'h0000_0103, "after writing byte 0 alone, bit 8 low");
+    write_slices(ADDRESS_SLICES, 4'b0010, 32'hFFFF_FE07, 32'h0000_0003, "after writing byte 1 alone, bit 8 low");
+    write_slices(ADDRESS_SLICES, 4'b0001, 32'h0000_0103, 32'h0000_0003, "after writing byte 0 alone, bit 8 high");
+    write_slices(ADDRESS_SLICES, 4'b1100, 32'hFFFF_FFFF, 32'h0000_0003, "after writing bytes 2 and 3");
+    write_slices(ADDRESS_SLICES, 4'b0010, 32'h0000_0100, 32'h0000_0103, "after writing byte 1 alone again");
+    write_slices(8'h05, 4'b1111, 32'h0000_0000, 32'h0000_0103, "after writing 0 to 0x05");
+
+    // a write that completes at the edge of stream 2's first beat is not seen by it
+    stream_edges = stream_first_edge[1] - stream_first_edge[0];
+    take_edge = stream_first_edge[1] + stream_edges;
+    if (take_edge % 2 == 0) begin
+      manual_hold_request = 1;
+      wait_cycles(4);
+      take_edge++;
+    end
+    wait_edge(take_edge - 5);
+    axi_write(ADDRESS_SLICES, 32'h0000_0003, done_edge);
+    wait_stream(2);
+    check_edges(2, take_edge, done_edge, take_edge, "write meeting the first beat of stream 2");
+    read_slices(32'h0000_0003, "after the write that met stream 2's first beat");
+    wait_pass_done();
+    report_pass(1'b1);
+    check_registers_after_run(0);
+
+    // from idle, a write that completes one edge before the first beat is seen by it
+    wait_even_edge();
+    even_edge = edge_count;
+    fork
+      axi_write(ADDRESS_SLICES, 32'h0000_0103, done_edge);
+      begin
+        wait_edge(even_edge + 4);
+        start_pass();
+      end
+    join
+    wait_stream(0);
+    check_edges(0, even_edge + 6, done_edge, even_edge + 5, "write one edge before the first beat of stream 0");
+
+    // cfg_rst_n alone during stream 0, which keeps its PERIODIC, and a write of byte 0 alone beside a read in
+    // the first cycle after it
+    wait_results(BEATS_PER_RESULT * (SITES_PER_SLICE + 8));
+    cfg_drive_point();
+    cfg_rst_n = 1'b0;
+    repeat (2) cfg_drive_point();
+    release_cfg_with_slices(4'b0001, 32'h0000_0103, 32'h0000_0001,
+                            "read beside a write of byte 0 in the first cycle after cfg_rst_n");
+    read_slices(32'h0000_0003, "after cfg_rst_n and a write of byte 0 alone");
+
+    // rst_n alone during stream 1 keeps PERIODIC, which can be written meanwhile
+    wait_stream(1);
+    write_slices(ADDRESS_SLICES, 4'b1111, 32'h0000_0103, 32'h0000_0103, "SLICES for stream 2");
+    wait_results(BEATS_PER_RESULT * (sites_per_stream + SITES_PER_SLICE + 8));
+    at_drive();
+    rst_n = 1'b0;
+    stop_stream();
+    first_result_due = 1'b1;
+    read_slices(32'h0000_0103, "during rst_n");
+    write_slices(ADDRESS_SLICES, 4'b1111, 32'h0000_0003, 32'h0000_0003, "written during rst_n");
+    report_pass(1'b0);
+
+    // a write and a read that complete at the first edge sampling rst_n high, with beat 0 offered from the
+    // first cycle after the release
+    wait_even_edge();
+    even_edge = edge_count;
+    fork
+      write_and_read(ADDRESS_SLICES, 32'h0000_0103, ADDRESS_SLICES, data, address_edge);
+      begin
+        wait_edge(even_edge + 3);
+        release_rst(1'b1);
+      end
+    join
+    expect_slices(data, address_edge, 32'h0000_0003, "read in the first cycle after rst_n");
+    wait_stream(0);
+    check_edges(0, even_edge + 6, address_edge, even_edge + 5, "write in the first cycle after rst_n");
+    read_slices(32'h0000_0103, "after the write in the first cycle after rst_n");
+
+    // the rest of the case under the densest random stalls, with each stream's SLICES written by the watch
+    stall_mode = STALLS_RANDOM;
+    hold_permille = 200;
+    max_hold = 12;
+    starve_permille = 350;
+    max_gap = 16;
+    start_watch();
+    wait_pass_done();
+    stop_watch();
+    report_pass(1'b1);
+    check_registers_after_run(0);
+    $display("edges used: %0d of %0d", edge_count, MAX_EDGES);
+  endtask
+
   // SLICES is written 0 for this stream, and the stalls are sparse so that
   // the run stays within the edge history.
   task automatic test_long();
@@ -2245,6 +2614,8 @@
         axi_read(ADDRESS_ID, data, address_edge);
         axi_read(ADDRESS_STATUS, data, address_edge);
         check_saturated(data, address_edge, "STATUS after reset");
+        axi_read(ADDRESS_SLICES, data, address_edge);
+        expect_slices(data, address_edge, 32'h1, "SLICES after reset");
         write_register(ADDRESS_SLICES, 32'h1);
       end
     join
@@ -2267,8 +2638,11 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("reports=%d", max_reports)) begin
+      max_reports = MAX_REPORTS;
+    end
     if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "build/dslash_tile_eco1/src/tests/cases";
+      case_folder = "build/dslash_tile_eco2/src/tests/cases";
     end
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
     if (random_state == 0) begin
@@ -2323,6 +2697,8 @@
       test_regs();
     end else if (test_name == "saturation") begin
       test_saturation();
+    end else if (test_name == "periodic") begin
+      test_periodic();
     end else if (test_name == "long") begin
       test_long();
     end else if (test_name == "xcheck") begin
