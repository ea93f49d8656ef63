module txs_out_queue
  import txs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                block,
  input  logic                rec_valid,
  input  logic [RECORD_W-1:0] rec_data,
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [RECORD_W-1:0] dec_data,
  output logic                record_taken
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int FIELD_W = 16;
  localparam int FIELDS = RECORD_W / FIELD_W;

  logic [PTR_W:0]   count;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             empty;

  // handshake
  assign dec_valid = ~block & (rec_valid | ~empty);
  assign record_taken = dec_valid & dec_ready;

  // next state both ways, chosen by record_taken last so that dec_ready
  // reaches the registers through one level of logic
  logic [PTR_W:0]   count_kept;
  logic [PTR_W:0]   count_taken;
  logic [PTR_W-1:0] write_ptr_kept;
  logic [PTR_W-1:0] write_ptr_taken;
  logic [PTR_W-1:0] read_ptr_taken;
  logic             empty_kept;
  logic             empty_taken;

  assign count_kept = count + (PTR_W + 1)'(rec_valid);
  assign write_ptr_kept = write_ptr + PTR_W'(rec_valid);
  assign empty_kept = empty & ~rec_valid;

  // a record taken while the queue is empty is the one passing through
  assign count_taken = empty ? count : count - (PTR_W + 1)'(1) + (PTR_W + 1)'(rec_valid);
  assign write_ptr_taken = empty ? write_ptr : write_ptr_kept;
  assign read_ptr_taken = empty ? read_ptr : read_ptr + PTR_W'(1);
  assign empty_taken = empty | ((count == (PTR_W + 1)'(1)) & ~rec_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      empty <= 1'b1;
    end else begin
      count <= record_taken ? count_taken : count_kept;
      write_ptr <= record_taken ? write_ptr_taken : write_ptr_kept;
      read_ptr <= record_taken ? read_ptr_taken : read_ptr;
      empty <= record_taken ? empty_taken : empty_kept;
    end
  end

  // a record is written even when it leaves at once, so the gate enable does
  // not wait for dec_ready; the write pointer then stays where it is
  logic [RECORD_W-1:0] entry [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [RECORD_W-1:0] record;

    txs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rec_valid & (write_ptr == PTR_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= rec_data;
    end

    assign entry[i] = record;
  end

  // output selects, one copy per 16-bit field
  logic                   pick_record [FIELDS];
  logic [QUEUE_DEPTH-1:0] pick_entry [FIELDS];

  logic [QUEUE_DEPTH-1:0] entry_kept;
  logic [QUEUE_DEPTH-1:0] entry_taken;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_kept[i] = ~empty_kept & (read_ptr == PTR_W'(i));
      entry_taken[i] = ~empty_taken & (read_ptr_taken == PTR_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      pick_record[f] <= record_taken ? empty_taken : empty_kept;
      pick_entry[f] <= record_taken ? entry_taken : entry_kept;
    end
  end

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      dec_data[FIELD_W*f +: FIELD_W] = {FIELD_W{pick_record[f]}} & rec_data[FIELD_W*f +: FIELD_W];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        dec_data[FIELD_W*f +: FIELD_W] = dec_data[FIELD_W*f +: FIELD_W] | ({FIELD_W{pick_entry[f][i]}} & entry[i][FIELD_W*f +: FIELD_W]);
      end
    end
  end

endmodule
