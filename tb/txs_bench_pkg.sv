package txs_bench_pkg;

  import txs_model_pkg::*;

  // block generators, kept out of line in a package to keep the Verilator
  // build short
  function automatic longint random_residual(int kind);
    /* verilator no_inline_task */
    int amplitude;
    case (kind)
      0: begin
        amplitude = $urandom_range((1 << $urandom_range(6)) - 1);
        return ($urandom_range(1) == 1) ? -longint'(amplitude) : longint'(amplitude);
      end
      1: return longint'($urandom_range(2047)) - 1024;
      default: return ($urandom_range(1) == 1) ? 1023 : -1024;
    endcase
  endfunction

  typedef enum int {
    PATTERN_TYPICAL, PATTERN_UNIFORM, PATTERN_EXTREME, PATTERN_ZERO, PATTERN_CONSTANT,
    PATTERN_MIRROR_ROWS, PATTERN_MIRROR_COLUMNS, PATTERN_MIRROR_BOTH, PATTERN_HIGH,
    PATTERN_LOW, PATTERN_CHECKER, PATTERN_STRIPES, PATTERN_MIXED
  } pattern_t;

  function automatic block_t make_block(int size, pattern_t pattern);
    /* verilator no_inline_task */
    block_t block;
    int width;
    int height;
    longint value;
    width = block_width(size);
    height = block_height(size);
    block.size = size;
    block.residual = '{default: '{default: 0}};
    value = random_residual(1);
    for (int i = 0; i < height; i++) begin
      for (int j = 0; j < width; j++) begin
        case (pattern)
          PATTERN_TYPICAL: block.residual[i][j] = random_residual(0);
          PATTERN_UNIFORM: block.residual[i][j] = random_residual(1);
          PATTERN_EXTREME: block.residual[i][j] = random_residual(2);
          PATTERN_ZERO: block.residual[i][j] = 0;
          PATTERN_CONSTANT: block.residual[i][j] = value;
          PATTERN_HIGH: block.residual[i][j] = 1023;
          PATTERN_LOW: block.residual[i][j] = -1024;
          PATTERN_CHECKER: block.residual[i][j] = ((i + j) % 2 == 0) ? 1023 : -1024;
          PATTERN_STRIPES: block.residual[i][j] = (i % 2 == 0) ? 1023 : -1024;
          default: block.residual[i][j] = random_residual(($urandom_range(3) == 0) ? 1 : 0);
        endcase
      end
    end

    // mirrored halves give equal flipped and plain ADST sums
    if (pattern == PATTERN_MIRROR_ROWS || pattern == PATTERN_MIRROR_BOTH) begin
      for (int i = 0; i < height; i++) begin
        for (int j = width / 2; j < width; j++) begin
          block.residual[i][j] = block.residual[i][width - 1 - j];
        end
      end
    end
    if (pattern == PATTERN_MIRROR_COLUMNS || pattern == PATTERN_MIRROR_BOTH) begin
      for (int i = height / 2; i < height; i++) begin
        for (int j = 0; j < width; j++) begin
          block.residual[i][j] = block.residual[height - 1 - i][j];
        end
      end
    end
    return block;
  endfunction

  function automatic logic [87:0] pack_transfer(block_t block, int index);
    /* verilator no_inline_task */
    logic [87:0] data;
    for (int n = 0; n < 8; n++) begin
      if (block_width(block.size) == 8) begin
        data[11 * n +: 11] = 11'(block.residual[index][n]);
      end else begin
        data[11 * n +: 11] = 11'(block.residual[2 * index + n / 4][n % 4]);
      end
    end
    return data;
  endfunction

  function automatic settings_t random_settings();
    /* verilator no_inline_task */
    settings_t settings;
    settings.qstep = $urandom_range(4095, 1);
    settings.qscale = (65536 / settings.qstep) + $urandom_range(16) - 8;
    if (settings.qscale > 65535) begin
      settings.qscale = 65535;
    end
    if (settings.qscale < 0) begin
      settings.qscale = 0;
    end
    settings.qround = $urandom_range(settings.qstep);
    settings.lambda = $urandom_range(65535);
    for (int n = 0; n < 64; n++) begin
      settings.rate[n] = $urandom_range(255);
    end
    return settings;
  endfunction

  // rate table entries read for the survivors of one search
  function automatic logic [63:0] rate_entries_read(block_t block, trace_t trace,
                                                    settings_t settings);
    /* verilator no_inline_task */
    logic [63:0] entries;
    longint magnitude_value;
    longint level;
    entries = '0;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < block_height(block.size); m++) begin
        for (int k = 0; k < block_width(block.size); k++) begin
          magnitude_value
              = magnitude(trace.coef[trace.survivor_row[s]][trace.survivor_col[s]][m][k]);
          level = ((magnitude_value + settings.qround) * settings.qscale) >> 16;
          entries[(level > 63) ? 63 : int'(level)] = 1'b1;
        end
      end
    end
    return entries;
  endfunction

endpackage
