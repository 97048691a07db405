`timescale 1ns / 1ps

`ifndef DSLASH_LANES
`define DSLASH_LANES 4
`endif

module dslash_tile_tb #(
  // ARRAY BOUNDS
  parameter int MAX_BEATS = 32768,
  parameter int MAX_RESULT_BEATS = 16384,
  parameter int MAX_SITES = 2048,
  parameter int MAX_EDGES = 262144
);

  // LANE COUNT
  // Five lanes share 264 cycles between five sites, in periods of 52, 53,
  // 53, 53 and 53, and the clover beats of a 52-cycle site come one cycle
  // earlier. With three or four lanes both periods are 264 / LANES.
  localparam int LANES = `DSLASH_LANES;
  localparam int SHORT_PERIOD = 264 / LANES;
  localparam int LONG_PERIOD = (264 + LANES - 1) / LANES;
  localparam int OUTPUT_POSITION = (LANES == 5) ? 16 : 9;     // first result beat, in the next period
  localparam int LANE_CYCLES_LIMIT = 264;

  // LIMITS
  localparam int PREAMBLE_BEATS = 720;
  localparam int SITES_PER_SLICE = 32;
  localparam int BEATS_PER_RESULT = 7;
  localparam int LATENCY_BOUND = SHORT_PERIOD + 14;
  localparam int LATENCY_SPECIFIED = LONG_PERIOD + OUTPUT_POSITION - 8;   // from clover beat 8 at position 8
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int AXI_TIMEOUT = 200;
  localparam int MAX_REPORTS = 20;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SLICES = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_SITES = 8'h0C;
  localparam logic [7:0] ADDRESS_HOLD = 8'h10;
  localparam logic [7:0] ADDRESS_STARVE = 8'h14;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h44534C31;

  // BEAT KINDS
  localparam int KIND_PREAMBLE = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_OWN = 2;
  localparam int KIND_LINK = 3;
  localparam int KIND_CLOVER = 4;

  // STALL PLANS
  localparam int STALLS_NONE = 0;
  localparam int STALLS_RANDOM = 1;
  localparam int STALLS_DIRECTED = 2;
  localparam int ACTION_NONE = 0;
  localparam int ACTION_STARVE = 1;
  localparam int ACTION_HOLD = 2;

  // COUNTERS
  localparam int COUNT_HOLD = 0;
  localparam int COUNT_STARVE = 1;
  localparam int COUNT_SITES = 2;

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

  dslash_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_hold(res_hold),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Inputs change a quarter period after the rising edge and outputs are
  // sampled at the falling edge, so no sample races the design's own edge.
  real period_ns = 1.0;
  real quarter_ns = 0.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // CASE DATA
  logic [139:0] stream_beats [0:MAX_BEATS-1];
  logic [63:0] expected_results [0:MAX_RESULT_BEATS-1];
  logic [31:0] case_last_beats [0:MAX_SITES-1];
  logic [31:0] case_settings [0:4];
  string case_name = "";
  string case_folder = "tests/cases";
  int case_slices = 1;
  int case_beat_count = 0;
  int case_result_count = 0;
  int case_site_count = 0;
  int case_stream_count = 0;
  int stream_length = 0;
  int sites_per_stream = 0;

  // BEAT TABLE
  int beat_kind [0:MAX_BEATS-1];
  int beat_number [0:MAX_BEATS-1];
  int beat_site [0:MAX_BEATS-1];
  int beat_offset [0:MAX_BEATS-1];       // slot in unstalled cycles from lead-in position 0
  int beat_distance [0:MAX_BEATS-1];     // unstalled cycles from the previous beat's slot, -1 if unknown
  int beat_action [0:MAX_BEATS-1];
  int beat_argument [0:MAX_BEATS-1];
  int beat_unstalled [0:MAX_BEATS-1];
  bit beat_taken [0:MAX_BEATS-1];
  bit action_done [0:MAX_BEATS-1];

  // SITE RECORDS
  int site_last_unstalled [0:MAX_SITES-1];
  int site_first_unstalled [0:MAX_SITES-1];
  bit site_last_seen [0:MAX_SITES-1];

  // COUNTER HISTORY
  // cumulative_*[e] counts the events of the cycles that end at or before edge e
  int cumulative_hold [0:MAX_EDGES-1];
  int cumulative_starve [0:MAX_EDGES-1];
  int cumulative_sites [0:MAX_EDGES-1];

  // BENCH STATE
  int error_count = 0;
  int edge_count = 0;
  bit rst_at_edge = 1'b1;
  bit hold_at_edge = 1'b0;
  bit cfg_rst_at_edge = 1'b1;
  bit in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  bit clk_reset_seen = 1'b0;
  bit cfg_reset_seen = 1'b0;
  int reset_edge = 0;
  bit hold_model = 1'b0;
  bit owed_model = 1'b0;
  bit previous_hold_model = 1'b0;
  bit last_tready = 1'b0;
  bit last_tvalid = 1'b0;
  int unstalled_count = 0;

  // Driver and monitor state of the current pass
  bit pass_request = 1'b0;
  bit pass_running = 1'b0;
  int pass_count = 0;
  bit drive_on = 1'b0;
  int drive_index = 0;
  int drive_end = 0;
  int wait_left = 0;
  int presented_index = 0;
  bit next_valid = 1'b0;
  int next_index = 0;
  bit next_hold = 1'b0;
  int hold_left = 0;
  int manual_hold_request = 0;
  int manual_gap = 0;
  int tlast_flip_index = -1;
  int result_index = 0;
  int site_cursor = 0;
  int idle_cycles = 0;
  int leadin_distance = -1;
  bit pass_started = 1'b0;

  // Reset sub-cases
  bit stale_stream = 1'b0;               // beats taken after rst_n belong to the abandoned stream
  bit first_result_due = 1'b0;
  int held_index = -1;
  int reset_cycles = 0;                  // cycles ending with an edge that samples rst_n low
  int held_cycles = 0;
  int reset_takes = 0;

  // Figures over the whole run
  int latency_count = 0;
  int latency_first = 0;
  int latency_max = 0;
  int latency_reports = 0;
  int first_bad_result = -1;
  int holds_planned = 0;
  int holds_on_slot = 0;
  int starves_planned = 0;
  int starves_on_slot = 0;

  // Stall plan
  int stall_mode = STALLS_NONE;
  int seed = 1;
  int unsigned random_state = 32'h1;
  int hold_permille = 0;
  int max_hold = 1;
  int starve_permille = 0;
  int max_gap = 1;

  // REPORTING
  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", edge_count, message);
    end
  endtask

  task automatic finish_bench();
    $display("errors: %0d", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_PREAMBLE: return "preamble";
      KIND_FILL: return "fill";
      KIND_OWN: return "own";
      KIND_LINK: return "link";
      default: return "clover";
    endcase
  endfunction

  function automatic int find_beat(input int kind, input int number, input int site);
    for (int index = 0; index < case_beat_count; index++) begin
      if (beat_kind[index] == kind && beat_number[index] == number && beat_site[index] == site) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic string beat_label(input int index);
    return $sformatf("beat %0d (%s %0d of site %0d)", index, kind_name(beat_kind[index]),
                     beat_number[index], beat_site[index]);
  endfunction

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  bit load_request = 1'b0;
  string load_name = "";

  initial begin : case_loader
    string stem;
    string name;
    int expected_length;
    forever begin
      wait (load_request);
      name = load_name;
      stem = $sformatf("%s/%s", case_folder, name);
      if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".in.hex"}) ||
          !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".last.hex"})) begin
        fail($sformatf("case %s is missing from %s", name, case_folder));
        finish_bench();
      end
      case_name = name;
      $readmemh({stem, ".cfg.hex"}, case_settings);
      case_slices = (case_settings[0][7:0] == 8'd0) ? 256 : int'(case_settings[0][7:0]);
      case_beat_count = case_settings[1];
      case_result_count = case_settings[2];
      case_site_count = case_settings[3];
      case_stream_count = case_settings[4];
      if (case_stream_count < 1 || case_beat_count > MAX_BEATS || case_result_count > MAX_RESULT_BEATS ||
          case_site_count > MAX_SITES) begin
        fail($sformatf("case %s: settings out of range", name));
        finish_bench();
      end
      stream_length = case_beat_count / case_stream_count;
      sites_per_stream = case_site_count / case_stream_count;
      expected_length = PREAMBLE_BEATS + SITES_PER_SLICE * case_slices * 24 + 240 * (case_slices - 1);
      if (stream_length != expected_length || sites_per_stream != SITES_PER_SLICE * case_slices ||
          stream_length * case_stream_count != case_beat_count ||
          case_result_count != BEATS_PER_RESULT * case_site_count) begin
        fail($sformatf("case %s: %0d beats, %0d result beats, %0d sites in %0d streams do not fit %0d slices",
                       name, case_beat_count, case_result_count, case_site_count, case_stream_count,
                       case_slices));
        finish_bench();
      end
      $readmemh({stem, ".in.hex"}, stream_beats, 0, case_beat_count - 1);
      $readmemh({stem, ".out.hex"}, expected_results, 0, case_result_count - 1);
      $readmemh({stem, ".last.hex"}, case_last_beats, 0, case_site_count - 1);
      build_beat_table();
      check_case_framing();
      $display("case %s: %0d slices, %0d streams, %0d beats, %0d sites", name, case_slices,
               case_stream_count, case_beat_count, case_site_count);
      load_request = 1'b0;
    end
  end

  task automatic load_case(input string name);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  // SCHEDULE
  function automatic int period_cycles(input int period);
    if (LANES == 5 && ((period % 5) + 5) % 5 == 0) begin
      return SHORT_PERIOD;
    end
    return LONG_PERIOD;
  endfunction

  // First cycle of a period, counted from lead-in position 0. Period -1 is
  // the lead-in, and every fifth period from site 0 on is a short one.
  function automatic int period_start(input int period);
    return LONG_PERIOD * (period + 1) - ((period + 4) / 5) * (LONG_PERIOD - SHORT_PERIOD);
  endfunction

  function automatic int clover_position(input int site, input int number);
    return (period_cycles(site) < LONG_PERIOD) ? number - 1 : number;
  endfunction

  function automatic int link_position(input int number);
    if (LANES == 3 && number >= 8) begin
      return 27 + number;
    end
    return 21 + number + 2 * (number / 4);
  endfunction

  task automatic add_beat(inout int index, input int kind, input int number, input int site,
                          input int period, input int position);
    beat_kind[index] = kind;
    beat_number[index] = number;
    beat_site[index] = site;
    beat_offset[index] = (kind == KIND_PREAMBLE) ? 0 : period_start(period) + position;
    beat_action[index] = ACTION_NONE;
    beat_argument[index] = 0;
    if (kind == KIND_PREAMBLE) begin
      beat_distance[index] = (number == 0) ? -1 : 1;
    end else if (beat_kind[index - 1] == KIND_PREAMBLE) begin
      beat_distance[index] = -1;
    end else begin
      beat_distance[index] = beat_offset[index] - beat_offset[index - 1];
    end
    index++;
  endtask

  task automatic build_beat_table();
    int index;
    int share;
    int site;
    index = 0;
    for (int stream = 0; stream < case_stream_count; stream++) begin
      for (int number = 0; number < PREAMBLE_BEATS; number++) begin
        add_beat(index, KIND_PREAMBLE, number, -1, -1, 0);
      end
      for (int packet = 0; packet < sites_per_stream; packet++) begin
        site = stream * sites_per_stream + packet;
        if (packet / SITES_PER_SLICE == case_slices - 1) begin
          share = 0;
        end else begin
          share = (packet % 2 == 0) ? 3 : 2;
        end
        for (int number = 0; number < 3 * share; number++) begin
          add_beat(index, KIND_FILL, number, site, packet - 1, 9 + number);
        end
        for (int number = 0; number < 3; number++) begin
          add_beat(index, KIND_OWN, number, site, packet - 1, 18 + number);
        end
        for (int number = 0; number < 12; number++) begin
          add_beat(index, KIND_LINK, number, site, packet - 1, link_position(number));
        end
        for (int number = 0; number < 9; number++) begin
          add_beat(index, KIND_CLOVER, number, site, packet, clover_position(packet, number));
        end
      end
    end
  endtask

  // The generator's tlast and last-beat files must agree with the stream format
  task automatic check_case_framing();
    bit tlast;
    bit stream_end;
    for (int index = 0; index < case_beat_count; index++) begin
      tlast = stream_beats[index][136];
      stream_end = ((index + 1) % stream_length) == 0;
      if (tlast != stream_end) begin
        fail($sformatf("case %s: tlast is %0d on %s", case_name, tlast, beat_label(index)));
      end
      if (beat_kind[index] == KIND_CLOVER && beat_number[index] == 8 &&
          case_last_beats[beat_site[index]] != index) begin
        fail($sformatf("case %s: last beat of site %0d is listed as %0d, the format gives %0d", case_name,
                       beat_site[index], case_last_beats[beat_site[index]], index));
      end
    end
  endtask

  // STALL PLANS
  task automatic set_density();
    case (((seed % 3) + 2) % 3)
      0: begin
        hold_permille = 20;
        max_hold = 4;
        starve_permille = 30;
        max_gap = 4;
      end
      1: begin
        hold_permille = 80;
        max_hold = 8;
        starve_permille = 150;
        max_gap = 8;
      end
      default: begin
        hold_permille = 200;
        max_hold = 12;
        starve_permille = 350;
        max_gap = 16;
      end
    endcase
  endtask

  task automatic plan_action(input int index, input int action);
    if (index < 0 || index >= case_beat_count) begin
      return;
    end
    beat_action[index] = action;
    if (action == ACTION_HOLD) begin
      beat_argument[index] = 2 + index % 3;
    end else if (beat_distance[index] > 0) begin
      beat_argument[index] = beat_distance[index] + 1 + index % 3;
    end else begin
      beat_argument[index] = 90;
    end
  endtask

  // One hold or starvation on each kind of slot, spread over the packets
  task automatic plan_directed_stalls();
    int kinds [21];
    int numbers [21];
    int actions [21];
    int base;
    int cursor;
    int last_clover;
    kinds = '{KIND_FILL, KIND_FILL, KIND_FILL, KIND_FILL, KIND_FILL, KIND_OWN, KIND_OWN, KIND_OWN,
              KIND_LINK, KIND_LINK, KIND_LINK, KIND_LINK, KIND_LINK, KIND_LINK, KIND_LINK, KIND_LINK,
              KIND_CLOVER, KIND_CLOVER, KIND_CLOVER, KIND_CLOVER, KIND_CLOVER};
    numbers = '{0, 0, 8, 8, 5, 0, 0, 2, 0, 0, 4, 4, 8, 8, 11, 11, 0, 0, 4, 8, 8};
    actions = '{ACTION_STARVE, ACTION_HOLD, ACTION_STARVE, ACTION_HOLD, ACTION_HOLD, ACTION_STARVE,
                ACTION_HOLD, ACTION_STARVE, ACTION_STARVE, ACTION_HOLD, ACTION_STARVE, ACTION_HOLD,
                ACTION_STARVE, ACTION_HOLD, ACTION_STARVE, ACTION_HOLD, ACTION_STARVE, ACTION_HOLD,
                ACTION_STARVE, ACTION_STARVE, ACTION_HOLD};
    for (int stream = 0; stream < case_stream_count; stream++) begin
      base = stream * stream_length;
      plan_action(base + 5, ACTION_HOLD);
      plan_action(base + 200, ACTION_STARVE);
      plan_action(base + 450, ACTION_HOLD);
      plan_action(base + PREAMBLE_BEATS - 1, ACTION_STARVE);
      plan_action(base + PREAMBLE_BEATS, ACTION_STARVE);
      cursor = stream * sites_per_stream;
      for (int entry = 0; entry < 21; entry++) begin
        for (int index = base + PREAMBLE_BEATS; index < base + stream_length; index++) begin
          if (beat_kind[index] == kinds[entry] && beat_number[index] == numbers[entry] &&
              beat_site[index] >= cursor && beat_site[index] < (stream + 1) * sites_per_stream - 1) begin
            plan_action(index, actions[entry]);
            cursor = beat_site[index] + 1;
            break;
          end
        end
      end
      last_clover = base + stream_length - 1;
      plan_action(last_clover, (stream % 2 == 0) ? ACTION_HOLD : ACTION_STARVE);
      plan_action(last_clover - 9, ACTION_STARVE);
    end
  endtask

  // A hold on clover beat n mod 9 of every site n, so that over 45 sites
  // the holds meet every clover slot in every period of the five-lane group,
  // where lane 4 still issues the previous site's products. Every third site
  // also starves on another clover beat.
  task automatic plan_clover_holds();
    int index;
    for (int site = 1; site < case_site_count; site++) begin
      index = find_beat(KIND_CLOVER, site % 9, site);
      beat_action[index] = ACTION_HOLD;
      beat_argument[index] = 1 + site % 4;
      if (site % 3 == 0) begin
        index = find_beat(KIND_CLOVER, (site + 4) % 9, site);
        beat_action[index] = ACTION_STARVE;
        beat_argument[index] = 1 + site % 5;
      end
    end
  endtask

  function automatic int choose_gap(input int index);
    int gap;
    gap = 0;
    if (stall_mode == STALLS_RANDOM) begin
      if (next_random() % 1000 < starve_permille) begin
        gap = 1 + next_random() % max_gap;
      end
    end else if (stall_mode == STALLS_DIRECTED && index < drive_end && beat_action[index] == ACTION_STARVE) begin
      gap = beat_argument[index];
      starves_planned++;
    end
    if (manual_gap > gap) begin
      gap = manual_gap;
    end
    manual_gap = 0;
    return gap;
  endfunction

  // A directed hold is raised so that hold_q is high in the cycle of the
  // target beat's slot, counted from the slot two beats before it.
  task automatic trigger_directed_hold();
    int span;
    for (int index = drive_index; index <= drive_index + 1; index++) begin
      if (index >= 2 && index < drive_end && beat_action[index] == ACTION_HOLD && !action_done[index] &&
          beat_taken[index - 2] && beat_distance[index - 1] > 0 && beat_distance[index] > 0) begin
        span = beat_distance[index - 1] + beat_distance[index];
        if (unstalled_count - beat_unstalled[index - 2] >= span - 2) begin
          hold_left = beat_argument[index];
          action_done[index] = 1'b1;
          holds_planned++;
        end
      end
    end
  endtask

  // SAMPLING EDGES
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    rst_at_edge <= rst_n;
    hold_at_edge <= res_hold;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_at_edge <= cfg_rst_n;
  end

  // INPUT APPLICATION
  always @(posedge clk) begin
    #(quarter_ns);
    s_axis_tvalid = next_valid;
    presented_index = next_index;
    if (next_valid) begin
      s_axis_tdata = stream_beats[next_index][127:0];
      s_axis_tuser = stream_beats[next_index][135:128];
      s_axis_tlast = stream_beats[next_index][136] ^ (next_index == tlast_flip_index);
    end else begin
      s_axis_tdata = '0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
    end
    res_hold = next_hold;
  end

  // PORT CHECKS
  task automatic check_outputs();
    if (clk_reset_seen) begin
      if (in_reset) begin
        if (s_axis_tready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("tready %b, res_valid %b while rst_n is sampled low", s_axis_tready, res_valid));
        end
      end else begin
        if ($isunknown({s_axis_tready, res_valid})) begin
          fail($sformatf("unknown stream control: tready %b, res_valid %b", s_axis_tready, res_valid));
        end
        if (hold_model && s_axis_tready === 1'b1) begin
          fail("s_axis_tready high in the cycle after res_hold");
        end
        if (hold_model && res_valid === 1'b1) begin
          fail("res_valid high in the cycle after res_hold");
        end
        if (owed_model && res_valid === 1'b1) begin
          fail("res_valid high in a starved cycle");
        end
        if (owed_model && !hold_model && s_axis_tready !== 1'b1) begin
          fail("owed beat not offered: s_axis_tready low with an owed beat and no hold");
        end
      end
    end
    if (cfg_reset_seen) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_bresp, cfg_rresp})) begin
        fail($sformatf("unknown AXI4-Lite control: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rresp));
      end
      if (cfg_in_reset && {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b0) begin
        fail("AXI4-Lite ready or valid high while cfg_rst_n is sampled low");
      end
    end
  endtask

  // PASS BOOKKEEPING
  task automatic begin_pass();
    for (int index = 0; index < case_beat_count; index++) begin
      beat_taken[index] = 1'b0;
      action_done[index] = 1'b0;
    end
    for (int site = 0; site < case_site_count; site++) begin
      site_last_seen[site] = 1'b0;
    end
    pass_request = 1'b0;
    pass_running = 1'b1;
    pass_count++;
    pass_started = 1'b1;
    drive_on = 1'b1;
    drive_index = 0;
    drive_end = case_beat_count;
    wait_left = 0;
    result_index = 0;
    site_cursor = 0;
    idle_cycles = 0;
    unstalled_count = 0;
  endtask

  task automatic record_take(input int index);
    int distance;
    if (index != drive_index) begin
      fail($sformatf("bench: beat %0d taken while beat %0d was due", index, drive_index));
    end
    beat_taken[index] = 1'b1;
    beat_unstalled[index] = unstalled_count;
    if (index > 0 && beat_taken[index - 1]) begin
      distance = unstalled_count - beat_unstalled[index - 1];
      if (beat_distance[index] > 0 && distance != beat_distance[index]) begin
        fail($sformatf("slot: %s taken %0d unstalled cycles after the previous beat, the slot table gives %0d",
                       beat_label(index), distance, beat_distance[index]));
      end
      if (beat_distance[index] < 0 && beat_kind[index] != KIND_PREAMBLE) begin
        distance = distance - beat_offset[index];
        if (leadin_distance >= 0 && distance != leadin_distance) begin
          fail($sformatf("slot: lead-in starts %0d unstalled cycles after the last preamble slot, earlier %0d",
                         distance, leadin_distance));
        end
        leadin_distance = distance;
      end
    end
    if (site_cursor < case_site_count && index == int'(case_last_beats[site_cursor])) begin
      site_last_unstalled[site_cursor] = unstalled_count;
      site_last_seen[site_cursor] = 1'b1;
      site_cursor++;
    end
    if (beat_action[index] == ACTION_HOLD && stall_mode == STALLS_DIRECTED && previous_hold_model) begin
      holds_on_slot++;
    end
    if (beat_action[index] == ACTION_STARVE && stall_mode == STALLS_DIRECTED && owed_model) begin
      starves_on_slot++;
    end
  endtask

  task automatic record_result(output bit site_sent);
    int site;
    int beat;
    int latency;
    site_sent = 1'b0;
    if (result_index >= case_result_count) begin
      fail($sformatf("result beat %0d beyond the %0d expected: %h", result_index, case_result_count, res_data));
      result_index++;
      return;
    end
    site = result_index / BEATS_PER_RESULT;
    beat = result_index % BEATS_PER_RESULT;
    if (res_data !== expected_results[result_index]) begin
      fail($sformatf("result beat %0d (site %0d, beat %0d): got %h, expected %h", result_index, site, beat,
                     res_data, expected_results[result_index]));
      if (first_bad_result < 0) begin
        first_bad_result = result_index;
      end
    end
    if (beat == 0) begin
      site_first_unstalled[site] = unstalled_count;
      if (!site_last_seen[site]) begin
        fail($sformatf("site %0d: first result beat before its last input beat was taken", site));
      end else begin
        latency = unstalled_count - site_last_unstalled[site];
        if (latency_count == 0) begin
          latency_first = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != latency_first && latency_reports < 5) begin
          latency_reports++;
          fail($sformatf("site %0d: latency %0d unstalled cycles, earlier sites %0d", site, latency, latency_first));
        end
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("site %0d: latency %0d above the bound %0d", site, latency, LATENCY_BOUND));
        end else if (latency != LATENCY_SPECIFIED && latency_count == 0) begin
          fail($sformatf("site %0d: latency %0d, specified as %0d", site, latency, LATENCY_SPECIFIED));
        end
        latency_count++;
      end
    end else if (unstalled_count != site_first_unstalled[site] + beat) begin
      fail($sformatf("site %0d: result beat %0d not in the next unstalled cycle", site, beat));
    end
    site_sent = (beat == BEATS_PER_RESULT - 1);
    result_index++;
  endtask

  // STREAM DRIVER DECISION
  // A new pass drops a beat still held from the abandoned stream and offers
  // its own beat 0 instead.
  task automatic decide_stream(input bit take);
    if (take) begin
      drive_index = presented_index + 1;
      wait_left = choose_gap(drive_index);
    end
    if (!drive_on) begin
      next_valid = 1'b0;
    end else if (s_axis_tvalid && !take && !pass_started) begin
      next_valid = 1'b1;
      next_index = presented_index;
    end else if (drive_index < drive_end) begin
      if (wait_left > 0) begin
        wait_left--;
        next_valid = 1'b0;
      end else begin
        next_valid = 1'b1;
        next_index = drive_index;
      end
    end else begin
      next_valid = 1'b0;
    end
    pass_started = 1'b0;
  endtask

  task automatic decide_hold();
    if (manual_hold_request > 0) begin
      hold_left = manual_hold_request;
      manual_hold_request = 0;
    end
    if (hold_left == 0 && pass_running && !in_reset) begin
      if (stall_mode == STALLS_RANDOM) begin
        if (next_random() % 1000 < hold_permille) begin
          hold_left = 1 + next_random() % max_hold;
        end
      end else if (stall_mode == STALLS_DIRECTED) begin
        trigger_directed_hold();
      end
    end
    next_hold = (hold_left > 0);
    if (hold_left > 0) begin
      hold_left--;
    end
  endtask

  // MONITOR
  always @(negedge clk) begin : monitor
    bit take;
    bit site_sent;
    bit owed_next;
    bit reset_at_next_edge;
    in_reset = !rst_at_edge;
    reset_at_next_edge = (rst_n !== 1'b1);
    cfg_in_reset = !cfg_rst_at_edge;
    if (cfg_in_reset) begin
      cfg_reset_seen = 1'b1;
    end
    if (in_reset) begin
      clk_reset_seen = 1'b1;
      reset_edge = edge_count;
      owed_model = 1'b0;
      hold_model = 1'b0;
    end else begin
      owed_next = (last_tready && !last_tvalid) || (owed_model && hold_model);
      hold_model = hold_at_edge;
      owed_model = owed_next;
    end
    check_outputs();
    if (pass_request) begin
      begin_pass();
    end
    if (reset_at_next_edge) begin
      reset_cycles++;
      if (s_axis_tvalid === 1'b1 && presented_index == held_index) begin
        held_cycles++;
      end
    end
    if (in_reset && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      reset_takes++;
    end
    take = 1'b0;
    site_sent = 1'b0;

    // A beat or result at an edge that samples rst_n low is lost, because
    // rst_n resets the fabric and the solver as well as the tile.
    if (!in_reset && clk_reset_seen) begin
      if (!(hold_model || owed_model)) begin
        unstalled_count++;
      end
      take = !reset_at_next_edge && (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
      if (take && !stale_stream) begin
        record_take(presented_index);
      end
      if (!reset_at_next_edge && res_valid === 1'b1) begin
        if (stale_stream) begin
          fail($sformatf("result beat %h sent from the abandoned stream's beats after rst_n", res_data));
        end else begin
          if (first_result_due && (result_index != 0 || res_data !== expected_results[0])) begin
            fail($sformatf("first result beat after rst_n: beat %0d of the pass, %h, expected beat 0 of site 0, %h",
                           result_index, res_data, expected_results[0]));
          end
          first_result_due = 1'b0;
          record_result(site_sent);
        end
      end
    end
    if (edge_count + 1 >= MAX_EDGES) begin
      fail("run longer than the bench's counter history");
      finish_bench();
    end
    cumulative_hold[edge_count + 1] = cumulative_hold[edge_count] + int'(hold_model);
    cumulative_starve[edge_count + 1] = cumulative_starve[edge_count] + int'(owed_model);
    cumulative_sites[edge_count + 1] = cumulative_sites[edge_count] + int'(site_sent);
    decide_stream(take);
    decide_hold();
    if (pass_running && (take || res_valid === 1'b1)) begin
      idle_cycles = 0;
    end else if (pass_running) begin
      idle_cycles++;
      if (idle_cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no beat taken or sent for %0d cycles (beat %0d of %0d, result beat %0d of %0d)",
                       WATCHDOG_CYCLES, drive_index, drive_end, result_index, case_result_count));
        finish_bench();
      end
    end
    last_tready = (s_axis_tready === 1'b1);
    last_tvalid = (s_axis_tvalid === 1'b1);
    previous_hold_model = hold_model;
  end

  // SEQUENCE HELPERS
  task automatic at_drive();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) at_drive();
  endtask

  task automatic start_pass();
    pass_request = 1'b1;
  endtask

  task automatic stop_stream();
    drive_on = 1'b0;
  endtask

  task automatic wait_results(input int count);
    while (result_index < count) begin
      at_drive();
    end
  endtask

  task automatic wait_beats(input int count);
    while (pass_request || drive_index < count) begin
      at_drive();
    end
  endtask

  // The drain period runs in unstalled cycles only, so under dense holds it
  // can outlast a fixed wait. The pass ends when the tile owes the first
  // beat of the next stream, which it can do only after the drain.
  task automatic wait_pass_done();
    int last_result;
    while (pass_request || result_index < case_result_count || drive_index < drive_end) begin
      at_drive();
    end
    last_result = unstalled_count;
    wait_cycles(200);
    while (!owed_model) begin
      at_drive();
    end
    if (unstalled_count - last_result > LONG_PERIOD) begin
      fail($sformatf("drain: %0d unstalled cycles from the last result beat to the next stream's first slot",
                     unstalled_count - last_result));
    end
    pass_running = 1'b0;
  endtask

  task automatic report_pass(input bit complete);
    if (complete && result_index != case_result_count) begin
      fail($sformatf("%0d of %0d result beats received", result_index, case_result_count));
    end
    $display("pass %0d: %0d result beats, latency %0d unstalled cycles over %0d sites", pass_count,
             result_index, latency_first, latency_count);
    if (stall_mode == STALLS_DIRECTED) begin
      $display("directed stalls: %0d of %0d holds and %0d of %0d starvations met their slot", holds_on_slot,
               holds_planned, starves_on_slot, starves_planned);
    end
    if (leadin_distance >= 0) begin
      $display("lead-in position 0 is %0d unstalled cycles after the last preamble slot", leadin_distance);
    end
    if (first_bad_result >= 0) begin
      $display("first wrong result beat %0d (site %0d)", first_bad_result, first_bad_result / BEATS_PER_RESULT);
    end
  endtask

  // The throughput figure counts the first stream's unstalled cycles from its
  // first beat to the last position of its drain, since the preamble, lead-in
  // and drain belong to the workload. Product cycles are the site periods.
  task automatic print_figures();
    int first_beat;
    int product_cycles;
    int stream_cycles;
    if (latency_count > 0) begin
      $display("FIGURE latency_over_product_cycles %0d", latency_max - SHORT_PERIOD);
    end
    first_beat = find_beat(KIND_CLOVER, 0, 0);
    if (result_index >= BEATS_PER_RESULT * sites_per_stream && first_beat >= 0 && beat_taken[first_beat] && beat_taken[0]) begin
      product_cycles = site_first_unstalled[sites_per_stream - 1] - OUTPUT_POSITION - (beat_unstalled[first_beat] - clover_position(0, 0));
      stream_cycles = site_first_unstalled[sites_per_stream - 1] - OUTPUT_POSITION + period_cycles(sites_per_stream) - beat_unstalled[0];
      $display("FIGURE lane_cycles_per_site %.4f", real'(LANES * stream_cycles) / real'(sites_per_stream));
      $display("FIGURE site_period_lane_cycles_per_site %.4f", real'(LANES * product_cycles) / real'(sites_per_stream));
      if (LANES * product_cycles > LANE_CYCLES_LIMIT * sites_per_stream) begin
        fail($sformatf("%0d product cycles for %0d sites, over %0d lane-cycles a site", product_cycles,
                       sites_per_stream, LANE_CYCLES_LIMIT));
      end
    end
  endtask

  // AXI4-LITE MASTER
  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(quarter_ns);
  endtask

  task automatic cfg_sample_point();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b0);
  endtask

  // One process serves each direction, so a write and a read can overlap.
  // Ready is due in the second cycle of a request and the response in the
  // third, and the master always takes a response at once.
  bit write_request = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = 4'hF;
  int write_delay = 0;
  int write_edge = 0;
  bit read_request = 1'b0;
  logic [7:0] read_address = '0;
  int read_delay = 0;
  logic [31:0] read_data = '0;
  int read_edge = 0;
  bit axi_timing_checks = 1'b1;

  initial begin : write_channel
    bit accepted;
    int cycle;
    forever begin
      wait (write_request);
      repeat (write_delay) cfg_drive_point();
      accepted = 1'b0;
      write_edge = 0;
      cfg_drive_point();
      cfg_awaddr = write_address;
      cfg_awvalid = 1'b1;
      cfg_wdata = write_data;
      cfg_wstrb = write_strobe;
      cfg_wvalid = 1'b1;
      cfg_bready = 1'b1;
      cycle = 0;
      while (!accepted && cycle <= AXI_TIMEOUT) begin
        cfg_sample_point();
        cycle++;
        if (cfg_bvalid === 1'b1) begin
          fail($sformatf("write 0x%02h: response before the write was accepted", write_address));
        end
        if (cfg_awready !== cfg_wready) begin
          fail($sformatf("write 0x%02h: awready %b and wready %b differ", write_address, cfg_awready, cfg_wready));
        end
        accepted = (cfg_awready === 1'b1 && cfg_wready === 1'b1);
        if (axi_timing_checks && accepted != (cycle == 2)) begin
          fail($sformatf("write 0x%02h: ready %b in cycle %0d of the request, expected in cycle 2 only",
                         write_address, accepted, cycle));
        end
        write_edge = edge_count + 1;
        cfg_drive_point();
      end
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      if (!accepted) begin
        fail($sformatf("write 0x%02h: not accepted", write_address));
      end else begin
        cycle = 0;
        cfg_sample_point();
        while (cfg_bvalid !== 1'b1 && cycle <= AXI_TIMEOUT) begin
          cfg_drive_point();
          cfg_sample_point();
          cycle++;
        end
        if (cfg_bvalid !== 1'b1) begin
          fail($sformatf("write 0x%02h: no response", write_address));
        end else begin
          if (cfg_bresp !== 2'b00) begin
            fail($sformatf("write 0x%02h: response %b, expected OKAY", write_address, cfg_bresp));
          end
          if (axi_timing_checks && cycle != 0) begin
            fail($sformatf("write 0x%02h: response %0d cycles late", write_address, cycle));
          end
        end
        cfg_drive_point();
      end
      cfg_bready = 1'b0;
      write_strobe = 4'hF;
      write_request = 1'b0;
    end
  end

  initial begin : read_channel
    bit accepted;
    int cycle;
    forever begin
      wait (read_request);
      repeat (read_delay) cfg_drive_point();
      accepted = 1'b0;
      read_edge = 0;
      read_data = 'x;
      cfg_drive_point();
      cfg_araddr = read_address;
      cfg_arvalid = 1'b1;
      cfg_rready = 1'b1;
      cycle = 0;
      while (!accepted && cycle <= AXI_TIMEOUT) begin
        cfg_sample_point();
        cycle++;
        if (cfg_rvalid === 1'b1) begin
          fail($sformatf("read 0x%02h: data before the address was accepted", read_address));
        end
        accepted = (cfg_arready === 1'b1);
        if (axi_timing_checks && accepted != (cycle == 2)) begin
          fail($sformatf("read 0x%02h: ready %b in cycle %0d of the request, expected in cycle 2 only",
                         read_address, accepted, cycle));
        end
        read_edge = edge_count + 1;
        cfg_drive_point();
      end
      cfg_arvalid = 1'b0;
      if (!accepted) begin
        fail($sformatf("read 0x%02h: not accepted", read_address));
      end else begin
        cycle = 0;
        cfg_sample_point();
        while (cfg_rvalid !== 1'b1 && cycle <= AXI_TIMEOUT) begin
          cfg_drive_point();
          cfg_sample_point();
          cycle++;
        end
        if (cfg_rvalid !== 1'b1) begin
          fail($sformatf("read 0x%02h: no data", read_address));
        end else begin
          read_data = cfg_rdata;
          if (cfg_rresp !== 2'b00) begin
            fail($sformatf("read 0x%02h: response %b, expected OKAY", read_address, cfg_rresp));
          end
          if (axi_timing_checks && cycle != 0) begin
            fail($sformatf("read 0x%02h: data %0d cycles late", read_address, cycle));
          end
        end
        cfg_drive_point();
      end
      cfg_rready = 1'b0;
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output int done_edge);
    write_address = address;
    write_data = data;
    write_delay = 0;
    write_request = 1'b1;
    wait (!write_request);
    done_edge = write_edge;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int address_edge);
    read_address = address;
    read_delay = 0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    address_edge = read_edge;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int done_edge;
    axi_write(address, data, done_edge);
  endtask

  function automatic int cumulative(input int which, input int index);
    int bounded;
    bounded = (index < 0) ? 0 : index;
    case (which)
      COUNT_HOLD: return cumulative_hold[bounded];
      COUNT_STARVE: return cumulative_starve[bounded];
      default: return cumulative_sites[bounded];
    endcase
  endfunction

  // Register checks run in one process. A counter read counts the cycles
  // that ended before its address edge, from the later of the last cycle in
  // rst_n and the cycle after the clear edge.
  bit check_request = 1'b0;
  logic [7:0] check_address = '0;
  logic [31:0] check_expected = '0;
  logic [31:0] check_mask = '0;
  int check_which = -1;
  int check_base = 0;
  string check_what = "";

  initial begin : register_checker
    logic [31:0] data;
    logic [31:0] expected;
    int address_edge;
    int base;
    forever begin
      wait (check_request);
      axi_read(check_address, data, address_edge);
      if (check_which < 0) begin
        if ((data & check_mask) !== (check_expected & check_mask)) begin
          fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", check_what, check_address, data,
                         check_expected, check_mask));
        end
      end else begin
        base = (check_base + 1 > reset_edge) ? check_base + 1 : reset_edge;
        expected = cumulative(check_which, address_edge - 1) - cumulative(check_which, base);
        if (data !== expected) begin
          fail($sformatf("%s: register 0x%02h reads %0d, expected %0d", check_what, check_address, data,
                         expected));
        end
      end
      check_request = 1'b0;
    end
  end

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    check_address = address;
    check_expected = expected;
    check_mask = mask;
    check_which = -1;
    check_what = what;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  task automatic expect_counter(input logic [7:0] address, input int which, input int base_edge, input string what);
    check_address = address;
    check_which = which;
    check_base = base_edge;
    check_what = what;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  task automatic check_registers_after_run(input int clear_edge);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h3, "STATUS after the stream");
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES after the stream");
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, clear_edge, "HOLD after the stream");
    expect_counter(ADDRESS_STARVE, COUNT_STARVE, clear_edge, "STARVE after the stream");
  endtask

  // RESET AND START
  task automatic initialise_inputs();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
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
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // The first beat is offered in the cycle that ends with the first edge
  // sampling rst_n high, which the interface calls the first cycle after it.
  task automatic release_rst(input bit start);
    if (start) begin
      start_pass();
    end
    at_drive();
    rst_n = 1'b1;
  endtask

  // Both resets, with SLICES written while rst_n is still low
  task automatic power_on(input int slices, input bit start);
    at_drive();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) cfg_drive_point();
    cfg_rst_n = 1'b1;
    repeat (2) cfg_drive_point();
    if (slices != 1) begin
      write_register(ADDRESS_SLICES, slices % 256);
    end
    at_drive();
    release_rst(start);
  endtask

  task automatic restart_after_reset(input int cycles);
    wait_cycles(cycles);
    release_rst(1'b1);
  endtask

  // TESTS
  task automatic run_stream_test(input string name, input int mode, input string next_name, input bit clover_holds);
    load_case(name);
    stall_mode = mode;
    if (clover_holds) begin
      plan_clover_holds();
    end else if (mode == STALLS_DIRECTED) begin
      plan_directed_stalls();
    end
    power_on(case_slices, 1'b1);
    wait_pass_done();
    report_pass(1'b1);
    check_registers_after_run(0);
    if (next_name != "") begin
      run_next_case(next_name);
    end
    print_figures();
  endtask

  // A further stream after the first, with its SLICES written in between
  task automatic run_next_case(input string name);
    load_case(name);
    if (stall_mode == STALLS_DIRECTED) begin
      plan_directed_stalls();
    end
    write_register(ADDRESS_SLICES, case_slices % 256);
    start_pass();
    wait_pass_done();
    report_pass(1'b1);
    check_registers_after_run(0);
  endtask

  // The beat that is due when rst_n falls stays offered over the reset
  task automatic assert_rst_holding_beat(input int index);
    wait_beats(index);
    if (!next_valid || next_index != index) begin
      fail($sformatf("reset test: %s not offered when rst_n was asserted", beat_label(index)));
    end
    held_index = index;
    reset_cycles = 0;
    held_cycles = 0;
    reset_takes = 0;
    rst_n = 1'b0;
  endtask

  task automatic test_rst();
    int index;
    load_case("small");
    power_on(case_slices, 1'b1);

    // mid-traffic, inside a result
    wait_results(3 * BEATS_PER_RESULT + 3);
    rst_n = 1'b0;
    stop_stream();
    first_result_due = 1'b1;
    at_drive();
    if (result_index != 3 * BEATS_PER_RESULT + 3) begin
      fail($sformatf("reset inside a result: %0d result beats sent before rst_n, expected %0d (3 of site 3)",
                     result_index, 3 * BEATS_PER_RESULT + 3));
    end
    report_pass(1'b0);
    restart_after_reset(3);
    wait_results(1);
    if (first_result_due) begin
      fail("reset inside a result: first result beat after rst_n not checked");
    end

    // during a hold
    wait_results(10 * BEATS_PER_RESULT);
    manual_hold_request = 8;
    wait_cycles(4);
    if (!hold_model) begin
      fail("reset test: hold_q not high when rst_n was asserted");
    end
    rst_n = 1'b0;
    stop_stream();
    report_pass(1'b0);
    restart_after_reset(6);

    // during a starvation in the preamble
    wait_beats(300);
    manual_gap = 40;
    wait_cycles(12);
    if (!owed_model) begin
      fail("reset test: no starvation when rst_n was asserted");
    end
    rst_n = 1'b0;
    stop_stream();
    report_pass(1'b0);
    restart_after_reset(3);

    // mid-packet, with clover beat 4 of site 16 held valid, where lane 4
    // of five still issues site 15's clover products
    index = find_beat(KIND_CLOVER, 4, sites_per_stream / 2);
    assert_rst_holding_beat(index);
    report_pass(1'b0);
    restart_after_reset(4);
    @(negedge clk);
    if (s_axis_tvalid !== 1'b1 || presented_index != 0) begin
      fail("mid-packet reset: beat 0 not offered in the first cycle after the release");
    end
    wait_cycles(2);
    if (held_cycles != reset_cycles) begin
      fail($sformatf("mid-packet reset: %s offered at %0d of the %0d edges that sampled rst_n low",
                     beat_label(index), held_cycles, reset_cycles));
    end
    if (reset_takes != 0) begin
      fail($sformatf("mid-packet reset: a beat taken in %0d cycles with rst_n sampled low", reset_takes));
    end
    $display("mid-packet reset: %s held over %0d edges sampling rst_n low", beat_label(index), held_cycles);

    // whole stream
    wait_pass_done();
    report_pass(1'b1);
    check_registers_after_run(0);

    // abandoned stream sent on after rst_n, a misuse
    // Its last beats are fewer than a preamble, so the tile may send no
    // result from them, and their tlast must set FRAMING.
    start_pass();
    index = find_beat(KIND_CLOVER, 4, sites_per_stream - 8);
    if (case_beat_count - index >= PREAMBLE_BEATS) begin
      fail("reset test: the abandoned stream's last beats fill a preamble");
    end
    assert_rst_holding_beat(index);
    report_pass(1'b0);
    stale_stream = 1'b1;
    wait_cycles(4);
    release_rst(1'b0);
    wait_beats(index + 20);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS while the abandoned stream goes on after rst_n");
    wait_beats(drive_end);
    $display("abandoned stream: %0d beats from %s sent on after rst_n", drive_end - index, beat_label(index));
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "STATUS after the abandoned stream's tlast");
    at_drive();
    rst_n = 1'b0;
    stale_stream = 1'b0;
    restart_after_reset(4);
    wait_pass_done();
    report_pass(1'b1);
    check_registers_after_run(0);
    print_figures();
  endtask

  // A read is held valid across cfg_rst_n, so it must be served as a new
  // transfer from the cycle that ends with the first edge sampling it high.
  task automatic test_cfg_rst();
    int address_edge;
    int index;
    load_case("boundary");
    power_on(case_slices, 1'b1);
    wait_results(3 * BEATS_PER_RESULT + 2);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    cfg_araddr = ADDRESS_SLICES;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    repeat (3) cfg_drive_point();
    cfg_rst_n = 1'b1;
    cfg_sample_point();
    if (cfg_arready !== 1'b0 || cfg_rvalid !== 1'b0) begin
      fail("read held over cfg_rst_n: ready or valid high in the release cycle");
    end
    cfg_drive_point();
    cfg_sample_point();
    if (cfg_arready !== 1'b1) begin
      fail("read held over cfg_rst_n: arready not high in the cycle after the release cycle");
    end
    address_edge = edge_count + 1;
    cfg_drive_point();
    cfg_arvalid = 1'b0;
    cfg_sample_point();
    if (cfg_rvalid !== 1'b1 || cfg_rdata !== 32'd1) begin
      fail($sformatf("read held over cfg_rst_n: rvalid %b, SLICES %h, expected 1 after cfg_rst_n", cfg_rvalid,
                     cfg_rdata));
    end
    cfg_drive_point();
    cfg_rready = 1'b0;
    expect_register(ADDRESS_SLICES, 32'h1, 32'hFFFF_FFFF, "SLICES after cfg_rst_n");
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS during a stream after cfg_rst_n");
    expect_counter(ADDRESS_SITES, COUNT_SITES, 0, "SITES after cfg_rst_n");

    // again at position 2 of site 41's period, where lane 4 of five still
    // issues site 40's clover products
    index = find_beat(KIND_CLOVER, 2, 41);
    if (drive_index > index) begin
      fail($sformatf("cfgreset: %s taken before the second cfg_rst_n", beat_label(index)));
    end
    wait_beats(index);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    repeat (2) cfg_drive_point();
    cfg_rst_n = 1'b1;
    $display("second cfg_rst_n from %s", beat_label(index));
    cfg_drive_point();
    expect_register(ADDRESS_SLICES, 32'h1, 32'hFFFF_FFFF, "SLICES after the second cfg_rst_n");
    expect_counter(ADDRESS_SITES, COUNT_SITES, 0, "SITES after the second cfg_rst_n");
    wait_pass_done();
    report_pass(1'b1);
    check_registers_after_run(0);
    print_figures();
  endtask

  // A write and a read issued in one cycle complete on one edge
  task automatic write_and_read(input logic [7:0] write_to, input logic [31:0] data, input logic [7:0] read_from,
                                output logic [31:0] result, output int edge_number);
    write_address = write_to;
    write_data = data;
    write_delay = 0;
    read_address = read_from;
    read_delay = 0;
    write_request = 1'b1;
    read_request = 1'b1;
    wait (!write_request && !read_request);
    result = read_data;
    edge_number = read_edge;
    if (read_edge != write_edge) begin
      fail($sformatf("write 0x%02h and read 0x%02h issued together complete on edges %0d and %0d", write_to,
                     read_from, write_edge, read_edge));
    end
  endtask

  task automatic meeting_requests(inout int clear_edge);
    logic [31:0] data;
    int edge_number;
    int expected;
    write_register(ADDRESS_SLICES, 32'h0000_0007);
    write_and_read(ADDRESS_SLICES, 32'h0000_0030, ADDRESS_SLICES, data, edge_number);
    if (data !== 32'h0000_0007) begin
      fail($sformatf("read of SLICES on the edge of its write: got %h, expected the old 00000007", data));
    end
    expect_register(ADDRESS_SLICES, 32'h0000_0030, 32'hFFFF_FFFF, "SLICES after a write met a read");
    write_and_read(ADDRESS_SLICES, 32'h0000_0031, ADDRESS_ID, data, edge_number);
    if (data !== ID_VALUE) begin
      fail($sformatf("read of ID on the edge of a SLICES write: got %h", data));
    end
    expect_register(ADDRESS_SLICES, 32'h0000_0031, 32'hFFFF_FFFF, "SLICES after a write beside a read");
    manual_hold_request = 5;
    wait_cycles(10);
    write_and_read(ADDRESS_CLEAR, 32'h1, ADDRESS_HOLD, data, edge_number);
    expected = cumulative(COUNT_HOLD, edge_number - 1) - cumulative(COUNT_HOLD, (clear_edge + 1 > reset_edge) ?
                                                                    clear_edge + 1 : reset_edge);
    if (data !== expected) begin
      fail($sformatf("read of HOLD on the edge of a clear: got %0d, expected the count %0d before it", data,
                     expected));
    end
    clear_edge = write_edge;
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, clear_edge, "HOLD after a clear that met a read");
  endtask

  task automatic test_regs();
    int clear_edge;
    load_case("small");
    power_on(1, 1'b0);
    wait_cycles(4);

    // identity and reset values
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDRESS_SLICES, 32'd1, 32'hFFFF_FFFF, "SLICES reset value");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS before a stream");
    expect_register(ADDRESS_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR");
    expect_register(8'h1C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x1C");
    expect_register(8'h80, 32'h0, 32'hFFFF_FFFF, "unmapped 0x80");
    expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFC");
    expect_counter(ADDRESS_SITES, COUNT_SITES, 0, "SITES after reset");
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, 0, "HOLD after reset");
    expect_counter(ADDRESS_STARVE, COUNT_STARVE, 0, "STARVE after reset");

    // writes
    write_register(ADDRESS_SLICES, 32'h0000_002A);
    expect_register(ADDRESS_SLICES, 32'h0000_002A, 32'hFFFF_FFFF, "SLICES after a write");
    write_register(ADDRESS_SLICES, 32'hFFFF_FF03);
    expect_register(ADDRESS_SLICES, 32'h0000_0003, 32'hFFFF_FFFF, "SLICES keeps bits 7:0 only");
    write_register(ADDRESS_SLICES, 32'h0);
    expect_register(ADDRESS_SLICES, 32'h0, 32'hFFFF_FFFF, "SLICES written 0");
    write_register(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_register(ADDRESS_SITES, 32'h0000_0055);
    expect_counter(ADDRESS_SITES, COUNT_SITES, 0, "SITES after a write");
    write_register(ADDRESS_STATUS, 32'h0000_0001);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ACTIVE");
    write_register(8'h1C, 32'hFFFF_FFFF);
    expect_register(8'h1C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x1C after a write");
    write_strobe = 4'b1110;
    write_register(ADDRESS_SLICES, 32'h0000_0044);
    expect_register(ADDRESS_SLICES, 32'h0, 32'hFFFF_FFFF, "SLICES after a write without strobe 0");
    write_register(8'h05, 32'h0000_0044);
    expect_register(ADDRESS_SLICES, 32'h0, 32'hFFFF_FFFF, "SLICES after a write to 0x05");
    expect_register(8'h05, 32'h0, 32'hFFFF_FFFF, "unaligned 0x05");
    clear_edge = 0;
    meeting_requests(clear_edge);

    // HOLD counts hold_q cycles
    manual_hold_request = 9;
    wait_cycles(20);
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, clear_edge, "HOLD after 9 held cycles");

    // rst_n alone keeps SLICES and zeroes the counters
    write_register(ADDRESS_SLICES, 32'h0000_0055);
    at_drive();
    rst_n = 1'b0;
    expect_register(ADDRESS_SLICES, 32'h0000_0055, 32'hFFFF_FFFF, "SLICES during rst_n");
    expect_register(ADDRESS_SITES, 32'h0, 32'hFFFF_FFFF, "SITES during rst_n");
    expect_register(ADDRESS_HOLD, 32'h0, 32'hFFFF_FFFF, "HOLD during rst_n");
    expect_register(ADDRESS_STARVE, 32'h0, 32'hFFFF_FFFF, "STARVE during rst_n");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS during rst_n");
    write_register(ADDRESS_SLICES, 32'h0000_0001);
    at_drive();
    rst_n = 1'b1;
    wait_cycles(3);

    // a stream with a wrong tlast on beat 10
    axi_write(ADDRESS_CLEAR, 32'h1, clear_edge);
    tlast_flip_index = 10;
    start_pass();
    wait_beats(100);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "STATUS during a stream after a wrong tlast");
    manual_hold_request = 7;
    wait_cycles(30);
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, clear_edge, "HOLD during a stream");
    manual_gap = 12;
    wait_cycles(30);
    expect_counter(ADDRESS_STARVE, COUNT_STARVE, clear_edge, "STARVE during a stream");
    wait_results(5 * BEATS_PER_RESULT);
    wait_cycles(20);
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES during a stream");

    // SLICES written during the stream applies from the next stream
    write_register(ADDRESS_SLICES, 32'h0000_0002);

    // clear while HOLD counts
    manual_hold_request = 40;
    wait_cycles(12);
    axi_write(ADDRESS_CLEAR, 32'h1, clear_edge);
    wait_cycles(50);
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, clear_edge, "HOLD after a clear during a hold");
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES after a clear");
    wait_pass_done();
    report_pass(1'b1);
    tlast_flip_index = -1;
    expect_register(ADDRESS_STATUS, 32'h2, 32'h3, "STATUS after a stream with a wrong tlast");
    write_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h2, 32'h3, "STATUS after writing 0");
    write_register(ADDRESS_STATUS, 32'h2);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h3, "STATUS after clearing FRAMING");
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES after the stream");
    write_register(ADDRESS_CLEAR, 32'h0);
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES after writing CLEAR with bit 0 low");
    axi_write(ADDRESS_CLEAR, 32'h1, clear_edge);
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES after CLEAR");
    expect_counter(ADDRESS_HOLD, COUNT_HOLD, clear_edge, "HOLD after CLEAR");
    expect_counter(ADDRESS_STARVE, COUNT_STARVE, clear_edge, "STARVE after CLEAR");
    expect_register(ADDRESS_SLICES, 32'h2, 32'hFFFF_FFFF, "SLICES written during the stream");

    // the next stream has two slices and no tlast on its last beat
    load_case("boundary");
    if (case_slices != 2) begin
      fail("case boundary: expected two slices");
    end
    tlast_flip_index = case_beat_count - 1;
    start_pass();
    wait_pass_done();
    report_pass(1'b1);
    tlast_flip_index = -1;
    expect_register(ADDRESS_STATUS, 32'h2, 32'h3, "STATUS after a stream without tlast");
    expect_counter(ADDRESS_SITES, COUNT_SITES, clear_edge, "SITES after the second stream");

    // three slices put the last beat into a 52-cycle period at five lanes
    write_register(ADDRESS_STATUS, 32'h2);
    write_register(ADDRESS_SLICES, 32'h3);
    load_case("ties");
    if (case_slices != 3) begin
      fail("case ties: expected three slices");
    end
    tlast_flip_index = case_beat_count - 1;
    start_pass();
    wait_pass_done();
    report_pass(1'b1);
    tlast_flip_index = -1;
    expect_register(ADDRESS_STATUS, 32'h2, 32'h3, "STATUS after a three-slice stream without tlast");
    write_register(ADDRESS_STATUS, 32'h2);
    start_pass();
    wait_pass_done();
    report_pass(1'b1);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h3, "STATUS after a three-slice stream with tlast");
    print_figures();
  endtask

  // SLICES is written 0 for this stream, and the stalls are sparse so that
  // the run stays within the edge history.
  task automatic test_long();
    load_case("long");
    if (case_slices != 256) begin
      fail($sformatf("case long: %0d slices, expected 256", case_slices));
    end
    stall_mode = STALLS_RANDOM;
    hold_permille = 10;
    max_hold = 4;
    starve_permille = 10;
    max_gap = 4;
    $display("random stalls: hold %0d per mille up to %0d cycles, starvation %0d per mille up to %0d cycles",
             hold_permille, max_hold, starve_permille, max_gap);
    power_on(case_slices, 1'b1);
    wait_pass_done();
    report_pass(1'b1);
    check_registers_after_run(0);
    expect_register(ADDRESS_SLICES, 32'h0, 32'hFFFF_FFFF, "SLICES after a stream of 256 slices");
    $display("edges used: %0d of %0d", edge_count, MAX_EDGES);
    print_figures();
  endtask

  task automatic test_xcheck();
    logic [31:0] data;
    int address_edge;
    load_case("small");
    power_on(1, 1'b1);
    fork
      wait_cycles(400);
      begin
        axi_read(ADDRESS_ID, data, address_edge);
        axi_read(ADDRESS_STATUS, data, address_edge);
        write_register(ADDRESS_SLICES, 32'h1);
      end
    join
    if (drive_index == 0) begin
      fail("no beat taken after reset");
    end
  endtask

  // MAIN
  initial begin : main
    string test_name;
    string stream_case;
    string next_case;
    int stream_mode;
    bit clover_holds;
    initialise_inputs();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    stream_mode = -1;
    next_case = "";
    clover_holds = 1'b0;
    if (test_name == "workload") begin
      if (!$value$plusargs("case=%s", stream_case)) begin
        stream_case = "workload";
      end
      stream_mode = STALLS_NONE;
    end else if (test_name == "cloverholds") begin
      if (!$value$plusargs("case=%s", stream_case)) begin
        stream_case = "alternating";
      end
      stream_mode = STALLS_DIRECTED;
      clover_holds = 1'b1;
    end else if (test_name == "random") begin
      if (!$value$plusargs("case=%s", stream_case)) begin
        stream_case = "random";
      end
      stream_mode = STALLS_RANDOM;
      set_density();
      $display("random stalls: hold %0d per mille up to %0d cycles, starvation %0d per mille up to %0d cycles",
               hold_permille, max_hold, starve_permille, max_gap);
    end else if (test_name == "fullscale" || test_name == "boundary" || test_name == "roundup" ||
                 test_name == "twostreams" || test_name == "extremes") begin
      stream_case = test_name;
      stream_mode = STALLS_DIRECTED;
      if (test_name == "roundup") begin
        next_case = "ties";
      end else if (test_name == "fullscale") begin
        next_case = "rebuild";
      end else if (test_name == "boundary") begin
        next_case = "extremes";
      end
    end
    if (stream_mode >= 0) begin
      run_stream_test(stream_case, stream_mode, next_case, clover_holds);
    end else if (test_name == "reset") begin
      test_rst();
    end else if (test_name == "cfgreset") begin
      test_cfg_rst();
    end else if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "long") begin
      test_long();
    end else if (test_name == "xcheck") begin
      test_xcheck();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_bench();
  end

endmodule
