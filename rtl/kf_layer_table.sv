module kf_layer_table #(
  parameter int LANES = kf_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_offset,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic [LANES-1:0][2:0] lane_layer,
  input  logic [LANES-1:0][4:0] lane_width,
  input  logic [LANES-1:0] lane_sample,
  output kf_pkg::layer_cfg_t [LANES-1:0] lane_layer_cfg,
  output logic [LANES-1:0][kf_pkg::VARIANCE_W-1:0] lane_variance,
  output kf_pkg::lane_cfg_t cfg
);

  localparam int W = kf_pkg::LANE_W;
  localparam int C = kf_pkg::CONSTANT_W;

  // A read borrows lane 0's selection in a cycle in which that lane does not sample it, and
  // waits with its offset held while the lane does.
  logic read_request;
  logic read_pending;
  logic read_steer;
  logic [9:0] pending_offset;
  logic [9:0] offset;

  assign read_request = cfg_valid && !cfg_write;
  assign read_steer = (read_request || read_pending) && !lane_sample[0];
  assign offset = read_pending ? pending_offset : cfg_offset;

  always_ff @(posedge clk) begin
    if (read_request) begin
      pending_offset <= cfg_offset;
    end
  end

  // address decode
  logic layer_word;
  logic [2:0] layer_index;
  logic [3:0] layer_field;
  logic variance_word;
  logic [4:0] variance_index;
  logic start_word;
  logic [2:0] start_index;
  logic hypothesis_word;
  logic [1:0] hypothesis_index;
  logic eloss_field;

  assign layer_word = offset < kf_pkg::TABLE_VARIANCE;
  assign layer_index = offset[6:4];
  assign layer_field = offset[3:0];
  assign variance_word = (offset >= kf_pkg::TABLE_VARIANCE) && (offset < kf_pkg::TABLE_VARIANCE + 10'(kf_pkg::WIDTH_CLASSES));
  assign variance_index = offset[4:0];
  assign start_word = (offset >= kf_pkg::TABLE_START) && (offset < kf_pkg::TABLE_START + 10'd5);
  assign start_index = offset[2:0];
  assign hypothesis_word = (offset >= kf_pkg::TABLE_HYPOTHESIS) && (offset < kf_pkg::TABLE_HYPOTHESIS + 10'(2 * kf_pkg::HYPOTHESES));
  assign hypothesis_index = offset[2:1];
  assign eloss_field = offset[0];

  // stored words, each on a clock gate of its own that opens for its write
  kf_pkg::layer_cfg_t [kf_pkg::LAYERS-1:0] layer;
  logic [kf_pkg::VARIANCE_W-1:0] variance [32];
  logic [W-1:0] start_var [8];
  logic [C-1:0] scatter [4];
  logic [C-1:0] eloss [4];
  logic [kf_pkg::LAYERS-1:0] measure_z;
  logic write;

  assign write = cfg_valid && cfg_write;

  for (genvar index = 0; index < kf_pkg::LAYERS; index++) begin : g_layer
    logic [7:0][W-1:0] field_value;

    for (genvar field = 0; field < 8; field++) begin : g_field
      localparam int FIELD_W = ((field == 4) || (field == 7)) ? W : C;
      logic field_clk;

      kf_clock_gate u_gate (
        .clk(clk),
        .enable(write && layer_word && (layer_index == 3'(index)) && (layer_field == 4'(field))),
        .test_enable(scan_en),
        .gated_clk(field_clk)
      );

      always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
          field_value[field][FIELD_W-1:0] <= '0;
        end else begin
          field_value[field][FIELD_W-1:0] <= cfg_wdata[FIELD_W-1:0];
        end
      end

      if (FIELD_W < W) begin : g_unused
        assign field_value[field][W-1:FIELD_W] = '0;
      end
    end

    assign layer[index].dx = field_value[0][C-1:0];
    assign layer[index].a = field_value[1][C-1:0];
    assign layer[index].b = field_value[2][C-1:0];
    assign layer[index].inv_y = field_value[3][C-1:0];
    assign layer[index].offset_y = field_value[4];
    assign layer[index].inv_a_y = field_value[5][C-1:0];
    assign layer[index].inv_z = field_value[6][C-1:0];
    assign layer[index].offset_z = field_value[7];
  end

  for (genvar width = 0; width < kf_pkg::WIDTH_CLASSES; width++) begin : g_variance
    logic variance_clk;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(write && variance_word && (variance_index == 5'(width))),
      .test_enable(scan_en),
      .gated_clk(variance_clk)
    );

    always_ff @(posedge variance_clk or negedge rst_n) begin
      if (!rst_n) begin
        variance[width] <= '0;
      end else begin
        variance[width] <= cfg_wdata[kf_pkg::VARIANCE_W-1:0];
      end
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_start
    logic start_clk;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(write && start_word && (start_index == 3'(index))),
      .test_enable(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_var[index] <= '0;
      end else begin
        start_var[index] <= cfg_wdata[W-1:0];
      end
    end
  end

  for (genvar hypothesis = 0; hypothesis < kf_pkg::HYPOTHESES; hypothesis++) begin : g_hypothesis
    logic scatter_clk;
    logic eloss_clk;

    kf_clock_gate u_scatter_gate (
      .clk(clk),
      .enable(write && hypothesis_word && (hypothesis_index == 2'(hypothesis)) && !eloss_field),
      .test_enable(scan_en),
      .gated_clk(scatter_clk)
    );

    kf_clock_gate u_eloss_gate (
      .clk(clk),
      .enable(write && hypothesis_word && (hypothesis_index == 2'(hypothesis)) && eloss_field),
      .test_enable(scan_en),
      .gated_clk(eloss_clk)
    );

    always_ff @(posedge scatter_clk or negedge rst_n) begin
      if (!rst_n) begin
        scatter[hypothesis] <= '0;
      end else begin
        scatter[hypothesis] <= cfg_wdata[C-1:0];
      end
    end

    always_ff @(posedge eloss_clk or negedge rst_n) begin
      if (!rst_n) begin
        eloss[hypothesis] <= '0;
      end else begin
        eloss[hypothesis] <= cfg_wdata[C-1:0];
      end
    end
  end

  // one bit a layer, written with an enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_z <= '0;
    end else if (write && layer_word && (layer_field == 4'd8)) begin
      measure_z[layer_index] <= cfg_wdata[0];
    end
  end

  // width classes 30 and 31, the start words past 4 and the fourth hypothesis read 0
  assign variance[30] = '0;
  assign variance[31] = '0;
  assign start_var[5] = '0;
  assign start_var[6] = '0;
  assign start_var[7] = '0;
  assign scatter[3] = '0;
  assign eloss[3] = '0;

  assign cfg.measure_z = measure_z;

  for (genvar index = 0; index < 5; index++) begin : g_start_out
    assign cfg.start_var[index] = start_var[index];
  end

  for (genvar hypothesis = 0; hypothesis < kf_pkg::HYPOTHESES; hypothesis++) begin : g_hypothesis_out
    assign cfg.scatter[hypothesis] = scatter[hypothesis];
    assign cfg.eloss[hypothesis] = eloss[hypothesis];
  end

  // Each lane gets the constants of the layer after its current one and the variance of its
  // current hit. A read takes lane 0's selection over while it steers.
  logic [LANES-1:0][2:0] select_layer;
  logic [LANES-1:0][4:0] select_width;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane == 0) begin : g_shared
      assign select_layer[lane] = read_steer ? layer_index : lane_layer[lane] + 3'd1;
      assign select_width[lane] = read_steer ? variance_index : lane_width[lane];
    end else begin : g_own
      assign select_layer[lane] = lane_layer[lane] + 3'd1;
      assign select_width[lane] = lane_width[lane];
    end
    assign lane_layer_cfg[lane] = layer[select_layer[lane]];
    assign lane_variance[lane] = variance[select_width[lane]];
  end

  // read data, 0 outside the stored bits
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (layer_word) begin
      case (layer_field)
        4'd0: read_value = 32'(unsigned'(lane_layer_cfg[0].dx));
        4'd1: read_value = 32'(unsigned'(lane_layer_cfg[0].a));
        4'd2: read_value = 32'(unsigned'(lane_layer_cfg[0].b));
        4'd3: read_value = 32'(unsigned'(lane_layer_cfg[0].inv_y));
        4'd4: read_value = 32'(unsigned'(lane_layer_cfg[0].offset_y));
        4'd5: read_value = 32'(unsigned'(lane_layer_cfg[0].inv_a_y));
        4'd6: read_value = 32'(unsigned'(lane_layer_cfg[0].inv_z));
        4'd7: read_value = 32'(unsigned'(lane_layer_cfg[0].offset_z));
        4'd8: read_value = 32'(measure_z[layer_index]);
        default: read_value = 32'd0;
      endcase
    end
    if (variance_word) begin
      read_value = 32'(lane_variance[0]);
    end
    if (start_word) begin
      read_value = 32'(start_var[start_index]);
    end
    if (hypothesis_word) begin
      read_value = eloss_field ? 32'(eloss[hypothesis_index]) : 32'(scatter[hypothesis_index]);
    end
  end

  // a write is answered at once, a read in the cycle after it steers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      read_pending <= (read_request || read_pending) && lane_sample[0];
      cfg_ack <= (cfg_valid && cfg_write) || read_steer;
      cfg_rdata <= read_steer ? read_value : 32'd0;
    end
  end

  no_access_while_read_waits : assert property (
    @(posedge clk) disable iff (!rst_n)
    cfg_valid |-> !read_pending
  );

endmodule
