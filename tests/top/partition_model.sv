`timescale 1ns / 1ps

// Behavioural stand-in for the partition in the top's unit benches. It keeps the pin rules of
// the partition (credits, one configuration access, levels for BIST) with a short fixed fit
// time and a shortened BIST run, and it fails the bench on any input that breaks them.
module kf_partition (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [kf_pkg::PART_SCAN_CHAINS-1:0] scan_in,
  output logic [kf_pkg::PART_SCAN_CHAINS-1:0] scan_out,

  input  logic dsp_valid,
  input  logic [1:0] dsp_lane,
  input  logic dsp_beat,
  input  logic [99:0] dsp_data,
  output logic [kf_pkg::LANES-1:0] lane_credit,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic mbist_start,
  output logic mbist_done,
  output logic [3:0] mbist_fail,
  output logic part_busy,

  output logic res_valid,
  output logic [127:0] res_data,
  input  logic res_credit
);

  import kf_pkg::*;

  localparam int FIT_CYCLES = 60;
  localparam int BIST_CYCLES = 400;

  logic rst_n;

  kf_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  assign scan_out = '0;

  logic [3:0] fail_pattern;
  bit bist_running;
  int bist_timer;
  bit started_once;
  bit record_full [LANES];
  bit working [LANES];
  int fit_timer [LANES];
  logic [99:0] first_beat [LANES];
  record_t record [LANES];
  record_t fitting [LANES];
  track_t results [$];
  int credits;
  int config_timer;
  logic config_write;
  logic [11:0] config_addr;
  logic [31:0] config_data;
  logic [31:0] store [4096];

  initial begin
    if (!$value$plusargs("part_fail=%h", fail_pattern)) begin
      fail_pattern = 4'b0101;
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_credit <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
      part_busy <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
      bist_running = 1'b0;
      started_once = 1'b0;
      credits = RESULT_QUEUE_DEPTH;
      config_timer = 0;
      results.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        record_full[lane] = 1'b0;
        working[lane] = 1'b0;
      end
    end else begin
      logic [LANES-1:0] credit;
      credit = '0;
      if (!started_once) begin
        started_once = 1'b1;
        credit = '1;
      end

      // dispatch
      if (dsp_valid) begin
        if (bist_running) begin
          $error("%m: a record arrived during BIST");
        end
        if (!dsp_beat) begin
          if (record_full[dsp_lane]) begin
            $error("%m: lane %0d given a record while it holds one", dsp_lane);
          end
          first_beat[dsp_lane] = dsp_data;
        end else begin
          record[dsp_lane] = {first_beat[dsp_lane], dsp_data};
          record_full[dsp_lane] = 1'b1;
        end
      end

      // lanes
      for (int lane = 0; lane < LANES; lane++) begin
        if (working[lane]) begin
          fit_timer[lane]--;
          if (fit_timer[lane] == 0) begin
            track_t track;
            track = '0;
            track.event_id = fitting[lane].event_id;
            track.hypothesis = fitting[lane].hypothesis;
            track.y = fitting[lane].hit[0].coord;
            track.z = fitting[lane].hit[1].coord;
            track.qop = 16'(fitting[lane].qop);
            track.ndf = 4'($countones(fitting[lane].layer_mask));
            results.push_back(track);
            working[lane] = 1'b0;
          end
        end
        if (!working[lane] && record_full[lane]) begin
          fitting[lane] = record[lane];
          record_full[lane] = 1'b0;
          working[lane] = 1'b1;
          fit_timer[lane] = FIT_CYCLES;
          credit[lane] = 1'b1;
        end
      end
      lane_credit <= credit;

      // results, only while a credit is held
      if (res_credit) begin
        credits++;
        if (credits > RESULT_QUEUE_DEPTH) begin
          $error("%m: a credit came back for a result never sent");
        end
      end
      res_valid <= 1'b0;
      if (credits > 0 && results.size() > 0) begin
        res_valid <= 1'b1;
        res_data <= results.pop_front();
        credits--;
      end

      // configuration, answered four cycles later
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      if (cfg_valid) begin
        if (config_timer != 0) begin
          $error("%m: a second configuration access while one is outstanding");
        end
        if (bist_running) begin
          $error("%m: a configuration access during BIST");
        end
        config_timer = 4;
        config_write = cfg_write;
        config_addr = cfg_addr;
        config_data = cfg_wdata;
      end else if (config_timer != 0) begin
        config_timer--;
        if (config_timer == 0) begin
          cfg_ack <= 1'b1;
          if (config_write) begin
            store[config_addr] = config_data;
          end else begin
            cfg_rdata <= store[config_addr];
          end
        end
      end

      // memory BIST
      if (mbist_start) begin
        if (part_busy || dsp_valid || cfg_valid || config_timer != 0) begin
          $error("%m: mbist_start while the partition is not empty");
        end
        bist_running = 1'b1;
        bist_timer = BIST_CYCLES;
        mbist_done <= 1'b0;
        mbist_fail <= '0;
      end else if (bist_running) begin
        bist_timer--;
        if (bist_timer == 0) begin
          bist_running = 1'b0;
          mbist_done <= 1'b1;
          mbist_fail <= fail_pattern;
        end
      end

      begin
        bit busy;
        busy = results.size() > 0 || res_valid;
        for (int lane = 0; lane < LANES; lane++) begin
          busy = busy || record_full[lane] || working[lane];
        end
        part_busy <= busy;
      end
    end
  end

endmodule
