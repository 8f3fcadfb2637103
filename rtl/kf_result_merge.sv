module kf_result_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [kf_pkg::PARTITIONS-1:0] res_valid,
  input  kf_pkg::track_t [kf_pkg::PARTITIONS-1:0] res_data,
  output logic [kf_pkg::PARTITIONS-1:0] res_credit,

  output logic trk_valid,
  input  logic trk_ready,
  output kf_pkg::track_t trk_data,

  output logic track_delivered,
  output logic empty
);

  import kf_pkg::*;

  // first stages at the inner partitions of each pair
  logic [PARTITIONS-1:0] arrived;
  logic [1:0] select_valid;
  logic [1:0] take;
  track_t [1:0] head;
  logic [1:0] stage_empty;
  logic grant_valid;
  logic grant_pair;
  logic grant_side;
  logic [RESULT_INDEX_W-1:0] grant_index;
  logic advance;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    kf_merge_stage u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .res_valid(res_valid[2 * pair +: 2]),
      .res_data(res_data[2 * pair +: 2]),
      .res_credit(res_credit[2 * pair +: 2]),
      .arrived(arrived[2 * pair +: 2]),
      .grant_valid(advance && (grant_pair == 1'(pair))),
      .grant_side(grant_side),
      .grant_index(grant_index),
      .select_valid(select_valid[pair]),
      .take(take[pair]),
      .head(head[pair]),
      .empty(stage_empty[pair])
    );
  end

  // words queued and not yet granted, and the entry each partition grants next
  localparam int COUNT_W = RESULT_COUNT_W;

  logic [PARTITIONS-1:0][COUNT_W-1:0] ungranted;
  logic [PARTITIONS-1:0][RESULT_INDEX_W-1:0] next_index;
  logic [PARTITIONS-1:0] queued;
  logic [PARTITIONS-1:0] granted;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_count
    assign queued[partition] = ungranted[partition] != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ungranted[partition] <= '0;
      end else begin
        ungranted[partition] <= ungranted[partition] + COUNT_W'(arrived[partition]) - COUNT_W'(granted[partition]);
      end
    end

    if (RESULT_QUEUE_DEPTH > 1) begin : g_next
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          next_index[partition] <= '0;
        end else begin
          next_index[partition] <= next_index[partition] + RESULT_INDEX_W'(granted[partition]);
        end
      end
    end else begin : g_next_single
      assign next_index[partition] = '0;
    end

    ungranted_within_credits : assert property (
      @(posedge clk) disable iff (!rst_n)
      ungranted[partition] <= COUNT_W'(RESULT_QUEUE_DEPTH)
    );

    // the steps themselves, since at one entry the count is one bit wide and would wrap unseen
    no_arrival_beyond_queue : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(arrived[partition] && !granted[partition] && (ungranted[partition] == COUNT_W'(RESULT_QUEUE_DEPTH)))
    );

    no_grant_from_empty_queue : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(granted[partition] && !arrived[partition] && (ungranted[partition] == '0))
    );
  end

  // round robin between the pairs and inside each, the side served last losing a tie
  logic last_pair;
  logic [1:0] last_side;
  logic [1:0] pair_queued;
  logic choose_pair;
  logic [1:0] side_queued;
  logic choose_side;
  logic [1:0] chosen;
  logic decide;

  assign pair_queued[0] = queued[0] || queued[1];
  assign pair_queued[1] = queued[2] || queued[3];
  assign choose_pair = (&pair_queued) ? !last_pair : pair_queued[1];
  assign side_queued = queued[2 * choose_pair +: 2];
  assign choose_side = (&side_queued) ? !last_side[choose_pair] : side_queued[1];
  assign chosen = {choose_pair, choose_side};
  assign decide = (|pair_queued) && (!grant_valid || advance);

  always_comb begin
    granted = '0;
    granted[chosen] = decide;
  end

  // grant register: one word chosen ahead of the output, then held in its pair's select
  // until the output register is free
  assign advance = grant_valid && !(|select_valid && !(|take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= 1'b1;
      last_side <= 2'b11;
      grant_valid <= 1'b0;
      grant_pair <= 1'b0;
      grant_side <= 1'b0;
    end else begin
      if (decide) begin
        last_pair <= choose_pair;
        last_side[choose_pair] <= choose_side;
        grant_pair <= choose_pair;
        grant_side <= choose_side;
      end
      if (!grant_valid || advance) begin
        grant_valid <= decide;
      end
    end
  end

  if (RESULT_QUEUE_DEPTH > 1) begin : g_grant_index
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_index <= '0;
      end else if (decide) begin
        grant_index <= next_index[chosen];
      end
    end
  end else begin : g_grant_single
    assign grant_index = '0;
  end

  // output register; trk_ready reaches only trk_valid and the delivered pulse, and a word is
  // loaded only into an empty register, so the pin sees no wide fan-out
  logic load;

  assign take[0] = select_valid[0] && !trk_valid;
  assign take[1] = select_valid[1] && !trk_valid;
  assign load = |take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      track_delivered <= 1'b0;
    end else begin
      trk_valid <= trk_valid ? !trk_ready : load;
      track_delivered <= trk_valid && trk_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      trk_data <= select_valid[1] ? head[1] : head[0];
    end
  end

  assign empty = (&stage_empty) && !(|queued) && !grant_valid && !trk_valid;

  one_select_at_a_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(&select_valid)
  );

  // the link rule at the pins
  track_held_until_taken : assert property (
    @(posedge clk) disable iff (!rst_n)
    (trk_valid && !trk_ready) |=> (trk_valid && $stable(trk_data))
  );

endmodule
