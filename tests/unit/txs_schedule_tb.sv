`timescale 1ps/1ps
module txs_schedule_tb;
  import txs_pkg::*;

  // cycles from a block's last transfer, at this lane count
  localparam int TILE_STEP = SLOT_CYCLES / 4;
  localparam int SURV_CYCLE = 37 + 12 * (2 - COL_LANES);

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              res_valid = 1'b0;
  logic              res_ready;
  logic              res_first = 1'b0;
  logic [1:0]        res_size = '0;
  logic [XFER_W-1:0] res_data = '0;
  logic              row_valid;
  logic [XFER_W-1:0] row_data;
  logic              row_width8;
  logic              row_half;
  logic [1:0]        row_group;
  logic [1:0]        row_bank;
  logic [1:0]        row_slot;
  logic              block_valid;
  block_tag_t        block_tag;

  txs_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .rst_count_n(rst_n),
    .scan_en(1'b0),
    .block(1'b0),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_size(res_size),
    .res_data(res_data),
    .record_taken(1'b1),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_width8(row_width8),
    .row_half(row_half),
    .row_group(row_group),
    .row_bank(row_bank),
    .row_slot(row_slot),
    .block_valid(block_valid),
    .block_tag(block_tag)
  );

  // row unit model: coefficient n is sample n plus the row type code, after
  // three cycles for the first phase and four for flipped ADST
  logic [SAMPLES*ROW_W-1:0] phase0 [3][3];
  logic [SAMPLES*ROW_W-1:0] phase1 [4];
  logic [3:0]               row_delay;

  function automatic logic [SAMPLES*ROW_W-1:0] row_of(logic [XFER_W-1:0] data, int code);
    logic [SAMPLES*ROW_W-1:0] row;
    for (int n = 0; n < SAMPLES; n++) begin
      row[ROW_W*n +: ROW_W] = ROW_W'($signed(data[SAMPLE_W*n +: SAMPLE_W])) + ROW_W'(code);
    end
    return row;
  endfunction

  always_ff @(posedge clk) begin
    row_delay <= {row_delay[2:0], row_valid};
    phase0[0][0] <= row_of(row_data, KERN_DCT);
    phase0[0][1] <= row_of(row_data, KERN_ADST);
    phase0[0][2] <= row_of(row_data, KERN_IDTX);
    phase1[0] <= row_of(row_data, KERN_FLIPADST);
    for (int k = 1; k < 3; k++) begin
      phase0[k] <= phase0[k - 1];
    end
    for (int k = 1; k < 4; k++) begin
      phase1[k] <= phase1[k - 1];
    end
  end

  // pruner model: survivors of block n chosen from its number
  logic       surv_valid = 1'b0;
  block_tag_t surv_tag;
  logic [1:0] surv_rowtype [2];
  logic [1:0] surv_kernel [2];
  logic [3:0] surv_type [2];

  // bank interface, banks and sequencer
  logic                              col_valid;
  logic [1:0]                        col_bank;
  logic [BANK_ADDR_W-1:0]            col_addr;
  logic                              sv_valid;
  logic [1:0]                        sv_bank;
  logic [BANK_ADDR_W-1:0]            sv_addr;
  logic [COL_LANES-1:0]              col_load_valid;
  logic [COL_LANES-1:0]              col_load_tile;
  logic [COL_LANES-1:0][1:0]         col_load_group;
  logic [COL_LANES-1:0]              col_load_last;
  block_tag_t [COL_LANES-1:0]        col_load_tag;
  logic [COL_LANES-1:0][1:0]         col_load_rowtype;
  logic                              sv_load_valid;
  logic                              sv_load_tile;
  logic [1:0]                        sv_load_group;
  logic                              sv_load_last;
  block_tag_t                        sv_load_tag;
  logic [1:0]                        sv_load_kernel;
  logic [7:0]                        sv_load_types;
  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [WORD_W-1:0]                 bank_wdata;
  logic [BANKS-1:0][WORD_W-1:0]      bank_rdata;
  logic [WORD_W-1:0]                 col_word;
  logic [WORD_W-1:0]                 surv_word;

  txs_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .block_valid(block_valid),
    .block_tag(block_tag),
    .surv_valid({6{surv_valid}}),
    .surv_tag(surv_tag),
    .surv_rowtype0(surv_rowtype[0]),
    .surv_kernel0(surv_kernel[0]),
    .surv_type0(surv_type[0]),
    .surv_rowtype1(surv_rowtype[1]),
    .surv_kernel1(surv_kernel[1]),
    .surv_type1(surv_type[1]),
    .col_valid(col_valid),
    .col_bank(col_bank),
    .col_addr(col_addr),
    .sv_valid(sv_valid),
    .sv_bank(sv_bank),
    .sv_addr(sv_addr),
    .col_load_valid(col_load_valid),
    .col_load_tile(col_load_tile),
    .col_load_group(col_load_group),
    .col_load_last(col_load_last),
    .col_load_tag(col_load_tag),
    .col_load_rowtype(col_load_rowtype),
    .sv_load_valid(sv_load_valid),
    .sv_load_tile(sv_load_tile),
    .sv_load_group(sv_load_group),
    .sv_load_last(sv_load_last),
    .sv_load_tag(sv_load_tag),
    .sv_load_kernel(sv_load_kernel),
    .sv_load_types(sv_load_types)
  );

  txs_bank_if u_bank_if (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .xfer_valid(row_valid),
    .xfer_half(row_half),
    .xfer_group(row_group),
    .xfer_bank(row_bank),
    .xfer_slot(row_slot),
    .p0_valid(row_delay[2]),
    .row_dct(phase0[2][0]),
    .row_adst(phase0[2][1]),
    .row_idt(phase0[2][2]),
    .p1_valid(row_delay[3]),
    .row_flip(phase1[3]),
    .col_valid(col_valid),
    .col_bank(col_bank),
    .col_addr(col_addr),
    .surv_valid(sv_valid),
    .surv_bank(sv_bank),
    .surv_addr(sv_addr),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .col_word(col_word),
    .surv_word(surv_word)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    txs_bank u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  always #446 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // blocks as sent, by number modulo 256
  logic [XFER_W-1:0] sent [256][8];
  int                sent_count [256];
  int                last_edge [256];
  int                col_loads = 0;
  int                surv_loads = 0;

  function automatic logic [WORD_W-1:0] word_of(int number, int code, int group);
    logic [WORD_W-1:0] word;
    word[WORD_W/2-1:0] = row_of(sent[number][2 * group], code);
    word[WORD_W-1:WORD_W/2] = row_of(sent[number][2 * group + 1], code);
    return word;
  endfunction

  // pruner model, one cycle per block at the schedule's cycle
  always @(negedge clk) begin
    int number;
    surv_valid = 0;
    for (int k = 0; k < 256; k++) begin
      if (sent_count[k] > 0 && cycle - last_edge[k] == SURV_CYCLE) begin
        number = k;
        surv_valid = 1;
        surv_tag = '{seq: 8'(number), size: 2'(sent_count[k] == 2 ? 0 : sent_count[k] == 8 ? 3 : 1), slot: 2'(number / 4), bank: 2'(number)};
        surv_rowtype[0] = 2'(number * 7 + 1);
        surv_rowtype[1] = 2'(number * 3);
        surv_kernel[0] = 2'(number);
        surv_kernel[1] = 2'(number + 1);
        surv_type[0] = 4'(number);
        surv_type[1] = 4'(number + 5);
      end
    end
  end

  // lane loads, checked in their data cycle
  always @(negedge clk) begin
    int number;
    int group;
    int code;
    if (rst_n) begin
      for (int lane = 0; lane < COL_LANES; lane++) begin
        if (col_load_valid[lane]) begin
          col_loads++;
          number = col_load_tag[lane].seq;
          group = col_load_group[lane];
          code = col_load_rowtype[lane];
          if (cycle - last_edge[number] != 9 + TILE_STEP * code + group) begin
            fail($sformatf("column load of block %0d tile %0d word %0d in cycle %0d", number, code, group, cycle - last_edge[number]));
          end
          if (COL_LANES == 2 && (lane != code % 2 || col_load_tile[lane] != code / 2)) begin
            fail("tile on the wrong lane or buffer");
          end
          if (COL_LANES == 1 && col_load_tile[lane] != code % 2) begin
            fail("tile in the wrong buffer");
          end
          if (col_load_last[lane] != (group == 3)) begin
            fail("load_last");
          end
          if (2 * group < sent_count[number] && col_word !== word_of(number, code, group)) begin
            fail($sformatf("column word of block %0d tile %0d word %0d", number, code, group));
          end
        end
      end
      if (sv_load_valid) begin
        surv_loads++;
        number = sv_load_tag.seq;
        group = sv_load_group;
        code = sv_load_tile ? number * 3 : number * 7 + 1;
        code = code % 4;
        if (cycle - last_edge[number] != SURV_CYCLE + 2 + 4 * sv_load_tile + group) begin
          fail($sformatf("survivor load of block %0d in cycle %0d", number, cycle - last_edge[number]));
        end
        if (sv_load_kernel != 2'(sv_load_tile ? number + 1 : number) || sv_load_types != {4'(number + 5), 4'(number)}) begin
          fail("survivor kernel or types");
        end
        if (sv_load_last != (group == 3)) begin
          fail("survivor load_last");
        end
        if (2 * group < sent_count[number] && surv_word !== word_of(number, code, group)) begin
          fail($sformatf("survivor word of block %0d survivor %0d word %0d", number, sv_load_tile, group));
        end
      end
    end
  end

  // well-formed blocks of random sizes, sometimes replaced in mid-block
  task automatic send_block(int number, logic [1:0] size, int gap_percent, bit replace);
    int transfers;
    int t;
    transfers = size == SIZE_4X4 ? 2 : size == SIZE_8X8 ? 8 : 4;
    t = 0;
    while (t < transfers) begin
      @(negedge clk);
      res_valid = ($urandom % 100) >= gap_percent;
      res_first = t == 0;
      res_size = size;
      res_data = {$urandom, $urandom, $urandom};
      if (res_valid && res_ready) begin
        sent[number][t] = res_data;
        if (t == transfers - 1) begin
          last_edge[number] = cycle + 1;
          sent_count[number] = transfers;
        end
        t++;
        if (replace && t == transfers - 1) begin
          t = 0;
          replace = 0;
        end
      end
    end
    @(negedge clk);
    res_valid = 0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < 256; k++) begin
      sent_count[k] = 0;
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    for (int number = 0; number < 400; number++) begin
      send_block(number % 256, number < 60 ? SIZE_8X8 : 2'($urandom), number < 60 ? 0 : 30, number >= 60 && ($urandom % 5) == 0);
      if (number % 256 == 255) begin
        repeat (120) @(negedge clk);
        for (int k = 0; k < 256; k++) begin
          sent_count[k] = 0;
        end
      end
    end
    repeat (120) @(negedge clk);

    $display("column loads %0d, survivor loads %0d", col_loads, surv_loads);
    if (col_loads != 400 * 16 || surv_loads != 400 * 8) begin
      fail("loads missing");
    end
    if (errors == 0) begin
      $display("PASS txs_schedule_tb");
    end else begin
      $display("FAIL txs_schedule_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL txs_schedule_tb: watchdog");
    $finish;
  end

endmodule
