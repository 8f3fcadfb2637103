module kf_dispatcher #(
  parameter int COUNT_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ports_open,

  input  logic seed_valid,
  output logic seed_ready,
  input  kf_pkg::seed_t seed_data,

  input  logic [kf_pkg::HIT_LINKS-1:0][COUNT_W-1:0] accepted_next,
  input  logic [kf_pkg::HIT_LINKS-1:0][COUNT_W-1:0] written,
  input  logic [kf_pkg::HIT_LINKS-1:0] wrote,

  output logic [kf_pkg::LAYERS-1:0] bank_read,
  output logic [kf_pkg::LAYERS-1:0][7:0] bank_read_addr,
  input  kf_pkg::record_hit_t [kf_pkg::LAYERS-1:0] bank_hit,
  input  logic [kf_pkg::LAYERS-1:0] bank_mismatch,

  input  logic [kf_pkg::PARTITIONS-1:0][kf_pkg::LANES-1:0] lane_credit,

  output logic [kf_pkg::PARTITIONS-1:0] dsp_valid,
  output logic [1:0] dsp_lane,
  output logic dsp_beat,
  output logic [kf_pkg::BEAT_W-1:0] dsp_data,

  output logic seed_accepted,
  output logic [3:0] mismatch_count,
  output logic idle
);

  import kf_pkg::*;

  localparam int PART_W = (PARTITIONS > 1) ? $clog2(PARTITIONS) : 1;
  localparam int LANE_NUMBER_W = (TOTAL_LANES > 1) ? $clog2(TOTAL_LANES) : 1;
  localparam int DEPTH = 1 << LANE_NUMBER_W;

  typedef struct packed {
    logic [PART_W-1:0] partition;
    logic [1:0] lane;
  } target_t;

  // credits, oldest returned first; arrivals are ranked one cycle before they are written
  logic [TOTAL_LANES-1:0] credit_in;
  logic [TOTAL_LANES-1:0] credit_ranked;
  logic [TOTAL_LANES-1:0][LANE_NUMBER_W-1:0] credit_rank;
  logic [LANE_NUMBER_W:0] credit_arrivals;
  logic [DEPTH-1:0] credit_write;
  target_t [DEPTH-1:0] credit_write_target;
  target_t [DEPTH-1:0] credit_entry;
  logic [LANE_NUMBER_W-1:0] credit_head;
  logic [LANE_NUMBER_W-1:0] credit_tail;
  logic [LANE_NUMBER_W:0] credit_fill;
  logic credit_left;
  logic accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= lane_credit;
    end
  end

  // credits arriving together enter lowest lane number first
  always_ff @(posedge clk or negedge rst_n) begin
    logic [LANE_NUMBER_W:0] rank;
    if (!rst_n) begin
      credit_ranked <= '0;
      credit_rank <= '0;
      credit_arrivals <= '0;
    end else begin
      rank = '0;
      for (int lane = 0; lane < TOTAL_LANES; lane++) begin
        credit_rank[lane] <= rank[LANE_NUMBER_W-1:0];
        rank = rank + (LANE_NUMBER_W + 1)'(credit_in[lane]);
      end
      credit_ranked <= credit_in;
      credit_arrivals <= rank;
    end
  end

  always_comb begin
    logic [LANE_NUMBER_W-1:0] position;
    credit_write = '0;
    credit_write_target = '0;
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      position = credit_tail + credit_rank[lane];
      if (credit_ranked[lane]) begin
        credit_write[position] = 1'b1;
        credit_write_target[position].partition = PART_W'(lane / LANES);
        credit_write_target[position].lane = 2'(lane % LANES);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_head <= '0;
      credit_tail <= '0;
      credit_fill <= '0;
    end else begin
      credit_head <= credit_head + LANE_NUMBER_W'(accept);
      credit_tail <= credit_tail + credit_arrivals[LANE_NUMBER_W-1:0];
      credit_fill <= credit_fill + credit_arrivals - (LANE_NUMBER_W + 1)'(accept);
    end
  end

  // a credit is left after this cycle, written so that the late accept passes one gate
  assign credit_left = (credit_arrivals != '0) || (credit_fill > (LANE_NUMBER_W + 1)'(1))
    || ((credit_fill == (LANE_NUMBER_W + 1)'(1)) && !accept);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (credit_write[slot]) begin
        credit_entry[slot] <= credit_write_target[slot];
      end
    end
  end

  // seed register
  logic seed_full;
  seed_t seed;
  target_t seed_target;
  logic [HIT_LINKS-1:0][COUNT_W-1:0] recorded;
  logic [HIT_LINKS-1:0] reached;
  logic [HIT_LINKS-1:0] reached_now;
  logic read_go;

  assign accept = seed_valid && seed_ready;

  // Both outcomes of the written-count compare are formed a cycle ahead, against the count
  // before and after this cycle's write, so that the bank reads and the intake's pop that
  // waits on them start from flops.
  logic [HIT_LINKS-1:0][COUNT_W-1:0] recorded_next;
  logic [HIT_LINKS-1:0] same_count;
  logic [HIT_LINKS-1:0] one_behind;

  always_comb begin
    for (int stream = 0; stream < HIT_LINKS; stream++) begin
      recorded_next[stream] = seed_ready ? accepted_next[stream] : recorded[stream];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_count <= '1;
      one_behind <= '0;
    end else begin
      for (int stream = 0; stream < HIT_LINKS; stream++) begin
        same_count[stream] <= written[stream] == recorded_next[stream];
        one_behind[stream] <= (written[stream] + COUNT_W'(1)) == recorded_next[stream];
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < HIT_LINKS; stream++) begin
      reached_now[stream] = reached[stream] || (wrote[stream] ? one_behind[stream] : same_count[stream]);
    end
  end

  // written counts move by at most one a cycle, so equality is never stepped over
  assign read_go = seed_full && (&reached_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_full <= 1'b0;
      seed_ready <= 1'b0;
      reached <= '0;
    end else begin
      seed_full <= accept || (seed_full && !read_go);
      seed_ready <= ports_open && credit_left && ((!seed_full && !accept) || read_go);
      reached <= accept ? '0 : reached_now;
    end
  end

  // loaded in every cycle that the register is free, so the wide enable comes from the
  // seed_ready flop and not from the seed_valid pin; seed_full says whether a seed was taken
  always_ff @(posedge clk) begin
    if (seed_ready) begin
      seed <= seed_data;
      seed_target <= credit_entry[credit_head];
      recorded <= accepted_next;
    end
  end

  // bank reads, all layers of the seed in parallel
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      bank_read[layer] = read_go && seed.layer_mask[layer];
      bank_read_addr[layer] = seed.slot[layer];
    end
  end

  // read pipeline, matching the three-cycle bank read; the slots have been used by then, so
  // only the fields that go into the record are carried
  typedef struct packed {
    logic [EVENT_W-1:0] event_id;
    logic [1:0] hypothesis;
    logic signed [SEED_QOP_W-1:0] qop;
    logic [LAYERS-1:0] layer_mask;
  } staged_seed_t;

  logic [2:0] stage_valid;
  staged_seed_t [2:0] stage_seed;
  target_t [2:0] stage_target;
  staged_seed_t seed_fields;

  assign seed_fields.event_id = seed.event_id;
  assign seed_fields.hypothesis = seed.hypothesis;
  assign seed_fields.qop = seed.qop;
  assign seed_fields.layer_mask = seed.layer_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    stage_seed <= {stage_seed[1:0], seed_fields};
    stage_target <= {stage_target[1:0], seed_target};
  end

  // record, from the hits the banks have already checked
  record_t record;
  logic [LAYERS-1:0] failed;
  logic [3:0] failed_count;

  always_comb begin
    record.event_id = stage_seed[2].event_id;
    record.hypothesis = stage_seed[2].hypothesis;
    record.qop = stage_seed[2].qop;
    for (int layer = 0; layer < LAYERS; layer++) begin
      failed[layer] = stage_seed[2].layer_mask[layer] && bank_mismatch[layer];
      record.layer_mask[layer] = stage_seed[2].layer_mask[layer] && !bank_mismatch[layer];
      record.hit[layer] = stage_seed[2].layer_mask[layer] ? bank_hit[layer] : '0;
    end
  end

  always_comb begin
    failed_count = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      failed_count = failed_count + 4'(failed[layer]);
    end
  end

  // dispatch flops, two beats on consecutive cycles
  logic second_pending;
  logic [BEAT_W-1:0] second_beat;
  logic [PARTITIONS-1:0] target_select;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      target_select[partition] = stage_target[2].partition == PART_W'(partition);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= '0;
      dsp_lane <= '0;
      dsp_beat <= 1'b0;
      second_pending <= 1'b0;
      mismatch_count <= '0;
    end else begin
      second_pending <= stage_valid[2];
      if (stage_valid[2]) begin
        dsp_valid <= target_select;
        dsp_lane <= stage_target[2].lane;
        dsp_beat <= 1'b0;
      end else if (second_pending) begin
        dsp_beat <= 1'b1;
      end else begin
        dsp_valid <= '0;
        dsp_beat <= 1'b0;
      end
      mismatch_count <= stage_valid[2] ? failed_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      dsp_data <= record[RECORD_W-1:BEAT_W];
      second_beat <= record[BEAT_W-1:0];
    end else if (second_pending) begin
      dsp_data <= second_beat;
    end
  end

  assign seed_accepted = accept;
  assign idle = !seed_full && !(|stage_valid) && !second_pending && !(|dsp_valid);

  // a new record never lands on the second beat of the one before
  record_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    stage_valid[2] |-> !second_pending
  );

  credit_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    credit_fill <= (LANE_NUMBER_W + 1)'(TOTAL_LANES)
  );

endmodule
