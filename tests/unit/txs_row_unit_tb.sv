module txs_row_unit_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int TRANSFERS = 2000;
  localparam int CYCLES = 5 * TRANSFERS + 20;

  logic clk;
  logic in_valid;
  logic [XFER_W-1:0] in_data;
  logic in_width8;
  logic p0_valid;
  logic [SAMPLES*ROW_W-1:0] row_dct;
  logic [SAMPLES*ROW_W-1:0] row_adst;
  logic [SAMPLES*ROW_W-1:0] row_idt;
  logic p1_valid;
  logic [SAMPLES*ROW_W-1:0] row_flip;
  longint want_p0 [CYCLES+8][3][8];
  longint want_p1 [CYCLES+8][8];
  bit due_p0 [CYCLES+8];
  bit due_p1 [CYCLES+8];
  int passed = 0;
  int failed = 0;
  int saturations = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  txs_row_unit u_dut (
    .clk(clk),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_width8(in_width8),
    .p0_valid(p0_valid),
    .row_dct(row_dct),
    .row_adst(row_adst),
    .row_idt(row_idt),
    .p1_valid(p1_valid),
    .row_flip(row_flip)
  );

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, model %0d", $time, name, got, want);
    end
  endtask

  // model of one transfer: one 8-point row or two 4-point rows
  task automatic expect_transfer(int cycle, logic [XFER_W-1:0] data, logic width8);
    longint x [8];
    longint part [8];
    longint y [8];
    int points;
    points = width8 ? 8 : 4;
    for (int code = 0; code < 4; code++) begin
      for (int half = 0; half < 8 / points; half++) begin
        part = '{default: 0};
        for (int n = 0; n < points; n++) begin
          part[n] = 8 * longint'($signed(data[SAMPLE_W*(half*points+n) +: SAMPLE_W]));
        end
        kernel(code, points, part, y);
        for (int n = 0; n < points; n++) begin
          x[half*points+n] = saturate16(y[n]);
          if (x[half*points+n] != y[n]) begin
            saturations++;
          end
        end
      end
      for (int n = 0; n < 8; n++) begin
        if (code == FLIPADST) begin
          want_p1[cycle+4][n] = x[n];
        end else begin
          want_p0[cycle+3][(code == DCT) ? 0 : (code == ADST) ? 1 : 2][n] = x[n];
        end
      end
    end
    due_p0[cycle+3] = 1'b1;
    due_p1[cycle+4] = 1'b1;
  endtask

  function automatic logic [XFER_W-1:0] random_data(int kind);
    logic [XFER_W-1:0] data;
    for (int n = 0; n < SAMPLES; n++) begin
      case (kind)
        0: data[SAMPLE_W*n +: SAMPLE_W] = 11'h3ff;
        1: data[SAMPLE_W*n +: SAMPLE_W] = 11'h400;
        2: data[SAMPLE_W*n +: SAMPLE_W] = ($urandom_range(1) == 1) ? 11'h3ff : 11'h400;
        default: data[SAMPLE_W*n +: SAMPLE_W] = SAMPLE_W'($urandom);
      endcase
    end
    return data;
  endfunction

  initial begin
    int next_transfer;
    int last_transfer;
    int sent;
    logic [XFER_W-1:0] data;
    logic width8;

    in_valid = 1'b0;
    in_data = '0;
    in_width8 = 1'b0;
    next_transfer = 10;
    last_transfer = -10;
    sent = 0;
    data = '0;
    width8 = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      // a transfer holds its data for two cycles, then the bus carries noise
      in_valid = 1'b0;
      if (cycle == next_transfer && sent < TRANSFERS) begin
        data = random_data(sent < 40 ? sent % 4 : 3);
        width8 = 1'($urandom_range(1));
        expect_transfer(cycle, data, width8);
        in_valid = 1'b1;
        in_data = data;
        in_width8 = width8;
        sent++;
        next_transfer = cycle + 2 + $urandom_range(2);
        last_transfer = cycle;
      end else if (cycle != last_transfer + 1) begin
        in_data = random_data(3);
        in_width8 = 1'($urandom_range(1));
      end

      if (cycle > 4) begin
        check("p0_valid", longint'(p0_valid), longint'(due_p0[cycle]));
        check("p1_valid", longint'(p1_valid), longint'(due_p1[cycle]));
      end
      if (due_p0[cycle]) begin
        for (int n = 0; n < SAMPLES; n++) begin
          check($sformatf("dct %0d", n), longint'($signed(row_dct[ROW_W*n +: ROW_W])),
                want_p0[cycle][0][n]);
          check($sformatf("adst %0d", n), longint'($signed(row_adst[ROW_W*n +: ROW_W])),
                want_p0[cycle][1][n]);
          check($sformatf("identity %0d", n), longint'($signed(row_idt[ROW_W*n +: ROW_W])),
                want_p0[cycle][2][n]);
        end
      end
      if (due_p1[cycle]) begin
        for (int n = 0; n < SAMPLES; n++) begin
          check($sformatf("flip %0d", n), longint'($signed(row_flip[ROW_W*n +: ROW_W])),
                want_p1[cycle][n]);
        end
      end
    end

    $display("row results saturated by the model: %0d", saturations);
    $display("txs_row_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || saturations == 0) begin
      $fatal(1, "txs_row_unit_tb failed");
    end
    $finish;
  end

endmodule
