module kf_part_egress (
  input  logic clk,
  input  logic rst_n,

  input  logic [kf_pkg::LANES-1:0] res_write,
  input  kf_pkg::track_t [kf_pkg::LANES-1:0] res_track,
  output logic [kf_pkg::LANES-1:0] res_free,

  output logic res_valid,
  output kf_pkg::track_t res_data,
  input  logic res_credit,

  output logic busy
);

  // the first merge stage queues this many results of each partition
  localparam int CREDIT_W = kf_pkg::RESULT_COUNT_W;
  localparam logic [CREDIT_W-1:0] CREDITS_AFTER_RESET = CREDIT_W'(kf_pkg::RESULT_QUEUE_DEPTH);

  localparam int LANE_INDEX_W = (kf_pkg::LANES > 1) ? $clog2(kf_pkg::LANES) : 1;

  // credit pin flop
  logic credit_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= res_credit;
    end
  end

  // A lane's own result register holds its track word until the lane sees res_free again, one
  // cycle after the send at the earliest, so res_data is taken from that register and the egress
  // keeps only the full bits.
  logic [kf_pkg::LANES-1:0] full;

  // round-robin pick after the last lane served, which a single lane does without
  logic [LANE_INDEX_W-1:0] chosen;
  logic [LANE_INDEX_W-1:0] served;
  logic found;
  logic [CREDIT_W-1:0] credits;
  logic send;

  if (kf_pkg::LANES > 1) begin : g_round_robin
    logic [LANE_INDEX_W-1:0] last_served;

    always_comb begin
      chosen = last_served;
      found = 1'b0;
      for (int step = 1; step <= kf_pkg::LANES; step++) begin
        logic [LANE_INDEX_W:0] candidate;
        candidate = (LANE_INDEX_W + 1)'(last_served) + (LANE_INDEX_W + 1)'(step);
        if (candidate >= (LANE_INDEX_W + 1)'(kf_pkg::LANES)) begin
          candidate = candidate - (LANE_INDEX_W + 1)'(kf_pkg::LANES);
        end
        if (!found && full[candidate[LANE_INDEX_W-1:0]]) begin
          chosen = candidate[LANE_INDEX_W-1:0];
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_served <= '0;
      end else if (send) begin
        last_served <= chosen;
      end
    end

    assign served = last_served;
  end else begin : g_single
    assign chosen = '0;
    assign served = '0;
    assign found = full[0];
  end

  // the lane last served stays selected until the next send
  assign res_data = res_track[served];

  assign send = found && (credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      credits <= CREDITS_AFTER_RESET;
      res_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < kf_pkg::LANES; lane++) begin
        if (res_write[lane]) begin
          full[lane] <= 1'b1;
        end else if (send && (chosen == LANE_INDEX_W'(lane))) begin
          full[lane] <= 1'b0;
        end
      end
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_returned);
      res_valid <= send;
    end
  end

  assign res_free = ~full;
  assign busy = |full;

  // result and credit rules
  write_only_when_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    (res_write & full) == '0
  );

  credits_within_queue : assert property (
    @(posedge clk) disable iff (!rst_n)
    credits <= CREDITS_AFTER_RESET
  );

  // the word on res_data is the lane's register, which a new result may replace only after the send
  word_held_while_sent : assert property (
    @(posedge clk) disable iff (!rst_n)
    res_valid |-> !res_write[served]
  );

  // the step itself, since at one entry the count is one bit wide and would wrap to 0 unseen
  no_credit_beyond_queue : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(credit_returned && !send && (credits == CREDITS_AFTER_RESET))
  );

endmodule
