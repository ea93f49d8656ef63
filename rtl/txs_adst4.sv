module txs_adst4
  import txs_pkg::*;
#(
  parameter int IN_W = 16,
  parameter int PRESHIFT = 0,
  parameter int POSTSHIFT = 0,
  localparam int OUT_W = IN_W + PRESHIFT + 2 - POSTSHIFT
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  x [4],
  output logic signed [OUT_W-1:0] y [4]
);

  // The kernel works on x * 2**PRESHIFT; the stage 1 sums are kept unscaled.
  // The single rounding takes POSTSHIFT as well.
  localparam int WORK_W = 32;
  localparam int LAST_SHIFT = COS_BIT + POSTSHIFT;
  localparam int LAST_HALF = (1 << (COS_BIT - 1)) + ((POSTSHIFT > 0) ? (1 << (LAST_SHIFT - 1)) : 0);
  localparam int Q_W = IN_W + 2;
  localparam int U_W = IN_W + 14;

  logic signed [WORK_W-1:0] wide [4];
  logic signed [U_W-1:0] u0;
  logic signed [U_W-1:0] u2;
  logic signed [IN_W-1:0] x2;
  logic signed [IN_W-1:0] x2_copy;
  logic signed [Q_W-1:0] q;
  logic signed [WORK_W-1:0] u0_wide;
  logic signed [WORK_W-1:0] u1_wide;
  logic signed [WORK_W-1:0] u2_wide;
  logic signed [WORK_W-1:0] u3_wide;
  logic signed [WORK_W-1:0] u3_copy_wide;
  logic signed [OUT_W-1:0] early_y [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      wide[n] = WORK_W'(x[n]);
    end
  end

  // stage 1: u0, u2 and q; x2 waits, because s3 = 16 * 209 would leave four
  // constant bits in u3. The copy of x2 feeds the third output sum, since x2
  // alone reached the fanout limit in all three.
  always_ff @(posedge clk) begin
    u0 <= U_W'(SINPI1 * wide[0] + SINPI2 * wide[1] + SINPI4 * wide[3]);
    u2 <= U_W'(SINPI4 * wide[0] - SINPI1 * wide[1] + SINPI2 * wide[3]);
    x2 <= x[2];
    x2_copy <= x[2];
    q <= Q_W'(wide[0] + wide[1] - wide[3]);
  end

  // stage 2: u1, u3, the output sums and their rounding
  always_comb begin
    u0_wide = WORK_W'(u0) <<< PRESHIFT;
    u1_wide = SINPI3 * (WORK_W'(q) <<< PRESHIFT);
    u2_wide = WORK_W'(u2) <<< PRESHIFT;
    u3_wide = SINPI3 * (WORK_W'(x2) <<< PRESHIFT);
    u3_copy_wide = SINPI3 * (WORK_W'(x2_copy) <<< PRESHIFT);
  end

  always_ff @(posedge clk) begin
    early_y[0] <= OUT_W'((u0_wide + u3_wide + LAST_HALF) >>> LAST_SHIFT);
    early_y[1] <= OUT_W'((u1_wide + LAST_HALF) >>> LAST_SHIFT);
    early_y[2] <= OUT_W'((u2_wide - u3_wide + LAST_HALF) >>> LAST_SHIFT);
    early_y[3] <= OUT_W'((u2_wide - u0_wide + u3_copy_wide + LAST_HALF) >>> LAST_SHIFT);
  end

  // stage 3
  always_ff @(posedge clk) begin
    y <= early_y;
  end

endmodule
