module txs_col_lane_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int TILES = 600;
  localparam int CYCLES = 14 * TILES + 40;

  logic clk;
  logic rst_n;
  logic load_valid;
  logic load_tile;
  logic [1:0] load_group;
  logic load_last;
  logic [WORD_W-1:0] load_word;
  block_tag_t load_tag;
  logic [1:0] load_rowtype;
  logic out_valid;
  logic out_first;
  logic out_last;
  block_tag_t out_tag;
  logic [1:0] out_rowtype;
  logic [4*SAMPLES*COEF_W-1:0] out_coef;
  logic [SAMPLES-1:0] out_mask;

  // expected outputs by cycle
  bit due [CYCLES+16];
  int due_column [CYCLES+16];
  block_tag_t due_tag [CYCLES+16];
  logic [1:0] due_rowtype [CYCLES+16];
  logic [SAMPLES-1:0] due_mask [CYCLES+16];
  longint due_coef [CYCLES+16][4][8];
  int passed = 0;
  int failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  txs_col_lane u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_group(load_group),
    .load_last(load_last),
    .load_word(load_word),
    .load_tag(load_tag),
    .load_rowtype(load_rowtype),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_rowtype(out_rowtype),
    .out_coef(out_coef),
    .out_mask(out_mask),
    .out_sign()
  );

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, expected %0d", $time, name, got, want);
    end
  endtask

  // bank words of one tile: rows 2g and 2g+1 for an eight-wide block, rows
  // 4g to 4g+3 for a four-wide one; words outside the block are noise
  function automatic logic [WORD_W-1:0] bank_word(longint rows [8][8], int size, int group);
    logic [WORD_W-1:0] word;
    int width;
    int height;
    int row;
    width = block_width(size);
    height = block_height(size);
    for (int i = 0; i < WORD_COEFS; i++) begin
      row = (width == 8) ? 2 * group + i / 8 : 4 * group + i / 4;
      if (row < height) begin
        word[COEF_W*i +: COEF_W] = 16'(rows[row][(width == 8) ? i % 8 : i % 4]);
      end else begin
        word[COEF_W*i +: COEF_W] = 16'($urandom);
      end
    end
    return word;
  endfunction

  function automatic longint row_value(int kind);
    case (kind)
      0: return 32767;
      1: return -32768;
      2: return ($urandom_range(1) == 1) ? 32767 : -32768;
      default: return longint'($signed(16'($urandom)));
    endcase
  endfunction

  // columns of the tile through the model, at cycles last + 4 to last + 11
  task automatic expect_tile(int last, longint rows [8][8], int size, block_tag_t tag,
                             logic [1:0] rowtype);
    longint x [8];
    longint y [8];
    int width;
    int height;
    width = block_width(size);
    height = block_height(size);
    for (int c = 0; c < 8; c++) begin
      due[last+4+c] = 1'b1;
      due_column[last+4+c] = c;
      due_tag[last+4+c] = tag;
      due_rowtype[last+4+c] = rowtype;
      for (int m = 0; m < 8; m++) begin
        due_mask[last+4+c][m] = (m < height) && (c < width);
      end
      for (int code = 0; code < 4; code++) begin
        x = '{default: 0};
        for (int i = 0; i < height; i++) begin
          x[i] = rows[i][c];
        end
        kernel(code, height, x, y);
        for (int m = 0; m < 8; m++) begin
          due_coef[last+4+c][code][m] = (m < height && c < width) ? rs(y[m], 3) : 0;
        end
      end
    end
  endtask

  initial begin
    int cycle;
    int tile_count;
    logic buffer;
    longint rows [8][8];
    int size;
    int order [4];
    int spare;
    block_tag_t tag;
    logic [1:0] rowtype;

    rst_n = 1'b0;
    load_valid = 1'b0;
    load_tile = 1'b0;
    load_group = '0;
    load_last = 1'b0;
    load_word = '0;
    load_tag = '0;
    load_rowtype = '0;
    cycle = 0;
    buffer = 1'b0;

    repeat (10) begin
      @(posedge clk);
      #1;
      cycle++;
    end
    rst_n = 1'b1;

    for (tile_count = 0; tile_count < TILES; tile_count++) begin
      size = $urandom_range(3);
      tag = block_tag_t'($urandom);
      tag.size = 2'(size);
      rowtype = 2'($urandom);
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 8; k++) begin
          rows[i][k] = row_value(tile_count < 40 ? tile_count % 4 : 3);
        end
      end
      order = '{0, 1, 2, 3};
      if (tile_count % 3 == 2) begin
        order.shuffle();
      end

      // four words on consecutive cycles or with gaps, the last one marked
      for (int w = 0; w < 4; w++) begin
        load_valid = 1'b1;
        load_tile = buffer;
        load_group = 2'(order[w]);
        load_last = (w == 3);
        load_word = bank_word(rows, size, order[w]);
        load_tag = tag;
        load_rowtype = rowtype;
        if (w == 3) begin
          expect_tile(cycle, rows, size, tag, rowtype);
        end
        @(posedge clk);
        #1;
        cycle++;
        load_valid = 1'b0;
        load_last = 1'($urandom);
        load_word = {8{32'($urandom)}};
        load_group = 2'($urandom);
        load_tile = 1'($urandom);
        if (w < 3 && tile_count % 5 == 4) begin
          @(posedge clk);
          #1;
          cycle++;
        end
      end
      buffer = ~buffer;

      // the next last word comes 8 cycles after this one, or later
      spare = (tile_count % 7 == 6) ? $urandom_range(6) : 0;
      repeat (4 + spare) begin
        @(posedge clk);
        #1;
        cycle++;
      end
    end
    repeat (16) begin
      @(posedge clk);
      #1;
      cycle++;
    end

    $display("txs_col_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "txs_col_lane_tb failed");
    end
    $finish;
  end

  // checker, sampling just after each edge
  initial begin
    int now;
    now = 0;
    forever begin
      @(posedge clk);
      #2;
      now++;
      if (rst_n) begin
        check("out_valid", longint'(out_valid), longint'(due[now]));
        if (due[now]) begin
          check("out_first", longint'(out_first), longint'(due_column[now] == 0));
          check("out_last", longint'(out_last), longint'(due_column[now] == 7));
          check("out_tag", longint'(out_tag), longint'(due_tag[now]));
          check("out_rowtype", longint'(out_rowtype), longint'(due_rowtype[now]));
          check("out_mask", longint'(out_mask), longint'(due_mask[now]));
          for (int k = 0; k < 4; k++) begin
            for (int m = 0; m < 8; m++) begin
              check($sformatf("kernel %0d row %0d column %0d", k, m, due_column[now]),
                    longint'($signed(out_coef[COEF_W*(8*k+m) +: COEF_W])), due_coef[now][k][m]);
            end
          end
        end
      end
    end
  end

endmodule
