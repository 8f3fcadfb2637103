// stand-in layer table for the partition bench: sixteen words, ack one cycle after valid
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

  logic [15:0][31:0] table_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_words <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'h0;
    end else begin
      cfg_ack <= cfg_valid;
      cfg_rdata <= (cfg_valid && !cfg_write) ? table_words[cfg_offset[3:0]] : 32'h0;
      if (cfg_valid && cfg_write) begin
        table_words[cfg_offset[3:0]] <= cfg_wdata;
      end
    end
  end

  assign cfg = kf_pkg::lane_cfg_t'(table_words[0]);

endmodule
