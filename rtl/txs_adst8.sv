module txs_adst8
  import txs_pkg::*;
#(
  parameter int IN_W = 16,
  parameter int POSTSHIFT = 0,
  localparam int OUT_W = IN_W + 3 - POSTSHIFT
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  x [8],
  output logic signed [OUT_W-1:0] y [8]
);

  // POSTSHIFT folds a later rs(y, POSTSHIFT) into the last rounding
  localparam int WORK_W = 32;
  localparam int HALF = 1 << (COS_BIT - 1);
  localparam int LAST_SHIFT = COS_BIT + POSTSHIFT;
  localparam int LAST_HALF = HALF + ((POSTSHIFT > 0) ? (1 << (LAST_SHIFT - 1)) : 0);
  localparam int B_W = IN_W + 1;
  localparam int E_W = IN_W + 2;

  logic signed [WORK_W-1:0] wide [8];
  logic signed [B_W-1:0] b [8];
  logic signed [WORK_W-1:0] b_wide [8];
  logic signed [E_W-1:0] e [8];
  logic signed [WORK_W-1:0] e_wide [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      wide[n] = WORK_W'(x[n]);
    end
  end

  // stage 1: b, with a taken from x; b1 and b4 are kept as x7 and x1 and
  // their signs are applied in stage 2, because -x does not fit IN_W bits
  always_ff @(posedge clk) begin
    b[0] <= B_W'(wide[0]);
    b[1] <= B_W'(wide[7]);
    b[2] <= B_W'((COSPI32 * (wide[4] - wide[3]) + HALF) >>> COS_BIT);
    b[3] <= B_W'((-COSPI32 * (wide[3] + wide[4]) + HALF) >>> COS_BIT);
    b[4] <= B_W'(wide[1]);
    b[5] <= B_W'(wide[6]);
    b[6] <= B_W'((COSPI32 * (wide[2] - wide[5]) + HALF) >>> COS_BIT);
    b[7] <= B_W'((COSPI32 * (wide[2] + wide[5]) + HALF) >>> COS_BIT);
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      b_wide[n] = WORK_W'(b[n]);
    end
  end

  // stage 2: d, then e
  always_ff @(posedge clk) begin
    e[0] <= E_W'(b_wide[0] + b_wide[2]);
    e[1] <= E_W'(b_wide[3] - b_wide[1]);
    e[2] <= E_W'(b_wide[0] - b_wide[2]);
    e[3] <= E_W'(-b_wide[1] - b_wide[3]);
    e[4] <= E_W'((COSPI16 * (b_wide[6] - b_wide[4])
                  + COSPI48 * (b_wide[5] + b_wide[7]) + HALF) >>> COS_BIT);
    e[5] <= E_W'((COSPI48 * (b_wide[6] - b_wide[4])
                  - COSPI16 * (b_wide[5] + b_wide[7]) + HALF) >>> COS_BIT);
    e[6] <= E_W'((COSPI48 * (b_wide[4] + b_wide[6])
                  + COSPI16 * (b_wide[5] - b_wide[7]) + HALF) >>> COS_BIT);
    e[7] <= E_W'((-COSPI16 * (b_wide[4] + b_wide[6])
                  + COSPI48 * (b_wide[5] - b_wide[7]) + HALF) >>> COS_BIT);
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      e_wide[n] = WORK_W'(e[n]);
    end
  end

  // stage 3: f, then g in output order
  always_ff @(posedge clk) begin
    y[7] <= OUT_W'((COSPI4 * (e_wide[0] + e_wide[4])
                    + COSPI60 * (e_wide[1] + e_wide[5]) + LAST_HALF) >>> LAST_SHIFT);
    y[0] <= OUT_W'((COSPI60 * (e_wide[0] + e_wide[4])
                    - COSPI4 * (e_wide[1] + e_wide[5]) + LAST_HALF) >>> LAST_SHIFT);
    y[5] <= OUT_W'((COSPI20 * (e_wide[2] + e_wide[6])
                    + COSPI44 * (e_wide[3] + e_wide[7]) + LAST_HALF) >>> LAST_SHIFT);
    y[2] <= OUT_W'((COSPI44 * (e_wide[2] + e_wide[6])
                    - COSPI20 * (e_wide[3] + e_wide[7]) + LAST_HALF) >>> LAST_SHIFT);
    y[3] <= OUT_W'((COSPI36 * (e_wide[0] - e_wide[4])
                    + COSPI28 * (e_wide[1] - e_wide[5]) + LAST_HALF) >>> LAST_SHIFT);
    y[4] <= OUT_W'((COSPI28 * (e_wide[0] - e_wide[4])
                    - COSPI36 * (e_wide[1] - e_wide[5]) + LAST_HALF) >>> LAST_SHIFT);
    y[1] <= OUT_W'((COSPI52 * (e_wide[2] - e_wide[6])
                    + COSPI12 * (e_wide[3] - e_wide[7]) + LAST_HALF) >>> LAST_SHIFT);
    y[6] <= OUT_W'((COSPI12 * (e_wide[2] - e_wide[6])
                    - COSPI52 * (e_wide[3] - e_wide[7]) + LAST_HALF) >>> LAST_SHIFT);
  end

endmodule
