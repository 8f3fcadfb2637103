// stand-in lane for the partition bench: a fixed 20-cycle step, one map read in step cycle 5,
// the map words folded into the track word, no arithmetic
module kf_lane (
  input  logic clk,
  input  logic rst_n,
  input  kf_pkg::lane_cfg_t cfg,
  input  logic rec_load,
  input  kf_pkg::record_t rec_data,
  output logic credit,
  output logic start_req,
  input  logic start_grant,
  output logic step_last,
  output logic map_req,
  output logic [2:0] map_layer,
  output logic [3:0] map_cell_y,
  output logic [2:0] map_cell_z,
  input  kf_pkg::map_word_t [3:0] map_data,
  output logic res_write,
  output kf_pkg::track_t res_track,
  input  logic res_free,
  output logic busy
);

  logic started;
  logic next_full;
  kf_pkg::record_t next_record;
  logic active;
  logic holding;
  logic [2:0] step;
  logic [4:0] cycle;
  kf_pkg::record_t working;
  logic [15:0] checksum;

  logic last_step_end;
  logic finish;
  logic take_next;
  kf_pkg::record_hit_t hit;

  assign hit = working.hit[step];
  assign step_last = active && (cycle == 5'd19);
  assign last_step_end = step_last && (step == 3'd7);
  assign finish = (last_step_end || holding) && res_free;
  assign take_next = (start_req && start_grant) || (last_step_end && res_free && next_full);
  assign start_req = next_full && !active && !holding;
  assign map_req = active && (cycle == 5'd5);
  assign map_layer = step;
  assign map_cell_y = (hit.coord[3:0] > 4'd14) ? 4'd14 : hit.coord[3:0];
  assign map_cell_z = (hit.coord[6:4] > 3'd6) ? 3'd6 : hit.coord[6:4];
  assign res_write = finish;
  assign busy = active || holding || next_full;

  always_comb begin
    res_track = '0;
    res_track.event_id = working.event_id;
    res_track.hypothesis = working.hypothesis;
    res_track.y = checksum;
    res_track.flags = cfg[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      credit <= 1'b0;
      next_full <= 1'b0;
      active <= 1'b0;
      holding <= 1'b0;
      step <= 3'd0;
      cycle <= 5'd0;
      checksum <= 16'h0;
    end else begin
      started <= 1'b1;
      credit <= !started || take_next;
      if (rec_load) begin
        next_full <= 1'b1;
        next_record <= rec_data;
      end else if (take_next) begin
        next_full <= 1'b0;
      end
      if (take_next) begin
        working <= next_record;
        active <= 1'b1;
        holding <= 1'b0;
        step <= 3'd0;
        cycle <= 5'd0;
        checksum <= 16'h0;
      end else if (last_step_end) begin
        active <= 1'b0;
        holding <= !res_free;
      end else if (holding && res_free) begin
        holding <= 1'b0;
      end else if (active) begin
        cycle <= (cycle == 5'd19) ? 5'd0 : cycle + 5'd1;
        if (cycle == 5'd19) begin
          step <= step + 3'd1;
        end
        if (cycle == 5'd8) begin
          checksum <= {checksum[14:0], checksum[15]} ^ map_data[0].radiation ^ map_data[1].eloss
            ^ {map_data[2].radiation[7:0], map_data[2].radiation[15:8]} ^ ~map_data[3].eloss;
        end
      end
    end
  end

  record_slot_free_on_load : assert property (@(posedge clk) disable iff (!rst_n) rec_load |-> !next_full);

endmodule
