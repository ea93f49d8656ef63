`timescale 1ps/1ps
module txs_cfg_port_tb;
  import txs_pkg::*;

  localparam int COPIES = 5 + RATE_ENTRIES / 2;

  logic                                 clk_core = 1'b0;
  logic                                 clk_cfg = 1'b0;
  logic                                 rst_core_n = 1'b0;
  logic                                 rst_cfg_n = 1'b0;
  logic                                 cfg_req = 1'b0;
  logic                                 cfg_we = 1'b0;
  logic [7:0]                           cfg_addr = '0;
  logic [31:0]                          cfg_wdata = '0;
  logic                                 cfg_ack;
  logic [31:0]                          cfg_rdata;
  logic [QSTEP_W-1:0]                   shadow_qstep;
  logic [QSCALE_W-1:0]                  shadow_qscale;
  logic [QROUND_W-1:0]                  shadow_qround;
  logic [LAMBDA_W-1:0]                  shadow_lambda;
  logic [RATE_ENTRIES*RATE_ENTRY_W-1:0] shadow_rate;
  logic                                 apply_req;
  logic                                 apply_done = 1'b0;
  logic                                 core_block;
  logic [COPIES-1:0]                    core_rst_n;
  logic                                 cfg_block;
  logic                                 cfg_arst_n;
  logic [0:0]                           cfg_rst_n;

  txs_reset_ctrl #(
    .CORE_COPIES(COPIES),
    .CFG_COPIES(1)
  ) u_reset_ctrl (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(1'b0),
    .core_block(core_block),
    .core_rst_n(core_rst_n),
    .cfg_block(cfg_block),
    .cfg_arst_n(cfg_arst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  txs_cfg_port dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n[0]),
    .cfg_block(cfg_block),
    .cfg_arst_n(cfg_arst_n),
    .core_block(core_block),
    .scan_en(1'b0),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[15:0]),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .shadow_qstep(shadow_qstep),
    .shadow_qscale(shadow_qscale),
    .shadow_qround(shadow_qround),
    .shadow_lambda(shadow_lambda),
    .shadow_rate(shadow_rate),
    .apply_req(apply_req),
    .apply_done(apply_done)
  );

  // asynchronous clocks, 893 ps and 4 ns unless the core's is set slower
  int core_half_ps = 446;

  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    forever #(core_half_ps) clk_core = ~clk_core;
  end

  initial begin
    #777;
    forever #2000 clk_cfg = ~clk_cfg;
  end

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("%0t: %s", $time, what);
    end
  endtask

  // register model
  logic [15:0] model [256];

  function automatic logic [15:0] mask(logic [7:0] addr);
    if (addr == ADDR_QSTEP || addr == ADDR_QROUND) begin
      return 16'h0fff;
    end else if (addr == ADDR_QSCALE || addr == ADDR_LAMBDA) begin
      return 16'hffff;
    end else if (addr[7:6] == 2'b01) begin
      return 16'h00ff;
    end
    return 16'h0000;
  endfunction

  task automatic model_defaults();
    for (int a = 0; a < 256; a++) begin
      model[a] = '0;
    end
    model[ADDR_QSTEP] = 16'(QSTEP_RESET);
    model[ADDR_QSCALE] = 16'(QSCALE_RESET);
    model[ADDR_QROUND] = 16'(QROUND_RESET);
    model[ADDR_LAMBDA] = 16'(LAMBDA_RESET);
    for (int n = 0; n < RATE_ENTRIES; n++) begin
      model[ADDR_RATE_BASE + n] = 16'(rate_reset(n));
    end
  endtask

  function automatic logic [15:0] shadow(logic [7:0] addr);
    if (addr == ADDR_QSTEP) begin
      return 16'(shadow_qstep);
    end else if (addr == ADDR_QSCALE) begin
      return shadow_qscale;
    end else if (addr == ADDR_QROUND) begin
      return 16'(shadow_qround);
    end else if (addr == ADDR_LAMBDA) begin
      return shadow_lambda;
    end else if (addr[7:6] == 2'b01) begin
      return 16'(shadow_rate[RATE_ENTRY_W*addr[5:0] +: RATE_ENTRY_W]);
    end
    return '0;
  endfunction

  task automatic check_shadows(string when);
    for (int a = 0; a < 256; a++) begin
      if (mask(8'(a)) != 0 && shadow(8'(a)) !== model[a]) begin
        fail($sformatf("%s: shadow %02h is %0h, expected %0h", when, a, shadow(8'(a)), model[a]));
      end
    end
  endtask

  // apply responder: apply_done after 0 to 70 core cycles
  int  apply_count = 0;
  bit  apply_pending = 0;
  int  apply_wait;
  int  apply_credit = 0;
  bit  apply_open = 0;
  logic [15:0] apply_snapshot [256];

  // A core reset also resets the port's clk_cfg side, which then forwards a
  // request that is still high once more. The core may have performed the
  // APPLY before the clk_cfg side saw the reset, so it may be performed twice.
  always @(negedge clk_cfg) begin
    if (!cfg_rst_n[0] && apply_open) begin
      apply_credit = 1;
    end
  end

  always @(negedge clk_core) begin
    apply_done = 0;
    if (!core_rst_n[0]) begin
      apply_pending = 0;
    end else if (apply_pending) begin
      for (int a = 0; a < 256; a++) begin
        if (mask(8'(a)) != 0 && shadow(8'(a)) !== apply_snapshot[a]) begin
          fail("shadow changed while an apply was pending");
        end
      end
      if (!apply_req) begin
        fail("apply_req fell before apply_done");
      end
      if (apply_wait == 0) begin
        apply_done = 1;
        apply_pending = 0;
        apply_count++;
      end else begin
        apply_wait--;
      end
    end else if (apply_req) begin
      if (apply_credit == 0) begin
        fail("apply_req without a write to APPLY");
      end else begin
        apply_credit--;
      end
      apply_pending = 1;
      apply_wait = $urandom % 71;
      for (int a = 0; a < 256; a++) begin
        apply_snapshot[a] = shadow(8'(a));
      end
    end
  end

  // cfg_ack rises only while a request is up, and is low from the second
  // clk_cfg edge after either reset falls
  logic ack_before = 1'b0;
  int   reset_edges = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n || !rst_core_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  always @(posedge clk_cfg) begin
    #100;
    if (cfg_ack && !ack_before && !cfg_req) begin
      fail("cfg_ack rose without a request");
    end
    if (reset_edges >= 2 && cfg_ack) begin
      fail("cfg_ack high in reset");
    end
    ack_before = cfg_ack;
  end

  // four-phase master on clk_cfg; returns 0 if a register port reset ended
  // the access
  int phase = 0;
  int access_min = 1000;
  int access_max = 0;
  int accesses = 0;

  task automatic access(bit we, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit done);
    int cycles;
    done = 0;
    rdata = 'x;
    @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    repeat ($urandom % 2) @(negedge clk_cfg);
    cfg_req = 1;
    if (we && addr == ADDR_APPLY) begin
      apply_credit++;
      apply_open = 1;
    end
    cycles = 0;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
      cycles++;
      if (!rst_cfg_n) begin
        cfg_req = 0;
        apply_open = 0;
        return;
      end
      if (cycles > 400) begin
        fail("no acknowledge");
        cfg_req = 0;
        return;
      end
    end
    rdata = cfg_rdata;
    if (phase == 0 && !(we && addr == ADDR_APPLY)) begin
      if (cycles < access_min) begin
        access_min = cycles;
      end
      if (cycles > access_max) begin
        access_max = cycles;
      end
    end
    accesses++;
    done = 1;
    repeat ($urandom % 3) begin
      @(negedge clk_cfg);
      if (cfg_rdata !== rdata) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    cfg_req = 0;
    apply_open = 0;
    while (cfg_ack) begin
      @(negedge clk_cfg);
    end
    // the core serves one access at a time, so any apply of an earlier
    // access cut short by a reset has been issued by now
    apply_credit = 0;
  endtask

  function automatic logic [7:0] random_addr();
    case ($urandom % 6)
      0, 1: return 8'($urandom % 5);
      2, 3: return 8'(ADDR_RATE_BASE + ($urandom % RATE_ENTRIES));
      4: return 8'(5 + $urandom % 3);
      default: return 8'($urandom);
    endcase
  endfunction

  // one checked access
  task automatic checked_access(bit we, logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    access(we, addr, data, rdata, done);
    if (!done) begin
      return;
    end
    if (we) begin
      model[addr] = data[15:0] & mask(addr);
      if (rdata !== 32'd0) begin
        fail($sformatf("write to %02h returned %0h", addr, rdata));
      end
    end else if (rdata !== {16'd0, model[addr]}) begin
      fail($sformatf("read of %02h returned %0h, expected %0h", addr, rdata, model[addr]));
    end
    check_shadows($sformatf("after access to %02h", addr));
  endtask

  task automatic random_access();
    bit          we;
    logic [7:0]  addr;
    we = $urandom % 2;
    addr = random_addr();
    checked_access(we, addr, {$urandom});
  endtask

  // resets
  task automatic cfg_reset(int cycles);
    #($urandom % 4000);
    rst_cfg_n = 0;
    repeat (cycles) @(posedge clk_cfg);
    #($urandom % 4000);
    rst_cfg_n = 1;
  endtask

  task automatic core_reset(int cycles);
    #($urandom % (2 * core_half_ps));
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    #($urandom % (2 * core_half_ps));
    rst_core_n = 1;
  endtask

  // after a reset ends, the next access starts in the first clk_cfg cycle
  task automatic access_after_reset(logic [7:0] addr, logic [31:0] data, bit either);
    logic [31:0] rdata;
    bit          done;
    logic [15:0] value;
    access(1'b1, addr, data, rdata, done);
    if (!done) begin
      fail("access after a reset was not done");
      return;
    end
    access(1'b0, addr, 0, rdata, done);
    value = data[15:0] & mask(addr);
    if (rdata[15:0] !== value && !(either && rdata[15:0] === model[addr])) begin
      fail($sformatf("after a reset %02h reads %0h", addr, rdata));
    end
    model[addr] = rdata[15:0];
  endtask

  initial begin
    int          seed;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          done;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_defaults();
    repeat (10) @(posedge clk_cfg);
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (6) @(posedge clk_cfg);
    check_shadows("after power-up");

    // reset values and plain traffic
    for (int a = 0; a < 256; a++) begin
      checked_access(1'b0, 8'(a), 0);
    end
    repeat (600) begin
      random_access();
      repeat ($urandom % 3) @(negedge clk_cfg);
    end
    if (apply_count == 0) begin
      fail("no apply");
    end

    // register port reset in mid-access, then an access at once; a write
    // that was performed stays performed and nothing else changes
    phase = 1;
    repeat (40) begin
      addr = random_addr();
      data = {$urandom};
      fork
        begin
          access(1'b1, addr, data, rdata, done);
          if (done) begin
            model[addr] = data[15:0] & mask(addr);
          end
        end
        cfg_reset(8 + $urandom % 4);
      join
      if (!done) begin
        rdata = {16'd0, model[addr]};
        access(1'b0, addr, 0, rdata, done);
        if (rdata[15:0] !== model[addr] && rdata[15:0] !== (data[15:0] & mask(addr))) begin
          fail($sformatf("%02h reads %0h after a register port reset", addr, rdata));
        end
        model[addr] = rdata[15:0];
      end
      check_shadows("after a register port reset");
      random_access();
    end

    // a register port reset while an apply waits, then another access
    repeat (10) begin
      fork
        begin
          access(1'b1, ADDR_APPLY, 0, rdata, done);
        end
        begin
          wait (apply_pending);
          rst_cfg_n = 0;
          repeat (8) @(posedge clk_cfg);
          rst_cfg_n = 1;
        end
      join
      access_after_reset(random_addr(), {$urandom}, 1'b0);
      check_shadows("after a reset during an apply");
    end

    // core reset in mid-access; the access held up by the master is done
    // again after the reset, and the settings return to their reset values
    phase = 2;
    repeat (30) begin
      addr = random_addr();
      data = {$urandom};
      fork
        access(1'b1, addr, data, rdata, done);
        core_reset(($urandom % 2) ? 8 : 8 + $urandom % 40);
      join
      model_defaults();
      access(1'b0, addr, 0, rdata, done);
      if (rdata[15:0] !== model[addr] && rdata[15:0] !== (data[15:0] & mask(addr))) begin
        fail($sformatf("%02h reads %0h after a core reset", addr, rdata));
      end
      model[addr] = rdata[15:0];
      check_shadows("after a core reset");
      random_access();
    end

    // a short core reset just after the core acknowledged a write
    repeat (30) begin
      addr = 8'(ADDR_RATE_BASE + ($urandom % RATE_ENTRIES));
      data = {$urandom};
      fork
        access(1'b1, addr, data, rdata, done);
        begin
          wait (dut.core_ack);
          repeat ($urandom % 4) @(posedge clk_core);
          core_reset(8);
        end
      join
      model_defaults();
      model[addr] = shadow(addr);
      if (model[addr] !== (data[15:0] & mask(addr)) && model[addr] !== 16'(rate_reset(addr - ADDR_RATE_BASE))) begin
        fail("write lost its value after a short core reset");
      end
      repeat (5) begin
        random_access();
      end
    end

    // both resets together, then an access at once
    repeat (5) begin
      fork
        core_reset(10);
        cfg_reset(10);
      join
      model_defaults();
      access_after_reset(ADDR_LAMBDA, {$urandom}, 1'b0);
      check_shadows("after both resets");
    end

    $display("accesses %0d, applies %0d, access time %0d to %0d clk_cfg cycles", accesses, apply_count, access_min, access_max);
    if (errors == 0) begin
      $display("PASS txs_cfg_port_tb");
    end else begin
      $display("FAIL txs_cfg_port_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL txs_cfg_port_tb: watchdog");
    $finish;
  end

endmodule
