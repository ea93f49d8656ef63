module txs_sequencer
  import txs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       block_valid,
  input  block_tag_t                 block_tag,
  input  logic [5:0]                 surv_valid,
  input  block_tag_t                 surv_tag,
  input  logic [1:0]                 surv_rowtype0,
  input  logic [1:0]                 surv_kernel0,
  input  logic [3:0]                 surv_type0,
  input  logic [1:0]                 surv_rowtype1,
  input  logic [1:0]                 surv_kernel1,
  input  logic [3:0]                 surv_type1,
  output logic                       col_valid,
  output logic [1:0]                 col_bank,
  output logic [BANK_ADDR_W-1:0]     col_addr,
  output logic                       sv_valid,
  output logic [1:0]                 sv_bank,
  output logic [BANK_ADDR_W-1:0]     sv_addr,
  output logic [COL_LANES-1:0]       col_load_valid,
  output logic [COL_LANES-1:0]       col_load_tile,
  output logic [COL_LANES-1:0][1:0]  col_load_group,
  output logic [COL_LANES-1:0]       col_load_last,
  output block_tag_t [COL_LANES-1:0] col_load_tag,
  output logic [COL_LANES-1:0][1:0]  col_load_rowtype,
  output logic                       sv_load_valid,
  output logic                       sv_load_tile,
  output logic [1:0]                 sv_load_group,
  output logic                       sv_load_last,
  output block_tag_t                 sv_load_tag,
  output logic [1:0]                 sv_load_kernel,
  output logic [7:0]                 sv_load_types
);

  // the last row group is written at edges ROW_LAT+1 to ROW_LAT+4, and the
  // first column read command follows in the cycle after
  localparam int START_DELAY = ROW_LAT + 3;
  localparam logic [4:0] COL_LAST_STEP = COL_LANES == 2 ? 5'd15 : 5'd27;

  logic [START_DELAY-2:0] start_delay;
  logic [2:0]             col_start;
  logic                   col_active;
  logic [4:0]             col_step;
  // the number and the place of a tag load in different cycles
  // verilator lint_off MULTIDRIVEN
  block_tag_t             col_tag;
  // verilator lint_on MULTIDRIVEN
  logic [1:0]             col_tile;
  logic [1:0]             col_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      col_start <= '0;
      col_active <= 1'b0;
    end else begin
      start_delay <= {start_delay[START_DELAY-3:0], block_valid};
      col_start <= {3{start_delay[START_DELAY-2]}};
      if (col_start[0]) begin
        col_active <= 1'b1;
      end else if (col_step == COL_LAST_STEP) begin
        col_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (col_start[0]) begin
      col_step <= '0;
    end else if (col_active) begin
      col_step <= col_step + 5'd1;
    end
  end

  logic col_seq_clk;
  logic col_place_clk;

  txs_clock_gate u_col_seq_gate (
    .clk(clk),
    .enable(col_start[1]),
    .test_enable(scan_en),
    .gated_clk(col_seq_clk)
  );

  txs_clock_gate u_col_place_gate (
    .clk(clk),
    .enable(col_start[2]),
    .test_enable(scan_en),
    .gated_clk(col_place_clk)
  );

  always_ff @(posedge col_seq_clk) begin
    col_tag.seq <= block_tag.seq;
  end

  always_ff @(posedge col_place_clk) begin
    col_tag.size <= block_tag.size;
    col_tag.slot <= block_tag.slot;
    col_tag.bank <= block_tag.bank;
  end

  // tile t word g at step 4t+g, or 8t+g at one lane
  always_comb begin
    if (COL_LANES == 2) begin
      col_tile = col_step[3:2];
      col_valid = col_active;
    end else begin
      col_tile = col_step[4:3];
      col_valid = col_active & ~col_step[2];
    end
  end

  assign col_group = col_step[1:0];
  assign col_bank = col_tag.bank;
  assign col_addr = {col_tag.slot, col_tile, col_group};

  // column lane loads, in the data cycle two cycles after the command, with
  // one copy of the controls for each lane
  logic       col_valid1;
  logic [1:0] col_tile1;
  logic [1:0] col_group1;
  block_tag_t col_tag1;
  logic [0:0] col_lane;
  logic       col_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid1 <= 1'b0;
      col_load_valid <= '0;
    end else begin
      col_valid1 <= col_valid;
      for (int lane = 0; lane < COL_LANES; lane++) begin
        col_load_valid[lane] <= col_valid1 & (col_lane == 1'(lane));
      end
    end
  end

  always_comb begin
    if (COL_LANES == 2) begin
      col_lane = col_tile1[0];
      col_buffer = col_tile1[1];
    end else begin
      col_lane = 1'b0;
      col_buffer = col_tile1[0];
    end
  end

  // the lanes read the load controls only with load_valid
  logic col_read_clk;
  logic col_load_clk;

  txs_clock_gate u_col_read_gate (
    .clk(clk),
    .enable(col_valid),
    .test_enable(scan_en),
    .gated_clk(col_read_clk)
  );

  txs_clock_gate u_col_load_gate (
    .clk(clk),
    .enable(col_valid1),
    .test_enable(scan_en),
    .gated_clk(col_load_clk)
  );

  always_ff @(posedge col_read_clk) begin
    col_tile1 <= col_tile;
    col_group1 <= col_group;
    col_tag1 <= col_tag;
  end

  always_ff @(posedge col_load_clk) begin
    for (int lane = 0; lane < COL_LANES; lane++) begin
      col_load_tile[lane] <= col_buffer;
      col_load_group[lane] <= col_group1;
      col_load_last[lane] <= col_group1 == 2'd3;
      col_load_tag[lane] <= col_tag1;
      col_load_rowtype[lane] <= col_tile1;
    end
  end

  // survivor reads, the first command straight from the pruner's registers
  // and the other seven from the copies taken here; the pruner sends a copy
  // of its valid for each group of registers below
  localparam int VALID_ADDRESS = 0;
  localparam int VALID_BANK = 1;
  localparam int VALID_SEQ = 2;
  localparam int VALID_PLACE = 3;
  localparam int VALID_FIRST = 4;
  localparam int VALID_SECOND = 5;

  logic       sv_active;
  logic [2:0] sv_step;
  logic [2:0] sv_index;
  // verilator lint_off MULTIDRIVEN
  block_tag_t sv_tag;
  // verilator lint_on MULTIDRIVEN
  logic [1:0] sv_rowtype0;
  logic [1:0] sv_rowtype1;
  logic [1:0] sv_kernel0;
  logic [1:0] sv_kernel1;
  logic [3:0] sv_type0;
  logic [3:0] sv_type1;
  logic [1:0] sv_rowtype;
  logic [1:0] sv_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_active <= 1'b0;
    end else if (surv_valid[VALID_BANK]) begin
      sv_active <= 1'b1;
    end else if (sv_step == 3'd7) begin
      sv_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (surv_valid[VALID_BANK]) begin
      sv_step <= 3'd1;
    end else if (sv_active) begin
      sv_step <= sv_step + 3'd1;
    end
  end

  // survivor registers, one gate for each copy of the pruner's valid
  logic sv_seq_clk;
  logic sv_place_clk;
  logic sv_first_clk;
  logic sv_second_clk;

  txs_clock_gate u_sv_seq_gate (
    .clk(clk),
    .enable(surv_valid[VALID_SEQ]),
    .test_enable(scan_en),
    .gated_clk(sv_seq_clk)
  );

  txs_clock_gate u_sv_place_gate (
    .clk(clk),
    .enable(surv_valid[VALID_PLACE]),
    .test_enable(scan_en),
    .gated_clk(sv_place_clk)
  );

  txs_clock_gate u_sv_first_gate (
    .clk(clk),
    .enable(surv_valid[VALID_FIRST]),
    .test_enable(scan_en),
    .gated_clk(sv_first_clk)
  );

  txs_clock_gate u_sv_second_gate (
    .clk(clk),
    .enable(surv_valid[VALID_SECOND]),
    .test_enable(scan_en),
    .gated_clk(sv_second_clk)
  );

  always_ff @(posedge sv_seq_clk) begin
    sv_tag.seq <= surv_tag.seq;
  end

  always_ff @(posedge sv_place_clk) begin
    sv_tag.size <= surv_tag.size;
    sv_tag.slot <= surv_tag.slot;
    sv_tag.bank <= surv_tag.bank;
  end

  always_ff @(posedge sv_first_clk) begin
    sv_rowtype0 <= surv_rowtype0;
    sv_kernel0 <= surv_kernel0;
    sv_type0 <= surv_type0;
  end

  always_ff @(posedge sv_second_clk) begin
    sv_rowtype1 <= surv_rowtype1;
    sv_kernel1 <= surv_kernel1;
    sv_type1 <= surv_type1;
  end

  always_comb begin
    if (surv_valid[VALID_ADDRESS]) begin
      sv_index = 3'd0;
      sv_rowtype = surv_rowtype0;
    end else begin
      sv_index = sv_step;
      sv_rowtype = sv_step[2] ? sv_rowtype1 : sv_rowtype0;
    end
    if (surv_valid[VALID_BANK]) begin
      sv_bank = surv_tag.bank;
      sv_slot = surv_tag.slot;
    end else begin
      sv_bank = sv_tag.bank;
      sv_slot = sv_tag.slot;
    end
  end

  assign sv_valid = surv_valid[VALID_ADDRESS] | sv_active;
  assign sv_addr = {sv_slot, sv_rowtype, sv_index[1:0]};

  // survivor lane loads, in the data cycle
  logic       sv_valid1;
  logic [2:0] sv_index1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_valid1 <= 1'b0;
      sv_load_valid <= 1'b0;
    end else begin
      sv_valid1 <= sv_valid;
      sv_load_valid <= sv_valid1;
    end
  end

  logic sv_load_clk;

  txs_clock_gate u_sv_load_gate (
    .clk(clk),
    .enable(sv_valid1),
    .test_enable(scan_en),
    .gated_clk(sv_load_clk)
  );

  always_ff @(posedge clk) begin
    sv_index1 <= sv_index;
  end

  always_ff @(posedge sv_load_clk) begin
    sv_load_tile <= sv_index1[2];
    sv_load_group <= sv_index1[1:0];
    sv_load_last <= sv_index1[1:0] == 2'd3;
    sv_load_kernel <= sv_index1[2] ? sv_kernel1 : sv_kernel0;
  end

  assign sv_load_tag = sv_tag;
  assign sv_load_types = {sv_type1, sv_type0};

endmodule
