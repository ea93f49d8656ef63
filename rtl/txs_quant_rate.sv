module txs_quant_rate
  import txs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic                                 in_first,
  input  logic                                 in_surv,
  input  logic                                 in_last,
  // slot and bank are not part of the record
  // verilator lint_off UNUSEDSIGNAL
  input  block_tag_t                           in_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]                           in_types,
  input  logic [SAMPLES*COEF_W-1:0]            in_coef,
  input  logic [SAMPLES-1:0]                   in_mask,
  input  logic [QSTEP_W-1:0]                   shadow_qstep,
  input  logic [QSCALE_W-1:0]                  shadow_qscale,
  input  logic [QROUND_W-1:0]                  shadow_qround,
  input  logic [LAMBDA_W-1:0]                  shadow_lambda,
  input  logic [RATE_ENTRIES*RATE_ENTRY_W-1:0] shadow_rate,
  input  logic                                 apply_req,
  output logic                                 apply_done,
  output logic                                 rec_valid,
  output logic [RECORD_W-1:0]                  rec_data
);

  localparam int LANES = SAMPLES;
  localparam int BIAS_W = QROUND_W + QSCALE_W;
  localparam int ERROR_W = LEVEL_W + QSTEP_W + 1;
  localparam int SQUARE_W = 32;
  localparam int BIT_SUM_W = RATE_ENTRY_W + 3;
  localparam int RATE_PER_COPY = 2;
  localparam int RATE_COPIES = (RATE_ENTRIES + RATE_PER_COPY - 1) / RATE_PER_COPY;
  localparam int BIAS_COPIES = 2;
  localparam int QSCALE_GROUPS = 2;
  localparam int STAGED_QSCALE = BIAS_COPIES + QSCALE_GROUPS;
  localparam int RESET_QSCALE = RATE_COPIES;
  localparam int RESET_QROUND = RESET_QSCALE + STAGED_QSCALE;
  localparam int RESET_QSTEP = RESET_QROUND + BIAS_COPIES;
  localparam int RESET_LAMBDA = RESET_QSTEP + 1;
  localparam int RESET_LOAD = RESET_LAMBDA + 1;
  localparam int RESET_COPIES = RESET_LOAD + 1;
  localparam int RESET_ROOTS = 3;
  localparam logic [SQUARE_W-1:0] DIST_LIMIT = SQUARE_W'(65535 * 65535);

  localparam int SCALE_LANES = LANES / BIAS_COPIES;
  localparam int STEP_GROUPS = 8;
  localparam int GROUP_LANES = LANES / STEP_GROUPS;
  localparam int GROUP_ENTRIES = RATE_ENTRIES / STEP_GROUPS;

  // reset tree for the settings: every settings bit takes its reset value
  // through a copy that drives at most 16 loads; control state is reset by
  // rst_n itself, so the unit tracks blocks from the first cycle after reset
  logic [RESET_ROOTS-1:0] reset_root_n;
  logic [RESET_COPIES-1:0] reset_n;

  always_ff @(posedge clk) begin
    reset_root_n <= {RESET_ROOTS{rst_n}};
    for (int copy = 0; copy < RESET_COPIES; copy++) begin
      reset_n[copy] <= reset_root_n[copy % RESET_ROOTS];
    end
  end

  // apply marker: placed between two blocks of the input, or at once between
  // blocks; each stage that reads a setting loads its copy as the marker
  // enters it, so a block never mixes two sets
  logic busy;
  logic busy_next;
  logic apply_taken;
  logic place;
  logic [3:0] marker;

  always_comb begin
    busy_next = busy | (in_valid & in_first & ~in_surv);
    busy_next &= ~(in_valid & in_last & in_surv);
    place = apply_req & ~apply_taken & ~busy_next & reset_n[RESET_LOAD];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      apply_taken <= 1'b0;
      marker <= '0;
      apply_done <= 1'b0;
    end else begin
      busy <= busy_next;
      apply_taken <= apply_req & (apply_taken | place);
      marker <= {marker[2:0], place};
      apply_done <= marker[3];
    end
  end

  // staged copies of the shadow, one cycle behind it, and the two biases,
  // two cycles behind it
  // They run on the free clock, because the shadow gives no sign of a write
  // and they must be current two cycles after it.
  // The shadow must hold for two cycles before apply_req rises. The register
  // port raises it many cycles after its last shadow write and writes nothing
  // while it waits, so both are current when the marker is placed. In reset
  // the biases follow the staged copies to their reset values, because a
  // reset lasts longer than the two cycles between them.
  logic [QSCALE_W-1:0] staged_qscale [STAGED_QSCALE];
  logic [QROUND_W-1:0] staged_qround [BIAS_COPIES];
  logic [BIAS_W-1:0] bias_product;
  logic [BIAS_W-1:0] bias_signed_product;

  always_ff @(posedge clk) begin
    logic [BIAS_W-1:0] sum;
    for (int copy = 0; copy < STAGED_QSCALE; copy++) begin
      staged_qscale[copy] <= reset_n[RESET_QSCALE + copy] ? shadow_qscale : QSCALE_RESET;
    end
    for (int copy = 0; copy < BIAS_COPIES; copy++) begin
      staged_qround[copy] <= reset_n[RESET_QROUND + copy] ? shadow_qround : QROUND_RESET;
    end
    sum = '0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        sum += BIAS_W'(staged_qround[j][6*i +: 6]) * BIAS_W'(staged_qscale[i][8*j +: 8]) << (6*i + 8*j);
      end
    end
    bias_product <= sum;
    bias_signed_product <= sum + BIAS_W'(staged_qscale[STAGED_QSCALE - 1]);
  end

  // QSTEP, LAMBDA and RATE as loaded: the shadow, or the reset values in reset
  logic [QSTEP_W-1:0] qstep_source;
  logic [LAMBDA_W-1:0] lambda_source;
  logic [RATE_ENTRY_W-1:0] rate_source [RATE_ENTRIES];

  always_comb begin
    qstep_source = reset_n[RESET_QSTEP] ? shadow_qstep : QSTEP_RESET;
    lambda_source = reset_n[RESET_LAMBDA] ? shadow_lambda : LAMBDA_RESET;
    for (int n = 0; n < RATE_ENTRIES; n++) begin
      if (reset_n[n / RATE_PER_COPY]) begin
        rate_source[n] = shadow_rate[RATE_ENTRY_W*n +: RATE_ENTRY_W];
      end else begin
        rate_source[n] = rate_reset(n);
      end
    end
  end

  // active settings, a copy of each for every stage that reads it
  // Products are cut into parts whose other factor has at most 8 bits, and
  // each copy feeds one part, so no copy drives more than about 20 loads.
  // QROUND enters stage 1 as the bias QROUND * QSCALE.
  logic [QSCALE_W-1:0] qscale [LANES][2];
  logic [BIAS_W-1:0] bias [BIAS_COPIES];
  logic [BIAS_W-1:0] bias_signed [BIAS_COPIES];
  logic [QSTEP_W-1:0] qstep [LANES];
  logic [RATE_ENTRY_W-1:0] rate [RATE_ENTRIES];
  logic [LAMBDA_W-1:0] lambda [2];

  // each settings group is clocked as the marker enters its stage, and in
  // reset to take the reset values
  logic scale_load;
  logic step_load;
  logic lambda_load;

  assign scale_load = place | ~reset_n[RESET_LOAD];
  assign step_load = marker[0] | ~reset_n[RESET_LOAD];
  assign lambda_load = marker[3] | ~reset_n[RESET_LOAD];

  // QSCALE and the biases, a gate for each bias copy and its lanes
  for (genvar copy = 0; copy < BIAS_COPIES; copy++) begin : g_scale
    logic scale_clk;
    logic [QSCALE_W-1:0] lane_qscale [SCALE_LANES][2];
    logic [BIAS_W-1:0] copy_bias;
    logic [BIAS_W-1:0] copy_bias_signed;

    txs_clock_gate u_gate (
      .clk(clk),
      .enable(scale_load),
      .test_enable(scan_en),
      .gated_clk(scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      for (int k = 0; k < SCALE_LANES; k++) begin
        lane_qscale[k] <= '{default: staged_qscale[BIAS_COPIES + (SCALE_LANES * copy + k) * QSCALE_GROUPS / LANES]};
      end
      copy_bias <= bias_product;
      copy_bias_signed <= bias_signed_product;
    end

    for (genvar k = 0; k < SCALE_LANES; k++) begin : g_lane
      assign qscale[SCALE_LANES * copy + k] = lane_qscale[k];
    end
    assign bias[copy] = copy_bias;
    assign bias_signed[copy] = copy_bias_signed;
  end

  // QSTEP and RATE, a gate for each lane and eighth of the table
  // The groups are kept small so that their clocks arrive about as early as
  // those of the shadow table's own gates, because the paths from the shadow
  // have no logic to hold against a later clock.
  for (genvar group = 0; group < STEP_GROUPS; group++) begin : g_step
    logic step_clk;
    logic [QSTEP_W-1:0] group_qstep [GROUP_LANES];
    logic [RATE_ENTRY_W-1:0] group_rate [GROUP_ENTRIES];

    txs_clock_gate u_gate (
      .clk(clk),
      .enable(step_load),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      group_qstep <= '{default: qstep_source};
      for (int n = 0; n < GROUP_ENTRIES; n++) begin
        group_rate[n] <= rate_source[GROUP_ENTRIES * group + n];
      end
    end

    for (genvar k = 0; k < GROUP_LANES; k++) begin : g_lane
      assign qstep[GROUP_LANES * group + k] = group_qstep[k];
    end
    for (genvar n = 0; n < GROUP_ENTRIES; n++) begin : g_entry
      assign rate[GROUP_ENTRIES * group + n] = group_rate[n];
    end
  end

  logic lambda_clk;

  txs_clock_gate u_lambda_gate (
    .clk(clk),
    .enable(lambda_load),
    .test_enable(scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda <= '{default: lambda_source};
  end

  // stage clocks, each opened by the valid of the data that its stage
  // loads, with a gate for each group of lanes
  localparam int WIDE_GROUPS = 2;
  localparam int ERROR_GROUPS = 4;
  localparam int WIDE_LANES = LANES / WIDE_GROUPS;
  localparam int ERROR_LANES = LANES / ERROR_GROUPS;

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic [WIDE_GROUPS-1:0] s1_clk;
  logic [ERROR_GROUPS-1:0] s2_clk;
  logic [WIDE_GROUPS-1:0] s3_clk;

  for (genvar group = 0; group < WIDE_GROUPS; group++) begin : g_wide_gate
    txs_clock_gate u_s1_gate (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(s1_clk[group])
    );

    txs_clock_gate u_s3_gate (
      .clk(clk),
      .enable(s2_valid),
      .test_enable(scan_en),
      .gated_clk(s3_clk[group])
    );
  end

  for (genvar group = 0; group < ERROR_GROUPS; group++) begin : g_error_gate
    txs_clock_gate u_s2_gate (
      .clk(clk),
      .enable(s1_valid),
      .test_enable(scan_en),
      .gated_clk(s2_clk[group])
    );
  end

  // stage 1: (|x| + QROUND) * QSCALE as (x ^ sign) * QSCALE plus the bias
  // QROUND * QSCALE, or (QROUND + 1) * QSCALE for a negative x, so no carry
  // runs ahead of the product
  localparam int PRODUCT_W = 32;

  logic [LANES-1:0][COEF_W-1:0] s1_x;
  logic [LANES-1:0][QSCALE_W-1:0] s1_level;
  logic [LANES-1:0] s1_mask;
  logic s1_first;
  logic s1_last;
  logic s1_surv;

  // each lane's registers belong to its generate block, so that no variable
  // is written under two gated clocks
  for (genvar m = 0; m < LANES; m++) begin : g_s1
    logic [COEF_W-1:0] coef;
    logic [QSCALE_W-1:0] level;
    logic mask;

    always_ff @(posedge s1_clk[m / WIDE_LANES]) begin
      logic [COEF_W-1:0] x;
      logic sign;
      logic [COEF_W-2:0] folded;
      x = in_coef[COEF_W*m +: COEF_W];
      sign = x[COEF_W-1];
      folded = x[COEF_W-2:0] ^ {(COEF_W-1){sign}};
      coef <= x;
      level <= QSCALE_W'((PRODUCT_W'(folded[7:0]) * PRODUCT_W'(qscale[m][0])
                              + (PRODUCT_W'(folded[COEF_W-2:8]) * PRODUCT_W'(qscale[m][1]) << 8)
                              + PRODUCT_W'(sign ? bias_signed[m * BIAS_COPIES / LANES]
                                                : bias[m * BIAS_COPIES / LANES])) >> 16);
      mask <= in_mask[m];
    end

    assign s1_x[m] = coef;
    assign s1_level[m] = level;
    assign s1_mask[m] = mask;
  end

  always_ff @(posedge s1_clk[0]) begin
    s1_first <= in_first;
    s1_last <= in_last;
    s1_surv <= in_surv;
  end

  // stage 2: level, bit cost and a - level * QSTEP; two copies of the low
  // error bits feed the cross parts of its square
  localparam int LOW_W = 16;

  logic [LANES-1:0][ERROR_W-1:0] s2_error;
  logic [LANES-1:0][1:0][LOW_W-1:0] s2_error_copy;
  logic [LANES-1:0][RATE_ENTRY_W-1:0] s2_bits;
  logic [LANES-1:0][1:0] s2_keep;
  logic s2_first;
  logic s2_last;
  logic s2_surv;

  for (genvar m = 0; m < LANES; m++) begin : g_s2
    logic [ERROR_W-1:0] error;
    logic [1:0][LOW_W-1:0] error_copy;
    logic [RATE_ENTRY_W-1:0] bits;
    logic [1:0] keep;

    always_ff @(posedge s2_clk[m / ERROR_LANES]) begin
      logic [LEVEL_W-1:0] level;
      logic [5:0] index;
      logic sign;
      logic [COEF_W-2:0] folded;
      logic [ERROR_W-1:0] next_error;
      level = (|s1_level[m][QSCALE_W-1:LEVEL_W]) ? '1 : s1_level[m][LEVEL_W-1:0];
      index = (|s1_level[m][QSCALE_W-1:6]) ? '1 : s1_level[m][5:0];
      bits <= s1_mask[m] ? rate[index] : '0;
      sign = s1_x[m][COEF_W-1];
      folded = s1_x[m][COEF_W-2:0] ^ {(COEF_W-1){sign}};
      next_error = ERROR_W'(int'(folded) + int'(sign) - int'(level) * int'(qstep[m]));
      error <= next_error;
      error_copy <= {2{next_error[LOW_W-1:0]}};
      keep <= {2{s1_mask[m]}};
    end

    assign s2_error[m] = error;
    assign s2_error_copy[m] = error_copy;
    assign s2_bits[m] = bits;
    assign s2_keep[m] = keep;
  end

  always_ff @(posedge s2_clk[0]) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_surv <= s1_surv;
  end

  // stage 3: squared error, clamped as min(|err|, 65535) squared
  // bit 1 of a square is always zero (x * x mod 4 is 0 or 1), and so is bit
  // 1 of 65535 * 65535, so it is not stored
  logic [LANES-1:0][SQUARE_W-2:0] s3_dist;
  logic [BIT_SUM_W-1:0] s3_bit_sum;
  logic [3:0] s3_first;
  logic s3_last;
  logic s3_surv;

  logic [SQUARE_W-1:0] clamped [LANES];

  // With u the low 16 bits of the error and s its bit 16, the square is
  // u * u - s * u * 2**17 modulo 2**32. u * u is summed from three parts of
  // u (bits 5:0, 10:6 and 15:11): their squares from the error register, and
  // each cross product from one part of each copy.
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic [LOW_W-1:0] low;
      logic [LOW_W-1:0] first;
      logic [LOW_W-1:0] second;
      logic [SQUARE_W-1:0] square;
      logic over;
      low = s2_error[m][LOW_W-1:0];
      first = s2_error_copy[m][0];
      second = s2_error_copy[m][1];
      square = SQUARE_W'(low[5:0]) * SQUARE_W'(low[5:0])
             + (SQUARE_W'(low[10:6]) * SQUARE_W'(low[10:6]) << 12)
             + (SQUARE_W'(low[15:11]) * SQUARE_W'(low[15:11]) << 22)
             + (SQUARE_W'(first[5:0]) * SQUARE_W'(second[10:6]) << 7)
             + (SQUARE_W'(first[10:6]) * SQUARE_W'(second[15:11]) << 18)
             + (SQUARE_W'(first[15:11]) * SQUARE_W'(second[5:0]) << 12)
             - (s2_error[m][LOW_W] ? SQUARE_W'(low) << 17 : '0);
      over = ($signed(s2_error[m]) > ERROR_W'(65535)) || ($signed(s2_error[m]) < -ERROR_W'(65535));
      if (over) begin
        clamped[m] = DIST_LIMIT;
      end else begin
        clamped[m] = square;
      end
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

  for (genvar m = 0; m < LANES; m++) begin : g_s3
    logic [SQUARE_W-2:0] square;

    always_ff @(posedge s3_clk[m / WIDE_LANES]) begin
      square[SQUARE_W/2-2:0] <= {clamped[m][SQUARE_W/2-1:2], clamped[m][0]}
                                & {(SQUARE_W/2-1){s2_keep[m][0]}};
      square[SQUARE_W-2:SQUARE_W/2-1] <= clamped[m][SQUARE_W-1:SQUARE_W/2]
                                         & {(SQUARE_W/2){s2_keep[m][1]}};
      if (checks_on) begin
        assert (!clamped[m][1])
          else $error("txs_quant_rate: bit 1 of a squared error is set");
      end
    end

    assign s3_dist[m] = square;
  end

  always_ff @(posedge s3_clk[0]) begin
    logic [BIT_SUM_W-1:0] bit_sum;
    bit_sum = '0;
    for (int m = 0; m < LANES; m++) begin
      bit_sum += BIT_SUM_W'(s2_bits[m]);
    end
    s3_bit_sum <= bit_sum;
    s3_first <= {4{s2_first}};
    s3_last <= s2_last;
    s3_surv <= s2_surv;
  end

  // stage 4: a survivor's sums, restarted by its first column; B is kept
  // twice, one copy for each half of LAMBDA
  logic [DIST_W-1:0] distortion;
  logic [RATE_W-1:0] bits [2];
  logic s4_final;
  logic s4_surv;
  logic s4_clk;

  // The sums are clocked only by valid columns. A survivor streams its
  // eight columns without a gap, so no idle cycle falls between its first
  // and last column.
  txs_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    logic [DIST_W-1:0] column_dist;
    logic [DIST_W-1:0] kept;
    column_dist = '0;
    for (int m = 0; m < LANES; m++) begin
      column_dist += DIST_W'({s3_dist[m][SQUARE_W-2:1], 1'b0, s3_dist[m][0]});
    end
    kept = distortion;
    kept[DIST_W/2-1:0] &= {(DIST_W/2){~s3_first[0]}};
    kept[DIST_W-1:DIST_W/2] &= {(DIST_W/2){~s3_first[1]}};
    distortion <= kept + column_dist;
    for (int copy = 0; copy < 2; copy++) begin
      bits[copy] <= (s3_first[2 + copy] ? '0 : bits[copy]) + RATE_W'(s3_bit_sum);
    end
    s4_surv <= s3_surv;
  end

  // valid bits
  logic cost_valid;
  logic cost_surv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_final <= 1'b0;
      cost_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_final <= s3_valid & s3_last;
      cost_valid <= s4_final;
      rec_valid <= cost_valid & cost_surv;
    end
  end

  // cost: LAMBDA * B here, D + LAMBDA * B in the decision stage. The copy
  // of LAMBDA follows the half of B, the copy of B the half of LAMBDA.
  localparam int WEIGHTED_W = LAMBDA_W + RATE_W;
  localparam int LAMBDA_PART_W = LAMBDA_W / 2;
  localparam int BITS_PART_W = RATE_W / 2;

  logic [WEIGHTED_W-1:0] cost_weighted;
  logic [DIST_W-1:0] cost_distortion;
  logic [RATE_W-1:0] cost_bits;
  logic cost_clk;

  txs_clock_gate u_cost_gate (
    .clk(clk),
    .enable(s4_final),
    .test_enable(scan_en),
    .gated_clk(cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    logic [WEIGHTED_W-1:0] weighted;
    weighted = '0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        weighted += WEIGHTED_W'(lambda[j][LAMBDA_PART_W*i +: LAMBDA_PART_W])
                  * WEIGHTED_W'(bits[i][BITS_PART_W*j +: BITS_PART_W])
                  << (LAMBDA_PART_W*i + BITS_PART_W*j);
      end
    end
    cost_weighted <= weighted;
    cost_distortion <= distortion;
    cost_bits <= bits[0];
    cost_surv <= s4_surv;
  end

  // the block's number, size and types, taken with survivor 1's last column
  logic [7:0] block_seq;
  logic [1:0] block_size;
  logic [3:0] block_type [2];
  logic block_clk;

  txs_clock_gate u_block_gate (
    .clk(clk),
    .enable(in_valid & in_last & in_surv),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_seq <= in_tag.seq;
    block_size <= in_tag.size;
    block_type[0] <= in_types[3:0];
    block_type[1] <= in_types[7:4];
  end

  // decision on {J, AV1 type}; survivor 0's cost waits for survivor 1's
  logic [COST_W-1:0] cost;
  logic [COST_W-1:0] first_cost;
  logic [RATE_W-1:0] first_bits;
  logic second_wins;

  function automatic logic [RECORD_COST_W-1:0] saturate(logic [COST_W-1:0] value);
    return (|value[COST_W-1:RECORD_COST_W]) ? '1 : value[RECORD_COST_W-1:0];
  endfunction

  always_comb begin
    cost = COST_W'(cost_distortion) + COST_W'(cost_weighted);
    second_wins = {cost, block_type[1]} < {first_cost, block_type[0]};
  end

  logic first_clk;
  logic record_clk;

  txs_clock_gate u_first_gate (
    .clk(clk),
    .enable(cost_valid & ~cost_surv),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  txs_clock_gate u_record_gate (
    .clk(clk),
    .enable(cost_valid & cost_surv),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge first_clk) begin
    first_cost <= cost;
    first_bits <= cost_bits;
  end

  always_ff @(posedge record_clk) begin
    rec_data[95:88] <= block_seq;
    rec_data[87:74] <= second_wins ? cost_bits : first_bits;
    rec_data[73:72] <= block_size;
    rec_data[71:68] <= second_wins ? block_type[0] : block_type[1];
    rec_data[67:64] <= second_wins ? block_type[1] : block_type[0];
    rec_data[63:32] <= saturate(second_wins ? first_cost : cost);
    rec_data[31:0] <= saturate(second_wins ? cost : first_cost);
  end

endmodule
