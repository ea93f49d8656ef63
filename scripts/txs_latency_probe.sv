// Bound into every txs instance by the latency report. It follows the ports
// alone, by the block rules of the interface chapter, and prints one line for
// each record that is accepted.
module txs_latency_probe (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       res_valid,
  input logic       res_ready,
  input logic       res_first,
  input logic [1:0] res_size,
  input logic       dec_valid,
  input logic       dec_ready
);

  typedef struct {
    int      size;
    longint  last_cycle;
  } finished_t;

  finished_t finished[$];
  longint cycle = 0;
  bit in_block = 0;
  int block_size = 0;
  int transfers_left = 0;

  function automatic int transfers_of(int size);
    return (size == 3) ? 8 : (size == 0) ? 2 : 4;
  endfunction

  always @(posedge clk_core) begin
    finished_t entry;

    cycle++;

    // core reset discards every block in flight
    if (!rst_core_n) begin
      finished.delete();
      in_block = 0;
    end else begin
      if (dec_valid && dec_ready) begin
        if (finished.size() == 0) begin
          $display("PROBE record at cycle %0d without a finished block", cycle);
        end else begin
          entry = finished.pop_front();
          $display("PROBE latency size %0d cycles %0d", entry.size, cycle - entry.last_cycle);
        end
      end

      if (res_valid && res_ready) begin
        if (res_first) begin
          in_block = 1;
          block_size = int'(res_size);
          transfers_left = transfers_of(block_size);
        end
        if (in_block) begin
          transfers_left--;
          if (transfers_left == 0) begin
            finished.push_back('{size: block_size, last_cycle: cycle});
            in_block = 0;
          end
        end
      end
    end
  end

endmodule

bind txs txs_latency_probe u_latency_probe (.*);
