module kf_layer_table (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_offset,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output kf_pkg::lane_cfg_t cfg
);

  localparam int W = kf_pkg::LANE_W;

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

  assign layer_word = cfg_offset < kf_pkg::TABLE_VARIANCE;
  assign layer_index = cfg_offset[6:4];
  assign layer_field = cfg_offset[3:0];
  assign variance_word = (cfg_offset >= kf_pkg::TABLE_VARIANCE) && (cfg_offset < kf_pkg::TABLE_VARIANCE + 10'(kf_pkg::WIDTH_CLASSES));
  assign variance_index = cfg_offset[4:0];
  assign start_word = (cfg_offset >= kf_pkg::TABLE_START) && (cfg_offset < kf_pkg::TABLE_START + 10'd5);
  assign start_index = cfg_offset[2:0];
  assign hypothesis_word = (cfg_offset >= kf_pkg::TABLE_HYPOTHESIS) && (cfg_offset < kf_pkg::TABLE_HYPOTHESIS + 10'(2 * kf_pkg::HYPOTHESES));
  assign hypothesis_index = cfg_offset[2:1];
  assign eloss_field = cfg_offset[0];

  // stored words
  logic write;

  assign write = cfg_valid && cfg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
    end else if (write) begin
      if (layer_word) begin
        case (layer_field)
          4'd0: cfg.layer[layer_index].dx <= cfg_wdata[W-1:0];
          4'd1: cfg.layer[layer_index].a <= cfg_wdata[W-1:0];
          4'd2: cfg.layer[layer_index].b <= cfg_wdata[W-1:0];
          4'd3: cfg.layer[layer_index].inv_y <= cfg_wdata[W-1:0];
          4'd4: cfg.layer[layer_index].offset_y <= cfg_wdata[W-1:0];
          4'd5: cfg.layer[layer_index].inv_a_y <= cfg_wdata[W-1:0];
          4'd6: cfg.layer[layer_index].inv_z <= cfg_wdata[W-1:0];
          4'd7: cfg.layer[layer_index].offset_z <= cfg_wdata[W-1:0];
          4'd8: cfg.layer[layer_index].measure_z <= cfg_wdata[0];
          default: ;
        endcase
      end
      if (variance_word) begin
        cfg.variance[variance_index] <= cfg_wdata[15:0];
      end
      if (start_word) begin
        cfg.start_var[start_index] <= cfg_wdata[W-1:0];
      end
      if (hypothesis_word) begin
        if (eloss_field) begin
          cfg.eloss[hypothesis_index] <= cfg_wdata[W-1:0];
        end else begin
          cfg.scatter[hypothesis_index] <= cfg_wdata[W-1:0];
        end
      end
    end
  end

  // read data, 0 outside the stored bits
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (layer_word) begin
      case (layer_field)
        4'd0: read_value = 32'(unsigned'(cfg.layer[layer_index].dx));
        4'd1: read_value = 32'(unsigned'(cfg.layer[layer_index].a));
        4'd2: read_value = 32'(unsigned'(cfg.layer[layer_index].b));
        4'd3: read_value = 32'(unsigned'(cfg.layer[layer_index].inv_y));
        4'd4: read_value = 32'(unsigned'(cfg.layer[layer_index].offset_y));
        4'd5: read_value = 32'(unsigned'(cfg.layer[layer_index].inv_a_y));
        4'd6: read_value = 32'(unsigned'(cfg.layer[layer_index].inv_z));
        4'd7: read_value = 32'(unsigned'(cfg.layer[layer_index].offset_z));
        4'd8: read_value = 32'(cfg.layer[layer_index].measure_z);
        default: read_value = 32'd0;
      endcase
    end
    if (variance_word) begin
      read_value = 32'(cfg.variance[variance_index]);
    end
    if (start_word) begin
      read_value = 32'(cfg.start_var[start_index]);
    end
    if (hypothesis_word) begin
      read_value = eloss_field ? 32'(cfg.eloss[hypothesis_index]) : 32'(cfg.scatter[hypothesis_index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= cfg_valid;
      cfg_rdata <= (cfg_valid && !cfg_write) ? read_value : 32'd0;
    end
  end

endmodule
