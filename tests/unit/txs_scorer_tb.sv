module txs_scorer_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int TILES = 800;
  localparam longint LIMIT = 23170;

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

  initial begin
    int size;
    int kind;
    longint value;
    longint want [4];
    block_tag_t tag;
    logic [1:0] rowtype;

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
      size = $urandom_range(3);
      kind = (tile < 8) ? tile % 2 : 2;
      tag = block_tag_t'($urandom);
      rowtype = 2'($urandom);
      want = '{default: 0};
      for (int c = 0; c < 8; c++) begin
        in_valid = 1'b1;
        in_first = (c == 0);
        in_last = (c == 7);
        in_tag = tag;
        in_rowtype = rowtype;
        for (int m = 0; m < 8; m++) begin
          in_mask[m] = m < block_height(size) && c < block_width(size);
          for (int k = 0; k < 4; k++) begin
            case (kind)
              0: value = LIMIT;
              1: value = -LIMIT;
              default: value = longint'($urandom_range(32'(2 * LIMIT))) - LIMIT;
            endcase
            if (!in_mask[m]) begin
              value = 0;
            end
            in_coef[COEF_W*(8*k+m) +: COEF_W] = 16'(value);
            want[k] += magnitude(value);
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

    $display("txs_scorer_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "txs_scorer_tb failed");
    end
    $finish;
  end

endmodule
