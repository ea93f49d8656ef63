`timescale 1ns/1ps

module txs_scan_tb;

  import txs_scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED = 256;

  function automatic int longest();
    int value;
    value = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (CHAIN_LENGTH[n] > value) begin
        value = CHAIN_LENGTH[n];
      end
    end
    return value;
  endfunction

  localparam int EDGES = longest() + COMPARED;

  // both clocks from one tester clock, in phase
  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               res_ready;
  wire               dec_valid;
  wire  [95:0]       dec_data;
  wire               cfg_ack;
  wire  [31:0]       cfg_rdata;

  txs dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_cfg(clk),
    .rst_cfg_n(1'b1),
    .res_valid(1'b0),
    .res_ready(res_ready),
    .res_first(1'b0),
    .res_size(2'd0),
    .res_data(88'd0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(dec_data),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a 16-bit LFSR per chain, each from its own seed
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][EDGES+1];

  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  initial begin
    clk = 1'b0;
    for (int n = 0; n < CHAINS; n++) begin
      lfsr[n] = 16'hace1 ^ 16'(n * 16'h1357);
      mismatches[n] = 0;
      unknowns[n] = 0;
      checked[n] = 0;
    end
    scan_in = '0;

    // bit k is offered before edge k, and after edge k a chain of length L
    // shows bit k - L + 1 at its output
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      for (int n = 0; n < CHAINS; n++) begin
        lfsr[n] = step(lfsr[n]);
        sent[n][edge_index] = lfsr[n][0];
        scan_in[n] = lfsr[n][0];
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      for (int n = 0; n < CHAINS; n++) begin
        if (edge_index >= CHAIN_LENGTH[n]) begin
          logic expected;
          expected = sent[n][edge_index - CHAIN_LENGTH[n] + 1] ^ CHAIN_INVERTED[n];
          checked[n]++;
          if ($isunknown(scan_out[n])) begin
            unknowns[n]++;
          end else if (scan_out[n] !== expected) begin
            mismatches[n]++;
          end
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int n = 0; n < CHAINS; n++) begin
        $display("chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong, %0d unknown",
                 n, CHAIN_LENGTH[n], CHAIN_INVERTED[n], checked[n], mismatches[n], unknowns[n]);
        if (mismatches[n] != 0 || unknowns[n] != 0 || checked[n] < COMPARED) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN PASS: %0d chains, %0d bits each after the chain length", CHAINS, COMPARED);
      end
    end
    $finish;
  end

endmodule
