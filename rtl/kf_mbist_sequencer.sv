module kf_mbist_sequencer (
  input  logic clk,
  input  logic rst_n,

  input  logic request,

  input  logic intake_empty,
  input  logic dispatcher_idle,
  input  logic in_flight_zero,
  input  logic merge_empty,
  input  logic bridge_idle,
  input  logic [kf_pkg::PARTITIONS-1:0] part_busy,

  output logic mbist_start,
  input  logic hit_done,
  input  logic [kf_pkg::LAYERS-1:0] hit_fail,
  input  logic [kf_pkg::PARTITIONS-1:0] part_done,
  input  logic [kf_pkg::PARTITIONS-1:0][3:0] part_fail,

  output logic ports_open,
  output logic running,
  output logic done,
  output logic [kf_pkg::MBIST_BANKS-1:0] fail,
  output logic map_stale_set,
  output logic core_up
);

  import kf_pkg::*;

  localparam int ENGINES = PARTITIONS + 1;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_CLOSE = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;
  localparam logic [1:0] STATE_RUN = 2'd3;

  // start edge; the synchroniser and the reference both reset high, so a request that is
  // already high when the core leaves reset starts nothing
  logic request_core;
  logic request_seen;
  logic start_edge;

  kf_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_core;
    end
  end

  assign start_edge = request_core && !request_seen;

  // Core up for the TAP, held low for 16 cycles past the reset: the TAP samples it every
  // 40 ns and must never miss a core reset when it decides whether to refuse a start.
  logic [3:0] core_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_age <= 4'd0;
      core_up <= 1'b0;
    end else begin
      if (core_age != 4'hF) begin
        core_age <= core_age + 4'd1;
      end
      core_up <= core_age == 4'hF;
    end
  end

  // engine status, registered where the partition wires arrive
  logic [PARTITIONS-1:0] part_busy_in;
  logic [PARTITIONS-1:0] part_done_in;
  logic [PARTITIONS-1:0][3:0] part_fail_in;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_busy_in <= '0;
      part_done_in <= '0;
      part_fail_in <= '0;
    end else begin
      part_busy_in <= part_busy;
      part_done_in <= part_done;
      part_fail_in <= part_fail;
    end
  end

  assign engine_done = {part_done_in, hit_done};

  // run control
  logic [1:0] state;
  logic drained;

  assign drained = intake_empty && dispatcher_idle && in_flight_zero && merge_empty && bridge_idle
    && !(|part_busy_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ports_open <= 1'b1;
      running <= 1'b0;
      done <= 1'b0;
      mbist_start <= 1'b0;
      map_stale_set <= 1'b0;
      engine_started <= '0;
    end else begin
      mbist_start <= 1'b0;
      map_stale_set <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_edge) begin
            ports_open <= 1'b0;
            running <= 1'b1;
            done <= 1'b0;
            state <= STATE_CLOSE;
          end
        end
        // the port readies are registered, so one more transfer can land in the first cycle
        STATE_CLOSE: begin
          state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (drained) begin
            mbist_start <= 1'b1;
            map_stale_set <= 1'b1;
            engine_started <= '0;
            state <= STATE_RUN;
          end
        end
        // a partition's done falls a few cycles after the start pulse, so each engine must
        // be seen busy before its done counts
        default: begin
          engine_started <= engine_started | ~engine_done;
          if ((&engine_started) && (&engine_done)) begin
            done <= 1'b1;
            running <= 1'b0;
            ports_open <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // not reset: the TAP can still see done high for two tck cycles after a core reset has
  // cleared it, and then shows these bits, which must be the run's
  always_ff @(posedge clk) begin
    if ((state == STATE_RUN) && (&engine_started) && (&engine_done)) begin
      fail <= {part_fail_in, hit_fail};
    end
  end

endmodule
