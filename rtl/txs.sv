module txs
  import txs_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_cfg,
  input  logic                rst_cfg_n,
  input  logic                res_valid,
  output logic                res_ready,
  input  logic                res_first,
  input  logic [1:0]          res_size,
  input  logic [XFER_W-1:0]   res_data,
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [RECORD_W-1:0] dec_data,
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [7:0]          cfg_addr,
  // registers are at most 16 bits wide
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]         cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  input  logic                scan_en,
  input  logic                test_mode,
  // scan chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out
);

  // reset copies, one per group of at most 24 loads
  localparam int CFG_PORT_COPIES = 5 + RATE_ENTRIES / 2;
  localparam int RST_INPUT = 0;
  localparam int RST_BANK_IF = 1;
  localparam int RST_SEQUENCER = 2;
  localparam int RST_QUEUE = 3;
  localparam int RST_PRUNER = 4;
  localparam int RST_SURV = 5;
  localparam int RST_QUANT = 6;
  localparam int RST_INPUT_COUNT = 7;
  localparam int RST_LANES = 8;
  localparam int RST_SCORERS = RST_LANES + COL_LANES;
  localparam int RST_CFG_PORT = RST_SCORERS + COL_LANES;
  localparam int CORE_COPIES = RST_CFG_PORT + CFG_PORT_COPIES;

  logic                   core_block;
  logic [CORE_COPIES-1:0] core_rst_n;
  logic                   cfg_block;
  logic                   cfg_arst_n;
  logic [0:0]             cfg_rst_n;

  txs_reset_ctrl #(
    .CORE_COPIES(CORE_COPIES),
    .CFG_COPIES(1)
  ) u_reset_ctrl (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .core_block(core_block),
    .core_rst_n(core_rst_n),
    .cfg_block(cfg_block),
    .cfg_arst_n(cfg_arst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  // input
  logic                row_valid;
  logic [XFER_W-1:0]   row_data;
  logic                row_width8;
  logic                row_half;
  logic [1:0]          row_group;
  logic [1:0]          row_bank;
  logic [1:0]          row_slot;
  logic                block_valid;
  block_tag_t          block_tag;
  logic                record_taken;

  txs_input u_input (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_INPUT]),
    .rst_count_n(core_rst_n[RST_INPUT_COUNT]),
    .scan_en(scan_en),
    .block(core_block),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_size(res_size),
    .res_data(res_data),
    .record_taken(record_taken),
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

  // row unit
  logic                     p0_valid;
  logic [SAMPLES*ROW_W-1:0] row_dct;
  logic [SAMPLES*ROW_W-1:0] row_adst;
  logic [SAMPLES*ROW_W-1:0] row_idt;
  logic                     p1_valid;
  logic [SAMPLES*ROW_W-1:0] row_flip;

  txs_row_unit u_row_unit (
    .clk(clk_core),
    .scan_en(scan_en),
    .in_valid(row_valid),
    .in_data(row_data),
    .in_width8(row_width8),
    .p0_valid(p0_valid),
    .row_dct(row_dct),
    .row_adst(row_adst),
    .row_idt(row_idt),
    .p1_valid(p1_valid),
    .row_flip(row_flip)
  );

  // sequencer
  logic                       col_valid;
  logic [1:0]                 col_bank;
  logic [BANK_ADDR_W-1:0]     col_addr;
  logic                       sv_valid;
  logic [1:0]                 sv_bank;
  logic [BANK_ADDR_W-1:0]     sv_addr;
  logic [COL_LANES-1:0]       col_load_valid;
  logic [COL_LANES-1:0]       col_load_tile;
  logic [COL_LANES-1:0][1:0]  col_load_group;
  logic [COL_LANES-1:0]       col_load_last;
  block_tag_t [COL_LANES-1:0] col_load_tag;
  logic [COL_LANES-1:0][1:0]  col_load_rowtype;
  logic                       sv_load_valid;
  logic                       sv_load_tile;
  logic [1:0]                 sv_load_group;
  logic                       sv_load_last;
  block_tag_t                 sv_load_tag;
  logic [1:0]                 sv_load_kernel;
  logic [7:0]                 sv_load_types;
  logic [5:0]                 surv_valid;
  block_tag_t                 surv_tag;
  logic [1:0]                 surv_rowtype0;
  logic [1:0]                 surv_kernel0;
  logic [3:0]                 surv_type0;
  logic [1:0]                 surv_rowtype1;
  logic [1:0]                 surv_kernel1;
  logic [3:0]                 surv_type1;

  txs_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_SEQUENCER]),
    .scan_en(scan_en),
    .block_valid(block_valid),
    .block_tag(block_tag),
    .surv_valid(surv_valid),
    .surv_tag(surv_tag),
    .surv_rowtype0(surv_rowtype0),
    .surv_kernel0(surv_kernel0),
    .surv_type0(surv_type0),
    .surv_rowtype1(surv_rowtype1),
    .surv_kernel1(surv_kernel1),
    .surv_type1(surv_type1),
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

  // bank interface and banks
  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [WORD_W-1:0]                 bank_wdata;
  logic [BANKS-1:0][WORD_W-1:0]      bank_rdata;
  logic [WORD_W-1:0]                 col_word;
  logic [WORD_W-1:0]                 surv_word;

  txs_bank_if u_bank_if (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_BANK_IF]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .xfer_valid(row_valid),
    .xfer_half(row_half),
    .xfer_group(row_group),
    .xfer_bank(row_bank),
    .xfer_slot(row_slot),
    .p0_valid(p0_valid),
    .row_dct(row_dct),
    .row_adst(row_adst),
    .row_idt(row_idt),
    .p1_valid(p1_valid),
    .row_flip(row_flip),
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
      .clk(clk_core),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // column lanes and scorers
  logic [COL_LANES-1:0]             score_valid;
  block_tag_t [COL_LANES-1:0]       score_tag;
  logic [2*COL_LANES-1:0]           score_rowtype;
  logic [4*SCORE_W*COL_LANES-1:0]   score;

  for (genvar lane = 0; lane < COL_LANES; lane++) begin : g_lane
    logic                        out_valid;
    logic                        out_first;
    logic                        out_last;
    block_tag_t                  out_tag;
    logic [1:0]                  out_rowtype;
    logic [4*SAMPLES*COEF_W-1:0] out_coef;
    logic [4*SAMPLES-1:0]        out_sign;
    logic [SAMPLES-1:0]          out_mask;

    txs_col_lane u_col_lane (
      .clk(clk_core),
      .rst_n(core_rst_n[RST_LANES + lane]),
      .scan_en(scan_en),
      .load_valid(col_load_valid[lane]),
      .load_tile(col_load_tile[lane]),
      .load_group(col_load_group[lane]),
      .load_last(col_load_last[lane]),
      .load_word(col_word),
      .load_tag(col_load_tag[lane]),
      .load_rowtype(col_load_rowtype[lane]),
      .out_valid(out_valid),
      .out_first(out_first),
      .out_last(out_last),
      .out_tag(out_tag),
      .out_rowtype(out_rowtype),
      .out_coef(out_coef),
      .out_sign(out_sign),
      .out_mask(out_mask)
    );

    txs_scorer u_scorer (
      .clk(clk_core),
      .rst_n(core_rst_n[RST_SCORERS + lane]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .in_valid(out_valid),
      .in_first(out_first),
      .in_last(out_last),
      .in_tag(out_tag),
      .in_rowtype(out_rowtype),
      .in_coef(out_coef),
      .in_sign(out_sign),
      .in_mask(out_mask),
      .score_valid(score_valid[lane]),
      .score_tag(score_tag[lane]),
      .score_rowtype(score_rowtype[2*lane +: 2]),
      .score(score[4*SCORE_W*lane +: 4*SCORE_W])
    );
  end

  txs_pruner #(
    .VALID_COPIES(6)
  ) u_pruner (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_PRUNER]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_tag(score_tag),
    .score_rowtype(score_rowtype),
    .score(score),
    .surv_valid(surv_valid),
    .surv_tag(surv_tag),
    .surv_rowtype0(surv_rowtype0),
    .surv_kernel0(surv_kernel0),
    .surv_type0(surv_type0),
    .surv_rowtype1(surv_rowtype1),
    .surv_kernel1(surv_kernel1),
    .surv_type1(surv_type1)
  );

  // survivor lane
  logic                  surv_out_valid;
  logic                  surv_out_surv;
  logic                  surv_out_first;
  logic                  surv_out_last;
  block_tag_t            surv_out_tag;
  logic [7:0]            surv_out_types;
  logic [SAMPLES*COEF_W-1:0] surv_out_coef;
  logic [SAMPLES-1:0]    surv_out_mask;

  txs_surv_lane u_surv_lane (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_SURV]),
    .scan_en(scan_en),
    .load_valid(sv_load_valid),
    .load_tile(sv_load_tile),
    .load_group(sv_load_group),
    .load_last(sv_load_last),
    .load_word(surv_word),
    .load_tag(sv_load_tag),
    .load_kernel(sv_load_kernel),
    .load_types(sv_load_types),
    .out_valid(surv_out_valid),
    .out_surv(surv_out_surv),
    .out_first(surv_out_first),
    .out_last(surv_out_last),
    .out_tag(surv_out_tag),
    .out_types(surv_out_types),
    .out_coef(surv_out_coef),
    .out_mask(surv_out_mask)
  );

  // quantize-rate unit and register port
  logic [QSTEP_W-1:0]                   shadow_qstep;
  logic [QSCALE_W-1:0]                  shadow_qscale;
  logic [QROUND_W-1:0]                  shadow_qround;
  logic [LAMBDA_W-1:0]                  shadow_lambda;
  logic [RATE_ENTRIES*RATE_ENTRY_W-1:0] shadow_rate;
  logic                                 apply_req;
  logic                                 apply_done;
  logic                                 rec_valid;
  logic [RECORD_W-1:0]                  rec_data;

  txs_quant_rate u_quant_rate (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_QUANT]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .in_valid(surv_out_valid),
    .in_first(surv_out_first),
    .in_surv(surv_out_surv),
    .in_last(surv_out_last),
    .in_tag(surv_out_tag),
    .in_types(surv_out_types),
    .in_coef(surv_out_coef),
    .in_mask(surv_out_mask),
    .shadow_qstep(shadow_qstep),
    .shadow_qscale(shadow_qscale),
    .shadow_qround(shadow_qround),
    .shadow_lambda(shadow_lambda),
    .shadow_rate(shadow_rate),
    .apply_req(apply_req),
    .apply_done(apply_done),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  txs_cfg_port u_cfg_port (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n[RST_CFG_PORT +: CFG_PORT_COPIES]),
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n[0]),
    .cfg_block(cfg_block),
    .cfg_arst_n(cfg_arst_n),
    .core_block(core_block),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[15:0]),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .shadow_qstep(shadow_qstep),
    .shadow_qscale(shadow_qscale),
    .shadow_qround(shadow_qround),
    .shadow_lambda(shadow_lambda),
    .shadow_rate(shadow_rate),
    .apply_req(apply_req),
    .apply_done(apply_done)
  );

  // record queue
  txs_out_queue u_out_queue (
    .clk(clk_core),
    .rst_n(core_rst_n[RST_QUEUE]),
    .scan_en(scan_en),
    .block(core_block),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .record_taken(record_taken)
  );

  assign scan_out = '0;

endmodule
