// Normalizer alone against the model, one site at a time.
`ifndef DSLASH_LANES
`define DSLASH_LANES 4
`endif

module normalize_tb;

  localparam int LANES = `DSLASH_LANES;
  localparam int LINK_LANES = (LANES == 5) ? 4 : LANES;
  localparam int ACC_WIDTH = 48;
  localparam int MAX_VECTORS = 100000;
  localparam int BEATS = 7;
  localparam int VALUE_BITS = 40;
  localparam int SNAPSHOT_GAP = 7;       // five lanes: positions 3 and 10

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic norm_start = 1'b0;
  logic norm_second = 1'b0;
  logic norm_bank = 1'b0;
  logic [7:0] norm_emax = '0;
  logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] acc_re = '0;
  logic [LINK_LANES-1:0][3:0][ACC_WIDTH-1:0] acc_im = '0;
  logic [23:0][ACC_WIDTH-1:0] bank_re = '0;
  logic [23:0][ACC_WIDTH-1:0] bank_im = '0;
  logic [63:0] res_data;
  logic res_valid;
  logic result_sent;

  dslash_normalize dut (
    .clk(clk),
    .rst_n(rst_n),
    .stall(1'b0),
    .scan_en(1'b0),
    .norm_start(norm_start),
    .norm_emax(norm_emax),
    .acc_re(acc_re),
    .acc_im(acc_im),
    .norm_second(norm_second),
    .norm_bank(norm_bank),
    .bank_re(bank_re),
    .bank_im(bank_im),
    .res_data(res_data),
    .res_valid(res_valid),
    .result_sent(result_sent)
  );

  always #500ps clk = ~clk;

  logic [8 + 24 * VALUE_BITS - 1:0] vectors [MAX_VECTORS];
  logic [63:0] expected [MAX_VECTORS * BEATS];
  logic [31:0] config_words [1];

  function automatic logic signed [VALUE_BITS-1:0] random_part(input int bits);
    logic signed [63:0] word;
    word = {$urandom, $urandom};
    return VALUE_BITS'(word >>> (64 - bits));
  endfunction

  function automatic logic [ACC_WIDTH-1:0] widen(input logic signed [VALUE_BITS-1:0] value);
    return ACC_WIDTH'(value);
  endfunction

  // SPLIT INTO ACCUMULATORS
  // Output (s, r) is lane r's accumulator s. Spin 3 also takes lane 3's
  // accumulator r, for every r at four lanes and for r = 0 alone at five.
  // At five lanes every output also takes lane 4's accumulator of the
  // selected bank, while the other bank holds noise. Each value is split at
  // random between the accumulators that form it, so every adder is used.
  task automatic apply(input int number);
    logic signed [VALUE_BITS-1:0] value;
    logic signed [VALUE_BITS-1:0] part;
    int element;
    norm_emax = vectors[number][24 * VALUE_BITS +: 8];
    norm_bank = $urandom_range(1);
    for (int index = 0; index < 24; index++) begin
      bank_re[index] = widen(random_part(39));
      bank_im[index] = widen(random_part(39));
    end
    for (int spin = 0; spin < 4; spin++) begin
      for (int row = 0; row < 3; row++) begin
        element = spin * 3 + row;
        for (int imaginary = 0; imaginary < 2; imaginary++) begin
          value = vectors[number][(element * 2 + imaginary) * VALUE_BITS +: VALUE_BITS];
          if (LANES == 5) begin
            part = random_part(38);
            value = value - part;
            if (imaginary) begin
              bank_im[12 * norm_bank + element] = widen(part);
            end else begin
              bank_re[12 * norm_bank + element] = widen(part);
            end
          end
          if (spin == 3 && LINK_LANES == 4 && (LANES == 4 || row == 0)) begin
            part = random_part(38);
            value = value - part;
            if (imaginary) begin
              acc_im[3][row] = widen(part);
            end else begin
              acc_re[3][row] = widen(part);
            end
          end
          if (imaginary) begin
            acc_im[row][spin] = widen(value);
          end else begin
            acc_re[row][spin] = widen(value);
          end
        end
      end
    end
  endtask

  // Lanes 0..3 and the bank select are free once the first snapshot is
  // taken, so they carry noise up to the second.
  task automatic scramble_link_lanes();
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      for (int index = 0; index < 4; index++) begin
        acc_re[lane][index] = widen(random_part(39));
        acc_im[lane][index] = widen(random_part(39));
      end
    end
    norm_bank = $urandom_range(1);
  endtask

  initial begin : main
    string folder;
    int count;
    int errors;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/normalize.cfg.hex"}, config_words);
    count = int'(config_words[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $display("BENCH FAIL: %0d vectors", count);
      $finish;
    end
    $readmemh({folder, "/normalize.in.hex"}, vectors);
    $readmemh({folder, "/normalize.out.hex"}, expected);
    errors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int number = 0; number < count; number++) begin
      @(negedge clk);
      apply(number);
      norm_start = 1'b1;
      @(negedge clk);
      norm_start = 1'b0;
      if (LANES == 5) begin
        scramble_link_lanes();
        repeat (SNAPSHOT_GAP - 1) @(negedge clk);
        norm_second = 1'b1;
        @(negedge clk);
        norm_second = 1'b0;
      end
      for (int beat = 0; beat < BEATS; beat++) begin
        while (res_valid !== 1'b1) begin
          @(negedge clk);
        end
        if (res_data !== expected[number * BEATS + beat]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR vector %0d beat %0d: got %h, expected %h", number, beat, res_data,
                     expected[number * BEATS + beat]);
          end
        end
        @(negedge clk);
      end
    end

    $display("%0d vectors, %0d wrong beats", count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
