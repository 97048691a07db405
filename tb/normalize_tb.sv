// Normalizer alone against the model, one site at a time.
module normalize_tb;
  import dslash_pkg::*;

  localparam int MAX_VECTORS = 100000;
  localparam int BEATS = 7;
  localparam int VALUE_BITS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic norm_start = 1'b0;
  logic [7:0] norm_emax = '0;
  logic [LANES-1:0][3:0][ACC_WIDTH-1:0] acc_re = '0;
  logic [LANES-1:0][3:0][ACC_WIDTH-1:0] acc_im = '0;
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
    .res_data(res_data),
    .res_valid(res_valid),
    .result_sent(result_sent)
  );

  always #500ps clk = ~clk;

  logic [8 + 24 * VALUE_BITS - 1:0] vectors [MAX_VECTORS];
  logic [63:0] expected [MAX_VECTORS * BEATS];
  logic [31:0] config_words [1];

  // Spins 0..2 of row r come from lane r alone. Spin 3 is the sum of lane
  // r's accumulator 3 and lane 3's accumulator r, so lane 3 is left at zero.
  task automatic apply(input int number);
    logic signed [VALUE_BITS-1:0] value;
    norm_emax = vectors[number][24 * VALUE_BITS +: 8];
    for (int spin = 0; spin < 4; spin++) begin
      for (int row = 0; row < 3; row++) begin
        value = vectors[number][(spin * 3 + row) * 2 * VALUE_BITS +: VALUE_BITS];
        acc_re[row][spin] = ACC_WIDTH'(value);
        value = vectors[number][((spin * 3 + row) * 2 + 1) * VALUE_BITS +: VALUE_BITS];
        acc_im[row][spin] = ACC_WIDTH'(value);
      end
    end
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
