module txs_scorer
  import txs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_last,
  input  block_tag_t                  in_tag,
  input  logic [1:0]                  in_rowtype,
  input  logic [4*SAMPLES*COEF_W-1:0] in_coef,
  input  logic [4*SAMPLES-1:0]        in_sign,
  input  logic [SAMPLES-1:0]          in_mask,
  output logic                        score_valid,
  output block_tag_t                  score_tag,
  output logic [1:0]                  score_rowtype,
  output logic [4*SCORE_W-1:0]        score
);

  localparam int KERNELS = 4;
  localparam int PARTS = 3;
  localparam int PART_W = (SCORE_W + PARTS - 1) / PARTS;
  localparam int BYTE_W = COEF_W / 2;
  localparam int WIDE_W = SCORE_W + 1;

  // clock gates
  logic sum_clk;
  logic tag_clk;

  txs_clock_gate u_sum_gate (
    .clk(clk),
    .enable(in_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  txs_clock_gate u_tag_gate (
    .clk(clk),
    .enable(in_valid & in_last),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  // the sums restart on the scorer's own flags, set after a tile's last
  // column, one for each seven bits of a sum; in_first would have to reach
  // all the sum bits
  logic [KERNELS*PARTS-1:0] restart;

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      restart <= '1;
    end else begin
      restart <= {(KERNELS*PARTS){in_last}};
    end
  end

  // the valid pulse must fall in the cycle after it, so it stays on the
  // free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= in_valid & in_last;
    end
  end

  // column sums of magnitudes, |x| = (x ^ s) + s with every s added in the
  // same tree; the lane delivers zero outside the block, so no mask is
  // applied here. The upper bits take the sign from the lane's copy in
  // in_sign.
  logic [SCORE_W-1:0] column_sum [KERNELS];
  logic [SCORE_W-1:0] sum [KERNELS];
  logic [SCORE_W-1:0] carried [KERNELS];
  logic [SCORE_W-1:0] total [KERNELS];

  always_comb begin
    for (int k = 0; k < KERNELS; k++) begin
      column_sum[k] = '0;
      for (int m = 0; m < SAMPLES; m++) begin
        logic [COEF_W-1:0] value;
        logic sign;
        logic sign_copy;
        value = in_coef[COEF_W*(SAMPLES*k+m) +: COEF_W];
        sign = value[COEF_W-1];
        sign_copy = in_sign[SAMPLES*k+m];
        column_sum[k] += SCORE_W'(value[COEF_W-2:0] ^ {{(COEF_W-1-BYTE_W){sign_copy}}, {BYTE_W{sign}}});
        column_sum[k] += SCORE_W'(sign);
      end
    end
  end

  // the restart clears the carried sum ahead of the adder, which keeps the
  // select off the late column sums
  always_comb begin
    for (int k = 0; k < KERNELS; k++) begin
      for (int b = 0; b < SCORE_W; b++) begin
        carried[k][b] = sum[k][b] & ~restart[PARTS*k+b/PART_W];
      end
      total[k] = carried[k] + column_sum[k];
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= total;
  end

  always_ff @(posedge tag_clk) begin
    score_tag <= in_tag;
    score_rowtype <= in_rowtype;
  end

  always_comb begin
    for (int k = 0; k < KERNELS; k++) begin
      score[SCORE_W*k +: SCORE_W] = sum[k];
    end
  end

  // checks stay off in test mode and until a reset has acted after it,
  // because shift leaves arbitrary values in the state that they read
  logic checks_on;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // lane contract: zero outside the block, sign copies equal to the signs,
  // and a first column only after a last one
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && in_valid) begin
      assert (in_first == restart[0])
        else $error("txs_scorer: first column out of order");
      for (int k = 0; k < KERNELS; k++) begin
        for (int m = 0; m < SAMPLES; m++) begin
          assert (in_mask[m] || in_coef[COEF_W*(SAMPLES*k+m) +: COEF_W] == '0)
            else $error("txs_scorer: kernel %0d row %0d is not zero outside the block", k, m);
          assert (in_sign[SAMPLES*k+m] == in_coef[COEF_W*(SAMPLES*k+m)+COEF_W-1])
            else $error("txs_scorer: kernel %0d row %0d sign copy differs from its sign", k, m);
        end
      end
    end
  end

  // score range
  // The sum is checked one bit wider than it is kept, so that a tile beyond
  // the limit is caught even where the kept sum would wrap.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && in_valid) begin
      for (int k = 0; k < KERNELS; k++) begin
        assert (WIDE_W'(carried[k]) + WIDE_W'(column_sum[k]) <= WIDE_W'(SCORE_MAX))
          else $error("txs_scorer: kernel %0d sum %0d exceeds the score limit %0d", k,
                      WIDE_W'(carried[k]) + WIDE_W'(column_sum[k]), SCORE_MAX);
      end
    end
  end

endmodule
