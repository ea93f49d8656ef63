module txs_col_lane
  import txs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          load_valid,
  input  logic                          load_tile,
  input  logic [1:0]                    load_group,
  input  logic                          load_last,
  input  logic [WORD_W-1:0]             load_word,
  input  block_tag_t                    load_tag,
  input  logic [1:0]                    load_rowtype,
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output block_tag_t                    out_tag,
  output logic [1:0]                    out_rowtype,
  output logic [4*SAMPLES*COEF_W-1:0]   out_coef,
  output logic [4*SAMPLES-1:0]          out_sign,
  output logic [SAMPLES-1:0]            out_mask
);

  localparam int TILES = 2;
  localparam int GROUPS = 4;
  localparam int ROWS = SAMPLES;
  localparam int SHORT_ROWS = 4;
  localparam int LOW_COPIES = 2 * ROWS;
  localparam int HIGH_COPIES = ROWS;
  localparam int PICK_COPIES = LOW_COPIES + HIGH_COPIES;
  localparam int TALL_COPIES = 2 * (3 * ROWS - 1);
  localparam int BYTE_W = COEF_W / 2;
  localparam int WORK_W = 32;

  typedef logic signed [COEF_W-1:0] coef_t;

  // staging, one clock gate per tile word; word g holds physical rows 2g
  // and 2g+1 of eight coefficients, so physical row p, column c is word
  // p/2, coefficient 8(p%2)+c, whatever the block width
  logic [WORD_W-1:0] tile_word [TILES][GROUPS];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar g = 0; g < GROUPS; g++) begin : g_word
      logic word_clk;

      logic [WORD_W-1:0] word;

      txs_clock_gate u_gate (
        .clk(clk),
        .enable(load_valid & (load_tile == 1'(t)) & (load_group == 2'(g))),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= load_word;
      end

      assign tile_word[t][g] = word;
    end
  end

  function automatic coef_t stored(logic t, int p, int c);
    return tile_word[t][p/2][COEF_W*(8*(p%2)+c) +: COEF_W];
  endfunction

  function automatic coef_t arriving(int p, int c);
    return load_word[COEF_W*(8*(p%2)+c) +: COEF_W];
  endfunction

  // a select copy for each byte of a coefficient
  function automatic coef_t gate(logic [1:0] enable, coef_t value);
    return {value[COEF_W-1:BYTE_W] & {BYTE_W{enable[1]}}, value[BYTE_W-1:0] & {BYTE_W{enable[0]}}};
  endfunction

  function automatic coef_t choose(logic [1:0] select, coef_t one, coef_t zero);
    return gate(select, one) | gate(~select, zero);
  endfunction

  // local reset copies
  logic [1:0] reset_n;

  always_ff @(posedge clk) begin
    reset_n <= {2{rst_n}};
  end

  // stream control: a tile streams its eight columns from the cycle of its
  // last word; column 0 is picked in that cycle, with the arriving word
  // taken straight from load_word
  logic start;
  logic active;
  logic [2:0] column;
  logic [1:0] stream_size;
  logic [2*TILES-1:0] wide_gate;
  block_tag_t stream_tag;
  logic [1:0] stream_rowtype;

  assign start = load_valid & load_last;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (column == 3'd7) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column <= 3'd1;
      stream_size <= load_tag.size;
      wide_gate <= {(2*TILES){load_tag.size[1]}};
      stream_tag <= load_tag;
      stream_rowtype <= load_rowtype;
    end else begin
      column <= column + 3'd1;
    end
  end

  // one-hot picks of columns 1 to 7, a copy for each byte of each physical
  // row of the low select (copies 0 to 15) and of the high select (16 to
  // 23); a four-wide tile stops after column 3
  logic [PICK_COPIES-1:0] pick [TILES][1:7];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      pick[t][1] <= {PICK_COPIES{reset_n[1] & start & (load_tile == 1'(t))}};
      pick[t][2] <= pick[t][1];
      pick[t][3] <= pick[t][2];
      pick[t][4] <= pick[t][3] & {{(PICK_COPIES/2){wide_gate[2*t+1]}}, {(PICK_COPIES/2){wide_gate[2*t]}}};
      pick[t][5] <= pick[t][4];
      pick[t][6] <= pick[t][5];
      pick[t][7] <= pick[t][6];
    end
  end

  // column 0 picks: a stored word of the starting tile, or the arriving one
  logic [GROUPS-1:0] first_stored [TILES];
  logic [GROUPS-1:0] first_arriving;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first_arriving[g] = start & (load_group == 2'(g));
      for (int t = 0; t < TILES; t++) begin
        first_stored[t][g] = start & (load_tile == 1'(t)) & (load_group != 2'(g));
      end
    end
  end

  // low select: physical row p at column c; high select: physical row p at
  // column c + 4, for a four-wide block whose row 2p+1 lies there
  coef_t low [ROWS];
  coef_t high [ROWS/2];

  always_comb begin
    for (int p = 0; p < ROWS; p++) begin
      low[p] = {COEF_W{first_arriving[p/2]}} & arriving(p, 0);
      for (int t = 0; t < TILES; t++) begin
        low[p] |= {COEF_W{first_stored[t][p/2]}} & stored(1'(t), p, 0);
        for (int c = 1; c < 8; c++) begin
          low[p] |= gate(pick[t][c][2*p +: 2], stored(1'(t), p, c));
        end
      end
    end
    for (int p = 0; p < ROWS / 2; p++) begin
      high[p] = {COEF_W{first_arriving[p/2]}} & arriving(p, 4);
      for (int t = 0; t < TILES; t++) begin
        high[p] |= {COEF_W{first_stored[t][p/2]}} & stored(1'(t), p, 4);
        for (int c = 1; c < 4; c++) begin
          high[p] |= gate(pick[t][c][LOW_COPIES+2*p +: 2], stored(1'(t), p, 4 + c));
        end
      end
    end
  end

  // logical rows: an eight-wide block has row r in physical row r, a
  // four-wide block in physical row r/2, low half for even r; rows at or
  // below the height are zero
  logic [1:0] size;
  logic wide;
  logic tall;
  logic first_column;
  logic last_column;
  logic pick_valid;
  logic [2:0] pick_column;
  coef_t column_next [ROWS];
  logic [ROWS-1:0] mask_next;

  always_comb begin
    size = start ? load_tag.size : stream_size;
    wide = size[1];
    tall = size[0];
    pick_valid = start | active;
    first_column = start;
    last_column = ~start & active & (column == 3'd7);
    pick_column = start ? 3'd0 : column;
    column_next[0] = low[0];
    for (int r = 1; r < ROWS; r++) begin
      if (r >= 4 && !tall) begin
        column_next[r] = '0;
      end else if (wide) begin
        column_next[r] = low[r];
      end else if (r % 2 == 0) begin
        column_next[r] = low[r/2];
      end else begin
        column_next[r] = high[r/2];
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      mask_next[r] = (r < 4 || tall) && (wide || pick_column < 3'd4);
    end
  end

  // column register, with copies of rows 0 to 3 for each four-point ADST
  // kernel and for the identity
  coef_t column_x [ROWS];
  coef_t short_x [SHORT_ROWS];
  coef_t short_flip_x [SHORT_ROWS];
  coef_t identity_x [SHORT_ROWS];
  logic column_valid;
  logic column_first;
  logic column_last;
  logic [ROWS-1:0] column_mask;
  logic [2*SHORT_ROWS:0] column_tall;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_x <= column_next;
    short_x <= column_next[0:SHORT_ROWS-1];
    for (int r = 0; r < SHORT_ROWS; r++) begin
      short_flip_x[r] <= column_next[SHORT_ROWS-1-r];
    end
    identity_x <= column_next[0:SHORT_ROWS-1];
    column_first <= first_column;
    column_last <= last_column;
    column_mask <= mask_next;
    column_tall <= {(2*SHORT_ROWS+1){tall}};
  end

  // kernels, with rs(y, 3) folded into their last rounding
  coef_t flip_x [ROWS];
  coef_t dct_y [ROWS];
  coef_t adst8_y [ROWS];
  coef_t flip8_y [ROWS];
  logic [ROWS-1:0] dct_sign;
  logic [ROWS-1:0] adst8_sign;
  logic [ROWS-1:0] flip8_sign;
  logic signed [COEF_W-2:0] adst4_y [4];
  logic signed [COEF_W-2:0] flip4_y [4];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      flip_x[r] = column_x[ROWS-1-r];
    end
  end

  txs_dct8 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT), .SIGN_COPY(1'b1)) u_dct8 (
    .clk(clk),
    .x(column_x),
    .y(dct_y),
    .y_sign(dct_sign)
  );

  txs_adst8 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT), .SIGN_COPY(1'b1)) u_adst8 (
    .clk(clk),
    .x(column_x),
    .y(adst8_y),
    .y_sign(adst8_sign)
  );

  txs_adst8 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT), .SIGN_COPY(1'b1)) u_flip8 (
    .clk(clk),
    .x(flip_x),
    .y(flip8_y),
    .y_sign(flip8_sign)
  );

  txs_adst4 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT)) u_adst4 (
    .clk(clk),
    .x(short_x),
    .y(adst4_y)
  );

  txs_adst4 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT)) u_flip4 (
    .clk(clk),
    .x(short_flip_x),
    .y(flip4_y)
  );

  // identity: rs(2x, 3) for eight points, rs(rs(x * 5793, 12), 3) for four
  localparam int IDT_SHIFT = COS_BIT + COL_POSTSHIFT;
  localparam int IDT_HALF = (1 << (COS_BIT - 1)) + (1 << (IDT_SHIFT - 1));

  // rows 4 to 7 of a four-high column are zero, so they take the
  // eight-point formula alone
  coef_t idt [3][ROWS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < SHORT_ROWS; r++) begin
      idt[0][r] <= choose(column_tall[2*r +: 2],
                          coef_t'((WORK_W'(identity_x[r]) + 2) >>> 2),
                          coef_t'((SQRT2 * WORK_W'(identity_x[r]) + IDT_HALF) >>> IDT_SHIFT));
    end
    for (int r = SHORT_ROWS; r < ROWS; r++) begin
      idt[0][r] <= coef_t'((WORK_W'(column_x[r]) + 2) >>> 2);
    end
    idt[1] <= idt[0];
    idt[2] <= idt[1];
  end

  // control through the kernel stages
  logic [2:0] stage_valid;
  logic [2:0] stage_first;
  logic [2:0] stage_last;
  logic [ROWS-1:0] stage_mask [3];
  logic [1:0] tag_enable;
  logic [2:0] stage_tall [2];
  logic [TALL_COPIES-1:0] output_tall;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], column_first};
    stage_last <= {stage_last[1:0], column_last};
    stage_mask[0] <= column_mask;
    stage_mask[1] <= stage_mask[0];
    stage_mask[2] <= stage_mask[1];
    tag_enable <= {2{stage_first[0]}};
    stage_tall[0] <= {3{column_tall[2*SHORT_ROWS]}};
    stage_tall[1] <= stage_tall[0];
    for (int copy = 0; copy < TALL_COPIES; copy++) begin
      output_tall[copy] <= stage_tall[1][copy % 3];
    end
    if (tag_enable[0]) begin
      out_tag.seq <= stream_tag.seq;
    end
    if (tag_enable[1]) begin
      out_tag.size <= stream_tag.size;
      out_tag.slot <= stream_tag.slot;
      out_tag.bank <= stream_tag.bank;
      out_rowtype <= stream_rowtype;
    end
  end

  assign out_valid = stage_valid[2];
  assign out_first = stage_first[2];
  assign out_last = stage_last[2];
  assign out_mask = stage_mask[2];

  // outputs: DCT4 sits on the even DCT8 outputs; rows at or below a height
  // of four are zero, so every coefficient outside the block is zero. Each
  // row select has a copy for each byte, and the sign follows the high
  // byte's. Each coefficient's sign leaves once more in out_sign, from the
  // kernels' sign copies, so the scorer's magnitude splits its load.
  coef_t coef [4][ROWS];
  logic [ROWS-1:0] sign [4];
  logic [1:0] dct_tall [1:ROWS-1];
  logic [1:0] adst_tall [ROWS];
  logic [1:0] flip_tall [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (r > 0) begin
        dct_tall[r] = output_tall[2*(r-1) +: 2];
      end
      adst_tall[r] = output_tall[2*(ROWS-1+r) +: 2];
      flip_tall[r] = output_tall[2*(2*ROWS-1+r) +: 2];
    end
    coef[0][0] = dct_y[0];
    sign[0][0] = dct_sign[0];
    for (int r = 1; r < SHORT_ROWS; r++) begin
      coef[0][r] = choose(dct_tall[r], dct_y[r], dct_y[2*r]);
      sign[0][r] = dct_tall[r][1] ? dct_sign[r] : dct_sign[2*r];
    end
    for (int r = SHORT_ROWS; r < ROWS; r++) begin
      coef[0][r] = gate(dct_tall[r], dct_y[r]);
      sign[0][r] = dct_sign[r] & dct_tall[r][1];
    end
    for (int r = 0; r < SHORT_ROWS; r++) begin
      coef[1][r] = choose(adst_tall[r], adst8_y[r], coef_t'(adst4_y[r]));
      sign[1][r] = adst_tall[r][1] ? adst8_sign[r] : adst4_y[r][COEF_W-2];
      coef[2][r] = choose(flip_tall[r], flip8_y[r], coef_t'(flip4_y[r]));
      sign[2][r] = flip_tall[r][1] ? flip8_sign[r] : flip4_y[r][COEF_W-2];
    end
    for (int r = SHORT_ROWS; r < ROWS; r++) begin
      coef[1][r] = gate(adst_tall[r], adst8_y[r]);
      sign[1][r] = adst8_sign[r] & adst_tall[r][1];
      coef[2][r] = gate(flip_tall[r], flip8_y[r]);
      sign[2][r] = flip8_sign[r] & flip_tall[r][1];
    end
    for (int r = 0; r < ROWS; r++) begin
      coef[3][r] = idt[2][r];
      sign[3][r] = idt[2][r][COEF_W-1];
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        out_coef[COEF_W*(ROWS*k+r) +: COEF_W] = coef[k][r];
        out_sign[ROWS*k+r] = sign[k][r];
      end
    end
  end

endmodule
