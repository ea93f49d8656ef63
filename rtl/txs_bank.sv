module txs_bank
  import txs_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0]      wdata,
  output logic [WORD_W-1:0]      rdata
);

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

endmodule
