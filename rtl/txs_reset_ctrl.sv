module txs_reset_ctrl #(
  parameter int CORE_COPIES = 1,
  parameter int CFG_COPIES = 1
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   test_mode,
  output logic                   core_block,
  output logic [CORE_COPIES-1:0] core_rst_n,
  output logic                   cfg_block,
  output logic                   cfg_arst_n,
  output logic [CFG_COPIES-1:0]  cfg_rst_n
);

  localparam int LEAVES_PER_ROOT = 20;
  localparam int CORE_ROOTS = (CORE_COPIES + LEAVES_PER_ROOT - 1) / LEAVES_PER_ROOT;

  // core domain
  logic                  core_sync_n;
  logic                  core_hold1;
  logic                  core_hold2;
  logic [CORE_ROOTS-1:0] core_root_n;
  logic [4:0]            core_tail_n;

  txs_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_sync_n)
  );

  // two plain flops after the synchronizer; its output falls between
  // edges, so only the first of them samples it and feeds the second alone
  always_ff @(posedge clk_core) begin
    core_hold1 <= core_sync_n;
    core_hold2 <= core_hold1;
  end

  // handshake blocking
  assign core_block = ~core_hold2 | ~core_tail_n[4];

  // reset tree
  always_ff @(posedge clk_core) begin
    core_root_n <= {CORE_ROOTS{core_hold2}};
    for (int i = 0; i < CORE_COPIES; i++) begin
      core_rst_n[i] <= core_root_n[i / LEAVES_PER_ROOT];
    end
  end

  // the tail keeps the handshake outputs blocked until one edge after a
  // unit's second level of its own copies under its leaf has left reset;
  // it clears at once with the second flop, so that a reset shorter than
  // the tree leaves no gap
  always_ff @(posedge clk_core) begin
    core_tail_n <= {core_tail_n[3:0], core_hold2} & {5{core_hold2}};
  end

  // register port domain, reset by either pin
  logic cfg_sync_n;
  logic core_cfg_sync_n;
  logic cfg_any_n;
  logic cfg_hold1;
  logic cfg_hold2;
  logic cfg_root_n;
  logic [3:0] cfg_tail_n;

  txs_reset_sync u_cfg_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_sync_n)
  );

  txs_reset_sync u_core_cfg_sync (
    .clk(clk_cfg),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_cfg_sync_n)
  );

  assign cfg_any_n = cfg_sync_n & core_cfg_sync_n;

  always_ff @(posedge clk_cfg) begin
    cfg_hold1 <= cfg_any_n;
    cfg_hold2 <= cfg_hold1;
  end

  assign cfg_block = ~cfg_hold2 | ~cfg_tail_n[3];

  // either pin at once, for the request synchronizer
  assign cfg_arst_n = cfg_any_n;

  always_ff @(posedge clk_cfg) begin
    cfg_root_n <= cfg_hold2;
    cfg_rst_n <= {CFG_COPIES{cfg_root_n}};
    cfg_tail_n <= {cfg_tail_n[2:0], cfg_hold2} & {4{cfg_hold2}};
  end

endmodule
