`timescale 1ps/1ps
module txs_reset_tb;
  import txs_pkg::*;

  localparam int PORT_COPIES = 5 + RATE_ENTRIES / 2;
  localparam int COPIES = 2 + PORT_COPIES;
  localparam int PIPE = 60;

  logic                   clk_core = 1'b0;
  logic                   clk_cfg = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   rst_cfg_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   core_block;
  logic [COPIES-1:0]      core_rst_n;
  logic                   cfg_block;
  logic                   cfg_arst_n;
  logic [0:0]             cfg_rst_n;
  logic                   res_valid = 1'b0;
  logic                   res_ready;
  logic                   res_first = 1'b0;
  logic [1:0]             res_size = SIZE_8X8;
  logic [XFER_W-1:0]      res_data = '0;
  logic                   record_taken;
  logic                   row_valid;
  logic [XFER_W-1:0]      row_data;
  logic                   row_width8;
  logic                   row_half;
  logic [1:0]             row_group;
  logic [1:0]             row_bank;
  logic [1:0]             row_slot;
  logic                   block_valid;
  block_tag_t             block_tag;
  logic                   rec_valid;
  logic [RECORD_W-1:0]    rec_data;
  logic                   dec_valid;
  logic                   dec_ready = 1'b0;
  logic [RECORD_W-1:0]    dec_data;
  logic                   cfg_req = 1'b0;
  logic                   cfg_we = 1'b0;
  logic [7:0]             cfg_addr = '0;
  logic [15:0]            cfg_wdata = '0;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic [QSTEP_W-1:0]     shadow_qstep;
  logic [QSCALE_W-1:0]    shadow_qscale;
  logic [QROUND_W-1:0]    shadow_qround;
  logic [LAMBDA_W-1:0]    shadow_lambda;
  logic [RATE_ENTRIES*RATE_ENTRY_W-1:0] shadow_rate;
  logic                   apply_req;

  txs_reset_ctrl #(
    .CORE_COPIES(COPIES),
    .CFG_COPIES(1)
  ) u_reset_ctrl (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .core_block(core_block),
    .core_rst_n(core_rst_n),
    .cfg_block(cfg_block),
    .cfg_arst_n(cfg_arst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  txs_input u_input (
    .clk(clk_core),
    .rst_n(core_rst_n[0]),
    .rst_count_n(core_rst_n[0]),
    .scan_en(1'b0),
    .block(core_block),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_size(res_size),
    .res_data(res_data),
    .record_taken(record_taken),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_width8(row_width8),
    .row_half(row_half),
    .row_group(row_group),
    .row_bank(row_bank),
    .row_slot(row_slot),
    .block_valid(block_valid),
    .block_tag(block_tag)
  );

  txs_out_queue u_out_queue (
    .clk(clk_core),
    .rst_n(core_rst_n[1]),
    .scan_en(1'b0),
    .block(core_block),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .record_taken(record_taken)
  );

  txs_cfg_port u_cfg_port (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n[2 +: PORT_COPIES]),
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n[0]),
    .cfg_block(cfg_block),
    .cfg_arst_n(cfg_arst_n),
    .core_block(core_block),
    .scan_en(1'b0),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .shadow_qstep(shadow_qstep),
    .shadow_qscale(shadow_qscale),
    .shadow_qround(shadow_qround),
    .shadow_lambda(shadow_lambda),
    .shadow_rate(shadow_rate),
    .apply_req(apply_req),
    .apply_done(apply_req)
  );

  always #446 clk_core = ~clk_core;
  initial begin
    #1313;
    forever #2000 clk_cfg = ~clk_cfg;
  end

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("%0t: %s", $time, what);
    end
  endtask

  // edges of each clock since its reset pin fell
  int  core_edges = 0;
  int  cfg_edges = 0;
  bit  powered = 0;

  always @(posedge clk_core) begin
    core_edges = rst_core_n ? 0 : core_edges + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_edges = (rst_cfg_n && rst_core_n) ? 0 : cfg_edges + 1;
  end

  // handshake outputs, sampled in mid-cycle; the tree must be out of reset
  // for a whole cycle before the outputs are released
  logic tree_out_before = 1'b0;

  always @(negedge clk_core) begin
    if (powered) begin
      if (!core_block && !tree_out_before) begin
        fail("handshake outputs released in the cycle the reset tree left reset");
      end
      if (core_edges >= 2 && (res_ready || dec_valid)) begin
        fail("res_ready or dec_valid high from the second edge of a core reset");
      end
      if (!core_block && core_rst_n != '1) begin
        fail("handshake outputs released before the reset tree");
      end
      if (res_ready && !core_rst_n[0]) begin
        fail("res_ready high while the input is in reset");
      end
      if (dec_valid && !core_rst_n[1]) begin
        fail("dec_valid high while the queue is in reset");
      end
    end
    tree_out_before = core_rst_n == '1;
  end

  always @(negedge clk_cfg) begin
    if (powered) begin
      if (cfg_edges >= 2 && cfg_ack) begin
        fail("cfg_ack high from the second clk_cfg edge of a reset");
      end
      if (!cfg_block && !cfg_rst_n[0]) begin
        fail("cfg_ack released before the register port reset copy");
      end
    end
  end

  // pipeline stand-in: a record 60 cycles after each block, lost in a core
  // reset like every block in flight
  int          pipe_seq [PIPE];
  bit          pipe_valid [PIPE];
  int          expect_seq = 0;
  int          records = 0;

  assign rec_valid = pipe_valid[PIPE - 1];
  assign rec_data = {8'(pipe_seq[PIPE - 1]), 88'd0};

  always @(posedge clk_core) begin
    for (int k = PIPE - 1; k > 0; k--) begin
      pipe_valid[k] <= pipe_valid[k - 1] && core_rst_n[1];
      pipe_seq[k] <= pipe_seq[k - 1];
    end
    pipe_valid[0] <= block_valid && core_rst_n[1];
    pipe_seq[0] <= block_tag.seq;
  end

  // residual stream of 8x8 blocks, with a block's first transfer marked;
  // a handshake is counted from the values of the cycle before
  int  transfer = 0;
  bit  traffic = 0;
  int  ready_percent = 50;
  bit  ready_seen = 0;

  always @(negedge clk_core) begin
    if (res_valid && ready_seen) begin
      transfer = (transfer + 1) % 8;
    end
    ready_seen = res_ready;
    res_valid = traffic;
    res_first = transfer == 0;
    res_data = {$urandom, $urandom, $urandom};
    dec_ready = ($urandom % 100) < ready_percent;
    if (powered && dec_valid && dec_ready) begin
      if (dec_data[95:88] !== 8'(expect_seq)) begin
        fail($sformatf("record %0d, expected %0d", dec_data[95:88], expect_seq));
      end
      expect_seq = (expect_seq + 1) % 256;
      records++;
    end
  end

  // four-phase register port master
  task automatic access(bit we, logic [7:0] addr, logic [15:0] data, output logic [31:0] rdata);
    @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
    end
    rdata = cfg_rdata;
    cfg_req = 0;
    while (cfg_ack) begin
      @(negedge clk_cfg);
    end
  endtask

  // a core reset in mid-traffic, then traffic again at once
  task automatic core_reset(int cycles, bit with_cfg);
    #($urandom % 893);
    rst_core_n = 0;
    if (with_cfg) begin
      rst_cfg_n = 0;
    end
    repeat (cycles) @(posedge clk_core);
    #($urandom % 893);
    rst_core_n = 1;
    if (with_cfg) begin
      fork
        begin
          repeat (4) @(posedge clk_cfg);
          rst_cfg_n = 1;
        end
      join_none
    end
  endtask

  // the first cycle in which res_ready is high after a core reset starts a
  // new block numbered 0
  task automatic after_core_reset();
    transfer = 0;
    ready_seen = 0;
    expect_seq = 0;
    while (!res_ready) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    #1;
    if (!row_valid || row_bank !== 2'd0 || row_slot !== 2'd0 || row_half !== 1'b0) begin
      fail($sformatf("the first transfer after a core reset did not start block 0: row_valid %b bank %0d slot %0d half %b first %b", row_valid, row_bank, row_slot, row_half, res_first));
    end
  endtask

  initial begin
    int          seed;
    logic [31:0] rdata;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < PIPE; k++) begin
      pipe_valid[k] = 0;
    end

    repeat (12) @(posedge clk_cfg);
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (4) @(posedge clk_cfg);
    powered = 1;

    // settings away from their reset values, then traffic until the queue
    // and all reservations are full
    access(1'b1, ADDR_QSTEP, 16'd77, rdata);
    access(1'b1, 8'(ADDR_RATE_BASE + 5), 16'd9, rdata);
    traffic = 1;
    ready_percent = 0;
    repeat (400) @(negedge clk_core);
    if (res_ready) begin
      fail("res_ready high with every queue entry reserved");
    end

    // core reset: reservations and records gone, settings back, numbering
    // from 0, and the first transfer taken at once
    core_reset(8, 1'b0);
    after_core_reset();
    ready_percent = 60;
    if (shadow_qstep !== QSTEP_RESET || shadow_rate[8*5 +: 8] !== rate_reset(5)) begin
      fail("settings not back to their reset values");
    end

    // resets of each domain at random phases of traffic
    repeat (30) begin
      repeat (50 + $urandom % 300) @(negedge clk_core);
      case ($urandom % 3)
        0: begin
          core_reset(8 + $urandom % 20, 1'b0);
          after_core_reset();
        end
        1: begin
          access(1'b1, ADDR_LAMBDA, 16'($urandom), rdata);
          #($urandom % 4000);
          rst_cfg_n = 0;
          repeat (8 + $urandom % 4) @(posedge clk_cfg);
          rst_cfg_n = 1;
          access(1'b0, ADDR_LAMBDA, 16'd0, rdata);
          if (rdata[15:0] !== shadow_lambda) begin
            fail("register port reset touched a setting");
          end
        end
        default: begin
          core_reset(8 + $urandom % 20, 1'b1);
          after_core_reset();
        end
      endcase
    end

    // test mode hands the pins straight to the handshake blocking
    traffic = 0;
    repeat (100) @(negedge clk_core);
    test_mode = 1;
    @(negedge clk_core);
    rst_core_n = 0;
    #1;
    if (u_reset_ctrl.core_sync_n !== 1'b0) begin
      fail("test mode does not take the reset pin");
    end
    repeat (8) @(posedge clk_core);
    rst_core_n = 1;
    #1;
    if (u_reset_ctrl.core_sync_n !== 1'b1) begin
      fail("test mode does not release with the reset pin");
    end
    repeat (4) @(posedge clk_core);
    test_mode = 0;
    repeat (20) @(negedge clk_core);

    $display("records %0d", records);
    if (records < 100) begin
      fail("too few records");
    end
    if (errors == 0) begin
      $display("PASS txs_reset_tb");
    end else begin
      $display("FAIL txs_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL txs_reset_tb: watchdog");
    $finish;
  end

endmodule
