module txs_model_check;

  import txs_model_pkg::*;

  localparam int FIXED_VECTORS = 20;
  localparam int RANDOM_VECTORS = 4000;
  localparam real PI = 3.14159265358979323846;

  logic [15:0] fixed_samples [FIXED_VECTORS * 8];
  int failures = 0;
  int checked = 0;
  real worst_ratio = 0.0;

  function automatic real dct_basis(int points, int k, int n);
    real scale;
    scale = (k == 0) ? 1.0 / $sqrt(2.0) : 1.0;
    return scale * $cos(PI * (2 * n + 1) * k / (2.0 * points));
  endfunction

  function automatic real adst_basis(int points, int k, int n);
    if (points == 4) begin
      return 2.0 * $sqrt(2.0) / 3.0 * $sin(PI * (2 * k + 1) * (n + 1) / 9.0);
    end
    return $sin(PI * (2 * n + 1) * (2 * k + 1) / (4.0 * points));
  endfunction

  // the roundings of ADST8 add up to 2.3 units at the output, and the 12-bit
  // constants a relative error of about 1.2e-4 for each multiplication level
  task automatic compare(input string name, input int code, input int points,
                         input longint x [8]);
    longint y [8];
    real exact;
    real tolerance;
    real magnitude_sum;
    real error;

    kernel(code, points, x, y);
    magnitude_sum = 0.0;
    for (int n = 0; n < points; n++) begin
      magnitude_sum += (x[n] < 0) ? -x[n] : x[n];
    end
    tolerance = 2.5 + 5.0e-4 * magnitude_sum;
    for (int k = 0; k < points; k++) begin
      exact = 0.0;
      for (int n = 0; n < points; n++) begin
        exact += x[n] * ((code == DCT) ? dct_basis(points, k, n) : adst_basis(points, k, n));
      end
      error = y[k] - exact;
      if (error < 0.0) begin
        error = -error;
      end
      if (error / tolerance > worst_ratio) begin
        worst_ratio = error / tolerance;
      end
      if (error > tolerance) begin
        failures++;
        $display("%s%0d output %0d: %0d against %f, tolerance %f", name, points, k, y[k], exact,
                 tolerance);
      end
    end
    checked++;
  endtask

  task automatic check_vector(input longint x [8]);
    longint half [8];
    longint even [8];
    longint full [8];

    compare("DCT", DCT, 8, x);
    compare("ADST", ADST, 8, x);
    compare("DCT", DCT, 4, x);
    compare("ADST", ADST, 4, x);

    // even outputs of DCT8 on a zero upper half are DCT4
    half = x;
    for (int n = 4; n < 8; n++) begin
      half[n] = 0;
    end
    kernel(DCT, 4, half, even);
    kernel(DCT, 8, half, full);
    for (int k = 0; k < 4; k++) begin
      if (full[2 * k] != even[k]) begin
        failures++;
        $display("DCT8 output %0d is %0d, DCT4 output %0d is %0d", 2 * k, full[2 * k], k, even[k]);
      end
    end
  endtask

  task automatic check_constant(input string name, input longint value, input real exact);
    if (value != longint'($floor(exact + 0.5))) begin
      failures++;
      $display("constant %s is %0d, expected round(%f)", name, value, exact);
    end
  endtask

  initial begin
    longint x [8];
    int seed;

    // constants
    check_constant("c4", C4, 4096.0 * $cos(4 * PI / 128.0));
    check_constant("c8", C8, 4096.0 * $cos(8 * PI / 128.0));
    check_constant("c12", C12, 4096.0 * $cos(12 * PI / 128.0));
    check_constant("c16", C16, 4096.0 * $cos(16 * PI / 128.0));
    check_constant("c20", C20, 4096.0 * $cos(20 * PI / 128.0));
    check_constant("c24", C24, 4096.0 * $cos(24 * PI / 128.0));
    check_constant("c28", C28, 4096.0 * $cos(28 * PI / 128.0));
    check_constant("c32", C32, 4096.0 * $cos(32 * PI / 128.0));
    check_constant("c36", C36, 4096.0 * $cos(36 * PI / 128.0));
    check_constant("c40", C40, 4096.0 * $cos(40 * PI / 128.0));
    check_constant("c44", C44, 4096.0 * $cos(44 * PI / 128.0));
    check_constant("c48", C48, 4096.0 * $cos(48 * PI / 128.0));
    check_constant("c52", C52, 4096.0 * $cos(52 * PI / 128.0));
    check_constant("c56", C56, 4096.0 * $cos(56 * PI / 128.0));
    check_constant("c60", C60, 4096.0 * $cos(60 * PI / 128.0));
    check_constant("s1", S1, 4096.0 * adst_basis(4, 0, 0));
    check_constant("s2", S2, 4096.0 * adst_basis(4, 0, 1));
    check_constant("s3", S3, 4096.0 * adst_basis(4, 0, 2));
    check_constant("s4", S4, 4096.0 * adst_basis(4, 0, 3));
    check_constant("identity4", IDENTITY4, 4096.0 * $sqrt(2.0));

    // written vectors
    $readmemh("tests/cases/kernel_vectors.hex", fixed_samples);
    for (int v = 0; v < FIXED_VECTORS; v++) begin
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(fixed_samples[8 * v + n])) begin
          $display("kernel vector %0d is incomplete", v);
          failures++;
        end
        x[n] = longint'($signed(fixed_samples[8 * v + n]));
      end
      check_vector(x);
    end

    // random vectors, full column input range and small values
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int v = 0; v < RANDOM_VECTORS; v++) begin
      for (int n = 0; n < 8; n++) begin
        if (v % 2 == 0) begin
          x[n] = longint'($signed(16'($urandom())));
        end else begin
          x[n] = longint'($urandom_range(128)) - 64;
        end
      end
      check_vector(x);
    end

    $display("kernel vectors %0d, worst error %0.3f of tolerance", checked / 4, worst_ratio);
    if (failures != 0 || checked == 0) begin
      $display("KERNEL CHECK FAIL");
      $error("%0d kernel mismatches", failures);
    end else begin
      $display("KERNEL CHECK PASS");
    end
    $finish;
  end

endmodule
