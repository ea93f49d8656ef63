module txs_adst8_tb;

  import txs_model_pkg::*;

  localparam int VECTORS = 3000;
  localparam int LATENCY = 3;

  logic clk;
  logic signed [10:0] row_x [8];
  logic signed [15:0] column_x [8];
  logic signed [16:0] row_y [8];
  logic signed [15:0] column_y [8];
  longint row_in [VECTORS][8];
  longint column_in [VECTORS][8];
  longint row_want [VECTORS][8];
  longint column_want [VECTORS][8];
  int passed = 0;
  int failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // row configuration: 11-bit samples, scaled by 8 inside, full precision out
  txs_adst8 #(.IN_W(11), .PRESHIFT(3)) u_row (
    .clk(clk),
    .x(row_x),
    .y(row_y),
    .y_sign()
  );

  // column configuration, with rs(y, 3) folded in
  txs_adst8 #(.IN_W(16), .POSTSHIFT(3)) u_column (
    .clk(clk),
    .x(column_x),
    .y(column_y),
    .y_sign()
  );

  // sign patterns at full scale, values near full scale, then random values
  function automatic longint sample(int index, int position, int bits);
    longint low;
    longint high;
    longint offset;
    low = -(longint'(1) << (bits - 1));
    high = (longint'(1) << (bits - 1)) - 1;
    offset = longint'($urandom_range(3));
    if (index < 256) begin
      return (((index >> position) & 1) == 1) ? high : low;
    end
    if (index < 512) begin
      return ($urandom_range(1) == 1) ? high - offset : low + offset;
    end
    return low + longint'($urandom_range(32'((longint'(1) << bits) - 1)));
  endfunction

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, model %0d", $time, name, got, want);
    end
  endtask

  initial begin
    longint x [8];
    longint y [8];

    for (int index = 0; index < VECTORS; index++) begin
      for (int n = 0; n < 8; n++) begin
        x[n] = sample(index, n, 11);
      end
      row_in[index] = x;
      for (int n = 0; n < 8; n++) begin
        x[n] = 8 * x[n];
      end
      kernel(ADST, 8, x, y);
      row_want[index] = y;
      for (int n = 0; n < 8; n++) begin
        x[n] = sample(index, n, 16);
      end
      column_in[index] = x;
      kernel(ADST, 8, x, y);
      for (int n = 0; n < 8; n++) begin
        column_want[index][n] = rs(y[n], 3);
      end
    end

    for (int index = 0; index < VECTORS + LATENCY - 1; index++) begin
      if (index < VECTORS) begin
        for (int n = 0; n < 8; n++) begin
          row_x[n] = 11'(row_in[index][n]);
          column_x[n] = 16'(column_in[index][n]);
        end
      end
      @(posedge clk);
      #1;
      if (index >= LATENCY - 1) begin
        for (int n = 0; n < 8; n++) begin
          check($sformatf("row y%0d", n), longint'(row_y[n]), row_want[index - LATENCY + 1][n]);
          check($sformatf("column y%0d", n), longint'(column_y[n]),
                column_want[index - LATENCY + 1][n]);
        end
      end
    end

    $display("txs_adst8_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "txs_adst8_tb failed");
    end
    $finish;
  end

endmodule
