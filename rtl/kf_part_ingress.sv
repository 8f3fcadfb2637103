module kf_part_ingress (
  input  logic clk,
  input  logic rst_n,

  input  logic dsp_valid,
  input  logic [1:0] dsp_lane,
  input  logic dsp_beat,
  input  logic [kf_pkg::BEAT_W-1:0] dsp_data,
  output logic [kf_pkg::LANES-1:0] lane_credit,

  output logic [kf_pkg::LANES-1:0] rec_first,
  output logic [kf_pkg::LANES-1:0] rec_load,
  output logic [kf_pkg::BEAT_W-1:0] rec_data,
  input  logic [kf_pkg::LANES-1:0] credit,

  output logic busy
);

  // pin flops
  logic beat_valid;
  logic [1:0] beat_lane;
  logic beat_second;
  logic [kf_pkg::BEAT_W-1:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_lane <= dsp_lane;
    beat_second <= dsp_beat;
    beat_data <= dsp_data;
  end

  // first beat, one cycle behind
  logic first_valid;
  logic [1:0] first_lane;
  logic [kf_pkg::LANES-1:0] first_for_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_for_lane <= '0;
    end else begin
      first_valid <= beat_valid && !beat_second;
      for (int lane = 0; lane < kf_pkg::LANES; lane++) begin
        first_for_lane[lane] <= beat_valid && !beat_second && (beat_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_lane <= beat_lane;
  end

  // Each beat goes from the pin flops straight into the lane's record slot, the first under
  // rec_first and the second under rec_load. The load is taken from a flop, with the second
  // beat assumed in the pin flops, and the assertions below hold the dispatcher to that order.
  for (genvar lane = 0; lane < kf_pkg::LANES; lane++) begin : g_first
    assign rec_first[lane] = beat_valid && !beat_second && (beat_lane == 2'(lane));
  end

  assign rec_load = first_for_lane;
  assign rec_data = beat_data;

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= credit;
    end
  end

  assign busy = beat_valid || first_valid;

  // dispatch protocol
  second_beat_follows_first : assert property (
    @(posedge clk) disable iff (!rst_n)
    (beat_valid && beat_second) |-> (first_valid && (first_lane == beat_lane))
  );

  first_beat_is_followed : assert property (
    @(posedge clk) disable iff (!rst_n)
    first_valid |-> (beat_valid && beat_second)
  );

  beat_to_present_lane : assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid |-> (32'(beat_lane) < kf_pkg::LANES)
  );

endmodule
