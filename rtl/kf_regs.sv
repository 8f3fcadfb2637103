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
  logic [31:0] in_flight;
  logic map_stale;
  logic clear_stale;

  assign clear_stale = reg_valid && reg_write && (reg_addr == OFFSET_CONTROL) && reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_event <= 1'b0;
      track_event <= 1'b0;
      mismatch_event <= '0;
      seeds <= '0;
      tracks <= '0;
      mismatches <= '0;
      in_flight <= '0;
      map_stale <= 1'b0;
    end else begin
      seed_event <= seed_accepted;
      track_event <= track_delivered;
      mismatch_event <= mismatch_count;
      seeds <= seeds + 32'(seed_event);
      tracks <= tracks + 32'(track_event);
      mismatches <= mismatches + 32'(mismatch_event);
      in_flight <= in_flight + 32'(seed_event) - 32'(track_event);
      if (map_stale_set) begin
        map_stale <= 1'b1;
      end else if (clear_stale) begin
        map_stale <= 1'b0;
      end
    end
  end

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
      OFFSET_IN_FLIGHT: read_value = in_flight;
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
