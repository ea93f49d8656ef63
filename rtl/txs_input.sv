module txs_input
  import txs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_count_n,
  input  logic              scan_en,
  input  logic              block,
  input  logic              res_valid,
  output logic              res_ready,
  input  logic              res_first,
  input  logic [1:0]        res_size,
  input  logic [XFER_W-1:0] res_data,
  input  logic              record_taken,
  output logic              row_valid,
  output logic [XFER_W-1:0] row_data,
  output logic              row_width8,
  output logic              row_half,
  output logic [1:0]        row_group,
  output logic [1:0]        row_bank,
  output logic [1:0]        row_slot,
  output logic              block_valid,
  output block_tag_t        block_tag
);

  localparam int TIMER_W = $clog2(SLOT_CYCLES);
  localparam logic [TIMER_W-1:0] TIMER_FULL = TIMER_W'(SLOT_CYCLES - 1);
  localparam logic [TIMER_W-1:0] TIMER_OPEN = TIMER_W'(SLOT_CYCLES - 2);
  localparam logic [3:0] QUEUE_FULL = 4'(QUEUE_DEPTH);

  logic                ready_q;
  logic                in_block;
  logic [1:0]          size;
  logic [2:0]          count;
  logic [7:0]          number;
  logic [TIMER_W-1:0]  timer;
  logic [3:0]          reserved;
  logic                freed;
  logic [3:0]          held;

  logic       accept;
  logic       starts;
  logic       continues;
  logic       completes;
  logic       reserves;
  logic       take_row;
  logic [2:0] last_index;
  logic       next_is_last;
  logic       slot_open;
  logic       ready_next;

  // framing
  always_comb begin
    case (size)
      SIZE_4X4: last_index = 3'd1;
      SIZE_4X8: last_index = 3'd3;
      SIZE_8X4: last_index = 3'd3;
      default:  last_index = 3'd7;
    endcase
  end

  assign res_ready = ready_q & ~block;
  assign accept = res_valid & res_ready;
  assign starts = accept & res_first;
  assign continues = accept & ~res_first & in_block;
  assign completes = continues & (count == last_index);
  assign reserves = starts & ~in_block;
  assign take_row = starts | continues;

  // admission; a record taken at an edge is counted off a cycle later, so
  // dec_ready reaches only res_ready and one register
  assign held = reserved - {3'd0, freed};
  assign next_is_last = count == last_index;
  assign slot_open = timer >= TIMER_OPEN;

  always_comb begin
    if (accept) begin
      ready_next = 1'b0;
    end else if (in_block) begin
      ready_next = ~next_is_last | slot_open;
    end else begin
      ready_next = (held != QUEUE_FULL) | record_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_block <= 1'b0;
      reserved <= '0;
      freed <= 1'b0;
      row_valid <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      row_valid <= take_row;
      block_valid <= completes;

      if (starts) begin
        in_block <= 1'b1;
      end else if (completes) begin
        in_block <= 1'b0;
      end

      freed <= record_taken;
      reserved <= held + {3'd0, reserves};
    end
  end

  // block number and slot timer, on a reset copy of their own
  always_ff @(posedge clk) begin
    if (!rst_count_n) begin
      number <= '0;
      timer <= TIMER_FULL;
    end else begin
      // counted a cycle late, off the input path; the next block's first
      // transfer comes two cycles after the last one at the earliest
      if (block_valid) begin
        number <= number + 8'd1;
      end

      if (completes) begin
        timer <= '0;
      end else if (timer != TIMER_FULL) begin
        timer <= timer + 1'b1;
      end
    end
  end

  // transfer register, loaded in every cycle that res_ready is high so the
  // gate enable is a register and not the input path; res_ready is low in
  // the cycle after an accept, which holds a transfer for two cycles
  logic xfer_clk;

  txs_clock_gate u_xfer_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(xfer_clk)
  );

  // every accept comes with ready_q high, so the framing shares the gate
  always_ff @(posedge xfer_clk) begin
    if (starts) begin
      size <= res_size;
      count <= 3'd1;
    end else if (continues) begin
      count <= count + 3'd1;
    end
  end

  always_ff @(posedge xfer_clk) begin
    row_data <= res_data;
    row_width8 <= starts ? res_size[1] : size[1];
    row_half <= starts ? 1'b0 : count[0];
    row_group <= starts ? 2'd0 : count[2:1];
    row_bank <= number[1:0];
    row_slot <= number[3:2];
  end

  // finished block, on a gate that is open inside a block since the input
  // path is too late for a gate enable
  logic tag_clk;

  txs_clock_gate u_tag_gate (
    .clk(clk),
    .enable(in_block),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (completes) begin
      block_tag.seq <= number;
      block_tag.size <= size;
      block_tag.slot <= number[3:2];
      block_tag.bank <= number[1:0];
    end
  end

endmodule
