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

  logic             bypass;
  logic             push;
  logic             pop;
  logic [PTR_W:0]   count_next;
  logic [PTR_W-1:0] read_ptr_next;
  logic             empty_next;

  // handshake
  assign dec_valid = ~block & (rec_valid | ~empty);
  assign record_taken = dec_valid & dec_ready;
  assign bypass = empty & record_taken;
  assign push = rec_valid & ~bypass;
  assign pop = ~empty & record_taken;

  assign count_next = count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
  assign read_ptr_next = read_ptr + PTR_W'(pop);
  assign empty_next = count_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr_next;
      empty <= empty_next;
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

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      pick_record[f] <= empty_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        pick_entry[f][i] <= ~empty_next & (read_ptr_next == PTR_W'(i));
      end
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
