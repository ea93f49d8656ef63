package txs_model_pkg;

  // trigonometric constants
  localparam longint C4 = 4076;
  localparam longint C8 = 4017;
  localparam longint C12 = 3920;
  localparam longint C16 = 3784;
  localparam longint C20 = 3612;
  localparam longint C24 = 3406;
  localparam longint C28 = 3166;
  localparam longint C32 = 2896;
  localparam longint C36 = 2598;
  localparam longint C40 = 2276;
  localparam longint C44 = 1931;
  localparam longint C48 = 1567;
  localparam longint C52 = 1189;
  localparam longint C56 = 799;
  localparam longint C60 = 401;
  localparam longint S1 = 1321;
  localparam longint S2 = 2482;
  localparam longint S3 = 3344;
  localparam longint S4 = 3803;
  localparam longint IDENTITY4 = 5793;

  // kernel codes
  localparam int DCT = 0;
  localparam int ADST = 1;
  localparam int FLIPADST = 2;
  localparam int IDENTITY = 3;

  // AV1 transform type by column kernel and row type
  localparam int AV1_TYPE [4][4] = '{
    '{0, 2, 5, 10},
    '{1, 3, 7, 12},
    '{4, 8, 6, 14},
    '{11, 13, 15, 9}
  };

  // settings
  typedef struct {
    longint qstep;
    longint qscale;
    longint qround;
    longint lambda;
    longint rate [64];
  } settings_t;

  // block of residuals, row i, column j
  typedef struct {
    int size;
    longint residual [8][8];
  } block_t;

  typedef struct packed {
    logic [7:0] seq;
    logic [13:0] wbits;
    logic [1:0] size;
    logic [3:0] rtype;
    logic [3:0] wtype;
    logic [31:0] rcost;
    logic [31:0] wcost;
  } record_t;

  // every intermediate of one search
  typedef struct {
    longint row [4][8][8];
    longint coef [4][4][8][8];
    longint score [4][4];
    int survivor_row [2];
    int survivor_col [2];
    int survivor_type [2];
    longint distortion [2];
    longint bits [2];
    longint cost [2];
    int winner;
    int row_saturations;
    bit score_tie;
    bit cost_tie;
    bit cost_saturated;
    bit error_clamped;
    record_t record;
  } trace_t;

  function automatic int block_width(int size);
    return (size >= 2) ? 8 : 4;
  endfunction

  function automatic int block_height(int size);
    return (size % 2 == 1) ? 8 : 4;
  endfunction

  function automatic int transfer_count(int size);
    return block_width(size) * block_height(size) / 8;
  endfunction

  function automatic settings_t default_settings();
    settings_t settings;
    settings.qstep = 40;
    settings.qscale = 1638;
    settings.qround = 13;
    settings.lambda = 32;
    for (int n = 0; n < 64; n++) begin
      settings.rate[n] = (4 * n + 4 > 255) ? 255 : 4 * n + 4;
    end
    return settings;
  endfunction

  // width checks
  function automatic void check_signed(string name, longint value, int bits);
    if (value < -(longint'(1) << (bits - 1)) || value >= (longint'(1) << (bits - 1))) begin
      $error("txs model: %s = %0d exceeds %0d signed bits", name, value, bits);
    end
  endfunction

  function automatic void check_unsigned(string name, longint value, int bits);
    if (value < 0 || value >= (longint'(1) << bits)) begin
      $error("txs model: %s = %0d exceeds %0d unsigned bits", name, value, bits);
    end
  endfunction

  // rounding
  function automatic longint rs(longint x, int n);
    return (x + (longint'(1) << (n - 1))) >>> n;
  endfunction

  function automatic longint btf(longint w0, longint a, longint w1, longint b);
    return rs(w0 * a + w1 * b, 12);
  endfunction

  function automatic longint saturate16(longint x);
    if (x > 32767) begin
      return 32767;
    end
    if (x < -32768) begin
      return -32768;
    end
    return x;
  endfunction

  function automatic longint magnitude(longint x);
    return (x < 0) ? -x : x;
  endfunction

  // kernels and the search are kept out of line because inlined copies made
  // the Verilator build of a bench take over half an hour
  function automatic void dct4(input longint x [8], output longint y [8]);
    /* verilator no_inline_task */
    longint a0, a1, a2, a3;
    y = '{default: 0};
    a0 = x[0] + x[3];
    a1 = x[1] + x[2];
    a2 = x[1] - x[2];
    a3 = x[0] - x[3];
    y[0] = btf(C32, a0, C32, a1);
    y[2] = btf(-C32, a1, C32, a0);
    y[1] = btf(C48, a2, C16, a3);
    y[3] = btf(C48, a3, -C16, a2);
  endfunction

  function automatic void dct8(input longint x [8], output longint y [8]);
    /* verilator no_inline_task */
    longint a [8];
    longint b [8];
    longint d4, d5, d6, d7;
    a[0] = x[0] + x[7];
    a[1] = x[1] + x[6];
    a[2] = x[2] + x[5];
    a[3] = x[3] + x[4];
    a[4] = x[3] - x[4];
    a[5] = x[2] - x[5];
    a[6] = x[1] - x[6];
    a[7] = x[0] - x[7];
    b[0] = a[0] + a[3];
    b[1] = a[1] + a[2];
    b[2] = a[1] - a[2];
    b[3] = a[0] - a[3];
    b[4] = a[4];
    b[7] = a[7];
    b[5] = btf(-C32, a[5], C32, a[6]);
    b[6] = btf(C32, a[6], C32, a[5]);
    y[0] = btf(C32, b[0], C32, b[1]);
    y[4] = btf(-C32, b[1], C32, b[0]);
    y[2] = btf(C48, b[2], C16, b[3]);
    y[6] = btf(C48, b[3], -C16, b[2]);
    d4 = b[4] + b[5];
    d5 = b[4] - b[5];
    d6 = b[7] - b[6];
    d7 = b[7] + b[6];
    y[1] = btf(C56, d4, C8, d7);
    y[5] = btf(C24, d5, C40, d6);
    y[3] = btf(C24, d6, -C40, d5);
    y[7] = btf(C56, d7, -C8, d4);
  endfunction

  function automatic void adst4(input longint x [8], output longint y [8]);
    /* verilator no_inline_task */
    longint p0, p1, p2, p3, p4, p5, p6, q;
    longint u0, u1, u2, u3;
    y = '{default: 0};
    p0 = S1 * x[0];
    p1 = S4 * x[0];
    p2 = S2 * x[1];
    p3 = S1 * x[1];
    p4 = S3 * x[2];
    p5 = S4 * x[3];
    p6 = S2 * x[3];
    q = x[0] + x[1] - x[3];
    u0 = p0 + p2 + p5;
    u1 = S3 * q;
    u2 = p1 - p3 + p6;
    u3 = p4;
    y[0] = rs(u0 + u3, 12);
    y[1] = rs(u1, 12);
    y[2] = rs(u2 - u3, 12);
    y[3] = rs(u2 - u0 + u3, 12);
  endfunction

  function automatic void adst8(input longint x [8], output longint y [8]);
    /* verilator no_inline_task */
    longint a [8];
    longint b [8];
    longint d [8];
    longint e [8];
    longint f [8];
    longint g [8];
    a[0] = x[0];
    a[1] = -x[7];
    a[2] = -x[3];
    a[3] = x[4];
    a[4] = -x[1];
    a[5] = x[6];
    a[6] = x[2];
    a[7] = -x[5];

    b[0] = a[0];
    b[1] = a[1];
    b[4] = a[4];
    b[5] = a[5];
    b[2] = btf(C32, a[2], C32, a[3]);
    b[3] = btf(C32, a[2], -C32, a[3]);
    b[6] = btf(C32, a[6], C32, a[7]);
    b[7] = btf(C32, a[6], -C32, a[7]);

    d[0] = b[0] + b[2];
    d[1] = b[1] + b[3];
    d[2] = b[0] - b[2];
    d[3] = b[1] - b[3];
    d[4] = b[4] + b[6];
    d[5] = b[5] + b[7];
    d[6] = b[4] - b[6];
    d[7] = b[5] - b[7];

    e[0] = d[0];
    e[1] = d[1];
    e[2] = d[2];
    e[3] = d[3];
    e[4] = btf(C16, d[4], C48, d[5]);
    e[5] = btf(C48, d[4], -C16, d[5]);
    e[6] = btf(-C48, d[6], C16, d[7]);
    e[7] = btf(C16, d[6], C48, d[7]);

    f[0] = e[0] + e[4];
    f[1] = e[1] + e[5];
    f[2] = e[2] + e[6];
    f[3] = e[3] + e[7];
    f[4] = e[0] - e[4];
    f[5] = e[1] - e[5];
    f[6] = e[2] - e[6];
    f[7] = e[3] - e[7];

    g[0] = btf(C4, f[0], C60, f[1]);
    g[1] = btf(C60, f[0], -C4, f[1]);
    g[2] = btf(C20, f[2], C44, f[3]);
    g[3] = btf(C44, f[2], -C20, f[3]);
    g[4] = btf(C36, f[4], C28, f[5]);
    g[5] = btf(C28, f[4], -C36, f[5]);
    g[6] = btf(C52, f[6], C12, f[7]);
    g[7] = btf(C12, f[6], -C52, f[7]);

    y[0] = g[1];
    y[1] = g[6];
    y[2] = g[3];
    y[3] = g[4];
    y[4] = g[5];
    y[5] = g[2];
    y[6] = g[7];
    y[7] = g[0];
  endfunction

  // one kernel at 4 or 8 points; inputs beyond the point count are ignored
  function automatic void kernel(input int code, input int points, input longint x [8],
                                 output longint y [8]);
    /* verilator no_inline_task */
    longint source [8];
    source = '{default: 0};
    for (int n = 0; n < points; n++) begin
      source[n] = (code == FLIPADST) ? x[points - 1 - n] : x[n];
    end
    y = '{default: 0};
    case (code)
      DCT: begin
        if (points == 4) begin
          dct4(source, y);
        end else begin
          dct8(source, y);
        end
      end
      ADST, FLIPADST: begin
        if (points == 4) begin
          adst4(source, y);
        end else begin
          adst8(source, y);
        end
      end
      IDENTITY: begin
        for (int n = 0; n < points; n++) begin
          y[n] = (points == 4) ? rs(source[n] * IDENTITY4, 12) : 2 * source[n];
        end
      end
      default: begin
        $error("txs model: kernel code %0d", code);
      end
    endcase
  endfunction

  function automatic void check_settings(settings_t settings);
    check_unsigned("QSTEP", settings.qstep, 12);
    check_unsigned("QSCALE", settings.qscale, 16);
    check_unsigned("QROUND", settings.qround, 12);
    check_unsigned("LAMBDA", settings.lambda, 16);
    for (int n = 0; n < 64; n++) begin
      check_unsigned("RATE", settings.rate[n], 8);
    end
  endfunction

  function automatic longint saturate32(longint x);
    return (x > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : x;
  endfunction

  // full search of one block
  function automatic void search(input block_t block, input settings_t settings,
                                 input int seq, output trace_t trace);
    /* verilator no_inline_task */
    int width;
    int height;
    longint x [8];
    longint y [8];
    longint key [2];
    longint candidate;
    longint cost_key [2];
    int loser;

    width = block_width(block.size);
    height = block_height(block.size);
    check_settings(settings);
    trace.row = '{default: '{default: '{default: 0}}};
    trace.coef = '{default: '{default: '{default: '{default: 0}}}};
    trace.row_saturations = 0;
    trace.error_clamped = 0;

    // rows
    for (int i = 0; i < height; i++) begin
      for (int j = 0; j < width; j++) begin
        check_signed("residual", block.residual[i][j], 11);
        x[j] = 8 * block.residual[i][j];
      end
      for (int t = 0; t < 4; t++) begin
        kernel(t, width, x, y);
        for (int k = 0; k < width; k++) begin
          trace.row[t][i][k] = saturate16(y[k]);
          if (trace.row[t][i][k] != y[k]) begin
            trace.row_saturations++;
          end
        end
      end
    end

    // columns
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < width; k++) begin
          x = '{default: 0};
          for (int i = 0; i < height; i++) begin
            x[i] = trace.row[t][i][k];
          end
          kernel(c, height, x, y);
          for (int m = 0; m < height; m++) begin
            trace.coef[t][c][m][k] = rs(y[m], 3);
            check_signed("coefficient", trace.coef[t][c][m][k], 16);
          end
        end
      end
    end

    // scores
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        trace.score[t][c] = 0;
        for (int m = 0; m < height; m++) begin
          for (int k = 0; k < width; k++) begin
            trace.score[t][c] += magnitude(trace.coef[t][c][m][k]);
          end
        end
        check_unsigned("score", trace.score[t][c], 21);
      end
    end

    // pruning on {score, AV1 type}
    key[0] = -1;
    key[1] = -1;
    trace.score_tie = 0;
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        candidate = trace.score[t][c] * 16 + longint'(AV1_TYPE[c][t]);
        if (key[0] < 0 || candidate < key[0]) begin
          key[1] = key[0];
          trace.survivor_row[1] = trace.survivor_row[0];
          trace.survivor_col[1] = trace.survivor_col[0];
          key[0] = candidate;
          trace.survivor_row[0] = t;
          trace.survivor_col[0] = c;
        end else if (key[1] < 0 || candidate < key[1]) begin
          key[1] = candidate;
          trace.survivor_row[1] = t;
          trace.survivor_col[1] = c;
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      trace.survivor_type[s] = AV1_TYPE[trace.survivor_col[s]][trace.survivor_row[s]];
    end
    if ((key[0] >> 4) == (key[1] >> 4)) begin
      trace.score_tie = 1;
    end

    // quantization, rate and distortion of both survivors
    for (int s = 0; s < 2; s++) begin
      trace.distortion[s] = 0;
      trace.bits[s] = 0;
      for (int m = 0; m < height; m++) begin
        for (int k = 0; k < width; k++) begin
          longint a;
          longint level;
          longint err;
          longint e;
          a = magnitude(trace.coef[trace.survivor_row[s]][trace.survivor_col[s]][m][k]);
          check_unsigned("magnitude", a, 15);
          level = ((a + settings.qround) * settings.qscale) >> 16;
          if (level > 4095) begin
            level = 4095;
          end
          trace.bits[s] += settings.rate[(level > 63) ? 63 : int'(level)];
          err = a - level * settings.qstep;
          e = magnitude(err);
          if (e > 65535) begin
            e = 65535;
            trace.error_clamped = 1;
          end
          check_unsigned("dist", e * e, 32);
          trace.distortion[s] += e * e;
        end
      end
      check_unsigned("D", trace.distortion[s], 38);
      check_unsigned("B", trace.bits[s], 14);
      trace.cost[s] = trace.distortion[s] + settings.lambda * trace.bits[s];
      check_unsigned("J", trace.cost[s], 39);
    end

    // decision on {cost, AV1 type}
    for (int s = 0; s < 2; s++) begin
      cost_key[s] = trace.cost[s] * 16 + longint'(trace.survivor_type[s]);
    end
    trace.winner = (cost_key[1] < cost_key[0]) ? 1 : 0;
    loser = 1 - trace.winner;
    trace.cost_tie = (trace.cost[0] == trace.cost[1]);
    trace.cost_saturated = (trace.cost[0] > 64'hFFFF_FFFF) || (trace.cost[1] > 64'hFFFF_FFFF);

    // record
    trace.record.wcost = 32'(saturate32(trace.cost[trace.winner]));
    trace.record.rcost = 32'(saturate32(trace.cost[loser]));
    trace.record.wtype = 4'(trace.survivor_type[trace.winner]);
    trace.record.rtype = 4'(trace.survivor_type[loser]);
    trace.record.size = 2'(block.size);
    trace.record.wbits = 14'(trace.bits[trace.winner]);
    trace.record.seq = 8'(seq);
  endfunction

  function automatic record_t record_of(block_t block, settings_t settings, int seq);
    trace_t trace;
    search(block, settings, seq, trace);
    return trace.record;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("seq %0d size %0d wtype %0d rtype %0d wcost %0d rcost %0d wbits %0d",
                     record.seq, record.size, record.wtype, record.rtype, record.wcost,
                     record.rcost, record.wbits);
  endfunction

endpackage
