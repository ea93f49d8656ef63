module txs_quant_rate
  import txs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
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
  localparam int RATE_PER_COPY = 3;
  localparam int RATE_COPIES = (RATE_ENTRIES + RATE_PER_COPY - 1) / RATE_PER_COPY;
  localparam int RESET_QSCALE = RATE_COPIES;
  localparam int RESET_BIAS = RATE_COPIES + 1;
  localparam int RESET_QSTEP = RATE_COPIES + 3;
  localparam int RESET_LAMBDA = RATE_COPIES + 4;
  localparam int RESET_LOAD = RATE_COPIES + 5;
  localparam int RESET_COPIES = RATE_COPIES + 6;
  localparam logic [BIAS_W-1:0] BIAS_RESET = BIAS_W'(QROUND_RESET * QSCALE_RESET);
  localparam logic [SQUARE_W-1:0] DIST_LIMIT = SQUARE_W'(65535 * 65535);

  // reset tree for the settings: every settings bit takes its reset value
  // through a copy that drives at most 24 loads; control state is reset by
  // rst_n itself, so the unit tracks blocks from the first cycle after reset
  logic [1:0] reset_root_n;
  logic [RESET_COPIES-1:0] reset_n;

  always_ff @(posedge clk) begin
    reset_root_n <= {2{rst_n}};
    for (int copy = 0; copy < RESET_COPIES; copy++) begin
      reset_n[copy] <= reset_root_n[copy % 2];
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

  // settings as loaded: the shadow, or the reset values in reset
  logic [QSCALE_W-1:0] qscale_source;
  logic [BIAS_W-1:0] bias_product;
  logic [BIAS_W-1:0] bias_source;
  logic [QSTEP_W-1:0] qstep_source;
  logic [LAMBDA_W-1:0] lambda_source;
  logic [RATE_ENTRY_W-1:0] rate_source [RATE_ENTRIES];

  always_comb begin
    qscale_source = reset_n[RESET_QSCALE] ? shadow_qscale : QSCALE_RESET;
    bias_product = BIAS_W'(shadow_qround) * BIAS_W'(shadow_qscale);
    bias_source[BIAS_W/2-1:0] = reset_n[RESET_BIAS] ? bias_product[BIAS_W/2-1:0]
                                                    : BIAS_RESET[BIAS_W/2-1:0];
    bias_source[BIAS_W-1:BIAS_W/2] = reset_n[RESET_BIAS+1] ? bias_product[BIAS_W-1:BIAS_W/2]
                                                           : BIAS_RESET[BIAS_W-1:BIAS_W/2];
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

  // active settings, a copy of each for every stage that reads it and one
  // per lane where a lane's multiplier alone is near the load limit;
  // QROUND enters stage 1 as the bias QROUND * QSCALE
  logic [QSCALE_W-1:0] qscale [LANES];
  logic [BIAS_W-1:0] bias;
  logic [QSTEP_W-1:0] qstep [LANES];
  logic [RATE_ENTRY_W-1:0] rate [RATE_ENTRIES];
  logic [LAMBDA_W-1:0] lambda;

  always_ff @(posedge clk) begin
    if (place || !reset_n[RESET_LOAD]) begin
      qscale <= '{default: qscale_source};
      bias <= bias_source;
    end
    if (marker[0] || !reset_n[RESET_LOAD]) begin
      qstep <= '{default: qstep_source};
      rate <= rate_source;
    end
    if (marker[3] || !reset_n[RESET_LOAD]) begin
      lambda <= lambda_source;
    end
  end

  // stage 1: (|x| + QROUND) * QSCALE as radix-4 Booth rows of x, the sign
  // of x taken into each row's negation, so |x| is never formed here and the
  // input reaches the rows through the Booth windows alone
  localparam int PRODUCT_W = 34;

  logic [COEF_W-1:0] s1_x [LANES];
  logic [QSCALE_W-1:0] s1_level [LANES];
  logic [LANES-1:0] s1_mask;
  logic s1_valid;
  logic s1_first;
  logic s1_last;
  logic s1_surv;

  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      logic [COEF_W-1:0] x;
      logic [COEF_W:0] window;
      logic [PRODUCT_W-1:0] product;
      x = in_coef[COEF_W*m +: COEF_W];
      window = {x, 1'b0};
      product = PRODUCT_W'(bias);
      for (int i = 0; i < COEF_W / 2; i++) begin
        logic [2:0] bits;
        logic one;
        logic two;
        logic negative;
        logic [QSCALE_W:0] multiple;
        logic [PRODUCT_W-1:0] row;
        bits = window[2*i +: 3];
        one = bits[1] ^ bits[0];
        two = (bits == 3'b100) || (bits == 3'b011);
        negative = bits[2] ^ x[COEF_W-1];
        multiple = one ? {1'b0, qscale[m]} : (two ? {qscale[m], 1'b0} : '0);
        row = PRODUCT_W'(multiple ^ {(QSCALE_W+1){negative}});
        row[PRODUCT_W-1:QSCALE_W+1] = {(PRODUCT_W-QSCALE_W-1){negative}};
        product += (row + PRODUCT_W'(negative)) << (2 * i);
      end
      s1_x[m] <= x;
      s1_level[m] <= product[31:16];
    end
    s1_mask <= in_mask;
    s1_first <= in_first;
    s1_last <= in_last;
    s1_surv <= in_surv;
  end

  // stage 2: level, bit cost and a - level * QSTEP
  logic signed [ERROR_W-1:0] s2_error [LANES];
  logic [RATE_ENTRY_W-1:0] s2_bits [LANES];
  logic [1:0] s2_keep [LANES];
  logic s2_valid;
  logic s2_first;
  logic s2_last;
  logic s2_surv;

  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      logic [LEVEL_W-1:0] level;
      logic [5:0] index;
      logic sign;
      logic [COEF_W-2:0] folded;
      level = (|s1_level[m][QSCALE_W-1:LEVEL_W]) ? '1 : s1_level[m][LEVEL_W-1:0];
      index = (|s1_level[m][QSCALE_W-1:6]) ? '1 : s1_level[m][5:0];
      s2_bits[m] <= s1_mask[m] ? rate[index] : '0;
      sign = s1_x[m][COEF_W-1];
      folded = s1_x[m][COEF_W-2:0] ^ {(COEF_W-1){sign}};
      s2_error[m] <= ERROR_W'(int'(folded) + int'(sign) - int'(level) * int'(qstep[m]));
    end
    for (int m = 0; m < LANES; m++) begin
      s2_keep[m] <= {2{s1_mask[m]}};
    end
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_surv <= s1_surv;
  end

  // stage 3: squared error, clamped as min(|err|, 65535) squared
  // bit 1 of a square is always zero (x * x mod 4 is 0 or 1), and so is bit
  // 1 of 65535 * 65535, so it is not stored
  logic [SQUARE_W-2:0] s3_dist [LANES];
  logic [BIT_SUM_W-1:0] s3_bit_sum;
  logic s3_valid;
  logic [2:0] s3_first;
  logic s3_last;
  logic s3_surv;

  logic [SQUARE_W-1:0] clamped [LANES];

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic signed [16:0] short_error;
      logic over;
      short_error = s2_error[m][16:0];
      over = (s2_error[m] > ERROR_W'(65535)) || (s2_error[m] < -ERROR_W'(65535));
      if (over) begin
        clamped[m] = DIST_LIMIT;
      end else begin
        clamped[m] = SQUARE_W'(34'(short_error) * 34'(short_error));
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [BIT_SUM_W-1:0] bit_sum;
    for (int m = 0; m < LANES; m++) begin
      s3_dist[m][SQUARE_W/2-2:0] <= {clamped[m][SQUARE_W/2-1:2], clamped[m][0]}
                                    & {(SQUARE_W/2-1){s2_keep[m][0]}};
      s3_dist[m][SQUARE_W-2:SQUARE_W/2-1] <= clamped[m][SQUARE_W-1:SQUARE_W/2]
                                             & {(SQUARE_W/2){s2_keep[m][1]}};
      assert (!clamped[m][1])
        else $error("txs_quant_rate: bit 1 of a squared error is set");
    end
    bit_sum = '0;
    for (int m = 0; m < LANES; m++) begin
      bit_sum += BIT_SUM_W'(s2_bits[m]);
    end
    s3_bit_sum <= bit_sum;
    s3_first <= {3{s2_first}};
    s3_last <= s2_last;
    s3_surv <= s2_surv;
  end

  // stage 4: a survivor's sums, restarted by its first column
  logic [DIST_W-1:0] distortion;
  logic [RATE_W-1:0] bits;
  logic s4_final;
  logic s4_surv;

  always_ff @(posedge clk) begin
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
    bits <= (s3_first[2] ? '0 : bits) + RATE_W'(s3_bit_sum);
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

  // cost: LAMBDA * B here, D + LAMBDA * B in the decision stage
  localparam int WEIGHTED_W = LAMBDA_W + RATE_W;

  logic [WEIGHTED_W-1:0] cost_weighted;
  logic [DIST_W-1:0] cost_distortion;
  logic [RATE_W-1:0] cost_bits;

  always_ff @(posedge clk) begin
    cost_weighted <= WEIGHTED_W'(lambda) * WEIGHTED_W'(bits);
    cost_distortion <= distortion;
    cost_bits <= bits;
    cost_surv <= s4_surv;
  end

  // the block's number, size and types, taken with survivor 1's last column
  logic [7:0] block_seq;
  logic [1:0] block_size;
  logic [3:0] block_type [2];

  always_ff @(posedge clk) begin
    if (in_valid & in_last & in_surv) begin
      block_seq <= in_tag.seq;
      block_size <= in_tag.size;
      block_type[0] <= in_types[3:0];
      block_type[1] <= in_types[7:4];
    end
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

  always_ff @(posedge clk) begin
    if (cost_valid & ~cost_surv) begin
      first_cost <= cost;
      first_bits <= cost_bits;
    end
    if (cost_valid & cost_surv) begin
      rec_data[95:88] <= block_seq;
      rec_data[87:74] <= second_wins ? cost_bits : first_bits;
      rec_data[73:72] <= block_size;
      rec_data[71:68] <= second_wins ? block_type[0] : block_type[1];
      rec_data[67:64] <= second_wins ? block_type[1] : block_type[0];
      rec_data[63:32] <= saturate(second_wins ? first_cost : cost);
      rec_data[31:0] <= saturate(second_wins ? cost : first_cost);
    end
  end

endmodule
