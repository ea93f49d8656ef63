module txs_adst4
  import txs_pkg::*;
#(
  parameter int IN_W = 16,
  parameter int POSTSHIFT = 0,
  localparam int OUT_W = IN_W + 2 - POSTSHIFT
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  x [4],
  output logic signed [OUT_W-1:0] y [4]
);

  // the single rounding takes POSTSHIFT as well
  localparam int WORK_W = 32;
  localparam int LAST_SHIFT = COS_BIT + POSTSHIFT;
  localparam int LAST_HALF = (1 << (COS_BIT - 1)) + ((POSTSHIFT > 0) ? (1 << (LAST_SHIFT - 1)) : 0);
  localparam int Q_W = IN_W + 2;
  localparam int U_W = IN_W + 15;

  logic signed [WORK_W-1:0] wide [4];
  logic signed [IN_W-1:0] held_x [4];
  logic signed [Q_W-1:0] q;
  logic signed [WORK_W-1:0] held_wide [4];
  logic signed [WORK_W-1:0] q_wide;
  logic signed [U_W-1:0] sum [4];
  logic signed [WORK_W-1:0] sum_wide [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      wide[n] = WORK_W'(x[n]);
    end
  end

  // stage 1: q
  always_ff @(posedge clk) begin
    held_x <= x;
    q <= Q_W'(wide[0] + wide[1] - wide[3]);
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      held_wide[n] = WORK_W'(held_x[n]);
    end
    q_wide = WORK_W'(q);
  end

  // stage 2: products, summed into u0 + u3, u1, u2 - u3 and u2 - u0 + u3
  always_ff @(posedge clk) begin
    sum[0] <= U_W'(SINPI1 * held_wide[0] + SINPI2 * held_wide[1] + SINPI4 * held_wide[3]
                   + SINPI3 * held_wide[2]);
    sum[1] <= U_W'(SINPI3 * q_wide);
    sum[2] <= U_W'(SINPI4 * held_wide[0] - SINPI1 * held_wide[1] + SINPI2 * held_wide[3]
                   - SINPI3 * held_wide[2]);
    sum[3] <= U_W'((SINPI4 - SINPI1) * held_wide[0] - (SINPI1 + SINPI2) * held_wide[1]
                   + SINPI3 * held_wide[2] + (SINPI2 - SINPI4) * held_wide[3]);
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sum_wide[n] = WORK_W'(sum[n]);
    end
  end

  // stage 3: rounding
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      y[n] <= OUT_W'((sum_wide[n] + LAST_HALF) >>> LAST_SHIFT);
    end
  end

endmodule
