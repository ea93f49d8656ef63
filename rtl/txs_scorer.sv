module txs_scorer
  import txs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_last,
  input  block_tag_t                  in_tag,
  input  logic [1:0]                  in_rowtype,
  input  logic [4*SAMPLES*COEF_W-1:0] in_coef,
  input  logic [SAMPLES-1:0]          in_mask,
  output logic                        score_valid,
  output block_tag_t                  score_tag,
  output logic [1:0]                  score_rowtype,
  output logic [4*SCORE_W-1:0]        score
);

  localparam int KERNELS = 4;

  // the sums restart on the scorer's own flags, one per kernel, set after a
  // tile's last column; in_first would have to reach all 84 sum bits
  logic [KERNELS-1:0] restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= '1;
      score_valid <= 1'b0;
    end else begin
      restart <= {KERNELS{(in_valid & in_last) | (restart[0] & ~in_valid)}};
      score_valid <= in_valid & in_last;
    end
  end

  // column sums of magnitudes, |x| = (x ^ s) + s with every s added in the
  // same tree; the lane delivers zero outside the block, so no mask is
  // applied here
  logic [SCORE_W-1:0] column_sum [KERNELS];
  logic [SCORE_W-1:0] sum [KERNELS];

  always_comb begin
    for (int k = 0; k < KERNELS; k++) begin
      column_sum[k] = '0;
      for (int m = 0; m < SAMPLES; m++) begin
        logic [COEF_W-1:0] value;
        logic sign;
        value = in_coef[COEF_W*(SAMPLES*k+m) +: COEF_W];
        sign = value[COEF_W-1];
        column_sum[k] += SCORE_W'(value[COEF_W-2:0] ^ {(COEF_W-1){sign}});
        column_sum[k] += SCORE_W'(sign);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KERNELS; k++) begin
      if (restart[k]) begin
        sum[k] <= column_sum[k];
      end else begin
        sum[k] <= sum[k] + column_sum[k];
      end
    end
    if (in_valid & in_last) begin
      score_tag <= in_tag;
      score_rowtype <= in_rowtype;
    end
  end

  always_comb begin
    for (int k = 0; k < KERNELS; k++) begin
      score[SCORE_W*k +: SCORE_W] = sum[k];
    end
  end

  // lane contract: zero outside the block, and a first column only after a
  // last one
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (in_first == restart[0])
        else $error("txs_scorer: first column out of order");
      for (int k = 0; k < KERNELS; k++) begin
        for (int m = 0; m < SAMPLES; m++) begin
          assert (in_mask[m] || in_coef[COEF_W*(SAMPLES*k+m) +: COEF_W] == '0)
            else $error("txs_scorer: kernel %0d row %0d is not zero outside the block", k, m);
        end
      end
    end
  end

endmodule
