module txs_scorer_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int TILES = 800;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_first;
  logic in_last;
  block_tag_t in_tag;
  logic [1:0] in_rowtype;
  logic [4*SAMPLES*COEF_W-1:0] in_coef;
  logic [SAMPLES-1:0] in_mask;
  logic [4*SAMPLES-1:0] in_sign;
  logic score_valid;
  block_tag_t score_tag;
  logic [1:0] score_rowtype;
  logic [4*SCORE_W-1:0] score;
  int passed = 0;
  int failed = 0;
  longint peak = 0;
  longint model_peak = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // the lane sends each coefficient's sign once more
  always_comb begin
    for (int n = 0; n < 4 * SAMPLES; n++) begin
      in_sign[n] = in_coef[COEF_W*n+COEF_W-1];
    end
  end

  txs_scorer u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_rowtype(in_rowtype),
    .in_coef(in_coef),
    .in_mask(in_mask),
    .in_sign(in_sign),
    .score_valid(score_valid),
    .score_tag(score_tag),
    .score_rowtype(score_rowtype),
    .score(score)
  );

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, expected %0d", $time, name, got, want);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    check("score_valid", longint'(score_valid), 0);
  endtask

  // one tile's coefficients by kernel, row and column, with the sums the
  // scorer must give
  longint tile_coef [4][8][8];
  longint want [4];

  // magnitudes that add up to exactly SCORE_MAX
  task automatic fill_bound(int size, bit negative);
    longint count;
    longint magnitude_each;
    longint n;
    count = longint'(block_width(size) * block_height(size));
    magnitude_each = longint'(SCORE_MAX) / count;
    for (int k = 0; k < 4; k++) begin
      n = 0;
      for (int m = 0; m < block_height(size); m++) begin
        for (int c = 0; c < block_width(size); c++) begin
          n++;
          tile_coef[k][m][c] = (n == count) ? longint'(SCORE_MAX) - magnitude_each * (count - 1) : magnitude_each;
          if (negative) begin
            tile_coef[k][m][c] = -tile_coef[k][m][c];
          end
        end
      end
    end
  endtask

  // any 16-bit value, -32768 included, clipped to what is left of a budget
  // of at most SCORE_MAX for each kernel
  task automatic fill_random(int size);
    longint left;
    longint value;
    for (int k = 0; k < 4; k++) begin
      left = ($urandom_range(1) == 1) ? longint'(SCORE_MAX) : longint'($urandom_range(SCORE_MAX));
      for (int m = 0; m < block_height(size); m++) begin
        for (int c = 0; c < block_width(size); c++) begin
          value = longint'($urandom_range(65535)) - 32768;
          if (magnitude(value) > left) begin
            value = (value < 0) ? -left : left;
          end
          left -= magnitude(value);
          tile_coef[k][m][c] = value;
        end
      end
    end
  endtask

  // coefficients of a residual block from the reference model, one row type
  task automatic fill_model(int size);
    block_t block;
    trace_t trace;
    int pattern;
    logic [1:0] rowtype;
    pattern = $urandom_range(4);
    block.size = size;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        case (pattern)
          0: block.residual[i][j] = longint'($urandom_range(2047)) - 1024;
          1: block.residual[i][j] = -1024;
          2: block.residual[i][j] = 1023;
          3: block.residual[i][j] = ((i + j) % 2 == 0) ? 1023 : -1024;
          default: block.residual[i][j] = ($urandom_range(1) == 1) ? 1023 : -1024;
        endcase
        if (i >= block_height(size) || j >= block_width(size)) begin
          block.residual[i][j] = 0;
        end
      end
    end
    search(block, default_settings(), 0, trace);
    rowtype = 2'($urandom);
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 8; m++) begin
        for (int c = 0; c < 8; c++) begin
          tile_coef[k][m][c] = trace.coef[rowtype][k][m][c];
        end
      end
      model_peak = (trace.score[rowtype][k] > model_peak) ? trace.score[rowtype][k] : model_peak;
    end
  endtask

  // a tile the scorer must refuse: every coefficient -32768
  task automatic fill_overflow(int size);
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < block_height(size); m++) begin
        for (int c = 0; c < block_width(size); c++) begin
          tile_coef[k][m][c] = -32768;
        end
      end
    end
  endtask

  initial begin
    int size;
    int kind;
    block_tag_t tag;
    logic [1:0] rowtype;
    bit overflow;

    overflow = $test$plusargs("overflow");
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_tag = '0;
    in_rowtype = '0;
    in_coef = '0;
    in_mask = '0;
    repeat (4) begin
      @(posedge clk);
      #1;
    end
    rst_n = 1'b1;

    for (int tile = 0; tile < TILES; tile++) begin
      size = (tile < 8) ? 3 - tile / 2 : $urandom_range(3);
      kind = (tile < 8) ? tile % 2 : $urandom_range(2, 3);
      tag = block_tag_t'($urandom);
      rowtype = 2'($urandom);
      tile_coef = '{default: '{default: '{default: 0}}};
      if (overflow && tile == TILES / 2) begin
        size = 3;
        fill_overflow(size);
      end else begin
        case (kind)
          0: fill_bound(size, 1'b0);
          1: fill_bound(size, 1'b1);
          2: fill_random(size);
          default: fill_model(size);
        endcase
      end
      want = '{default: 0};
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 8; m++) begin
          for (int c = 0; c < 8; c++) begin
            want[k] += magnitude(tile_coef[k][m][c]);
          end
        end
        peak = (want[k] > peak) ? want[k] : peak;
      end

      for (int c = 0; c < 8; c++) begin
        in_valid = 1'b1;
        in_first = (c == 0);
        in_last = (c == 7);
        in_tag = tag;
        in_rowtype = rowtype;
        for (int m = 0; m < 8; m++) begin
          in_mask[m] = m < block_height(size) && c < block_width(size);
          for (int k = 0; k < 4; k++) begin
            in_coef[COEF_W*(8*k+m) +: COEF_W] = 16'(tile_coef[k][m][c]);
          end
        end
        @(posedge clk);
        #1;
        if (c < 7) begin
          check("score_valid", longint'(score_valid), 0);
        end
      end

      // noise between tiles
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_last = 1'($urandom);
      in_coef = {16{32'($urandom)}};
      check("score_valid", longint'(score_valid), 1);
      check("score_tag", longint'(score_tag), longint'(tag));
      check("score_rowtype", longint'(score_rowtype), longint'(rowtype));
      for (int k = 0; k < 4; k++) begin
        check($sformatf("score %0d", k), longint'(score[SCORE_W*k +: SCORE_W]), want[k]);
      end
      if (tile % 3 == 1) begin
        repeat ($urandom_range(1, 5)) begin
          @(posedge clk);
          #1;
          check("score_valid", longint'(score_valid), 0);
        end
      end
    end

    $display("largest sum %0d, largest from the model %0d, limit %0d", peak, model_peak, SCORE_MAX);
    $display("txs_scorer_tb: %0d passed, %0d failed", passed, failed);
    if (overflow) begin
      $fatal(1, "txs_scorer_tb: the tile beyond the score limit went through");
    end
    if (failed != 0 || peak != longint'(SCORE_MAX)) begin
      $fatal(1, "txs_scorer_tb failed");
    end
    $finish;
  end

endmodule
