module txs_row_unit
  import txs_pkg::*;
(
  input  logic                     clk,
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
  localparam int IDT_COPIES = SAMPLES;
  localparam int OUT_COPIES = 2 * SAMPLES;
  localparam int IDENTITY_SCALE = SQRT2 << ROW_PRESHIFT;

  // the valid pipeline needs no reset: in_valid is low through a reset,
  // which lasts longer than the pipeline
  logic [3:0] valid_delay;

  always_ff @(posedge clk) begin
    valid_delay <= {valid_delay[2:0], in_valid};
  end

  assign p0_valid = valid_delay[2];
  assign p1_valid = valid_delay[3];

  // samples; the kernels scale them by 8 themselves
  logic signed [SAMPLE_W-1:0] x [SAMPLES];

  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      x[n] = in_data[SAMPLE_W*n +: SAMPLE_W];
    end
  end

  // the second cycle of a transfer runs the ADST datapath on reversed rows;
  // one phase copy per sample position
  logic [SAMPLES-1:0] second_phase;
  logic signed [SAMPLE_W-1:0] adst8_x [SAMPLES];
  logic signed [SAMPLE_W-1:0] adst4_x [SAMPLES];

  always_ff @(posedge clk) begin
    second_phase <= {SAMPLES{in_valid}};
  end

  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      adst8_x[n] = second_phase[n] ? x[SAMPLES-1-n] : x[n];
      adst4_x[n] = second_phase[n] ? x[(n & 4) + 3 - (n & 3)] : x[n];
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
    .clk(clk),
    .x(x),
    .y(dct8_y)
  );

  txs_dct8 #(.IN_W(SAMPLE_W), .POINTS(4), .PRESHIFT(ROW_PRESHIFT)) u_dct4_low (
    .clk(clk),
    .x(x[0:3]),
    .y(dct4_low_y)
  );

  txs_dct8 #(.IN_W(SAMPLE_W), .POINTS(4), .PRESHIFT(ROW_PRESHIFT)) u_dct4_high (
    .clk(clk),
    .x(x[4:7]),
    .y(dct4_high_y)
  );

  txs_adst8 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_adst8 (
    .clk(clk),
    .x(adst8_x),
    .y(adst8_y)
  );

  txs_adst4 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_adst4_low (
    .clk(clk),
    .x(adst4_x[0:3]),
    .y(adst4_low_y)
  );

  txs_adst4 #(.IN_W(SAMPLE_W), .PRESHIFT(ROW_PRESHIFT)) u_adst4_high (
    .clk(clk),
    .x(adst4_x[4:7]),
    .y(adst4_high_y)
  );

  // identity, from the transfer as held in its second cycle
  logic [XFER_W-1:0] held_data;
  logic width_first;
  logic [IDT_COPIES-1:0] width_idt;
  logic width_middle;
  logic [OUT_COPIES-1:0] width_out;
  logic signed [SAMPLE_W-1:0] held_sample [SAMPLES];
  logic signed [ROW_W-1:0] idt [SAMPLES];

  always_ff @(posedge clk) begin
    held_data <= in_data;
    width_first <= in_width8;
    width_idt <= {IDT_COPIES{width_first}};
    width_middle <= width_first;
    width_out <= {OUT_COPIES{width_middle}};
  end

  // 2 * 8r for eight points, rs(8r * 5793, 12) for four
  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      held_sample[n] = held_data[SAMPLE_W*n +: SAMPLE_W];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SAMPLES; n++) begin
      if (width_idt[n]) begin
        idt[n] <= ROW_W'(2 * (int'(held_sample[n]) <<< ROW_PRESHIFT));
      end else begin
        idt[n] <= ROW_W'((IDENTITY_SCALE * int'(held_sample[n]) + (1 << (COS_BIT - 1))) >>> COS_BIT);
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

  always_comb begin
    for (int n = 0; n < SAMPLES; n++) begin
      if (width_out[2*n]) begin
        row_dct[ROW_W*n +: ROW_W] = saturate(dct8_y[n]);
      end else if (n < 4) begin
        row_dct[ROW_W*n +: ROW_W] = dct4_low_y[n % 4];
      end else begin
        row_dct[ROW_W*n +: ROW_W] = dct4_high_y[n % 4];
      end
      if (width_out[2*n+1]) begin
        row_adst[ROW_W*n +: ROW_W] = saturate(adst8_y[n]);
      end else if (n < 4) begin
        row_adst[ROW_W*n +: ROW_W] = adst4_low_y[n % 4];
      end else begin
        row_adst[ROW_W*n +: ROW_W] = adst4_high_y[n % 4];
      end
      row_idt[ROW_W*n +: ROW_W] = idt[n];
    end
  end

  // flipped ADST leaves the ADST datapath one cycle after ADST
  assign row_flip = row_adst;

endmodule
