`timescale 1ns/1ps

module txs_xprop_tb;

  localparam real CORE_PERIOD = 0.893;
  localparam real CFG_PERIOD = 4.0;
  localparam int RESET_CFG_CYCLES = 12;
  localparam int BLOCK_WAIT_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic res_valid;
  wire  res_ready;
  logic res_first;
  logic [1:0] res_size;
  logic [87:0] res_data;
  wire  dec_valid;
  logic dec_ready;
  wire  [95:0] dec_data;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire  cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;

  txs dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_size(res_size),
    .res_data(res_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  // the control outputs are watched from the second edge of their clock
  // after their reset falls
  int core_edges_in_reset = 0;
  int cfg_edges_in_reset = 0;
  bit core_watched = 1'b0;
  bit cfg_watched = 1'b0;
  int core_checks = 0;
  int cfg_checks = 0;
  int unknowns = 0;
  int records = 0;
  int unknown_records = 0;
  bit unknown_start = 1'b0;

  // the run proves nothing unless the outputs start unknown
  initial begin
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    unknown_start = $isunknown({res_ready, dec_valid, cfg_ack});
    $display("control outputs at the first edge: res_ready %b, dec_valid %b, cfg_ack %b",
             res_ready, dec_valid, cfg_ack);
  end

  always @(posedge clk_core) begin
    if (core_watched) begin
      core_checks++;
      if ($isunknown(res_ready) || $isunknown(dec_valid)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("%t: res_ready %b, dec_valid %b", $realtime, res_ready, dec_valid);
        end
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        records++;
        if ($isunknown(dec_data)) begin
          unknown_records++;
          $display("%t: record %h", $realtime, dec_data);
        end
      end
    end
    if (rst_core_n === 1'b0) begin
      core_edges_in_reset++;
      if (core_edges_in_reset == 2) begin
        core_watched <= 1'b1;
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_watched) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("%t: cfg_ack %b", $realtime, cfg_ack);
        end
      end
    end
    if (rst_cfg_n === 1'b0) begin
      cfg_edges_in_reset++;
      if (cfg_edges_in_reset == 2) begin
        cfg_watched <= 1'b1;
      end
    end
  end

  // one 8x8 block, each transfer taken when res_ready is high
  task automatic send_block();
    for (int row = 0; row < 8; row++) begin
      res_valid <= 1'b1;
      res_first <= (row == 0);
      res_size <= 2'd3;
      for (int n = 0; n < 8; n++) begin
        res_data[11*n +: 11] <= 11'(row * 37 - n * 101);
      end
      do begin
        @(posedge clk_core);
      end while (res_ready !== 1'b1);
      res_valid <= 1'b0;
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value);
    @(posedge clk_cfg);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= value;
    cfg_req <= 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (cfg_ack !== 1'b1);
    cfg_req <= 1'b0;
    do begin
      @(posedge clk_cfg);
    end while (cfg_ack !== 1'b0);
  endtask

  int acknowledged = 0;

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    res_valid = 1'b0;
    res_first = 1'b0;
    res_size = 2'd0;
    res_data = '0;
    dec_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    // both resets from the unknown start, released apart
    #(RESET_CFG_CYCLES * CFG_PERIOD + 0.31);
    rst_cfg_n = 1'b1;
    #(1.13);
    rst_core_n = 1'b1;

    // two blocks and three register accesses, or a time-out
    fork
      begin
        fork
          begin
            repeat (40) @(posedge clk_core);
            send_block();
            send_block();
          end
          begin
            access(1'b1, 8'h00, 32'd52);
            acknowledged++;
            access(1'b0, 8'h00, 32'd0);
            acknowledged++;
            access(1'b1, 8'h04, 32'd0);
            acknowledged++;
          end
        join
      end
      begin
        repeat (TRAFFIC_CYCLES) @(posedge clk_core);
        $display("traffic did not finish in %0d cycles", TRAFFIC_CYCLES);
      end
    join_any
    disable fork;
    repeat (BLOCK_WAIT_CYCLES) @(posedge clk_core);

    $display("clk_core edges watched %0d, clk_cfg edges watched %0d, unknown control outputs %0d",
             core_checks, cfg_checks, unknowns);
    $display("records %0d (%0d with unknown bits), register accesses acknowledged %0d",
             records, unknown_records, acknowledged);
    if (!unknown_start) begin
      $error("XPROP FAIL: the control outputs did not start unknown");
    end else if (unknowns != 0) begin
      $error("XPROP FAIL: a control output was unknown after reset");
    end else if (records != 2 || acknowledged != 3) begin
      $error("XPROP FAIL: expected 2 records and 3 acknowledged accesses");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
