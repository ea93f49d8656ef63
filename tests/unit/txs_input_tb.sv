`timescale 1ps/1ps
module txs_input_tb;
  import txs_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              block = 1'b0;
  logic              res_valid = 1'b0;
  logic              res_ready;
  logic              res_first = 1'b0;
  logic [1:0]        res_size = '0;
  logic [XFER_W-1:0] res_data = '0;
  logic              record_taken = 1'b0;
  logic              row_valid;
  logic [XFER_W-1:0] row_data;
  logic              row_width8;
  logic              row_half;
  logic [1:0]        row_group;
  logic [1:0]        row_bank;
  logic [1:0]        row_slot;
  logic              block_valid;
  block_tag_t        block_tag;

  txs_input dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_count_n(rst_n),
    .scan_en(1'b0),
    .block(block),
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

  always #446 clk = ~clk;

  // admission model, updated at every rising edge
  int          cycle = 0;
  int          errors = 0;
  bit          m_ready;
  bit          m_in_block;
  int          m_size;
  int          m_count;
  int          m_reserved;
  int          m_number;
  int          m_last_edge;
  bit          m_row_valid;
  logic [87:0] m_row_data;
  bit          m_row_half;
  int          m_row_group;
  int          m_row_number;
  bit          m_row_width8;
  bit          m_block_valid;
  int          m_tag_number;
  int          m_tag_size;
  int          blocks_done = 0;
  int          discards = 0;
  int          replaced = 0;
  int          full_cycles = 0;
  int          slot_waits = 0;
  int          min_interval = 1000;

  function automatic int transfers(int size);
    return size == 0 ? 2 : size == 3 ? 8 : 4;
  endfunction

  task automatic model_reset();
    m_ready = 0;
    m_in_block = 0;
    m_reserved = 0;
    m_number = 0;
    m_last_edge = -1000;
    m_row_valid = 0;
    m_block_valid = 0;
  endtask

  // inputs as seen in the cycle before the edge
  task automatic model_edge(bit valid, bit first, int size, logic [87:0] data, bit taken);
    bit accept;
    accept = valid && m_ready && !block;
    m_row_valid = 0;
    m_block_valid = 0;
    if (accept && first) begin
      if (!m_in_block) begin
        m_reserved++;
      end else begin
        replaced++;
      end
      m_in_block = 1;
      m_size = size;
      m_count = 1;
      m_row_valid = 1;
      m_row_half = 0;
      m_row_group = 0;
      m_row_width8 = size[1];
    end else if (accept && m_in_block) begin
      m_row_valid = 1;
      m_row_half = m_count % 2;
      m_row_group = m_count / 2;
      m_row_width8 = m_size[1];
      m_count++;
      if (m_count == transfers(m_size)) begin
        m_in_block = 0;
        m_block_valid = 1;
        m_tag_number = m_number;
        m_tag_size = m_size;
        m_number = (m_number + 1) % 256;
        if (cycle - m_last_edge < min_interval) begin
          min_interval = cycle - m_last_edge;
        end
        m_last_edge = cycle;
        blocks_done++;
      end
    end else if (accept) begin
      discards++;
    end
    if (m_row_valid) begin
      m_row_data = data;
      m_row_number = m_number;
      if (m_block_valid) begin
        m_row_number = m_tag_number;
      end
    end
    if (taken) begin
      m_reserved--;
    end
    if (accept) begin
      m_ready = 0;
    end else if (m_in_block) begin
      m_ready = (m_count != transfers(m_size) - 1) || (cycle - m_last_edge >= SLOT_CYCLES - 1);
      if (!m_ready) begin
        slot_waits++;
      end
    end else begin
      m_ready = m_reserved < QUEUE_DEPTH;
      if (!m_ready) begin
        full_cycles++;
      end
    end
  endtask

  task automatic check(string what, logic [127:0] got, logic [127:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("cycle %0d: %s is %0h, expected %0h", cycle, what, got, want);
      end
    end
  endtask

  // compare in the middle of every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      check("res_ready", 128'(res_ready), 128'(m_ready && !block));
      check("row_valid", 128'(row_valid), 128'(m_row_valid));
      check("block_valid", 128'(block_valid), 128'(m_block_valid));
      if (m_row_valid) begin
        check("row_data", 128'(row_data), 128'(m_row_data));
        check("row_half", 128'(row_half), 128'(m_row_half));
        check("row_group", 128'(row_group), 128'(m_row_group));
        check("row_bank", 128'(row_bank), 128'(m_row_number % 4));
        check("row_slot", 128'(row_slot), 128'((m_row_number / 4) % 4));
        check("row_width8", 128'(row_width8), 128'(m_row_width8));
      end
      if (m_block_valid) begin
        check("block_tag", 128'(block_tag), 128'({8'(m_tag_number), 2'(m_tag_size), 2'(m_tag_number / 4), 2'(m_tag_number)}));
      end
    end
  end

  // the transfer register holds for the cycle after the transfer too
  logic [87:0] held_data;
  always @(negedge clk) begin
    if (rst_n && m_row_valid) begin
      held_data = row_data;
      @(negedge clk);
      check("row_data held", 128'(row_data), 128'(held_data));
    end
  end

  // stimulus, changed in the middle of the cycle
  int first_percent;
  int valid_percent;
  int taken_percent;
  int phase;

  bit block_next = 1'b0;

  task automatic step();
    bit taken;
    @(negedge clk);
    block = block_next;
    res_valid = ($urandom % 100) < valid_percent;
    res_first = ($urandom % 100) < first_percent;
    res_size = 2'($urandom);
    res_data = {$urandom, $urandom, $urandom};
    taken = (m_reserved > 0) && (($urandom % 100) < taken_percent);
    record_taken = taken;
    @(posedge clk);
    cycle++;
    model_edge(res_valid, res_first, res_size, res_data, taken);
  endtask

  // a well-formed stream of 8x8 blocks at full rate
  task automatic stream(int count);
    for (int b = 0; b < count; b++) begin
      for (int t = 0; t < 8; t++) begin
        bit sent;
        sent = 0;
        while (!sent) begin
          @(negedge clk);
          res_valid = 1;
          res_first = t == 0;
          res_size = SIZE_8X8;
          res_data = {$urandom, $urandom, $urandom};
          record_taken = m_reserved > 1;
          sent = res_ready;
          @(posedge clk);
          cycle++;
          model_edge(res_valid, res_first, res_size, res_data, record_taken);
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    cycle++;
    model_edge(0, 0, 0, '0, 0);

    // full rate: one 8x8 block per slot
    stream(20);
    if (min_interval != SLOT_CYCLES) begin
      errors++;
      $display("shortest block interval %0d, expected %0d", min_interval, SLOT_CYCLES);
    end

    // random framing with back-pressure from the record queue
    for (phase = 0; phase < 4; phase++) begin
      valid_percent = phase == 0 ? 90 : 60;
      first_percent = phase == 1 ? 40 : 15;
      taken_percent = phase == 2 ? 1 : 20;
      repeat (4000) step();
    end

    // handshake blocking forces res_ready low at once
    block_next = 1;
    repeat (20) step();
    block_next = 0;
    repeat (200) step();

    $display("blocks %0d, discards %0d, replaced %0d, full cycles %0d, slot waits %0d", blocks_done, discards, replaced, full_cycles, slot_waits);
    if (blocks_done < 300 || discards == 0 || replaced == 0 || full_cycles == 0 || slot_waits == 0) begin
      errors++;
      $display("a case was not reached");
    end
    if (errors == 0) begin
      $display("PASS txs_input_tb");
    end else begin
      $display("FAIL txs_input_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL txs_input_tb: watchdog");
    $finish;
  end

endmodule
