module txs_surv_lane
  import txs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      load_valid,
  input  logic                      load_tile,
  input  logic [1:0]                load_group,
  input  logic                      load_last,
  input  logic [WORD_W-1:0]         load_word,
  input  block_tag_t                load_tag,
  input  logic [1:0]                load_kernel,
  input  logic [7:0]                load_types,
  output logic                      out_valid,
  output logic                      out_surv,
  output logic                      out_first,
  output logic                      out_last,
  output block_tag_t                out_tag,
  output logic [7:0]                out_types,
  output logic [SAMPLES*COEF_W-1:0] out_coef,
  output logic [SAMPLES-1:0]        out_mask
);

  localparam int TILES = 2;
  localparam int GROUPS = 4;
  localparam int ROWS = SAMPLES;
  localparam int SHORT_ROWS = 4;
  localparam int LOW_COPIES = 2 * ROWS;
  localparam int HIGH_COPIES = ROWS;
  localparam int PICK_COPIES = LOW_COPIES + HIGH_COPIES;
  localparam int BYTE_W = COEF_W / 2;
  localparam int WORK_W = 32;

  typedef logic signed [COEF_W-1:0] coef_t;

  // staging, as in the column lane: word g holds physical rows 2g and 2g+1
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

  // stream control: survivor 0's last word starts sixteen columns, survivor
  // 0 then survivor 1; position counts the columns after the first
  logic start;
  logic active;
  logic [3:0] position;
  logic [1:0] stream_size;
  logic [3:0] wide_gate;
  logic [1:0] second_kernel;
  logic [1:0] stream_kernel;
  block_tag_t stream_tag;
  logic [7:0] stream_types;

  assign start = load_valid & load_last & ~load_tile;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (position == 4'd15) begin
      active <= 1'b0;
    end
  end

  logic stream_clk;

  txs_clock_gate u_stream_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_size <= load_tag.size;
    wide_gate <= {4{load_tag.size[1]}};
    stream_tag <= load_tag;
    stream_types <= load_types;
  end

  always_ff @(posedge clk) begin
    if (load_valid & load_tile) begin
      second_kernel <= load_kernel;
    end
    if (start) begin
      position <= 4'd1;
      stream_kernel <= load_kernel;
    end else begin
      position <= position + 4'd1;
      if (position == 4'd7) begin
        stream_kernel <= second_kernel;
      end
    end
  end

  // one-hot picks, copies as in the column lane: survivor 0 columns 1 to 7,
  // survivor 1 columns 0 to 7; each half of the copies has its own
  // wide_gate
  // each half of the copies has a gate of its own
  logic [7:1][PICK_COPIES-1:0] first_pick;
  logic [7:0][PICK_COPIES-1:0] second_pick;

  // a pick chain is clocked only while a one is in it or entering it, and
  // every other cycle would load the zeros it holds. The reset opens the
  // gates so the chains are cleared as before.
  localparam int PICK_HALF = PICK_COPIES / 2;

  logic first_enable;
  logic second_enable;

  assign first_enable = start | (active & ~position[3]) | ~reset_n[1];
  assign second_enable = (active & (position[3] | (position == 4'd7))) | ~reset_n[1];

  for (genvar h = 0; h < 2; h++) begin : g_pick
    logic first_clk;
    logic second_clk;

    txs_clock_gate u_first_gate (
      .clk(clk),
      .enable(first_enable),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    txs_clock_gate u_second_gate (
      .clk(clk),
      .enable(second_enable),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    logic [7:1][PICK_HALF-1:0] first;
    logic [7:0][PICK_HALF-1:0] second;

    always_ff @(posedge first_clk) begin
      first[1] <= {PICK_HALF{reset_n[1] & start}};
      first[2] <= first[1];
      first[3] <= first[2];
      first[4] <= first[3] & {PICK_HALF{wide_gate[h]}};
      first[5] <= first[4];
      first[6] <= first[5];
      first[7] <= first[6];
    end

    always_ff @(posedge second_clk) begin
      second[0] <= {PICK_HALF{reset_n[1] & active & (position == 4'd7)}};
      second[1] <= second[0];
      second[2] <= second[1];
      second[3] <= second[2];
      second[4] <= second[3] & {PICK_HALF{wide_gate[2 + h]}};
      second[5] <= second[4];
      second[6] <= second[5];
      second[7] <= second[6];
    end

    for (genvar c = 1; c < 8; c++) begin : g_first
      assign first_pick[c][PICK_HALF*h +: PICK_HALF] = first[c];
    end
    for (genvar c = 0; c < 8; c++) begin : g_second
      assign second_pick[c][PICK_HALF*h +: PICK_HALF] = second[c];
    end
  end

  // survivor 0 column 0: stored words of tile 0, or the arriving one
  logic [GROUPS-1:0] first_stored;
  logic [GROUPS-1:0] first_arriving;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first_arriving[g] = start & (load_group == 2'(g));
      first_stored[g] = start & (load_group != 2'(g));
    end
  end

  coef_t low [ROWS];
  coef_t high [ROWS/2];

  always_comb begin
    for (int p = 0; p < ROWS; p++) begin
      low[p] = ({COEF_W{first_arriving[p/2]}} & arriving(p, 0))
             | ({COEF_W{first_stored[p/2]}} & stored(1'b0, p, 0));
      for (int c = 1; c < 8; c++) begin
        low[p] |= gate(first_pick[c][2*p +: 2], stored(1'b0, p, c));
      end
      for (int c = 0; c < 8; c++) begin
        low[p] |= gate(second_pick[c][2*p +: 2], stored(1'b1, p, c));
      end
    end
    for (int p = 0; p < ROWS / 2; p++) begin
      high[p] = ({COEF_W{first_arriving[p/2]}} & arriving(p, 4))
              | ({COEF_W{first_stored[p/2]}} & stored(1'b0, p, 4));
      for (int c = 1; c < 4; c++) begin
        high[p] |= gate(first_pick[c][LOW_COPIES+2*p +: 2], stored(1'b0, p, 4 + c));
      end
      for (int c = 0; c < 4; c++) begin
        high[p] |= gate(second_pick[c][LOW_COPIES+2*p +: 2], stored(1'b1, p, 4 + c));
      end
    end
  end

  // logical rows, then the row order reversed for a flipped ADST survivor
  logic [1:0] size;
  logic [1:0] kernel;
  logic wide;
  logic tall;
  logic flip;
  logic pick_valid;
  logic pick_surv;
  logic first_column;
  logic last_column;
  logic [2:0] pick_column;
  coef_t logical [ROWS];
  coef_t column_next [ROWS];
  logic [ROWS-1:0] mask_next;

  always_comb begin
    size = start ? load_tag.size : stream_size;
    kernel = start ? load_kernel : stream_kernel;
    wide = size[1];
    tall = size[0];
    flip = kernel == KERN_FLIPADST;
    pick_valid = start | active;
    pick_surv = ~start & position[3];
    first_column = start | (active & (position == 4'd8));
    last_column = ~start & active & (position[2:0] == 3'd7);
    pick_column = start ? 3'd0 : position[2:0];
    logical[0] = low[0];
    for (int r = 1; r < ROWS; r++) begin
      if (r >= 4 && !tall) begin
        logical[r] = '0;
      end else if (wide) begin
        logical[r] = low[r];
      end else if (r % 2 == 0) begin
        logical[r] = low[r/2];
      end else begin
        logical[r] = high[r/2];
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (!flip) begin
        column_next[r] = logical[r];
      end else if (tall) begin
        column_next[r] = logical[ROWS-1-r];
      end else if (r < 4) begin
        column_next[r] = logical[3-r];
      end else begin
        column_next[r] = '0;
      end
      mask_next[r] = (r < 4 || tall) && (wide || pick_column < 3'd4);
    end
  end

  // column register, with copies of rows 0 to 3 for the four-point ADST
  // kernel and for the identity
  coef_t column_x [ROWS];
  coef_t short_x [SHORT_ROWS];
  coef_t identity_x [SHORT_ROWS];
  logic column_valid;
  logic column_surv;
  logic column_first;
  logic column_last;
  logic [ROWS-1:0] column_mask;
  logic [2*SHORT_ROWS:0] column_tall;
  logic [1:0] column_kernel;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= pick_valid;
    end
  end

  // the mask and the column flags are left ungated, so the lane outputs
  // other than out_coef keep the values they had in every cycle.
  logic column_clk;
  logic short_clk;

  txs_clock_gate u_column_gate (
    .clk(clk),
    .enable(pick_valid),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  txs_clock_gate u_short_gate (
    .clk(clk),
    .enable(pick_valid),
    .test_enable(scan_en),
    .gated_clk(short_clk)
  );

  always_ff @(posedge column_clk) begin
    column_x <= column_next;
  end

  always_ff @(posedge short_clk) begin
    short_x <= column_next[0:SHORT_ROWS-1];
    identity_x <= column_next[0:SHORT_ROWS-1];
    column_tall <= {(2*SHORT_ROWS+1){tall}};
    column_kernel <= kernel;
  end

  always_ff @(posedge clk) begin
    column_surv <= pick_surv;
    column_first <= first_column;
    column_last <= last_column;
    column_mask <= mask_next;
  end

  // kernels; a flipped ADST survivor has its column reversed already
  // each kernel is clocked while any of its three stages loads a valid
  // column. Its registers hold stale values otherwise, which the output
  // selects below never pass.
  coef_t dct_y [ROWS];
  coef_t adst8_y [ROWS];
  logic signed [COEF_W-2:0] adst4_y [4];
  logic [2:0] stage_valid;
  logic kernel_enable;
  logic dct_clk;
  logic adst8_clk;
  logic adst4_clk;

  assign kernel_enable = column_valid | stage_valid[0] | stage_valid[1];

  txs_clock_gate u_dct8_gate (
    .clk(clk),
    .enable(kernel_enable),
    .test_enable(scan_en),
    .gated_clk(dct_clk)
  );

  txs_clock_gate u_adst8_gate (
    .clk(clk),
    .enable(kernel_enable),
    .test_enable(scan_en),
    .gated_clk(adst8_clk)
  );

  txs_clock_gate u_adst4_gate (
    .clk(clk),
    .enable(kernel_enable),
    .test_enable(scan_en),
    .gated_clk(adst4_clk)
  );

  txs_dct8 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT)) u_dct8 (
    .clk(dct_clk),
    .x(column_x),
    .y(dct_y),
    .y_sign()
  );

  txs_adst8 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT)) u_adst8 (
    .clk(adst8_clk),
    .x(column_x),
    .y(adst8_y),
    .y_sign()
  );

  txs_adst4 #(.IN_W(COEF_W), .POSTSHIFT(COL_POSTSHIFT)) u_adst4 (
    .clk(adst4_clk),
    .x(short_x),
    .y(adst4_y)
  );

  // identity: rs(2x, 3) for eight points, rs(rs(x * 5793, 12), 3) for four
  localparam int IDT_SHIFT = COS_BIT + COL_POSTSHIFT;
  localparam int IDT_HALF = (1 << (COS_BIT - 1)) + (1 << (IDT_SHIFT - 1));

  // rows 4 to 7 of a four-high column are zero, so they take the
  // eight-point formula alone
  // each stage has a gate of its own
  logic [ROWS-1:0][COEF_W-1:0] idt_stage1;
  logic [ROWS-1:0][COEF_W-1:0] idt_stage2;
  logic [ROWS-1:0][COEF_W-1:0] idt_stage3;
  logic [2:0] idt_clk;

  txs_clock_gate u_idt0_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(idt_clk[0])
  );

  txs_clock_gate u_idt1_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(idt_clk[1])
  );

  txs_clock_gate u_idt2_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(idt_clk[2])
  );

  always_ff @(posedge idt_clk[0]) begin
    for (int r = 0; r < SHORT_ROWS; r++) begin
      idt_stage1[r] <= choose(column_tall[2*r +: 2],
                          coef_t'((WORK_W'(identity_x[r]) + 2) >>> 2),
                          coef_t'((SQRT2 * WORK_W'(identity_x[r]) + IDT_HALF) >>> IDT_SHIFT));
    end
    for (int r = SHORT_ROWS; r < ROWS; r++) begin
      idt_stage1[r] <= coef_t'((WORK_W'(column_x[r]) + 2) >>> 2);
    end
  end

  always_ff @(posedge idt_clk[1]) begin
    idt_stage2 <= idt_stage1;
  end

  always_ff @(posedge idt_clk[2]) begin
    idt_stage3 <= idt_stage2;
  end

  // control through the kernel stages; the output select is one-hot by
  // kernel and height, with a copy for each row it drives
  typedef struct packed {
    logic dct_tall;
    logic dct_short;
    logic adst_tall;
    logic adst_short;
    logic identity;
  } choice_t;

  choice_t column_choice;
  choice_t stage_choice [2];
  logic [2:0] stage_surv;
  logic [2:0] stage_first;
  logic [2:0] stage_last;
  logic [ROWS-1:0] stage_mask [3];
  logic [ROWS-1:0] dct_tall;
  logic [3:0] dct_short;
  logic [ROWS-1:0] adst_tall;
  logic [3:0] adst_short;
  logic [ROWS-1:0] identity;

  always_comb begin
    column_choice.dct_tall = column_kernel == KERN_DCT && column_tall[2*SHORT_ROWS];
    column_choice.dct_short = column_kernel == KERN_DCT && !column_tall[2*SHORT_ROWS];
    column_choice.adst_tall = column_kernel[1] != column_kernel[0] && column_tall[2*SHORT_ROWS];
    column_choice.adst_short = column_kernel[1] != column_kernel[0] && !column_tall[2*SHORT_ROWS];
    column_choice.identity = column_kernel == KERN_IDTX;
  end

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_surv <= {stage_surv[1:0], column_surv};
    stage_first <= {stage_first[1:0], column_first};
    stage_last <= {stage_last[1:0], column_last};
    stage_mask[0] <= column_mask;
    stage_mask[1] <= stage_mask[0];
    stage_mask[2] <= stage_mask[1];
    stage_choice[0] <= column_choice;
    stage_choice[1] <= stage_choice[0];
    dct_tall <= {ROWS{stage_choice[1].dct_tall & stage_valid[1]}};
    dct_short <= {4{stage_choice[1].dct_short & stage_valid[1]}};
    adst_tall <= {ROWS{stage_choice[1].adst_tall & stage_valid[1]}};
    adst_short <= {4{stage_choice[1].adst_short & stage_valid[1]}};
    identity <= {ROWS{stage_choice[1].identity & stage_valid[1]}};
  end

  logic tag_clk;

  txs_clock_gate u_tag_gate (
    .clk(clk),
    .enable(stage_first[1] & ~stage_surv[1]),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    out_tag <= stream_tag;
    out_types <= stream_types;
  end

  assign out_valid = stage_valid[2];
  assign out_surv = stage_surv[2];
  assign out_first = stage_first[2];
  assign out_last = stage_last[2];
  assign out_mask = stage_mask[2];

  // outputs: DCT4 sits on the even DCT8 outputs; rows at or below a height
  // of four are zero, so every coefficient outside the block is zero
  // the selects are cleared outside valid columns, so out_coef is zero there
  // as it was when the kernels ran on the zero columns between survivors.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      coef_t value;
      value = ({COEF_W{dct_tall[r]}} & dct_y[r])
            | ({COEF_W{adst_tall[r]}} & adst8_y[r])
            | ({COEF_W{identity[r]}} & idt_stage3[r]);
      if (r < 4) begin
        value |= ({COEF_W{dct_short[r]}} & dct_y[2*r])
               | ({COEF_W{adst_short[r]}} & coef_t'(adst4_y[r % 4]));
      end
      out_coef[COEF_W*r +: COEF_W] = value;
    end
  end

endmodule
