module txs_adst8
  import txs_pkg::*;
#(
  parameter int IN_W = 16,
  parameter int PRESHIFT = 0,
  parameter int POSTSHIFT = 0,
  parameter bit SIGN_COPY = 1'b0,
  localparam int OUT_W = IN_W + PRESHIFT + 3 - POSTSHIFT
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  x [8],
  output logic signed [OUT_W-1:0] y [8],
  output logic [7:0]              y_sign
);

  // the kernel works on x * 2**PRESHIFT; POSTSHIFT folds a later
  // rs(y, POSTSHIFT) into the last rounding
  localparam int WORK_W = 32;
  localparam int HALF = 1 << (COS_BIT - 1);
  localparam int LAST_SHIFT = COS_BIT + POSTSHIFT;
  localparam int LAST_HALF = HALF + ((POSTSHIFT > 0) ? (1 << (LAST_SHIFT - 1)) : 0);
  localparam int D_W = IN_W + PRESHIFT + 2;
  localparam int F_W = IN_W + PRESHIFT + 3;

  logic signed [WORK_W-1:0] wide [8];
  logic signed [WORK_W-1:0] b [8];
  logic signed [D_W-1:0] d_next [8];
  logic signed [D_W-1:0] d [8];
  logic [7:4] d_sign;
  logic signed [D_W-1:0] d_twin [8];
  logic signed [WORK_W-1:0] d_wide [8];
  logic signed [WORK_W-1:0] d_twin_wide [8];
  logic signed [WORK_W-1:0] e [8];
  logic signed [F_W-1:0] f_next [8];
  logic signed [F_W-1:0] f [8];
  logic [7:0] f_sign;
  logic signed [F_W-1:0] f_twin [8];
  logic signed [WORK_W-1:0] f_wide [8];
  logic signed [WORK_W-1:0] f_twin_wide [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      wide[n] = WORK_W'(x[n]) <<< PRESHIFT;
    end
  end

  // stage 1: b from a, which is x reordered with signs, then d
  always_comb begin
    b[0] = wide[0];
    b[1] = -wide[7];
    b[2] = (COSPI32 * (wide[4] - wide[3]) + HALF) >>> COS_BIT;
    b[3] = (-COSPI32 * (wide[3] + wide[4]) + HALF) >>> COS_BIT;
    b[4] = -wide[1];
    b[5] = wide[6];
    b[6] = (COSPI32 * (wide[2] - wide[5]) + HALF) >>> COS_BIT;
    b[7] = (COSPI32 * (wide[2] + wide[5]) + HALF) >>> COS_BIT;
  end

  always_comb begin
    d_next[0] = D_W'(b[0] + b[2]);
    d_next[1] = D_W'(b[1] + b[3]);
    d_next[2] = D_W'(b[0] - b[2]);
    d_next[3] = D_W'(b[1] - b[3]);
    d_next[4] = D_W'(b[4] + b[6]);
    d_next[5] = D_W'(b[5] + b[7]);
    d_next[6] = D_W'(b[4] - b[6]);
    d_next[7] = D_W'(b[5] - b[7]);
  end

  // d4 to d7 each feed two products, so the second one takes the sign from
  // a copy, as f does below
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      d[n] <= d_next[n];
    end
    for (int n = 4; n < 8; n++) begin
      d_sign[n] <= d_next[n][D_W-1];
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      d_twin[n] = d[n];
    end
    for (int n = 4; n < 8; n++) begin
      d_twin[n] = {d_sign[n], d[n][D_W-2:0]};
    end
    for (int n = 0; n < 8; n++) begin
      d_wide[n] = WORK_W'(d[n]);
      d_twin_wide[n] = WORK_W'(d_twin[n]);
    end
  end

  // stage 2: e, then f
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      e[n] = d_wide[n];
    end
    e[4] = (COSPI16 * d_wide[4] + COSPI48 * d_wide[5] + HALF) >>> COS_BIT;
    e[5] = (COSPI48 * d_twin_wide[4] - COSPI16 * d_twin_wide[5] + HALF) >>> COS_BIT;
    e[6] = (-COSPI48 * d_twin_wide[6] + COSPI16 * d_twin_wide[7] + HALF) >>> COS_BIT;
    e[7] = (COSPI16 * d_wide[6] + COSPI48 * d_wide[7] + HALF) >>> COS_BIT;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      f_next[n] = F_W'(e[n] + e[n+4]);
      f_next[n+4] = F_W'(e[n] - e[n+4]);
    end
  end

  // every f feeds two products, and its sign bit spreads over both, so the
  // second product takes the sign from a copy
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      f[n] <= f_next[n];
      f_sign[n] <= f_next[n][F_W-1];
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      f_twin[n] = {f_sign[n], f[n][F_W-2:0]};
      f_wide[n] = WORK_W'(f[n]);
      f_twin_wide[n] = WORK_W'(f_twin[n]);
    end
  end

  // stage 3: g, in output order
  logic signed [OUT_W-1:0] y_next [8];

  always_comb begin
    y_next[7] = OUT_W'((COSPI4 * f_wide[0] + COSPI60 * f_wide[1] + LAST_HALF) >>> LAST_SHIFT);
    y_next[0] = OUT_W'((COSPI60 * f_twin_wide[0] - COSPI4 * f_twin_wide[1] + LAST_HALF) >>> LAST_SHIFT);
    y_next[5] = OUT_W'((COSPI20 * f_wide[2] + COSPI44 * f_wide[3] + LAST_HALF) >>> LAST_SHIFT);
    y_next[2] = OUT_W'((COSPI44 * f_twin_wide[2] - COSPI20 * f_twin_wide[3] + LAST_HALF) >>> LAST_SHIFT);
    y_next[3] = OUT_W'((COSPI36 * f_wide[4] + COSPI28 * f_wide[5] + LAST_HALF) >>> LAST_SHIFT);
    y_next[4] = OUT_W'((COSPI28 * f_twin_wide[4] - COSPI36 * f_twin_wide[5] + LAST_HALF) >>> LAST_SHIFT);
    y_next[1] = OUT_W'((COSPI52 * f_wide[6] + COSPI12 * f_wide[7] + LAST_HALF) >>> LAST_SHIFT);
    y_next[6] = OUT_W'((COSPI12 * f_twin_wide[6] - COSPI52 * f_twin_wide[7] + LAST_HALF) >>> LAST_SHIFT);
  end

  always_ff @(posedge clk) begin
    y <= y_next;
  end

  // output signs, from a copy of each sign bit where the consumer spreads
  // the sign over a whole magnitude
  if (SIGN_COPY) begin : g_sign_copy
    always_ff @(posedge clk) begin
      for (int n = 0; n < 8; n++) begin
        y_sign[n] <= y_next[n][OUT_W-1];
      end
    end
  end else begin : g_sign
    always_comb begin
      for (int n = 0; n < 8; n++) begin
        y_sign[n] = y[n][OUT_W-1];
      end
    end
  end

endmodule
