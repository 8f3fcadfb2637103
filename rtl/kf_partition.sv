module kf_partition (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [kf_pkg::PART_SCAN_CHAINS-1:0] scan_in,
  output logic [kf_pkg::PART_SCAN_CHAINS-1:0] scan_out,

  input  logic dsp_valid,
  input  logic [1:0] dsp_lane,
  input  logic dsp_beat,
  input  logic [99:0] dsp_data,
  output logic [kf_pkg::LANES-1:0] lane_credit,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic mbist_start,
  output logic mbist_done,
  output logic [3:0] mbist_fail,
  output logic part_busy,

  output logic res_valid,
  output logic [127:0] res_data,
  input  logic res_credit
);

  localparam int LANES = kf_pkg::LANES;
  localparam logic [9:0] OFFSET_IDENTIFIER = 10'h3F0;
  localparam logic [9:0] OFFSET_STATUS = 10'h3F1;
  localparam logic [31:0] IDENTIFIER = {8'(LANES), 8'd4, 16'h4B46};

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset
  logic rst_n;

  kf_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // dispatch
  logic [LANES-1:0] rec_first;
  logic [LANES-1:0] rec_load;
  logic [kf_pkg::BEAT_W-1:0] rec_data;
  logic [LANES-1:0] credit;
  logic ingress_busy;

  kf_part_ingress u_ingress (
    .clk(clk_core),
    .rst_n(rst_n),
    .dsp_valid(dsp_valid),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .lane_credit(lane_credit),
    .rec_first(rec_first),
    .rec_load(rec_load),
    .rec_data(rec_data),
    .credit(credit),
    .busy(ingress_busy)
  );

  // configuration pin flops
  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // configuration decode
  logic reserved_select;
  logic map_select;
  logic table_select;
  logic register_select;
  logic [9:0] access_offset;

  assign access_offset = access_addr[9:0];
  assign reserved_select = access_addr[11];
  assign map_select = access_addr[11:10] == kf_pkg::CFG_REGION_MAP;
  assign table_select = (access_addr[11:10] == kf_pkg::CFG_REGION_TABLE) && (access_offset < OFFSET_IDENTIFIER);
  assign register_select = (access_addr[11:10] == kf_pkg::CFG_REGION_TABLE) && (access_offset >= OFFSET_IDENTIFIER);

  // layer table
  kf_pkg::lane_cfg_t lane_cfg;
  kf_pkg::layer_cfg_t [LANES-1:0] lane_layer_cfg;
  logic [LANES-1:0][kf_pkg::VARIANCE_W-1:0] lane_variance;
  logic [LANES-1:0][4:0] lane_width;
  logic [LANES-1:0][2:0] map_layer;
  logic [LANES-1:0] table_sample;
  logic table_ack;
  logic [31:0] table_rdata;

  kf_layer_table u_layer_table (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(access_valid && table_select),
    .cfg_write(access_write),
    .cfg_offset(access_offset),
    .cfg_wdata(access_wdata),
    .cfg_ack(table_ack),
    .cfg_rdata(table_rdata),
    .lane_layer(map_layer),
    .lane_width(lane_width),
    .lane_sample(table_sample),
    .lane_layer_cfg(lane_layer_cfg),
    .lane_variance(lane_variance),
    .cfg(lane_cfg)
  );

  // lanes
  logic [LANES-1:0] start_req;
  logic [LANES-1:0] start_grant;
  logic [LANES-1:0] step_last;
  logic [LANES-1:0] map_req;
  logic [LANES-1:0][3:0] map_cell_y;
  logic [LANES-1:0][2:0] map_cell_z;
  kf_pkg::map_word_t [3:0] map_data;
  logic [LANES-1:0] res_write;
  kf_pkg::track_t [LANES-1:0] res_track;
  logic [LANES-1:0] res_free;
  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kf_lane u_lane (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cfg(lane_cfg),
      .layer_cfg(lane_layer_cfg[lane]),
      .variance(lane_variance[lane]),
      .hit_width(lane_width[lane]),
      .rec_first(rec_first[lane]),
      .rec_load(rec_load[lane]),
      .rec_data(rec_data),
      .credit(credit[lane]),
      .start_req(start_req[lane]),
      .start_grant(start_grant[lane]),
      .step_last(step_last[lane]),
      .table_sample(table_sample[lane]),
      .map_req(map_req[lane]),
      .map_layer(map_layer[lane]),
      .map_cell_y(map_cell_y[lane]),
      .map_cell_z(map_cell_z[lane]),
      .map_data(map_data),
      .res_valid(res_write[lane]),
      .res_data(res_track[lane]),
      .res_free(res_free[lane]),
      .busy(lane_busy[lane])
    );
  end

  // A lane that begins a step off its own phase is granted only in a cycle in which no other
  // lane begins a step and no lower-numbered lane asks, so every running lane keeps a read
  // phase of its own.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          blocked = blocked || step_last[other];
        end
        if (other < lane) begin
          blocked = blocked || start_req[other];
        end
      end
      start_grant[lane] = start_req[lane] && !blocked;
    end
  end

  // memory BIST
  logic bist_start;
  logic bist_running;
  logic bist_done;
  logic [3:0] bist_fail;
  logic bist_mode;
  logic bist_req;
  logic bist_write;
  logic [7:0] bist_addr;
  logic [31:0] bist_wdata;
  logic [3:0][31:0] bank_rdata;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= mbist_start;
    end
  end

  kf_mbist #(.BANKS(4)) u_mbist (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .bist_mode(bist_mode),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(bank_rdata)
  );

  // map
  logic map_ack;
  logic [31:0] map_rdata;
  logic map_busy;

  kf_map u_map (
    .clk(clk_core),
    .rst_n(rst_n),
    .map_req(map_req),
    .map_layer(map_layer),
    .map_cell_y(map_cell_y),
    .map_cell_z(map_cell_z),
    .map_data(map_data),
    .cfg_valid(access_valid && map_select),
    .cfg_write(access_write),
    .cfg_offset(access_offset),
    .cfg_wdata(access_wdata),
    .cfg_ack(map_ack),
    .cfg_rdata(map_rdata),
    .cfg_busy(map_busy),
    .bist_running(bist_running),
    .bist_mode(bist_mode),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bank_rdata(bank_rdata)
  );

  // results
  logic egress_busy;

  kf_part_egress u_egress (
    .clk(clk_core),
    .rst_n(rst_n),
    .res_write(res_write),
    .res_track(res_track),
    .res_free(res_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .busy(egress_busy)
  );

  // registers and reserved space answer in the cycle after the access
  logic register_ack;
  logic [31:0] register_rdata;
  logic [7:0] busy_lanes;

  assign busy_lanes = 8'(lane_busy);
  assign register_ack = access_valid && (reserved_select || register_select);

  always_comb begin
    register_rdata = 32'h0;
    if (access_valid && register_select && !access_write) begin
      if (access_offset == OFFSET_IDENTIFIER) begin
        register_rdata = IDENTIFIER;
      end else if (access_offset == OFFSET_STATUS) begin
        register_rdata = {15'h0, part_busy, 3'h0, mbist_fail, mbist_done, busy_lanes};
      end
    end
  end

  // configuration answer
  logic access_outstanding;
  logic answer;

  assign answer = register_ack || table_ack || map_ack;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_outstanding <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'h0;
    end else begin
      access_outstanding <= (access_outstanding || access_valid) && !answer;
      cfg_ack <= answer;
      cfg_rdata <= register_rdata | table_rdata | map_rdata;
    end
  end

  // status flops
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 4'h0;
      part_busy <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
      part_busy <= (|lane_busy) || ingress_busy || egress_busy || access_valid || access_outstanding || map_busy;
    end
  end

  one_access_outstanding : assert property (
    @(posedge clk_core) disable iff (!rst_n)
    access_valid |-> !access_outstanding
  );

endmodule
