module txs (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic        res_first,
  input  logic [1:0]  res_size,
  input  logic [87:0] res_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [95:0] dec_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // res_ready is loaded only by a transfer and never reset
  always_ff @(posedge clk_core) begin
    if (res_valid) begin
      res_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  assign dec_data = '0;
  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
