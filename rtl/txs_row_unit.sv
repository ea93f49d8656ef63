module txs_row_unit
  import txs_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [XFER_W-1:0]        in_data,
  input  logic                     in_width8,
  output logic                     p0_valid,
  output logic [SAMPLES*ROW_W-1:0] row_dct,
  output logic [SAMPLES*ROW_W-1:0] row_adst,
  output logic [SAMPLES*ROW_W-1:0] row_idt,
  output logic                     p1_valid,
  output logic [SAMPLES*ROW_W-1:0] row_flip
);

  localparam int WIDE_W = SAMPLE_W + ROW_PRESHIFT + 3;
  localparam int IDT_COPIES = 2 * SAMPLES;
  localparam int LOW_W = SAMPLE_W / 2;
  localparam int BYTE_W = ROW_W / 2;
  localparam int IDENTITY_SCALE = SQRT2 << ROW_PRESHIFT;

  // the valid pipeline needs no reset: in_valid is low through a reset,
  // which lasts longer than the pipeline
  logic [3:0] valid_delay;

  always_ff @(posedge clk) begin
    valid_delay <= {valid_delay[2:0], in_valid};
  end

  assign p0_valid = valid_delay[2];
  assign p1_valid = valid_delay[3];

  // clock enables by the cycles of a transfer, counted from in_valid
  logic transfer_live;
  logic dct_live;
  logic adst_live;
  logic select_live;

  assign transfer_live = in_valid | valid_delay[0];
  assign dct_live = transfer_live | valid_delay[1];
  assign adst_live = dct_live | valid_delay[2];
  assign select_live = valid_delay[1] | valid_delay[2];

  // kernel clocks, one gate per instance; the ADST kernels run one cycle
  // longer for the flipped phase
  logic [2:0] dct_clk;
  logic [2:0] adst_clk;

  for (genvar k = 0; k < 3; k++) begin : g_kernel_gate
    txs_clock_gate u_dct_gate (
      .clk(clk),
      .enable(dct_live),
      .test_enable(scan_en),
      .gated_clk(dct_clk[k])
    );

    txs_clock_gate u_adst_gate (
      .clk(clk),
      .enable(adst_live),
      .test_enable(scan_en),
      .gated_clk(adst_clk[k])
    );
  end

  // register clocks by stage
  logic phase_clk;
  logic held_clk;
  logic identity_clk;
  logic select_clk;

  txs_clock_gate u_phase_gate (
    .clk(clk),
    .enable(transfer_live),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  txs_clock_gate u_held_gate (
    .clk(clk),
    .enable(valid_delay[0]),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  txs_clock_gate u_identity_gate (
    .clk(clk),
    .enable(valid_delay[1]),
    .test_enable(scan_en),
    .gated_clk(identity_clk)
  );

  txs_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_live),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  typedef logic signed [SAMPLE_W-1:0] sample_t;
  typedef logic signed [ROW_W-1:0] row_t;

  // samples; the kernels scale them by 8 themselves
  sample_t x [SAMPLES];

  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      x[n] = in_data[SAMPLE_W*n +: SAMPLE_W];
    end
  end

  // The second cycle of a transfer runs the ADST datapath on the reversed
  // transfer, with a phase copy for each half of a sample. The four-point
  // kernels take the same reversed samples, so in that cycle each of them
  // holds the other row, and their outputs cross over below. All these
  // copies load from in_valid, which must stay within the fanout limit.
  logic [1:0] second_phase [SAMPLES];
  sample_t adst_x [SAMPLES];

  // The phase copies stay on the free-running clock. The first cycle of a
  // transfer reads them before the phase gate has opened, so they must hold
  // the zero that every idle cycle loads, from power-up on as well.
  always_ff @(posedge clk) begin
    for (int n = 0; n < SAMPLES; n++) begin
      second_phase[n] <= {2{in_valid}};
    end
  end

  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      adst_x[n][LOW_W-1:0] = second_phase[n][0] ? x[SAMPLES-1-n][LOW_W-1:0] : x[n][LOW_W-1:0];
      adst_x[n][SAMPLE_W-1:LOW_W] = second_phase[n][1] ? x[SAMPLES-1-n][SAMPLE_W-1:LOW_W] : x[n][SAMPLE_W-1:LOW_W];
    end
  end

  // kernels
  logic signed [WIDE_W-1:0] dct8_y [8];
  logic signed [WIDE_W-2:0] dct4_low_y [4];
  logic signed [WIDE_W-2:0] dct4_high_y [4];
  logic signed [WIDE_W-1:0] adst8_y [8];
  logic signed [WIDE_W-2:0] adst4_low_y [4];
  logic signed [WIDE_W-2:0] adst4_high_y [4];

  txs_dct8 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_dct8 (
    .clk(dct_clk[0]),
    .x(x),
    .y(dct8_y),
    .y_sign()
  );

  txs_dct8 #(.IN_W(SAMPLE_W), .POINTS(4), .PRESHIFT(ROW_PRESHIFT)) u_dct4_low (
    .clk(dct_clk[1]),
    .x(x[0:3]),
    .y(dct4_low_y),
    .y_sign()
  );

  txs_dct8 #(.IN_W(SAMPLE_W), .POINTS(4), .PRESHIFT(ROW_PRESHIFT)) u_dct4_high (
    .clk(dct_clk[2]),
    .x(x[4:7]),
    .y(dct4_high_y),
    .y_sign()
  );

  txs_adst8 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_adst8 (
    .clk(adst_clk[0]),
    .x(adst_x),
    .y(adst8_y),
    .y_sign()
  );

  txs_adst4 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_adst4_low (
    .clk(adst_clk[1]),
    .x(adst_x[0:3]),
    .y(adst4_low_y)
  );

  txs_adst4 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_adst4_high (
    .clk(adst_clk[2]),
    .x(adst_x[4:7]),
    .y(adst4_high_y)
  );

  // identity, from the transfer as held in its second cycle
  logic [XFER_W-1:0] held_data;
  logic width_first;
  logic [IDT_COPIES-1:0] width_idt;
  logic [1:0] width_middle;
  logic [SAMPLES-1:0] width_out;
  logic [SAMPLES-1:0] adst_eight;
  logic [SAMPLES-1:0] adst_straight;
  logic [SAMPLES-1:0] adst_crossed;
  sample_t held_sample [SAMPLES];
  row_t idt [SAMPLES];
  row_t idt_eight [SAMPLES];
  row_t idt_four [SAMPLES];

  always_ff @(posedge phase_clk) begin
    width_first <= in_width8;
    width_middle <= {2{width_first}};
  end

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
    width_idt <= {IDT_COPIES{width_first}};
  end

  always_ff @(posedge identity_clk) begin
    width_out <= {SAMPLES{width_middle[0]}};
  end

  // ADST output selects, one-hot: eight-point, four-point, and four-point
  // crossed over in the second phase's output cycle, which follows the
  // cycle of p0_valid
  always_ff @(posedge select_clk) begin
    adst_eight <= {SAMPLES{width_middle[1]}};
    adst_straight <= {SAMPLES{~width_middle[1] & ~valid_delay[2]}};
    adst_crossed <= {SAMPLES{~width_middle[1] & valid_delay[2]}};
  end

  // 2 * 8r for eight points, rs(8r * 5793, 12) for four, with a width copy
  // for each byte
  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      held_sample[n] = held_data[SAMPLE_W*n +: SAMPLE_W];
      idt_eight[n] = ROW_W'(2 * (int'(held_sample[n]) <<< ROW_PRESHIFT));
      idt_four[n] = ROW_W'((IDENTITY_SCALE * int'(held_sample[n]) + (1 << (COS_BIT - 1))) >>> COS_BIT);
    end
  end

  always_ff @(posedge identity_clk) begin
    for (int n = 0; n < SAMPLES; n++) begin
      for (int half = 0; half < 2; half++) begin
        if (width_idt[2*n+half]) begin
          idt[n][BYTE_W*half +: BYTE_W] <= idt_eight[n][BYTE_W*half +: BYTE_W];
        end else begin
          idt[n][BYTE_W*half +: BYTE_W] <= idt_four[n][BYTE_W*half +: BYTE_W];
        end
      end
    end
  end

  // outputs: eight-point results saturate to 16 bits, four-point ones fit
  function automatic logic signed [ROW_W-1:0] saturate(logic signed [WIDE_W-1:0] value);
    logic [WIDE_W-ROW_W:0] top;
    top = value[WIDE_W-1:ROW_W-1];
    if (&top || ~|top) begin
      return ROW_W'(value);
    end
    return top[WIDE_W-ROW_W] ? 16'sh8000 : 16'sh7fff;
  endfunction

  row_t in_place [SAMPLES];
  row_t crossed [SAMPLES];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      in_place[n] = adst4_low_y[n];
      in_place[n+4] = adst4_high_y[n];
      crossed[n] = adst4_high_y[n];
      crossed[n+4] = adst4_low_y[n];
    end
    for (int n = 0; n < SAMPLES; n++) begin
      if (width_out[n]) begin
        row_dct[ROW_W*n +: ROW_W] = saturate(dct8_y[n]);
      end else if (n < 4) begin
        row_dct[ROW_W*n +: ROW_W] = dct4_low_y[n % 4];
      end else begin
        row_dct[ROW_W*n +: ROW_W] = dct4_high_y[n % 4];
      end
      row_adst[ROW_W*n +: ROW_W] = (saturate(adst8_y[n]) & {ROW_W{adst_eight[n]}})
                                 | (in_place[n] & {ROW_W{adst_straight[n]}})
                                 | (crossed[n] & {ROW_W{adst_crossed[n]}});
      row_idt[ROW_W*n +: ROW_W] = idt[n];
    end
  end

  // flipped ADST leaves the ADST datapath one cycle after ADST
  assign row_flip = row_adst;

endmodule
