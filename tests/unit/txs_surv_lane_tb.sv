module txs_surv_lane_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int BLOCKS = 400;
  localparam int CYCLES = 24 * BLOCKS + 60;

  logic clk;
  logic rst_n;
  logic load_valid;
  logic load_tile;
  logic [1:0] load_group;
  logic load_last;
  logic [WORD_W-1:0] load_word;
  block_tag_t load_tag;
  logic [1:0] load_kernel;
  logic [7:0] load_types;
  logic out_valid;
  logic out_surv;
  logic out_first;
  logic out_last;
  block_tag_t out_tag;
  logic [7:0] out_types;
  logic [SAMPLES*COEF_W-1:0] out_coef;
  logic [SAMPLES-1:0] out_mask;

  // expected outputs by cycle
  bit due [CYCLES+24];
  int due_column [CYCLES+24];
  bit due_surv [CYCLES+24];
  block_tag_t due_tag [CYCLES+24];
  logic [7:0] due_types [CYCLES+24];
  logic [SAMPLES-1:0] due_mask [CYCLES+24];
  longint due_coef [CYCLES+24][8];
  int passed = 0;
  int failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  txs_surv_lane u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_group(load_group),
    .load_last(load_last),
    .load_word(load_word),
    .load_tag(load_tag),
    .load_kernel(load_kernel),
    .load_types(load_types),
    .out_valid(out_valid),
    .out_surv(out_surv),
    .out_first(out_first),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_types(out_types),
    .out_coef(out_coef),
    .out_mask(out_mask)
  );

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, expected %0d", $time, name, got, want);
    end
  endtask

  // bank words, as the column lane bench builds them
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

  task automatic expect_survivor(int first, bit surv, longint rows [8][8], int size, int code,
                                 block_tag_t tag, logic [7:0] types);
    longint x [8];
    longint y [8];
    int width;
    int height;
    width = block_width(size);
    height = block_height(size);
    for (int c = 0; c < 8; c++) begin
      due[first+c] = 1'b1;
      due_column[first+c] = c;
      due_surv[first+c] = surv;
      due_tag[first+c] = tag;
      due_types[first+c] = types;
      x = '{default: 0};
      for (int i = 0; i < height; i++) begin
        x[i] = rows[i][c];
      end
      kernel(code, height, x, y);
      for (int m = 0; m < 8; m++) begin
        due_mask[first+c][m] = (m < height) && (c < width);
        due_coef[first+c][m] = (m < height && c < width) ? rs(y[m], 3) : 0;
      end
    end
  endtask

  initial begin
    int cycle;
    longint rows [2][8][8];
    int size;
    int code [2];
    int order [4];
    block_tag_t tag;
    logic [7:0] types;

    rst_n = 1'b0;
    load_valid = 1'b0;
    load_tile = 1'b0;
    load_group = '0;
    load_last = 1'b0;
    load_word = '0;
    load_tag = '0;
    load_kernel = '0;
    load_types = '0;
    cycle = 0;
    repeat (10) begin
      @(posedge clk);
      #1;
      cycle++;
    end
    rst_n = 1'b1;

    for (int block = 0; block < BLOCKS; block++) begin
      size = $urandom_range(3);
      tag = block_tag_t'($urandom);
      tag.size = 2'(size);
      types = 8'($urandom);
      for (int s = 0; s < 2; s++) begin
        code[s] = $urandom_range(3);
        for (int i = 0; i < 8; i++) begin
          for (int k = 0; k < 8; k++) begin
            rows[s][i][k] = (block < 6) ? ((block % 2 == 0) ? 32767 : -32768)
                                        : longint'($signed(16'($urandom)));
          end
        end
      end
      order = '{0, 1, 2, 3};
      if (block % 2 == 1) begin
        order.shuffle();
      end

      // survivor 0 then survivor 1, four words each
      for (int w = 0; w < 8; w++) begin
        load_valid = 1'b1;
        load_tile = 1'(w / 4);
        load_group = 2'((w < 4) ? order[w] : w % 4);
        load_last = (w % 4 == 3);
        load_word = bank_word(rows[w/4], size, int'(load_group));
        load_tag = tag;
        load_kernel = 2'(code[w/4]);
        load_types = types;
        if (w == 3) begin
          expect_survivor(cycle + 4, 1'b0, rows[0], size, code[0], tag, types);
          expect_survivor(cycle + 12, 1'b1, rows[1], size, code[1], tag, types);
        end
        @(posedge clk);
        #1;
        cycle++;
      end
      load_valid = 1'b0;
      load_last = 1'b1;
      load_tile = 1'b0;
      load_word = {8{32'($urandom)}};

      // the next block's last word of survivor 0 comes 16 cycles later, or more
      repeat (8 + ((block % 4 == 3) ? $urandom_range(8) : 0)) begin
        @(posedge clk);
        #1;
        cycle++;
      end
    end
    repeat (24) begin
      @(posedge clk);
      #1;
      cycle++;
    end

    $display("txs_surv_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "txs_surv_lane_tb failed");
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
          check("out_surv", longint'(out_surv), longint'(due_surv[now]));
          check("out_first", longint'(out_first), longint'(due_column[now] == 0));
          check("out_last", longint'(out_last), longint'(due_column[now] == 7));
          check("out_tag", longint'(out_tag), longint'(due_tag[now]));
          check("out_types", longint'(out_types), longint'(due_types[now]));
          check("out_mask", longint'(out_mask), longint'(due_mask[now]));
          for (int m = 0; m < 8; m++) begin
            check($sformatf("survivor %0d row %0d column %0d", due_surv[now], m, due_column[now]),
                  longint'($signed(out_coef[COEF_W*m +: COEF_W])), due_coef[now][m]);
          end
        end else if (now > 4) begin
          // the quantize-rate unit sees zero coefficients between columns
          check("out_coef outside a column", longint'(out_coef != '0), 0);
        end
      end
    end
  end

endmodule
