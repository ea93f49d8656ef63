module txs_bank_if
  import txs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic                               xfer_valid,
  input  logic                               xfer_half,
  input  logic [1:0]                         xfer_group,
  input  logic [1:0]                         xfer_bank,
  input  logic [1:0]                         xfer_slot,
  input  logic                               p0_valid,
  input  logic [SAMPLES*ROW_W-1:0]           row_dct,
  input  logic [SAMPLES*ROW_W-1:0]           row_adst,
  input  logic [SAMPLES*ROW_W-1:0]           row_idt,
  input  logic                               p1_valid,
  input  logic [SAMPLES*ROW_W-1:0]           row_flip,
  input  logic                               col_valid,
  input  logic [1:0]                         col_bank,
  input  logic [BANK_ADDR_W-1:0]             col_addr,
  input  logic                               surv_valid,
  input  logic [1:0]                         surv_bank,
  input  logic [BANK_ADDR_W-1:0]             surv_addr,
  output logic [BANKS-1:0]                   bank_ce,
  output logic [BANKS-1:0]                   bank_we,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]  bank_addr,
  output logic [WORD_W-1:0]                  bank_wdata,
  input  logic [BANKS-1:0][WORD_W-1:0]       bank_rdata,
  output logic [WORD_W-1:0]                  col_word,
  output logic [WORD_W-1:0]                  surv_word
);

  localparam int HALF_W = SAMPLES * ROW_W;

  typedef struct packed {
    logic [1:0] bank;
    logic [1:0] slot;
    logic [1:0] group;
  } place_t;

  // transfer pipeline, stage k in cycle k after the transfer
  logic   valid1;
  logic   valid2;
  logic   valid3;
  logic   valid4;
  logic   half1;
  logic   half2;
  logic   half3;
  logic   half4;
  place_t place1;
  place_t place2;
  place_t place3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= xfer_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // each stage is clocked with the transfer it takes in, and every reader
  // of half and place also reads the stage valid
  logic [3:1] place_clk;

  txs_clock_gate u_place1_gate (
    .clk(clk),
    .enable(xfer_valid),
    .test_enable(scan_en),
    .gated_clk(place_clk[1])
  );

  txs_clock_gate u_place2_gate (
    .clk(clk),
    .enable(valid1),
    .test_enable(scan_en),
    .gated_clk(place_clk[2])
  );

  txs_clock_gate u_place3_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(place_clk[3])
  );

  always_ff @(posedge place_clk[1]) begin
    half1 <= xfer_half;
    place1 <= '{bank: xfer_bank, slot: xfer_slot, group: xfer_group};
  end

  always_ff @(posedge place_clk[2]) begin
    half2 <= half1;
    place2 <= place1;
  end

  always_ff @(posedge place_clk[3]) begin
    half3 <= half2;
    place3 <= place2;
  end

  always_ff @(posedge clk) begin
    half4 <= half3;
  end

  // write register
  logic              lo_clk;
  logic              hi_clk;
  logic              lo_flip_clk;
  logic              hi_flip_clk;
  logic [HALF_W-1:0] lo_dct;
  logic [HALF_W-1:0] lo_adst;
  logic [HALF_W-1:0] lo_idt;
  logic [HALF_W-1:0] lo_flip;
  logic [HALF_W-1:0] hi_adst;
  logic [HALF_W-1:0] hi_idt;
  logic [HALF_W-1:0] hi_flip;

  txs_clock_gate u_lo_gate (
    .clk(clk),
    .enable(valid3 & ~half3),
    .test_enable(scan_en),
    .gated_clk(lo_clk)
  );

  txs_clock_gate u_hi_gate (
    .clk(clk),
    .enable(valid3 & half3),
    .test_enable(scan_en),
    .gated_clk(hi_clk)
  );

  txs_clock_gate u_lo_flip_gate (
    .clk(clk),
    .enable(valid4 & ~half4),
    .test_enable(scan_en),
    .gated_clk(lo_flip_clk)
  );

  txs_clock_gate u_hi_flip_gate (
    .clk(clk),
    .enable(valid4 & half4),
    .test_enable(scan_en),
    .gated_clk(hi_flip_clk)
  );

  always_ff @(posedge lo_clk) begin
    lo_dct <= row_dct;
    lo_adst <= row_adst;
    lo_idt <= row_idt;
  end

  always_ff @(posedge hi_clk) begin
    hi_adst <= row_adst;
    hi_idt <= row_idt;
  end

  always_ff @(posedge lo_flip_clk) begin
    lo_flip <= row_flip;
  end

  always_ff @(posedge hi_flip_clk) begin
    hi_flip <= row_flip;
  end

  // write sequence, the DCT word straight from the row unit and the other
  // three from the write register
  logic                   first_write;
  logic [3:1]             write_step;
  place_t                 write_place;
  logic                   write_now;
  logic [1:0]             write_bank;
  logic [1:0]             write_type;
  logic [BANK_ADDR_W-1:0] write_addr;

  assign first_write = valid3 & half3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= '0;
    end else begin
      write_step <= {write_step[2:1], first_write};
    end
  end

  logic write_place_clk;

  txs_clock_gate u_write_place_gate (
    .clk(clk),
    .enable(first_write),
    .test_enable(scan_en),
    .gated_clk(write_place_clk)
  );

  always_ff @(posedge write_place_clk) begin
    write_place <= place3;
  end

  always_comb begin
    case (1'b1)
      write_step[1]: write_type = KERN_ADST;
      write_step[2]: write_type = KERN_IDTX;
      default:       write_type = KERN_FLIPADST;
    endcase
  end

  assign write_now = first_write | (|write_step);
  assign write_bank = first_write ? place3.bank : write_place.bank;
  assign write_addr = first_write ? {place3.slot, KERN_DCT, place3.group} : {write_place.slot, write_type, write_place.group};

  // write word, one select copy per byte; each copy is fed from one of two
  // copies a stage earlier
  localparam int PICK_W = 8;
  localparam int PICKS = WORD_W / PICK_W;
  localparam int FEEDS = 2;
  localparam int HALF_PICKS = PICKS / 2;

  logic [FEEDS-1:0]  pair2;
  logic [PICKS-1:0][3:0] write_pick;
  logic [WORD_W-1:0] write_word;

  always_ff @(posedge clk) begin
    pair2 <= {FEEDS{valid1 & half1}};
  end

  // the picks are clocked from the cycle a one enters them until it has
  // shifted out, which covers every cycle in which they would change. The
  // reset opens the gate so that the picks clear as before.
  logic [FEEDS-1:0] write_pick_clk;

  for (genvar c = 0; c < FEEDS; c++) begin : g_write_pick
    txs_clock_gate u_gate (
      .clk(clk),
      .enable(pair2[c] | write_now | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(write_pick_clk[c])
    );
  end

  // each pick is a register of its own generate block, so that no variable
  // is written under two gated clocks
  for (genvar k = 0; k < PICKS; k++) begin : g_write_shift
    logic [3:0] pick;

    always_ff @(posedge write_pick_clk[k / (PICKS / FEEDS)]) begin
      pick <= {pick[2:0], pair2[k / (PICKS / FEEDS)]};
    end

    assign write_pick[k] = pick;
  end

  for (genvar k = 0; k < PICKS; k++) begin : g_write_word
    localparam int OFFSET = PICK_W * (k % HALF_PICKS);
    logic [PICK_W-1:0] step0;
    logic [PICK_W-1:0] step1;
    logic [PICK_W-1:0] step2;
    logic [PICK_W-1:0] step3;

    if (k < HALF_PICKS) begin : g_low
      assign step0 = lo_dct[OFFSET +: PICK_W];
      assign step1 = lo_adst[OFFSET +: PICK_W];
      assign step2 = lo_idt[OFFSET +: PICK_W];
      assign step3 = lo_flip[OFFSET +: PICK_W];
    end else begin : g_high
      assign step0 = row_dct[OFFSET +: PICK_W];
      assign step1 = hi_adst[OFFSET +: PICK_W];
      assign step2 = hi_idt[OFFSET +: PICK_W];
      assign step3 = hi_flip[OFFSET +: PICK_W];
    end

    assign write_word[PICK_W*k +: PICK_W] = ({PICK_W{write_pick[k][0]}} & step0)
                                          | ({PICK_W{write_pick[k][1]}} & step1)
                                          | ({PICK_W{write_pick[k][2]}} & step2)
                                          | ({PICK_W{write_pick[k][3]}} & step3);
  end

  // bank input registers
  logic [BANKS-1:0] write_here;
  logic [BANKS-1:0] col_here;
  logic [BANKS-1:0] surv_here;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign write_here[b] = write_now & (write_bank == 2'(b));
    assign col_here[b] = col_valid & (col_bank == 2'(b));
    assign surv_here[b] = surv_valid & (surv_bank == 2'(b));

    logic addr_clk;
    logic [BANK_ADDR_W-1:0] addr;

    txs_clock_gate u_addr_gate (
      .clk(clk),
      .enable(write_here[b] | col_here[b] | surv_here[b]),
      .test_enable(scan_en),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (write_here[b]) begin
        addr <= write_addr;
      end else if (col_here[b]) begin
        addr <= col_addr;
      end else begin
        addr <= surv_addr;
      end
    end

    assign bank_addr[b] = addr;
  end

  // one write data register serves all four banks, since only one is written
  // at a time and all their pins face the channel
  logic wdata_clk;

  txs_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= write_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= write_here | col_here | surv_here;
      bank_we <= write_here;
    end
  end

  // read selects for the data cycle, one copy per byte
  logic [BANKS-1:0] col_read [FEEDS];
  logic [BANKS-1:0] surv_read [FEEDS];
  logic [PICKS-1:0][BANKS-1:0] col_pick;
  logic [PICKS-1:0][BANKS-1:0] surv_pick;

  always_ff @(posedge clk) begin
    for (int c = 0; c < FEEDS; c++) begin
      col_read[c] <= col_here;
      surv_read[c] <= surv_here;
    end
  end

  // a pick group is clocked while its feed or its first copy is nonzero, so
  // it still clears to zero in the cycle after a read, and during reset.
  logic [FEEDS-1:0] col_pick_clk;
  logic [FEEDS-1:0] surv_pick_clk;

  for (genvar c = 0; c < FEEDS; c++) begin : g_read_pick
    localparam int FIRST = c * (PICKS / FEEDS);

    txs_clock_gate u_col_gate (
      .clk(clk),
      .enable((|col_read[c]) | (|col_pick[FIRST]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(col_pick_clk[c])
    );

    txs_clock_gate u_surv_gate (
      .clk(clk),
      .enable((|surv_read[c]) | (|surv_pick[FIRST]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(surv_pick_clk[c])
    );
  end

  for (genvar k = 0; k < PICKS; k++) begin : g_read_shift
    logic [BANKS-1:0] col;
    logic [BANKS-1:0] surv;

    always_ff @(posedge col_pick_clk[k / (PICKS / FEEDS)]) begin
      col <= col_read[k / (PICKS / FEEDS)];
    end

    always_ff @(posedge surv_pick_clk[k / (PICKS / FEEDS)]) begin
      surv <= surv_read[k / (PICKS / FEEDS)];
    end

    assign col_pick[k] = col;
    assign surv_pick[k] = surv;
  end

  always_comb begin
    col_word = '0;
    surv_word = '0;
    for (int k = 0; k < PICKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        col_word[PICK_W*k +: PICK_W] = col_word[PICK_W*k +: PICK_W] | ({PICK_W{col_pick[k][b]}} & bank_rdata[b][PICK_W*k +: PICK_W]);
        surv_word[PICK_W*k +: PICK_W] = surv_word[PICK_W*k +: PICK_W] | ({PICK_W{surv_pick[k][b]}} & bank_rdata[b][PICK_W*k +: PICK_W]);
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

  // the schedule keeps writes, column reads and survivor reads on three
  // different banks, and the row unit's valid bits follow the transfer
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert ((write_here & col_here) == '0);
      assert ((write_here & surv_here) == '0);
      assert ((col_here & surv_here) == '0);
      assert (p0_valid == valid3);
      assert (p1_valid == valid4);
    end
  end

endmodule
