module txs_quant_rate_tb;

  import txs_pkg::*;
  import txs_model_pkg::*;

  localparam int BLOCKS = 700;
  localparam int RESET_BLOCK = 400;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_first;
  logic in_surv;
  logic in_last;
  block_tag_t in_tag;
  logic [7:0] in_types;
  logic [SAMPLES*COEF_W-1:0] in_coef;
  logic [SAMPLES-1:0] in_mask;
  logic [QSTEP_W-1:0] shadow_qstep;
  logic [QSCALE_W-1:0] shadow_qscale;
  logic [QROUND_W-1:0] shadow_qround;
  logic [LAMBDA_W-1:0] shadow_lambda;
  logic [RATE_ENTRIES*RATE_ENTRY_W-1:0] shadow_rate;
  logic apply_req;
  logic apply_done;
  logic rec_valid;
  logic [RECORD_W-1:0] rec_data;

  // records due, by the cycle of survivor 1's last column
  record_t due [$];
  int due_cycle [$];
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int applies = 0;
  int clamped = 0;
  int saturated = 0;
  int apply_raised = -1;
  // the unit stages the shadow settings for two cycles, so a request rises
  // two cycles after the shadow that it applies
  int raise_at = -1;
  int apply_dropped = -100;
  int settings_ready = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  txs_quant_rate u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_surv(in_surv),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_types(in_types),
    .in_coef(in_coef),
    .in_mask(in_mask),
    .shadow_qstep(shadow_qstep),
    .shadow_qscale(shadow_qscale),
    .shadow_qround(shadow_qround),
    .shadow_lambda(shadow_lambda),
    .shadow_rate(shadow_rate),
    .apply_req(apply_req),
    .apply_done(apply_done),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  task automatic check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("mismatch at %0t, %s: %0d, expected %0d", $time, name, got, want);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  function automatic settings_t random_settings(int kind);
    settings_t settings;
    settings.qstep = longint'($urandom_range(1, (kind == 0) ? 4095 : 80));
    settings.qscale = (kind == 0) ? longint'($urandom_range(65535))
                                  : 65535 / settings.qstep;
    settings.qround = longint'($urandom_range((kind == 0) ? 4095 : 30));
    settings.lambda = longint'($urandom_range((kind == 0) ? 65535 : 200));
    for (int n = 0; n < 64; n++) begin
      settings.rate[n] = longint'($urandom_range(255));
    end
    return settings;
  endfunction

  task automatic set_shadow(settings_t settings);
    shadow_qstep = QSTEP_W'(settings.qstep);
    shadow_qscale = QSCALE_W'(settings.qscale);
    shadow_qround = QROUND_W'(settings.qround);
    shadow_lambda = LAMBDA_W'(settings.lambda);
    for (int n = 0; n < 64; n++) begin
      shadow_rate[RATE_ENTRY_W*n +: RATE_ENTRY_W] = RATE_ENTRY_W'(settings.rate[n]);
    end
  endtask

  function automatic block_t random_block(int index);
    block_t block;
    block.size = $urandom_range(3);
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (index % 9 == 4) begin
          block.residual[i][j] = (((i + j) % 2) == 1) ? 1023 : -1024;
        end else if (index % 9 == 7) begin
          block.residual[i][j] = 0;
        end else begin
          block.residual[i][j] = longint'($urandom_range(2047)) - 1024;
        end
      end
    end
    return block;
  endfunction

  // checker: records in order, six cycles after survivor 1's last column;
  // the record register changes only with rec_valid, since the record queue
  // passes it to the port while it is empty
  initial begin
    record_t want;
    logic [RECORD_W-1:0] held_record;
    held_record = '0;
    forever begin
      @(posedge clk);
      #2;
      if (rst_n && !rec_valid) begin
        check("record held", longint'(rec_data != held_record), 0);
      end
      held_record = rec_data;
      if (rst_n) begin
        if (due_cycle.size() > 0 && due_cycle[0] + QR_LAT == cycle) begin
          want = due.pop_front();
          void'(due_cycle.pop_front());
          check("rec_valid", longint'(rec_valid), 1);
          check("record seq", longint'(rec_data[95:88]), longint'(want.seq));
          check("record wbits", longint'(rec_data[87:74]), longint'(want.wbits));
          check("record size", longint'(rec_data[73:72]), longint'(want.size));
          check("record rtype", longint'(rec_data[71:68]), longint'(want.rtype));
          check("record wtype", longint'(rec_data[67:64]), longint'(want.wtype));
          check("record rcost", longint'(rec_data[63:32]), longint'(want.rcost));
          check("record wcost", longint'(rec_data[31:0]), longint'(want.wcost));
        end else begin
          check("rec_valid", longint'(rec_valid), 0);
        end
      end
    end
  end

  initial begin
    settings_t active;
    settings_t shadow;
    settings_t pending;
    block_t block;
    trace_t trace;
    int first_cycle;
    int release_at;
    int seq;
    bit waiting;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_surv = 1'b0;
    in_last = 1'b0;
    in_tag = '0;
    in_types = '0;
    in_coef = '0;
    in_mask = '0;
    apply_req = 1'b0;
    active = default_settings();
    shadow = random_settings(0);
    pending = shadow;
    set_shadow(shadow);
    waiting = 1'b0;
    release_at = -1;
    seq = 0;

    // a reset loads the reset values, whatever the shadow holds
    repeat (8) begin
      tick();
    end
    rst_n = 1'b1;
    settings_ready = cycle + 2;

    for (int index = 0; index < BLOCKS; index++) begin

      // a reset in mid-traffic: blocks in flight give no record
      if (index == RESET_BLOCK) begin
        repeat (3) begin
          tick();
        end
        rst_n = 1'b0;
        apply_req = 1'b0;
        waiting = 1'b0;
        repeat (10) begin
          tick();
        end
        rst_n = 1'b1;
        due.delete();
        due_cycle.delete();
        active = default_settings();
        seq = 0;

        // an apply as soon as the staged shadow allows after the reset, and
        // a block in the next cycle: the settings copies leave reset two
        // cycles after rst_n, so the block keeps the reset values and the
        // next one takes the apply
        settings_ready = cycle + 2;
        pending = random_settings(1);
        set_shadow(pending);
        raise_at = cycle + 2;
        tick();
      end

      block = random_block(index);
      first_cycle = cycle;

      // an apply raised before this block's first column takes effect on it
      if (apply_raised >= 0 && apply_raised < first_cycle && settings_ready < first_cycle
          && waiting) begin
        active = pending;
        applies++;
        waiting = 1'b0;
      end
      search(block, active, seq, trace);
      if (trace.error_clamped) begin
        clamped++;
      end
      if (trace.cost_saturated) begin
        saturated++;
      end

      for (int column = 0; column < 16; column++) begin
        bit s;
        s = 1'(column / 8);
        in_valid = 1'b1;
        in_surv = s;
        in_first = (column % 8 == 0);
        in_last = (column % 8 == 7);
        in_tag = '{seq: 8'(seq), size: 2'(block.size), slot: 2'($urandom), bank: 2'($urandom)};
        in_types = {4'(trace.survivor_type[1]), 4'(trace.survivor_type[0])};
        for (int m = 0; m < 8; m++) begin
          in_mask[m] = m < block_height(block.size) && column % 8 < block_width(block.size);
          in_coef[COEF_W*m +: COEF_W] =
              16'(trace.coef[trace.survivor_row[s]][trace.survivor_col[s]][m][column % 8]);
        end
        if (column == 15) begin
          due.push_back(trace.record);
          due_cycle.push_back(cycle);
        end

        // apply requests: raised at a random column, held until apply_done,
        // dropped a few cycles later as the register port would
        if (raise_at >= 0 && cycle >= raise_at) begin
          apply_req = 1'b1;
          apply_raised = cycle;
          waiting = 1'b1;
          raise_at = -1;
        end else if (!waiting && apply_req == 1'b0 && release_at < 0 && raise_at < 0
                     && cycle > apply_dropped + 4 && $urandom_range(40) == 0) begin
          pending = random_settings($urandom_range(1));
          set_shadow(pending);
          raise_at = cycle + 2;
        end
        tick();
        if (apply_done) begin
          check("apply_done while requested", longint'(apply_req), 1);
          release_at = cycle + 3;
        end
        if (cycle == release_at) begin
          apply_req = 1'b0;
          apply_dropped = cycle;
          release_at = -1;
          if (index % 5 == 0) begin
            shadow = random_settings(0);
            set_shadow(shadow);
          end
        end
      end
      seq = (seq + 1) % 256;

      // gaps between blocks, also while an apply is pending
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_last = 1'($urandom);
      in_surv = 1'($urandom);
      in_coef = {4{32'($urandom)}};
      in_mask = 8'($urandom);
      in_tag = block_tag_t'($urandom);
      in_types = 8'($urandom);
      if (index % 4 == 1) begin
        repeat ($urandom_range(1, 12)) begin
          tick();
          if (apply_done) begin
            release_at = cycle + 3;
          end
          if (cycle == release_at) begin
            apply_req = 1'b0;
            apply_dropped = cycle;
            release_at = -1;
          end
        end
      end
    end
    repeat (12) begin
      tick();
    end

    $display("applies %0d, blocks with a clamped error %0d, with a saturated cost %0d",
             applies, clamped, saturated);
    $display("txs_quant_rate_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || applies < 5 || clamped == 0 || saturated == 0 || due.size() != 0) begin
      $fatal(1, "txs_quant_rate_tb failed");
    end
    $finish;
  end

endmodule
