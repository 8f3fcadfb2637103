`timescale 1ns / 1ps

// hit intake, hit buffer and dispatcher together: ordering between links, the hit check,
// credit order and the latency to the dispatch pins
module tb_dispatch;

  import kf_pkg::*;

  localparam int COUNT_W = 4;
  localparam int WORK_CYCLES = 160;
  localparam int SAME_CYCLE_LATENCY = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ports_open = 1'b1;

  logic [HIT_LINKS-1:0] hit_valid = '0;
  logic [HIT_LINKS-1:0] hit_ready;
  hit_t [HIT_LINKS-1:0] hit_data = '0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  seed_t seed_data = '0;

  logic [LAYERS-1:0] bank_read;
  logic [LAYERS-1:0][7:0] bank_read_addr;
  logic [LAYERS-1:0] bank_write;
  logic [LAYERS-1:0][7:0] bank_addr;
  record_hit_t [LAYERS-1:0] bank_write_data;
  record_hit_t [LAYERS-1:0] bank_hit;
  logic [LAYERS-1:0] bank_mismatch;
  logic [HIT_LINKS-1:0][COUNT_W-1:0] accepted_next;
  logic [HIT_LINKS-1:0][COUNT_W-1:0] written;
  logic [HIT_LINKS-1:0] wrote;
  logic intake_empty;
  logic [PARTITIONS-1:0][LANES-1:0] lane_credit = '0;
  logic [PARTITIONS-1:0] dsp_valid;
  logic [1:0] dsp_lane;
  logic dsp_beat;
  logic [BEAT_W-1:0] dsp_data;
  logic seed_accepted;
  logic [3:0] mismatch_count;
  logic idle;
  logic mbist_running;
  logic mbist_done;
  logic [LAYERS-1:0] mbist_fail;

  int errors = 0;
  int cycle = 0;
  bit fault = 1'b0;

  always #3.2 clk = ~clk;

  kf_hit_intake #(.COUNT_W(COUNT_W)) u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ports_open(ports_open),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .accepted_next(accepted_next),
    .written(written),
    .wrote(wrote),
    .empty(intake_empty)
  );

  kf_hit_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .bank_hit(bank_hit),
    .bank_mismatch(bank_mismatch),
    .mbist_start(1'b0),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  kf_dispatcher #(.COUNT_W(COUNT_W)) u_dispatcher (
    .clk(clk),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .accepted_next(accepted_next),
    .written(written),
    .wrote(wrote),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_hit(bank_hit),
    .bank_mismatch(bank_mismatch),
    .lane_credit(lane_credit),
    .dsp_valid(dsp_valid),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .seed_accepted(seed_accepted),
    .mismatch_count(mismatch_count),
    .idle(idle)
  );

  // model of the hit buffer as the seed must see it
  logic [31:0] stored [LAYERS][256];
  bit written_once [LAYERS][256];

  // expected records and lanes, in acceptance order
  record_t expected_record [$];
  int expected_lane [$];
  int accept_cycle [$];
  int credit_order [$];
  int expected_mismatches = 0;
  int seen_mismatches = 0;
  int records_seen = 0;
  int latency_min = 1000;
  int latency_max = 0;

  // lanes: one record slot each, a credit when the record moves into the working state
  bit lane_full [TOTAL_LANES];
  int lane_timer [TOTAL_LANES];
  bit lane_started = 1'b0;
  logic [BEAT_W-1:0] first_beat;
  int first_lane;
  bit first_seen = 1'b0;
  int work_cycles = WORK_CYCLES;

  function automatic record_t expected_for(seed_t seed);
    record_t record;
    hit_t word;
    record.event_id = seed.event_id;
    record.hypothesis = seed.hypothesis;
    record.qop = seed.qop;
    for (int layer = 0; layer < LAYERS; layer++) begin
      word = stored[layer][seed.slot[layer]];
      record.layer_mask[layer] = 1'b0;
      record.hit[layer] = '0;
      if (seed.layer_mask[layer]) begin
        if (written_once[layer][seed.slot[layer]] && word.width < 5'd30) begin
          record.layer_mask[layer] = 1'b1;
          record.hit[layer].coord = word.coord;
          record.hit[layer].width = word.width;
        end else begin
          record.hit[layer].width = WIDTH_MISMATCH;
        end
      end
    end
    return record;
  endfunction

  logic [HIT_LINKS-1:0] hit_taken = '0;
  bit seed_taken = 1'b0;
  int accepted_slot [LAYERS];

  // sampled at every rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    hit_taken = hit_valid & hit_ready;
    seed_taken = seed_valid && seed_ready;
    if (rst_n) begin
      for (int stream = 0; stream < HIT_LINKS; stream++) begin
        if (hit_valid[stream] && hit_ready[stream]) begin
          stored[hit_data[stream].layer][hit_data[stream].slot] = hit_data[stream];
          written_once[hit_data[stream].layer][hit_data[stream].slot] = 1'b1;
          accepted_slot[hit_data[stream].layer] = hit_data[stream].slot;
        end
      end
      if (seed_valid && seed_ready) begin
        record_t record;
        record = expected_for(seed_data);
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (seed_data.layer_mask[layer] && !record.layer_mask[layer]) begin
            expected_mismatches++;
          end
        end
        expected_record.push_back(record);
        accept_cycle.push_back(cycle);
        if (credit_order.size() == 0) begin
          $error("seed accepted with no credit held");
          errors++;
        end else begin
          expected_lane.push_back(credit_order.pop_front());
        end
      end
      seen_mismatches += mismatch_count;

      // dispatch beats
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (dsp_valid[partition]) begin
          int lane;
          lane = partition * LANES + dsp_lane;
          if ($countones(dsp_valid) != 1) begin
            $error("more than one partition valid");
            errors++;
          end
          if (!dsp_beat) begin
            first_beat = dsp_data;
            first_lane = lane;
            first_seen = 1'b1;
            if (lane_full[lane]) begin
              $error("lane %0d sent a record while it holds one", lane);
              errors++;
            end
            if (accept_cycle.size() > 0) begin
              int latency;
              latency = cycle - accept_cycle.pop_front();
              latency_min = (latency < latency_min) ? latency : latency_min;
              latency_max = (latency > latency_max) ? latency : latency_max;
            end
          end else begin
            record_t record;
            record_t wanted;
            int wanted_lane;
            if (!first_seen || first_lane != lane) begin
              $error("second beat without its first on lane %0d", lane);
              errors++;
            end
            first_seen = 1'b0;
            record = {first_beat, dsp_data};
            wanted = expected_record.pop_front();
            wanted_lane = expected_lane.pop_front();
            if (fault) begin
              wanted.qop = ~wanted.qop;
            end
            if (record !== wanted) begin
              $error("record %0d: got %h, expected %h", records_seen, record, wanted);
              errors++;
            end
            if (lane != wanted_lane) begin
              $error("record %0d went to lane %0d, expected lane %0d", records_seen, lane, wanted_lane);
              errors++;
            end
            lane_full[lane] = 1'b1;
            records_seen++;
          end
        end
      end
    end
  end

  // lane model, driven at the falling edge
  always @(negedge clk) begin
    lane_credit <= '0;
    if (rst_n && !lane_started) begin
      lane_started = 1'b1;
      lane_credit <= '1;
      for (int lane = 0; lane < TOTAL_LANES; lane++) begin
        credit_order.push_back(lane);
      end
    end else if (rst_n) begin
      logic [PARTITIONS-1:0][LANES-1:0] credit;
      credit = '0;
      for (int lane = 0; lane < TOTAL_LANES; lane++) begin
        if (lane_timer[lane] > 0) begin
          lane_timer[lane]--;
        end
        if (lane_full[lane] && lane_timer[lane] == 0) begin
          lane_full[lane] = 1'b0;
          lane_timer[lane] = work_cycles;
          credit[lane / LANES][lane % LANES] = 1'b1;
          credit_order.push_back(lane);
        end
      end
      lane_credit <= credit;
    end
  end

  // stimulus helpers, all driven after the falling edge
  int slot_next [LAYERS];

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic hit_t make_hit(int layer, int width);
    hit_t hit;
    hit.layer = 3'(layer);
    hit.slot = 8'(slot_next[layer]);
    hit.coord = 16'($urandom);
    hit.width = 5'(width);
    slot_next[layer] = (slot_next[layer] + 1) % 256;
    return hit;
  endfunction

  function automatic seed_t make_seed(int event_id, logic [7:0] mask);
    seed_t seed;
    seed.event_id = 12'(event_id);
    seed.hypothesis = 2'($urandom_range(0, 2));
    seed.qop = 10'($urandom);
    seed.layer_mask = mask;
    // the newest hit of each layer, counting those that are taken in this very cycle
    for (int layer = 0; layer < LAYERS; layer++) begin
      seed.slot[layer] = 8'(accepted_slot[layer]);
    end
    for (int stream = 0; stream < HIT_LINKS; stream++) begin
      if (hit_valid[stream] && hit_ready[stream]) begin
        seed.slot[hit_data[stream].layer] = hit_data[stream].slot;
      end
    end
    return seed;
  endfunction

  // fill every slot of every layer once so that reads see known words
  task automatic preload();
    for (int round = 0; round < 256; round++) begin
      for (int pair = 0; pair < 2; pair++) begin
        @(negedge clk);
        for (int stream = 0; stream < HIT_LINKS; stream++) begin
          hit_valid[stream] = 1'b1;
          hit_data[stream] = make_hit(pair * 4 + stream, 1 + stream);
        end
        do @(posedge clk); while (hit_ready !== '1);
      end
    end
    @(negedge clk);
    hit_valid = '0;
    wait (intake_empty);
  endtask

  initial begin
    int event_id;
    if ($test$plusargs("fault")) begin
      fault = 1'b1;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      slot_next[layer] = 0;
      accepted_slot[layer] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    preload();
    idle_cycles(20);

    // back-to-back seeds from idle: every lane once, in credit order, one seed per two cycles
    begin
      int first_accept;
      int last_accept;
      int accepted_count;
      accepted_count = 0;
      first_accept = 0;
      last_accept = 0;
      event_id = 0;
      @(negedge clk);
      while (accepted_count < TOTAL_LANES) begin
        seed_valid = 1'b1;
        seed_data = make_seed(event_id, 8'hFF);
        @(posedge clk);
        if (seed_ready) begin
          if (accepted_count == 0) begin
            first_accept = cycle;
          end
          last_accept = cycle;
          accepted_count++;
          event_id++;
        end
        @(negedge clk);
      end
      seed_valid = 1'b0;
      if (last_accept - first_accept != 2 * (TOTAL_LANES - 1)) begin
        $error("eight seeds from idle took %0d cycles, expected %0d", last_accept - first_accept, 2 * (TOTAL_LANES - 1));
        errors++;
      end
      idle_cycles(20);
      if (latency_min != 5 || latency_max != 5) begin
        $error("acceptance to first beat took %0d to %0d cycles, expected 5", latency_min, latency_max);
        errors++;
      end
      $display("back-to-back: 8 seeds in %0d cycles, first beat %0d cycles after acceptance", last_accept - first_accept, latency_min);
    end

    // a ninth seed waits for the oldest returned credit
    begin
      int waited;
      waited = 0;
      @(negedge clk);
      seed_valid = 1'b1;
      seed_data = make_seed(event_id, 8'hFF);
      do begin
        @(posedge clk);
        waited++;
      end while (!seed_ready);
      event_id++;
      @(negedge clk);
      seed_valid = 1'b0;
      $display("ninth seed waited %0d cycles for a credit", waited);
    end
    wait (idle);
    idle_cycles(300);

    // a seed and a hit on one of its layers taken in the same cycle: the reads wait for that
    // hit's bank write and no longer
    begin
      latency_min = 1000;
      latency_max = 0;
      @(negedge clk);
      hit_valid[0] = 1'b1;
      hit_data[0] = make_hit(2, 4);
      seed_valid = 1'b1;
      seed_data = make_seed(event_id, 8'hFF);
      @(posedge clk);
      if (!(hit_ready[0] && seed_ready)) begin
        $error("hit and seed not taken together from idle");
        errors++;
      end
      event_id++;
      @(negedge clk);
      hit_valid = '0;
      seed_valid = 1'b0;
      idle_cycles(20);
      if (latency_min != SAME_CYCLE_LATENCY || latency_max != SAME_CYCLE_LATENCY) begin
        $error("with a hit in its own cycle, acceptance to first beat took %0d cycles, expected %0d",
          latency_max, SAME_CYCLE_LATENCY);
        errors++;
      end
      $display("hit in the seed's own cycle: first beat %0d cycles after acceptance", latency_max);
    end

    // random traffic: hits on all streams, hits in the seed's own cycle, bank conflicts,
    // widths 30 and 31 from a faulty upstream, and short lane work times
    work_cycles = 12;
    for (int step = 0; step < 3000; step++) begin
      logic [7:0] mask;
      for (int stream = 0; stream < HIT_LINKS; stream++) begin
        if (!hit_valid[stream] || hit_taken[stream]) begin
          hit_valid[stream] = $urandom_range(0, 3) != 0;
          if (hit_valid[stream]) begin
            int layer;
            int width;
            layer = (step % 200 < 50) ? 3 : $urandom_range(0, LAYERS - 1);
            width = ($urandom_range(0, 40) == 0) ? $urandom_range(30, 31) : $urandom_range(0, 29);
            hit_data[stream] = make_hit(layer, width);
          end
        end
      end
      if (!seed_valid || seed_taken) begin
        seed_valid = $urandom_range(0, 1);
        mask = 8'($urandom);
        seed_data = make_seed(event_id, mask);
        event_id++;
      end
      @(negedge clk);
    end
    hit_valid = '0;
    seed_valid = 1'b0;
    idle_cycles(200);

    if (expected_record.size() != 0) begin
      $error("%0d records never dispatched", expected_record.size());
      errors++;
    end
    if (seen_mismatches != expected_mismatches) begin
      $error("mismatch count %0d, expected %0d", seen_mismatches, expected_mismatches);
      errors++;
    end
    $display("records %0d, mismatched layers %0d", records_seen, seen_mismatches);
    if (errors == 0) begin
      $display("PASS tb_dispatch");
    end else begin
      $display("FAIL tb_dispatch: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
