package txs_pkg;

  // lane count
  localparam int COL_LANES = 1;
  localparam int SLOT_CYCLES = 32 / COL_LANES;

  // widths
  localparam int SAMPLE_W = 11;
  localparam int SAMPLES = 8;
  localparam int XFER_W = SAMPLE_W * SAMPLES;
  localparam int ROW_W = 16;
  localparam int COEF_W = 16;
  localparam int WORD_COEFS = 16;
  localparam int WORD_W = ROW_W * WORD_COEFS;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 6;
  // largest score of an 8x8 block
  localparam int SCORE_MAX = 262277;
  localparam int SCORE_W = $clog2(SCORE_MAX + 1);
  localparam int LEVEL_W = 12;
  localparam int RATE_W = 14;
  localparam int DIST_W = 38;
  localparam int COST_W = 39;
  localparam int RECORD_COST_W = 32;
  localparam int RECORD_W = 96;
  localparam int QUEUE_DEPTH = 8;

  // fixed latencies, in cycles
  localparam int ROW_LAT = 3;
  localparam int COL_LAT = 3;
  localparam int SCORE_LAT = 1;
  localparam int PRUNE_LAT = 1;
  localparam int SURV_LAT = 3;
  localparam int QR_LAT = 6;
  localparam int LATENCY = 68 + 12 * (2 - COL_LANES);

  // block tag
  typedef struct packed {
    logic [7:0] seq;
    logic [1:0] size;
    logic [1:0] slot;
    logic [1:0] bank;
  } block_tag_t;

  // scaling
  localparam int ROW_PRESHIFT = 3;
  localparam int COL_POSTSHIFT = 3;

  // settings
  localparam int QSTEP_W = 12;
  localparam int QSCALE_W = 16;
  localparam int QROUND_W = 12;
  localparam int LAMBDA_W = 16;
  localparam int RATE_ENTRY_W = 8;
  localparam int RATE_ENTRIES = 64;

  localparam logic [QSTEP_W-1:0] QSTEP_RESET = 12'd40;
  localparam logic [QSCALE_W-1:0] QSCALE_RESET = 16'd1638;
  localparam logic [QROUND_W-1:0] QROUND_RESET = 12'd13;
  localparam logic [LAMBDA_W-1:0] LAMBDA_RESET = 16'd32;

  // register map
  localparam logic [7:0] ADDR_QSTEP = 8'h00;
  localparam logic [7:0] ADDR_QSCALE = 8'h01;
  localparam logic [7:0] ADDR_QROUND = 8'h02;
  localparam logic [7:0] ADDR_LAMBDA = 8'h03;
  localparam logic [7:0] ADDR_APPLY = 8'h04;
  localparam logic [7:0] ADDR_RATE_BASE = 8'h40;

  // block sizes, width by height
  localparam logic [1:0] SIZE_4X4 = 2'd0;
  localparam logic [1:0] SIZE_4X8 = 2'd1;
  localparam logic [1:0] SIZE_8X4 = 2'd2;
  localparam logic [1:0] SIZE_8X8 = 2'd3;

  // kernel codes, for row types and column kernels alike
  localparam logic [1:0] KERN_DCT = 2'd0;
  localparam logic [1:0] KERN_ADST = 2'd1;
  localparam logic [1:0] KERN_FLIPADST = 2'd2;
  localparam logic [1:0] KERN_IDTX = 2'd3;

  // AV1 transform types, indexed by {column kernel, row type}
  localparam logic [3:0] AV1_TYPE [16] = '{
    4'd0,  4'd2,  4'd5,  4'd10,
    4'd1,  4'd3,  4'd7,  4'd12,
    4'd4,  4'd8,  4'd6,  4'd14,
    4'd11, 4'd13, 4'd15, 4'd9
  };

  function automatic logic [RATE_ENTRY_W-1:0] rate_reset(input int index);
    int value;
    value = 4 * index + 4;
    if (value > 255) begin
      value = 255;
    end
    return RATE_ENTRY_W'(value);
  endfunction

  // 12-bit trigonometric constants
  localparam int COS_BIT = 12;
  localparam int COSPI4 = 4076;
  localparam int COSPI8 = 4017;
  localparam int COSPI12 = 3920;
  localparam int COSPI16 = 3784;
  localparam int COSPI20 = 3612;
  localparam int COSPI24 = 3406;
  localparam int COSPI28 = 3166;
  localparam int COSPI32 = 2896;
  localparam int COSPI36 = 2598;
  localparam int COSPI40 = 2276;
  localparam int COSPI44 = 1931;
  localparam int COSPI48 = 1567;
  localparam int COSPI52 = 1189;
  localparam int COSPI56 = 799;
  localparam int COSPI60 = 401;
  localparam int SINPI1 = 1321;
  localparam int SINPI2 = 2482;
  localparam int SINPI3 = 3344;
  localparam int SINPI4 = 3803;
  localparam int SQRT2 = 5793;
endpackage
