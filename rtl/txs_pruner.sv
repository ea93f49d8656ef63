module txs_pruner
  import txs_pkg::*;
#(
  parameter int VALID_COPIES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [COL_LANES-1:0]           score_valid,
  input  block_tag_t [COL_LANES-1:0]     score_tag,
  input  logic [2*COL_LANES-1:0]         score_rowtype,
  input  logic [4*SCORE_W*COL_LANES-1:0] score,
  output logic [VALID_COPIES-1:0]        surv_valid,
  output block_tag_t                     surv_tag,
  output logic [1:0]                     surv_rowtype0,
  output logic [1:0]                     surv_kernel0,
  output logic [3:0]                     surv_type0,
  output logic [1:0]                     surv_rowtype1,
  output logic [1:0]                     surv_kernel1,
  output logic [3:0]                     surv_type1
);

  localparam int KERNELS = 4;
  localparam int KEY_W = SCORE_W + 4;
  localparam int LAST_LANE = 3 % COL_LANES;

  typedef struct packed {
    logic [SCORE_W-1:0] sum;
    logic [3:0] av1_type;
  } key_t;

  typedef struct packed {
    key_t key;
    logic [1:0] kernel;
    logic [1:0] rowtype;
  } candidate_t;

  // tiles of a block arrive as row types 0 to 3, tile t on lane t mod
  // COL_LANES, one at a time; the row type is counted here, in tile for
  // the control and in a copy for each pair of candidates
  logic fresh;
  logic last_tile;
  logic [1:0] tile;
  logic [1:0] rowtype [2];
  logic [KERNELS*SCORE_W-1:0] tile_score;

  assign fresh = |score_valid;
  assign last_tile = fresh & (tile == 2'd3);

  // clock gates
  logic count_clk;
  logic held_clk;
  logic tag_clk;

  txs_clock_gate u_count_gate (
    .clk(clk),
    .enable(fresh | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  txs_clock_gate u_held_gate (
    .clk(clk),
    .enable(fresh),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  txs_clock_gate u_tag_gate (
    .clk(clk),
    .enable(last_tile),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      tile <= 2'd0;
      rowtype <= '{2'd0, 2'd0};
    end else begin
      tile <= tile + 2'd1;
      rowtype <= '{tile + 2'd1, tile + 2'd1};
    end
  end

  // the valid pulse must fall in the cycle after it, so it stays on the
  // free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surv_valid <= '0;
    end else begin
      surv_valid <= {VALID_COPIES{last_tile}};
    end
  end

  if (COL_LANES == 2) begin : g_two_lanes

    // lane picks, one copy per kernel's sum
    logic [KERNELS-1:0] second_lane;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        second_lane <= '0;
      end else begin
        second_lane <= ~second_lane;
      end
    end

    always_comb begin
      for (int k = 0; k < KERNELS; k++) begin
        tile_score[SCORE_W*k +: SCORE_W] = second_lane[k]
            ? score[KERNELS*SCORE_W + SCORE_W*k +: SCORE_W]
            : score[SCORE_W*k +: SCORE_W];
      end
    end

  end else begin : g_one_lane

    assign tile_score = score[KERNELS*SCORE_W-1:0];

  end

  // candidates: the tile's four keys and the held pair, which is empty while
  // the first tile of a block comes in
  candidate_t fresh_candidate [KERNELS];
  candidate_t held [2];
  logic held_valid;

  assign held_valid = tile != 2'd0;

  always_comb begin
    for (int k = 0; k < KERNELS; k++) begin
      fresh_candidate[k].key.sum = tile_score[SCORE_W*k +: SCORE_W];
      fresh_candidate[k].key.av1_type = AV1_TYPE[4*k + int'(rowtype[k/2])];
      fresh_candidate[k].kernel = 2'(k);
      fresh_candidate[k].rowtype = rowtype[k/2];
    end
  end

  // ranks: keys are distinct, because the AV1 type is part of each, so
  // each pair of fresh keys is compared once; the held pair is already in
  // order. Ranks are only used in a cycle with a tile.
  logic fresh_below [KERNELS][KERNELS];
  logic held_below [2][KERNELS];
  logic [KERNELS-1:0] first_pick;
  logic [KERNELS-1:0] second_pick;
  logic held0_first;
  logic held0_second;
  logic held1_second;
  int fresh_rank;
  int below_held0;
  int below_held1;

  always_comb begin
    for (int j = 0; j < KERNELS; j++) begin
      for (int k = 0; k < KERNELS; k++) begin
        if (j < k) begin
          fresh_below[j][k] = KEY_W'(fresh_candidate[j].key) < KEY_W'(fresh_candidate[k].key);
        end else if (j > k) begin
          fresh_below[j][k] = !fresh_below[k][j];
        end else begin
          fresh_below[j][k] = 1'b0;
        end
      end
      for (int i = 0; i < 2; i++) begin
        held_below[i][j] = held_valid && (KEY_W'(held[i].key) < KEY_W'(fresh_candidate[j].key));
      end
    end

    below_held0 = 0;
    below_held1 = 0;
    for (int j = 0; j < KERNELS; j++) begin
      fresh_rank = int'(held_below[0][j]) + int'(held_below[1][j]);
      for (int k = 0; k < KERNELS; k++) begin
        if (k != j) begin
          fresh_rank += int'(fresh_below[k][j]);
        end
      end
      first_pick[j] = fresh_rank == 0;
      second_pick[j] = fresh_rank == 1;
      below_held0 += int'(!held_below[0][j]);
      below_held1 += int'(!held_below[1][j]);
    end
    held0_first = held_valid && below_held0 == 0;
    held0_second = held_valid && below_held0 == 1;
    held1_second = held_valid && below_held1 == 0;
  end

  // held pair
  candidate_t next_held [2];
  logic [SCORE_W-1:0] held_sum [2];
  logic [3:0] held_type [2];
  logic [1:0] held_kernel [2];
  logic [1:0] held_rowtype [2];

  always_comb begin
    next_held[0] = held0_first ? held[0] : '0;
    next_held[1] = held0_second ? held[0] : '0;
    next_held[1] |= held1_second ? held[1] : '0;
    for (int j = 0; j < KERNELS; j++) begin
      next_held[0] |= first_pick[j] ? fresh_candidate[j] : '0;
      next_held[1] |= second_pick[j] ? fresh_candidate[j] : '0;
    end
  end

  always_ff @(posedge held_clk) begin
    for (int i = 0; i < 2; i++) begin
      held_sum[i] <= next_held[i].key.sum;
      held_type[i] <= next_held[i].key.av1_type;
      held_kernel[i] <= next_held[i].kernel;
      held_rowtype[i] <= next_held[i].rowtype;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      held[i].key.sum = held_sum[i];
      held[i].key.av1_type = held_type[i];
      held[i].kernel = held_kernel[i];
      held[i].rowtype = held_rowtype[i];
    end
  end

  always_ff @(posedge tag_clk) begin
    surv_tag <= score_tag[LAST_LANE];
  end

  assign surv_rowtype0 = held_rowtype[0];
  assign surv_kernel0 = held_kernel[0];
  assign surv_type0 = held_type[0];
  assign surv_rowtype1 = held_rowtype[1];
  assign surv_kernel1 = held_kernel[1];
  assign surv_type1 = held_type[1];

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

  // the counted row type must be the one that came with the scores
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < COL_LANES; lane++) begin
      if (checks_on && rst_n && score_valid[lane]) begin
        assert (score_rowtype[2*lane +: 2] == tile && 2'(lane) == 2'(int'(tile) % COL_LANES))
          else $error("txs_pruner: lane %0d brought row type %0d, expected %0d", lane,
                      score_rowtype[2*lane +: 2], tile);
      end
    end
  end

  // score range
  // Keys enter the held pair only from a tile, so the bound is checked on
  // the way in. A score above SCORE_MAX still fits SCORE_W bits, but only a
  // wrong scorer or a wrong bound can give one.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && fresh) begin
      for (int k = 0; k < KERNELS; k++) begin
        assert (fresh_candidate[k].key.sum <= SCORE_W'(SCORE_MAX))
          else $error("txs_pruner: kernel %0d score %0d exceeds the score limit %0d", k,
                      fresh_candidate[k].key.sum, SCORE_MAX);
      end
    end
  end

endmodule
