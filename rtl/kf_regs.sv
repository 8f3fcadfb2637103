module kf_regs (
  input  logic clk,
  input  logic rst_n,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic seed_accepted,
  input  logic track_delivered,
  input  logic [3:0] mismatch_count,
  input  logic map_stale_set,
  input  logic bist_running,
  input  logic bist_done,
  input  logic ports_closed,

  output logic in_flight_zero
);

  import kf_pkg::*;

  localparam logic [10:0] OFFSET_ID = 11'h000;
  localparam logic [10:0] OFFSET_CONFIG = 11'h001;
  localparam logic [10:0] OFFSET_STATUS = 11'h002;
  localparam logic [10:0] OFFSET_CONTROL = 11'h003;
  localparam logic [10:0] OFFSET_SEEDS = 11'h004;
  localparam logic [10:0] OFFSET_TRACKS = 11'h005;
  localparam logic [10:0] OFFSET_MISMATCHES = 11'h006;
  localparam logic [10:0] OFFSET_IN_FLIGHT = 11'h007;

  localparam logic [31:0] ID_VALUE = 32'h4B46_0100;
  localparam logic [31:0] CONFIG_VALUE = {8'(LAYERS), 8'(TOTAL_LANES), 8'(LANES), 8'(PARTITIONS)};

  // counts, from registered events so that no port reaches a carry chain
  logic seed_event;
  logic track_event;
  logic [3:0] mismatch_event;
  logic [31:0] seeds;
  logic [31:0] tracks;
  logic [31:0] mismatches;
  logic map_stale;
  logic clear_stale;

  assign clear_stale = reg_valid && reg_write && (reg_addr == OFFSET_CONTROL) && reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_event <= 1'b0;
      track_event <= 1'b0;
      mismatch_event <= '0;
      map_stale <= 1'b0;
    end else begin
      seed_event <= seed_accepted;
      track_event <= track_delivered;
      mismatch_event <= mismatch_count;
      if (map_stale_set) begin
        map_stale <= 1'b1;
      end else if (clear_stale) begin
        map_stale <= 1'b0;
      end
    end
  end

  // The 32-bit counts are built of 4-bit segments. Each upper segment keeps a flag that it is
  // all ones, so the carry into a segment is an AND of flags rather than a 32-bit carry chain.
  localparam int SEGMENT_W = 4;
  localparam int SEGMENTS = 32 / SEGMENT_W;

  logic [2:0][3:0] count_step;
  logic [2:0][31:0] count;

  assign count_step[0] = {3'd0, seed_event};
  assign count_step[1] = {3'd0, track_event};
  assign count_step[2] = mismatch_event;

  for (genvar counter = 0; counter < 3; counter++) begin : g_count
    logic [SEGMENT_W:0] low_sum;
    logic [SEGMENTS-1:1] carry;
    logic [SEGMENTS-1:1] segment_full;

    assign low_sum = {1'b0, count[counter][SEGMENT_W-1:0]} + {1'b0, count_step[counter]};
    assign carry[1] = low_sum[SEGMENT_W];

    for (genvar segment = 2; segment < SEGMENTS; segment++) begin : g_carry
      assign carry[segment] = carry[segment - 1] && segment_full[segment - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[counter][SEGMENT_W-1:0] <= '0;
      end else begin
        count[counter][SEGMENT_W-1:0] <= low_sum[SEGMENT_W-1:0];
      end
    end

    for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_segment
      logic [SEGMENT_W-1:0] value;

      assign value = count[counter][segment * SEGMENT_W +: SEGMENT_W];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[counter][segment * SEGMENT_W +: SEGMENT_W] <= '0;
          segment_full[segment] <= 1'b0;
        end else begin
          count[counter][segment * SEGMENT_W +: SEGMENT_W] <= value + SEGMENT_W'(carry[segment]);
          segment_full[segment] <= carry[segment] ? (value == 4'hE) : (value == 4'hF);
        end
      end
    end
  end

  assign seeds = count[0];
  assign tracks = count[1];
  assign mismatches = count[2];

  // Tracks in flight are bounded by what the lanes, the dispatcher and the merge can hold,
  // under 64 with three lanes a partition, so eight bits give SEEDS minus TRACKS exactly.
  logic [7:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 8'(seed_event) - 8'(track_event);
    end
  end

  in_flight_never_wraps : assert property (
    @(posedge clk) disable iff (!rst_n)
    (seed_event && !track_event) |-> (in_flight != 8'hFF)
  );

  in_flight_never_negative : assert property (
    @(posedge clk) disable iff (!rst_n)
    (track_event && !seed_event) |-> (in_flight != 8'h00)
  );

  // read port, answered in the next cycle
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      OFFSET_ID: read_value = ID_VALUE;
      OFFSET_CONFIG: read_value = CONFIG_VALUE;
      OFFSET_STATUS: read_value = {28'd0, ports_closed, bist_done, bist_running, map_stale};
      OFFSET_SEEDS: read_value = seeds;
      OFFSET_TRACKS: read_value = tracks;
      OFFSET_MISMATCHES: read_value = mismatches;
      OFFSET_IN_FLIGHT: read_value = {24'd0, in_flight};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_valid;
      reg_rdata <= (reg_valid && !reg_write) ? read_value : '0;
    end
  end

  assign in_flight_zero = in_flight == '0;

endmodule
