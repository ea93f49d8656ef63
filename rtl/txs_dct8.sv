module txs_dct8
  import txs_pkg::*;
#(
  parameter int IN_W = 16,
  parameter int POINTS = 8,
  parameter int PRESHIFT = 0,
  parameter int POSTSHIFT = 0,
  parameter bit SIGN_COPY = 1'b0,
  localparam int OUT_W = IN_W + PRESHIFT + ((POINTS == 8) ? 3 : 2) - POSTSHIFT
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  x [POINTS],
  output logic signed [OUT_W-1:0] y [POINTS],
  output logic [POINTS-1:0]       y_sign
);

  // The kernel works on x * 2**PRESHIFT; sums of x are kept unscaled, so no
  // register holds constant low bits. POSTSHIFT folds a later
  // rs(y, POSTSHIFT) into the last rounding: rs(rs(v, 12), p) equals
  // (v + 2**11 + 2**(11 + p)) >> (12 + p) exactly.
  localparam int WORK_W = 32;
  localparam int HALF = 1 << (COS_BIT - 1);
  localparam int LAST_SHIFT = COS_BIT + POSTSHIFT;
  localparam int LAST_HALF = HALF + ((POSTSHIFT > 0) ? (1 << (LAST_SHIFT - 1)) : 0);

  logic signed [WORK_W-1:0] wide [POINTS];
  logic signed [OUT_W-1:0] y_next [POINTS];

  always_comb begin
    for (int n = 0; n < POINTS; n++) begin
      wide[n] = WORK_W'(x[n]);
    end
  end

  if (POINTS == 8) begin : g_eight

    localparam int B_W = IN_W + 2;

    logic signed [B_W-1:0] b_next [8];
    logic signed [B_W-1:0] b [8];
    logic [3:2] b_sign;
    logic signed [B_W-1:0] b_twin [2:3];
    logic signed [B_W+PRESHIFT:0] d_next [4:7];
    logic signed [B_W+PRESHIFT:0] d [4:7];
    logic signed [B_W+PRESHIFT:0] d_copy [4:7];
    logic signed [OUT_W-1:0] even_y [4];
    logic signed [WORK_W-1:0] b_wide [8];
    logic signed [WORK_W-1:0] b_twin_wide [2:3];
    logic signed [WORK_W-1:0] d_wide [4:7];
    logic signed [WORK_W-1:0] d_copy_wide [4:7];

    // stage 1: a and b, with a6 - a5 and a6 + a5 in place of b5 and b6
    always_comb begin
      b_next[0] = B_W'(wide[0] + wide[7] + wide[3] + wide[4]);
      b_next[1] = B_W'(wide[1] + wide[6] + wide[2] + wide[5]);
      b_next[2] = B_W'(wide[1] + wide[6] - wide[2] - wide[5]);
      b_next[3] = B_W'(wide[0] + wide[7] - wide[3] - wide[4]);
      b_next[4] = B_W'(wide[3] - wide[4]);
      b_next[5] = B_W'(wide[1] - wide[6] - wide[2] + wide[5]);
      b_next[6] = B_W'(wide[1] - wide[6] + wide[2] - wide[5]);
      b_next[7] = B_W'(wide[0] - wide[7]);
    end

    // b2 and b3 feed two products each, and the sign bit spreads over both,
    // so the second product takes the sign from a copy
    always_ff @(posedge clk) begin
      b <= b_next;
      for (int n = 2; n < 4; n++) begin
        b_sign[n] <= b_next[n][B_W-1];
      end
    end

    always_comb begin
      for (int n = 0; n < 8; n++) begin
        b_wide[n] = WORK_W'(b[n]) <<< PRESHIFT;
      end
      for (int n = 2; n < 4; n++) begin
        b_twin[n] = {b_sign[n], b[n][B_W-2:0]};
        b_twin_wide[n] = WORK_W'(b_twin[n]) <<< PRESHIFT;
      end
    end

    // stage 2: even outputs, and d4 to d7 after the c32 rotation
    logic signed [WORK_W-1:0] rotated5;
    logic signed [WORK_W-1:0] rotated6;

    always_comb begin
      rotated5 = (COSPI32 * b_wide[5] + HALF) >>> COS_BIT;
      rotated6 = (COSPI32 * b_wide[6] + HALF) >>> COS_BIT;
    end

    always_ff @(posedge clk) begin
      even_y[0] <= OUT_W'((COSPI32 * (b_wide[0] + b_wide[1]) + LAST_HALF) >>> LAST_SHIFT);
      even_y[1] <= OUT_W'((COSPI48 * b_wide[2] + COSPI16 * b_wide[3] + LAST_HALF) >>> LAST_SHIFT);
      even_y[2] <= OUT_W'((COSPI32 * (b_wide[0] - b_wide[1]) + LAST_HALF) >>> LAST_SHIFT);
      even_y[3] <= OUT_W'((COSPI48 * b_twin_wide[3] - COSPI16 * b_twin_wide[2] + LAST_HALF) >>> LAST_SHIFT);
    end

    always_comb begin
      d_next[4] = (B_W+PRESHIFT+1)'(b_wide[4] + rotated5);
      d_next[5] = (B_W+PRESHIFT+1)'(b_wide[4] - rotated5);
      d_next[6] = (B_W+PRESHIFT+1)'(b_wide[7] - rotated6);
      d_next[7] = (B_W+PRESHIFT+1)'(b_wide[7] + rotated6);
    end

    // d4 to d7 feed two products each as well, with their upper bits spread
    // over both, so the second product takes a whole copy
    always_ff @(posedge clk) begin
      d <= d_next;
      d_copy <= d_next;
    end

    always_comb begin
      for (int n = 4; n < 8; n++) begin
        d_wide[n] = WORK_W'(d[n]);
        d_copy_wide[n] = WORK_W'(d_copy[n]);
      end
    end

    // stage 3: odd outputs
    always_comb begin
      y_next[0] = even_y[0];
      y_next[2] = even_y[1];
      y_next[4] = even_y[2];
      y_next[6] = even_y[3];
      y_next[1] = OUT_W'((COSPI56 * d_wide[4] + COSPI8 * d_wide[7] + LAST_HALF) >>> LAST_SHIFT);
      y_next[5] = OUT_W'((COSPI24 * d_wide[5] + COSPI40 * d_wide[6] + LAST_HALF) >>> LAST_SHIFT);
      y_next[3] = OUT_W'((COSPI24 * d_copy_wide[6] - COSPI40 * d_copy_wide[5] + LAST_HALF) >>> LAST_SHIFT);
      y_next[7] = OUT_W'((COSPI56 * d_copy_wide[7] - COSPI8 * d_copy_wide[4] + LAST_HALF) >>> LAST_SHIFT);
    end

  end else begin : g_four

    // the even half of DCT8 with x4 to x7 at zero, which is DCT4
    localparam int B_W = IN_W + 1;

    logic signed [B_W-1:0] b [4];
    logic signed [OUT_W-1:0] early_y [4];
    logic signed [WORK_W-1:0] b_wide [4];

    // stage 1
    always_ff @(posedge clk) begin
      b[0] <= B_W'(wide[0] + wide[3]);
      b[1] <= B_W'(wide[1] + wide[2]);
      b[2] <= B_W'(wide[1] - wide[2]);
      b[3] <= B_W'(wide[0] - wide[3]);
    end

    always_comb begin
      for (int n = 0; n < 4; n++) begin
        b_wide[n] = WORK_W'(b[n]) <<< PRESHIFT;
      end
    end

    // stage 2
    always_ff @(posedge clk) begin
      early_y[0] <= OUT_W'((COSPI32 * (b_wide[0] + b_wide[1]) + LAST_HALF) >>> LAST_SHIFT);
      early_y[1] <= OUT_W'((COSPI48 * b_wide[2] + COSPI16 * b_wide[3] + LAST_HALF) >>> LAST_SHIFT);
      early_y[2] <= OUT_W'((COSPI32 * (b_wide[0] - b_wide[1]) + LAST_HALF) >>> LAST_SHIFT);
      early_y[3] <= OUT_W'((COSPI48 * b_wide[3] - COSPI16 * b_wide[2] + LAST_HALF) >>> LAST_SHIFT);
    end

    // stage 3
    always_comb begin
      y_next = early_y;
    end

  end

  always_ff @(posedge clk) begin
    y <= y_next;
  end

  // output signs, from a copy of each sign bit where the consumer spreads
  // the sign over a whole magnitude
  if (SIGN_COPY) begin : g_sign_copy
    always_ff @(posedge clk) begin
      for (int n = 0; n < POINTS; n++) begin
        y_sign[n] <= y_next[n][OUT_W-1];
      end
    end
  end else begin : g_sign
    always_comb begin
      for (int n = 0; n < POINTS; n++) begin
        y_sign[n] = y[n][OUT_W-1];
      end
    end
  end

endmodule
