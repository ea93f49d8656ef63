module txs_pruner_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int BLOCKS = 1500;

  logic clk;
  logic rst_n;
  logic [COL_LANES-1:0] score_valid;
  block_tag_t [COL_LANES-1:0] score_tag;
  logic [2*COL_LANES-1:0] score_rowtype;
  logic [4*SCORE_W*COL_LANES-1:0] score;
  logic surv_valid;
  block_tag_t surv_tag;
  logic [1:0] surv_rowtype0;
  logic [1:0] surv_kernel0;
  logic [3:0] surv_type0;
  logic [1:0] surv_rowtype1;
  logic [1:0] surv_kernel1;
  logic [3:0] surv_type1;
  int passed = 0;
  int failed = 0;
  int ties = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  txs_pruner u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .score_valid(score_valid),
    .score_tag(score_tag),
    .score_rowtype(score_rowtype),
    .score(score),
    .surv_valid(surv_valid),
    .surv_tag(surv_tag),
    .surv_rowtype0(surv_rowtype0),
    .surv_kernel0(surv_kernel0),
    .surv_type0(surv_type0),
    .surv_rowtype1(surv_rowtype1),
    .surv_kernel1(surv_kernel1),
    .surv_type1(surv_type1)
  );

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, expected %0d", $time, name, got, want);
    end
  endtask

  function automatic longint av1_type(logic [1:0] column, logic [1:0] row);
    return longint'(txs_model_pkg::AV1_TYPE[column][row]);
  endfunction

  // scorer outputs hold noise outside their valid cycle
  task automatic idle();
    score_valid = '0;
    score_tag = {COL_LANES{block_tag_t'($urandom)}};
    score_rowtype = 2*COL_LANES'($urandom);
    for (int lane = 0; lane < COL_LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        score[SCORE_W*(4*lane+k) +: SCORE_W] = SCORE_W'($urandom);
      end
    end
    @(posedge clk);
    #1;
  endtask

  initial begin
    longint sums [4][4];
    longint key [2];
    longint candidate;
    int row [2];
    int column [2];
    int range;
    int lane;
    block_tag_t tag;
    bit overflow;

    overflow = $test$plusargs("overflow");
    rst_n = 1'b0;
    repeat (4) begin
      idle();
    end
    rst_n = 1'b1;

    for (int block = 0; block < BLOCKS; block++) begin
      range = (block % 4 == 0) ? 4 : (block % 4 == 1) ? 200 : SCORE_MAX;
      tag = block_tag_t'($urandom);
      for (int t = 0; t < 4; t++) begin
        for (int c = 0; c < 4; c++) begin
          sums[t][c] = longint'($urandom_range(32'(range)));
          if (block % 4 == 3) begin
            sums[t][c] = longint'(SCORE_MAX) - sums[t][c] % 4;
          end
        end
      end
      if (overflow && block == BLOCKS / 2) begin
        sums[$urandom_range(3)][$urandom_range(3)] = longint'(SCORE_MAX) + 1;
      end

      // the model's rule: the two smallest keys {sum, AV1 type}
      key = '{-1, -1};
      for (int t = 0; t < 4; t++) begin
        for (int c = 0; c < 4; c++) begin
          candidate = sums[t][c] * 16 + av1_type(2'(c), 2'(t));
          if (key[0] < 0 || candidate < key[0]) begin
            key[1] = key[0];
            row[1] = row[0];
            column[1] = column[0];
            key[0] = candidate;
            row[0] = t;
            column[0] = c;
          end else if (key[1] < 0 || candidate < key[1]) begin
            key[1] = candidate;
            row[1] = t;
            column[1] = c;
          end
        end
      end
      if ((key[0] >> 4) == (key[1] >> 4)) begin
        ties++;
      end

      // tile t on lane t mod COL_LANES, four cycles apart
      for (int t = 0; t < 4; t++) begin
        repeat (3) begin
          idle();
          check("surv_valid", longint'(surv_valid), 0);
        end
        lane = t % COL_LANES;
        score_valid = '0;
        score_valid[lane] = 1'b1;
        score_tag[lane] = tag;
        score_rowtype[2*lane +: 2] = 2'(t);
        for (int c = 0; c < 4; c++) begin
          score[SCORE_W*(4*lane+c) +: SCORE_W] = SCORE_W'(sums[t][c]);
        end
        @(posedge clk);
        #1;
        check("surv_valid", longint'(surv_valid), longint'(t == 3));
      end
      check("surv_tag", longint'(surv_tag), longint'(tag));
      check("surv_rowtype0", longint'(surv_rowtype0), longint'(row[0]));
      check("surv_kernel0", longint'(surv_kernel0), longint'(column[0]));
      check("surv_type0", longint'(surv_type0), av1_type(2'(column[0]), 2'(row[0])));
      check("surv_rowtype1", longint'(surv_rowtype1), longint'(row[1]));
      check("surv_kernel1", longint'(surv_kernel1), longint'(column[1]));
      check("surv_type1", longint'(surv_type1), av1_type(2'(column[1]), 2'(row[1])));
      idle();
      check("surv_valid", longint'(surv_valid), 0);
      check("surv_type0 held", longint'(surv_type0), av1_type(2'(column[0]), 2'(row[0])));
      check("surv_type1 held", longint'(surv_type1), av1_type(2'(column[1]), 2'(row[1])));
      repeat ((block % 5 == 0) ? $urandom_range(8) : 0) begin
        idle();
        check("surv_valid", longint'(surv_valid), 0);
        check("surv_tag held", longint'(surv_tag), longint'(tag));
        check("surv_rowtype0 held", longint'(surv_rowtype0), longint'(row[0]));
        check("surv_kernel0 held", longint'(surv_kernel0), longint'(column[0]));
        check("surv_rowtype1 held", longint'(surv_rowtype1), longint'(row[1]));
        check("surv_kernel1 held", longint'(surv_kernel1), longint'(column[1]));
      end
    end

    $display("blocks with a tie on the sum: %0d", ties);
    $display("txs_pruner_tb: %0d passed, %0d failed", passed, failed);
    if (overflow) begin
      $fatal(1, "txs_pruner_tb: the score beyond the score limit went through");
    end
    if (failed != 0 || ties == 0) begin
      $fatal(1, "txs_pruner_tb failed");
    end
    $finish;
  end

endmodule
