module txs_cfg_port
  import txs_pkg::*;
#(
  localparam int RESET_COPIES = 5 + RATE_ENTRIES / 2
) (
  input  logic                                 clk_core,
  input  logic [RESET_COPIES-1:0]              core_rst_n,
  input  logic                                 clk_cfg,
  input  logic                                 cfg_rst_n,
  input  logic                                 cfg_block,
  input  logic                                 cfg_arst_n,
  input  logic                                 core_block,
  input  logic                                 scan_en,
  input  logic                                 cfg_req,
  input  logic                                 cfg_we,
  input  logic [7:0]                           cfg_addr,
  input  logic [15:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,
  output logic [QSTEP_W-1:0]                   shadow_qstep,
  output logic [QSCALE_W-1:0]                  shadow_qscale,
  output logic [QROUND_W-1:0]                  shadow_qround,
  output logic [LAMBDA_W-1:0]                  shadow_lambda,
  output logic [RATE_ENTRIES*RATE_ENTRY_W-1:0] shadow_rate,
  output logic                                 apply_req,
  input  logic                                 apply_done
);

  localparam int READ_W = 16;
  localparam int DATA_COPIES = 4;
  localparam int ENTRIES_PER_COPY = RATE_ENTRIES / DATA_COPIES;

  // clk_cfg side
  logic              req_q;
  logic              ack_q;
  logic              ack_sync;
  logic              allowed;
  logic [1:0]        settle;
  logic              field_clk;
  logic              field_we;
  logic [7:0]        field_addr;
  logic [READ_W-1:0] field_wdata;
  logic              rdata_clk;
  logic [READ_W-1:0] rdata_q;
  logic              core_ack;
  logic [READ_W-1:0] core_rdata;

  // after a reset the request waits until the synchronizer again carries the
  // core's acknowledge and shows it low, so no old acknowledge answers it
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
      allowed <= 1'b0;
      settle <= '0;
    end else begin
      req_q <= cfg_req & allowed & ~cfg_block;
      ack_q <= ack_sync;
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~ack_sync) begin
        allowed <= 1'b1;
      end
    end
  end

  // fields are held while the request is up
  txs_clock_gate u_field_gate (
    .clk(clk_cfg),
    .enable(~req_q),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_we <= cfg_we;
    field_addr <= cfg_addr;
    field_wdata <= cfg_wdata;
  end

  txs_sync u_ack_sync (
    .clk(clk_cfg),
    .clear(~cfg_rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  txs_clock_gate u_rdata_gate (
    .clk(clk_cfg),
    .enable(ack_sync & ~ack_q & ~cfg_block),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= core_rdata;
  end

  assign cfg_ack = ack_q & ~cfg_block;
  assign cfg_rdata = {{(32 - READ_W){1'b0}}, rdata_q};

  // clk_core side
  logic req_stage1;
  logic req_sync;
  logic busy;
  logic start;
  logic start_q;
  logic exec_q;
  logic dropped;
  logic done;

  // The first stage is cleared as soon as either reset pin falls, so the core
  // sees no request raised in a reset. The tree clears the request register
  // before the synchronizers release the stage.
  always_ff @(posedge clk_core or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      req_stage1 <= 1'b0;
    end else begin
      req_stage1 <= req_q;
    end
  end

  always_ff @(posedge clk_core) begin
    req_sync <= req_stage1;
  end

  // decoded access, taken from the held fields
  logic                    capture_clk;
  logic                    op_we;
  logic [1:0]              op_read;
  logic [4:0]              op_setting;
  logic [3:0]              op_setting_high;
  logic [7:0]              op_low;
  logic [7:0]              op_high;
  logic [RATE_ENTRY_W-1:0] op_rate_data [DATA_COPIES];
  logic [READ_W-1:0]       op_set_data;
  logic [7:0]              low_decode;
  logic [7:0]              high_decode;
  logic                    setting_region;
  logic                    rate_region;
  logic                    op_apply;

  assign start = ~busy & req_sync & ~core_block;

  assign setting_region = field_addr[7:3] == ADDR_QSTEP[7:3];
  assign rate_region = field_addr[7:6] == ADDR_RATE_BASE[7:6];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_decode[i] = field_addr[2:0] == 3'(i);
      high_decode[i] = rate_region & (field_addr[5:3] == 3'(i));
    end
  end

  txs_clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    op_we <= field_we;
    op_read <= {2{~field_we}};
    op_setting[0] <= setting_region & low_decode[ADDR_QSTEP[2:0]];
    op_setting[1] <= setting_region & low_decode[ADDR_QSCALE[2:0]];
    op_setting[2] <= setting_region & low_decode[ADDR_QROUND[2:0]];
    op_setting[3] <= setting_region & low_decode[ADDR_LAMBDA[2:0]];
    op_setting[4] <= setting_region & low_decode[ADDR_APPLY[2:0]];
    op_setting_high[0] <= setting_region & low_decode[ADDR_QSTEP[2:0]];
    op_setting_high[1] <= setting_region & low_decode[ADDR_QSCALE[2:0]];
    op_setting_high[2] <= setting_region & low_decode[ADDR_QROUND[2:0]];
    op_setting_high[3] <= setting_region & low_decode[ADDR_LAMBDA[2:0]];
    op_low <= low_decode;
    op_high <= high_decode;
    for (int c = 0; c < DATA_COPIES; c++) begin
      op_rate_data[c] <= field_wdata[RATE_ENTRY_W-1:0];
    end
    op_set_data <= field_wdata;
  end

  assign op_apply = op_we & (op_setting == 5'b10000);
  assign done = (exec_q & ~op_apply) | (apply_req & apply_done);

  // access sequence; a request that fell while the core was busy gets no
  // acknowledge, so a new request raised after a register port reset is
  // served on its own and not answered by the old one
  always_ff @(posedge clk_core) begin
    if (!core_rst_n[0]) begin
      busy <= 1'b0;
      start_q <= 1'b0;
      exec_q <= 1'b0;
      dropped <= 1'b0;
      apply_req <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      start_q <= start;
      exec_q <= start_q;

      if (start) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (busy & ~req_sync) begin
        dropped <= 1'b1;
      end

      if (exec_q & op_apply) begin
        apply_req <= 1'b1;
      end else if (apply_done) begin
        apply_req <= 1'b0;
      end

      if (done) begin
        if (req_sync & ~dropped) begin
          core_ack <= 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end else if (core_ack & ~req_sync) begin
        core_ack <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // table entry selects, registered so that no decode register drives more
  // than its eight selects
  logic                    select_clk;
  logic [RATE_ENTRIES-1:0] rate_select;

  txs_clock_gate u_select_gate (
    .clk(clk_core),
    .enable(start_q),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int n = 0; n < RATE_ENTRIES; n++) begin
      rate_select[n] <= op_high[n / 8] & op_low[n % 8];
    end
  end

  // shadow settings
  logic                    write_go;
  logic [RATE_ENTRY_W-1:0] rate [RATE_ENTRIES];

  assign write_go = exec_q & op_we;

  for (genvar n = 0; n < RATE_ENTRIES; n++) begin : g_rate
    logic                    entry_clk;
    logic                    entry_rst_n;
    logic [RATE_ENTRY_W-1:0] entry;

    assign entry_rst_n = core_rst_n[5 + n / 2];

    txs_clock_gate u_entry_gate (
      .clk(clk_core),
      .enable((write_go & rate_select[n]) | ~entry_rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!entry_rst_n) begin
        entry <= rate_reset(n);
      end else begin
        entry <= op_rate_data[n / ENTRIES_PER_COPY];
      end
    end

    assign rate[n] = entry;
    assign shadow_rate[RATE_ENTRY_W*n +: RATE_ENTRY_W] = rate[n];
  end

  logic qstep_clk;
  logic qscale_clk;
  logic qround_clk;
  logic lambda_clk;

  txs_clock_gate u_qstep_gate (
    .clk(clk_core),
    .enable((write_go & op_setting[0]) | ~core_rst_n[1]),
    .test_enable(scan_en),
    .gated_clk(qstep_clk)
  );

  txs_clock_gate u_qscale_gate (
    .clk(clk_core),
    .enable((write_go & op_setting[1]) | ~core_rst_n[2]),
    .test_enable(scan_en),
    .gated_clk(qscale_clk)
  );

  txs_clock_gate u_qround_gate (
    .clk(clk_core),
    .enable((write_go & op_setting[2]) | ~core_rst_n[3]),
    .test_enable(scan_en),
    .gated_clk(qround_clk)
  );

  txs_clock_gate u_lambda_gate (
    .clk(clk_core),
    .enable((write_go & op_setting[3]) | ~core_rst_n[4]),
    .test_enable(scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge qstep_clk) begin
    if (!core_rst_n[1]) begin
      shadow_qstep <= QSTEP_RESET;
    end else begin
      shadow_qstep <= op_set_data[QSTEP_W-1:0];
    end
  end

  always_ff @(posedge qscale_clk) begin
    if (!core_rst_n[2]) begin
      shadow_qscale <= QSCALE_RESET;
    end else begin
      shadow_qscale <= op_set_data[QSCALE_W-1:0];
    end
  end

  always_ff @(posedge qround_clk) begin
    if (!core_rst_n[3]) begin
      shadow_qround <= QROUND_RESET;
    end else begin
      shadow_qround <= op_set_data[QROUND_W-1:0];
    end
  end

  always_ff @(posedge lambda_clk) begin
    if (!core_rst_n[4]) begin
      shadow_lambda <= LAMBDA_RESET;
    end else begin
      shadow_lambda <= op_set_data[LAMBDA_W-1:0];
    end
  end

  // read data, zero for a write; the high byte has its own setting selects
  localparam int BYTE_W = READ_W / 2;

  logic              rdata_core_clk;
  logic [READ_W-1:0] read_value;
  logic [READ_W-1:0] setting_value [4];

  assign setting_value[0] = READ_W'(shadow_qstep);
  assign setting_value[1] = shadow_qscale;
  assign setting_value[2] = READ_W'(shadow_qround);
  assign setting_value[3] = shadow_lambda;

  always_comb begin
    read_value = '0;
    for (int n = 0; n < RATE_ENTRIES; n++) begin
      read_value[RATE_ENTRY_W-1:0] = read_value[RATE_ENTRY_W-1:0] | ({RATE_ENTRY_W{rate_select[n]}} & rate[n]);
    end
    for (int i = 0; i < 4; i++) begin
      read_value[BYTE_W-1:0] = read_value[BYTE_W-1:0] | ({BYTE_W{op_setting[i]}} & setting_value[i][BYTE_W-1:0]);
      read_value[READ_W-1:BYTE_W] = read_value[READ_W-1:BYTE_W] | ({BYTE_W{op_setting_high[i]}} & setting_value[i][READ_W-1:BYTE_W]);
    end
  end

  txs_clock_gate u_rdata_core_gate (
    .clk(clk_core),
    .enable(exec_q),
    .test_enable(scan_en),
    .gated_clk(rdata_core_clk)
  );

  always_ff @(posedge rdata_core_clk) begin
    core_rdata <= {{BYTE_W{op_read[1]}}, {BYTE_W{op_read[0]}}} & read_value;
  end

endmodule
