`timescale 1ns / 1ps

module reset_shift_tb;

  // LIMITS
  localparam int MAX_BEATS = 32768;
  localparam int MAX_RESULT_BEATS = 16384;
  localparam int MAX_SITES = 2048;
  localparam int BEATS_PER_RESULT = 7;
  localparam int SHIFT_SITE = 4;                 // shift mode starts in this site's period
  localparam int SHIFT_CYCLES = 300;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int QUIET_CYCLES = 5;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_EDGES = 400000;
  localparam int AXI_TIMEOUT = 50;
  localparam int MAX_REPORTS = 20;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_SLICES = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_SITES = 8'h0C;
  localparam logic [7:0] ADDRESS_HOLD = 8'h10;
  localparam logic [7:0] ADDRESS_STARVE = 8'h14;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [127:0] s_axis_tdata;
  logic [7:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_hold;
  logic [7:0] cfg_awaddr;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [7:0] cfg_araddr;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dslash_tile dut (.*);

  // CLOCKS
  // In functional mode cfg_clk rises with every other rising edge of clk.
  // In shift mode both clocks run together at 10 ns. The clocks change mode
  // only with both low, so that every gate sees whole pulses.
  real period_ns = 1.0;
  bit shift_request = 1'b0;
  bit shift_clocks = 1'b0;
  int shift_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      if (shift_request && !cfg_clk) begin
        shift_clocks = 1'b1;
      end else if (!shift_request) begin
        shift_clocks = 1'b0;
      end
      if (shift_clocks) begin
        #(SHIFT_PERIOD_NS / 2.0);
        clk = 1'b1;
        cfg_clk = 1'b1;
        shift_edges++;
        #(SHIFT_PERIOD_NS / 2.0);
        clk = 1'b0;
        cfg_clk = 1'b0;
      end else begin
        #(period_ns / 2.0);
        clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    end
  end

  // Inputs change a quarter period after a rising edge of clk and are
  // sampled at its falling edge.
  function automatic real quarter_ns();
    return shift_clocks ? SHIFT_PERIOD_NS / 4.0 : period_ns / 4.0;
  endfunction

  task automatic at_drive();
    @(posedge clk);
    #(quarter_ns());
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) at_drive();
  endtask

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(quarter_ns());
  endtask

  // The falling edge of clk before a rising edge of cfg_clk
  task automatic cfg_sample_point();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b0);
  endtask

  // REPORTING
  int error_count = 0;
  int edge_count = 0;
  bit verdict_given = 1'b0;
  string test_name = "pulse";

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", edge_count, message);
    end
  endtask

  task automatic finish_bench();
    $display("errors: %0d", error_count);
    verdict_given = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A simulator that stops the run on a failed assertion or $error ends here.
  final begin
    if (!verdict_given) begin
      $display("test %s stopped by the simulator before its end", test_name);
      $display("BENCH FAIL");
    end
  end

  int unsigned random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CASE DATA
  logic [139:0] stream_beats [0:MAX_BEATS-1];
  logic [63:0] expected_results [0:MAX_RESULT_BEATS-1];
  logic [31:0] case_last_beats [0:MAX_SITES-1];
  logic [31:0] case_settings [0:4];
  string case_name = "small";
  string case_folder = "tests/cases";
  int case_slices = 1;
  int stream_length = 0;
  int stream_results = 0;
  int stream_sites = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // The first stream of the case is used.
  task automatic load_case();
    string stem;
    int streams;
    stem = $sformatf("%s/%s", case_folder, case_name);
    foreach (case_settings[index]) begin
      case_settings[index] = '0;
    end
    if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"}) ||
        !file_exists({stem, ".last.hex"})) begin
      fail($sformatf("case %s is missing from %s", case_name, case_folder));
      finish_bench();
    end
    $readmemh({stem, ".cfg.hex"}, case_settings);
    streams = case_settings[4];
    if (streams < 1 || case_settings[1] > MAX_BEATS || case_settings[2] > MAX_RESULT_BEATS ||
        case_settings[3] > MAX_SITES) begin
      fail($sformatf("case %s: settings out of range", case_name));
      finish_bench();
    end
    case_slices = (case_settings[0][7:0] == 8'd0) ? 256 : int'(case_settings[0][7:0]);
    stream_length = case_settings[1] / streams;
    stream_results = case_settings[2] / streams;
    stream_sites = case_settings[3] / streams;
    if (stream_sites <= SHIFT_SITE || stream_results != BEATS_PER_RESULT * stream_sites) begin
      fail($sformatf("case %s: %0d sites and %0d result beats a stream", case_name, stream_sites, stream_results));
      finish_bench();
    end
    $readmemh({stem, ".in.hex"}, stream_beats, 0, case_settings[1] - 1);
    $readmemh({stem, ".out.hex"}, expected_results, 0, case_settings[2] - 1);
    $readmemh({stem, ".last.hex"}, case_last_beats, 0, case_settings[3] - 1);
    $display("case %s: %0d slices, %0d beats, %0d sites a stream", case_name, case_slices, stream_length,
             stream_sites);
  endtask

  // STREAM DRIVER
  // Beat 0 is offered from the drive point after the next edge, counted by
  // edge so that it does not race the caller's own drive point, and each
  // beat stays offered until it is taken, without gaps.
  bit drive_on = 1'b0;
  int drive_from_edge = 0;
  int drive_index = 0;
  bit stream_running = 1'b0;
  int result_index = 0;
  int streams_done = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    #(quarter_ns());
    if (drive_on && edge_count >= drive_from_edge) begin
      if (drive_index < stream_length) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_beats[drive_index][127:0];
        s_axis_tuser = stream_beats[drive_index][135:128];
        s_axis_tlast = stream_beats[drive_index][136];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tlast = 1'b0;
      end
    end
  end

  task automatic start_stream();
    drive_index = 0;
    drive_from_edge = edge_count + 1;
    result_index = 0;
    idle_cycles = 0;
    stream_running = 1'b1;
    drive_on = 1'b1;
  endtask

  task automatic stop_stream();
    drive_on = 1'b0;
    stream_running = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  endtask

  // PORT MONITOR
  // The stall flags and counters follow the interface note's port
  // equations, from the outputs seen at each falling edge. A counter read
  // returns the events of the cycles that ended before its address edge.
  bit checking = 1'b0;
  bit rst_sampled = 1'b1;
  bit cfg_rst_sampled = 1'b1;
  bit hold_model = 1'b0;
  bit owed_model = 1'b0;
  int sites_count = 0;
  int hold_count = 0;
  int starve_count = 0;
  int read_sites = 0;
  int read_hold = 0;
  int read_starve = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    rst_sampled <= rst_n;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_sampled <= cfg_rst_n;
  end

  always @(negedge clk) begin : monitor
    bit reset_next;
    bit cfg_edge_next;
    bit take;
    bit sent;
    bit site_done;
    bit owed_next;

    take = 1'b0;
    sent = 1'b0;
    site_done = 1'b0;

`ifdef SIMULATOR_ERRORS
    if (`SIMULATOR_ERRORS != 0) begin
      fail("the simulator reported an error above");
      finish_bench();
    end
`endif
    if (edge_count >= MAX_EDGES) begin
      fail($sformatf("run longer than %0d edges", MAX_EDGES));
      finish_bench();
    end

    reset_next = (rst_n !== 1'b1);
    cfg_edge_next = (cfg_clk === 1'b0) && !shift_clocks;
    if (checking) begin
      if (!rst_sampled) begin
        if (s_axis_tready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("tready %b, res_valid %b while rst_n is sampled low", s_axis_tready, res_valid));
        end
      end else begin
        if ($isunknown({s_axis_tready, res_valid})) begin
          fail($sformatf("unknown stream control: tready %b, res_valid %b", s_axis_tready, res_valid));
        end
        if (hold_model && (s_axis_tready === 1'b1 || res_valid === 1'b1)) begin
          fail($sformatf("tready %b, res_valid %b in the cycle after res_hold", s_axis_tready, res_valid));
        end
        if (owed_model && res_valid === 1'b1) begin
          fail("res_valid high in a starved cycle");
        end
        if (owed_model && !hold_model && s_axis_tready !== 1'b1) begin
          fail("owed beat not offered: tready low with a beat owed and no hold");
        end
      end
      if (!cfg_rst_sampled && {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b0) begin
        fail("AXI4-Lite ready or valid high while cfg_rst_n is sampled low");
      end

      // Transfers at the coming edge
      take = !reset_next && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      sent = !reset_next && rst_sampled && res_valid === 1'b1;
      if (take) begin
        if (!drive_on) begin
          fail("a beat taken while none is offered");
        end else begin
          drive_index++;
        end
      end
      if (sent) begin
        if (!stream_running || result_index >= stream_results) begin
          fail($sformatf("result beat %h beyond the stream's %0d", res_data, stream_results));
        end else begin
          if (res_data !== expected_results[result_index]) begin
            fail($sformatf("result beat %0d (site %0d, beat %0d): got %h, expected %h", result_index,
                           result_index / BEATS_PER_RESULT, result_index % BEATS_PER_RESULT, res_data,
                           expected_results[result_index]));
          end
          site_done = (result_index % BEATS_PER_RESULT) == BEATS_PER_RESULT - 1;
          result_index++;
        end
      end
      if (cfg_edge_next && cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
        read_sites = sites_count;
        read_hold = hold_count;
        read_starve = starve_count;
      end

      if (stream_running && (take || sent)) begin
        idle_cycles = 0;
      end else if (stream_running) begin
        idle_cycles++;
        if (idle_cycles > WATCHDOG_CYCLES) begin
          fail($sformatf("watchdog: nothing taken or sent for %0d cycles (beat %0d of %0d, result beat %0d of %0d)",
                         WATCHDOG_CYCLES, drive_index, stream_length, result_index, stream_results));
          finish_bench();
        end
      end
    end

    // Flags and counters after the coming edge. A reset clears them even
    // while the outputs are not checked, as after shift mode.
    if (reset_next) begin
      hold_model = 1'b0;
      owed_model = 1'b0;
      sites_count = 0;
      hold_count = 0;
      starve_count = 0;
    end else if (checking) begin
      sites_count += int'(site_done);
      hold_count += int'(hold_model);
      starve_count += int'(owed_model);
      owed_next = (s_axis_tready === 1'b1 && s_axis_tvalid !== 1'b1) || (owed_model && hold_model);
      hold_model = (res_hold === 1'b1);
      owed_model = owed_next;
    end
  end

  // AXI4-LITE MASTER
  // Ready is due in the second cfg_clk cycle of a request and the response
  // in the third. A request starts at the next cfg_clk drive point unless
  // the caller has just placed it there.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input bit now = 1'b0);
    int cycle;
    bit accepted;
    if (!now) begin
      cfg_drive_point();
    end
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    accepted = 1'b0;
    for (cycle = 1; cycle <= AXI_TIMEOUT && !accepted; cycle++) begin
      cfg_sample_point();
      accepted = (cfg_awready === 1'b1 && cfg_wready === 1'b1);
      if (accepted != (cycle == 2)) begin
        fail($sformatf("write 0x%02h: ready %b in cycle %0d of the request, expected in cycle 2 only", address,
                       accepted, cycle));
      end
      cfg_drive_point();
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (!accepted) begin
      fail($sformatf("write 0x%02h: not accepted", address));
      cfg_bready = 1'b0;
      return;
    end
    cfg_sample_point();
    if (cfg_bvalid !== 1'b1 || cfg_bresp !== 2'b00) begin
      fail($sformatf("write 0x%02h: bvalid %b, bresp %b in the cycle after the handshake", address, cfg_bvalid,
                     cfg_bresp));
    end
    cfg_drive_point();
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input bit now = 1'b0);
    int cycle;
    bit accepted;
    data = 'x;
    if (!now) begin
      cfg_drive_point();
    end
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    accepted = 1'b0;
    for (cycle = 1; cycle <= AXI_TIMEOUT && !accepted; cycle++) begin
      cfg_sample_point();
      accepted = (cfg_arready === 1'b1);
      if (accepted != (cycle == 2)) begin
        fail($sformatf("read 0x%02h: ready %b in cycle %0d of the request, expected in cycle 2 only", address,
                       accepted, cycle));
      end
      cfg_drive_point();
    end
    cfg_arvalid = 1'b0;
    if (!accepted) begin
      fail($sformatf("read 0x%02h: not accepted", address));
      cfg_rready = 1'b0;
      return;
    end
    cfg_sample_point();
    if (cfg_rvalid !== 1'b1 || cfg_rresp !== 2'b00) begin
      fail($sformatf("read 0x%02h: rvalid %b, rresp %b in the cycle after the handshake", address, cfg_rvalid,
                     cfg_rresp));
    end
    data = cfg_rdata;
    cfg_drive_point();
    cfg_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what, input bit now = 1'b0);
    logic [31:0] data;
    axi_read(address, data, now);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // The expected count is the monitor's at the read's address edge.
  task automatic expect_counter(input logic [7:0] address, input string what);
    logic [31:0] data;
    int expected;
    axi_read(address, data);
    case (address)
      ADDRESS_SITES: expected = read_sites;
      ADDRESS_HOLD: expected = read_hold;
      default: expected = read_starve;
    endcase
    if (data !== 32'(expected)) begin
      fail($sformatf("%s: register 0x%02h reads %0d, expected %0d", what, address, data, expected));
    end
  endtask

  // INPUT SETTINGS
  task automatic quiet_inputs();
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    res_hold = 1'b0;
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    scan_in = '0;
  endtask

  // Every input but the clocks, resets and scan_en
  task automatic random_inputs();
    s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
    s_axis_tuser = 8'(next_random());
    s_axis_tlast = 1'(next_random());
    s_axis_tvalid = 1'(next_random());
    res_hold = 1'(next_random());
    cfg_awaddr = 8'(next_random());
    cfg_awvalid = 1'(next_random());
    cfg_wdata = next_random();
    cfg_wstrb = 4'(next_random());
    cfg_wvalid = 1'(next_random());
    cfg_bready = 1'(next_random());
    cfg_araddr = 8'(next_random());
    cfg_arvalid = 1'(next_random());
    cfg_rready = 1'(next_random());
    scan_in = 8'(next_random());
  endtask

  // SEQUENCES
  // Both resets over four cfg_clk edges, with SLICES written after
  // cfg_rst_n and before rst_n ends. The tile then waits for a stream. The
  // outputs are checked from the first edge that samples the resets low.
  task automatic power_on();
    quiet_inputs();
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_drive_point();
    checking = 1'b1;
    repeat (3) cfg_drive_point();
    cfg_rst_n = 1'b1;
    axi_write(ADDRESS_SLICES, case_slices % 256);
    at_drive();
    rst_n = 1'b1;
  endtask

  // Waits for a drive point after which the next rising edge of clk is (or
  // is not) also one of cfg_clk.
  task automatic align_to_cfg_edge(input bit on_cfg_edge);
    do begin
      at_drive();
    end while ((cfg_clk === 1'b0) != on_cfg_edge);
  endtask

  // rst_n low over exactly one rising edge of clk, and beat 0 of a new
  // stream offered from the first cycle after it
  task automatic pulse_rst(input bit on_cfg_edge);
    string edge_kind;
    align_to_cfg_edge(on_cfg_edge);
    edge_kind = on_cfg_edge ? "with" : "without";
    $display("rst_n pulse over edge %0d, %s a cfg_clk edge, in a cycle with hold_q %0d and owed %0d", edge_count + 1,
             edge_kind, hold_model, owed_model);
    rst_n = 1'b0;
    start_stream();
    at_drive();
    rst_n = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (drive_index < stream_length || result_index < stream_results) begin
      at_drive();
    end
    while (!owed_model) begin
      at_drive();
    end
    drive_on = 1'b0;
    stream_running = 1'b0;
    streams_done++;
    $display("stream %0d: %0d beats taken, %0d result beats checked", streams_done, drive_index, result_index);
  endtask

  task automatic check_registers(input string what);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h3, {"STATUS after ", what});
    expect_counter(ADDRESS_SITES, {"SITES after ", what});
    expect_counter(ADDRESS_HOLD, {"HOLD after ", what});
    expect_counter(ADDRESS_STARVE, {"STARVE after ", what});
    if (read_sites != stream_sites) begin
      fail($sformatf("%s: %0d sites counted since the reset, the stream has %0d", what, read_sites, stream_sites));
    end
  endtask

  // The tile waits for a stream, owing its first beat, when rst_n is
  // pulsed over one edge. With res_hold, the hold starts three cycles
  // before the pulse and ends two cycles after it, so the new stream's
  // first beat meets hold_q. Before the first stream the pulse's edge is
  // also one of cfg_clk, and before the second it is not.
  task automatic test_pulse(input bit with_hold);
    load_case();
    power_on();
    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles(40);
      if (!owed_model) begin
        fail("the waiting tile owes no beat before the rst_n pulse");
      end
      if (with_hold) begin
        res_hold = 1'b1;
        wait_cycles(3);
      end
      pulse_rst(pass == 0);
      if (with_hold) begin
        wait_cycles(2);
        res_hold = 1'b0;
      end
      wait_stream_done();
      check_registers($sformatf("the stream after rst_n pulse %0d", pass + 1));
    end
  endtask

  // Shift mode starts at clover beat 4 of site 4 and runs for 300 cycles of
  // both clocks with random inputs. Both resets then follow at once, over a
  // single edge of each clock, or after a few quiet functional cycles and
  // over three cfg_clk edges. SLICES is read in the first cfg_clk cycle
  // after the resets.
  task automatic test_shift(input bit quiet_first);
    int site_beat;
    load_case();
    power_on();
    wait_cycles(10);
    start_stream();
    site_beat = int'(case_last_beats[SHIFT_SITE]) - 4;
    while (drive_index <= site_beat) begin
      at_drive();
    end
    $display("shift mode from edge %0d, beat %0d taken, result beat %0d", edge_count, drive_index - 1, result_index);

    // Shift mode
    scan_en = 1'b1;
    checking = 1'b0;
    stop_stream();
    random_inputs();
    shift_request = 1'b1;
    wait (shift_clocks);
    shift_edges = 0;
    while (shift_edges < SHIFT_CYCLES) begin
      at_drive();
      random_inputs();
    end
    scan_en = 1'b0;
    quiet_inputs();
    if (!quiet_first) begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    shift_request = 1'b0;
    wait (!shift_clocks);
    $display("shift mode ends at edge %0d after %0d edges of both clocks", edge_count, shift_edges);

    // Resets
    if (quiet_first) begin
      wait_cycles(QUIET_CYCLES);
      align_to_cfg_edge(1'b1);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      cfg_drive_point();
      checking = 1'b1;
      repeat (2) cfg_drive_point();
    end else begin
      cfg_drive_point();
      checking = 1'b1;
    end
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    expect_register(ADDRESS_SLICES, 32'h1, 32'hFFFF_FFFF, "SLICES in the first cycle after the resets", 1'b1);
    axi_write(ADDRESS_SLICES, case_slices % 256);

    at_drive();
    start_stream();
    wait_stream_done();
    check_registers("the stream after shift mode");
  endtask

  // MAIN
  initial begin : main
    int seed;
    quiet_inputs();
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pulse";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "small";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
    case (test_name)
      "pulse": test_pulse(1'b0);
      "pulse_hold": test_pulse(1'b1);
      "shift": test_shift(1'b0);
      "shift_quiet": test_shift(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
