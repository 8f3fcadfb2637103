`timescale 1ns / 1ps

// result merge: credits, round robin, back-pressure on trk_ready and the 5-cycle path
module tb_merge;

  import kf_pkg::*;

  localparam int CREDITS = RESULT_QUEUE_DEPTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PARTITIONS-1:0] res_valid = '0;
  track_t [PARTITIONS-1:0] res_data = '0;
  logic [PARTITIONS-1:0] res_credit;
  logic trk_valid;
  logic trk_ready = 1'b0;
  track_t trk_data;
  logic track_delivered;
  logic empty;

  int errors = 0;
  int cycle = 0;
  bit fault = 1'b0;
  int start_credits = CREDITS;
  bit overrun_checked = 1'b1;

  always #3.2 clk = ~clk;

  kf_result_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .track_delivered(track_delivered),
    .empty(empty)
  );

  // partition models: a track a cycle at most, only while a credit is held
  int credits [PARTITIONS];
  int sent [PARTITIONS];
  int rate = 0;
  bit directed = 1'b1;
  int outstanding [track_t];
  int sent_cycle [track_t];
  int delivered = 0;
  int counted = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int served [PARTITIONS];
  int occupied [PARTITIONS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (res_credit[partition]) begin
          credits[partition]++;
        end
        if (credits[partition] > start_credits) begin
          $error("partition %0d holds %0d credits", partition, credits[partition]);
          errors++;
        end
      end

      // An entry is taken from its result's arrival until its credit goes back. The count is
      // kept apart from the models' credits, so that it also holds when they start with more.
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (res_credit[partition]) begin
          occupied[partition]--;
          if (occupied[partition] < 0) begin
            $error("partition %0d given a credit for an empty queue", partition);
            errors++;
            occupied[partition] = 0;
          end
        end
        if (res_valid[partition]) begin
          if (overrun_checked && occupied[partition] >= CREDITS) begin
            $error("partition %0d sent a result while all %0d of its entries were taken", partition, CREDITS);
            errors++;
          end
          occupied[partition]++;
        end
      end
      if (trk_valid && trk_ready) begin
        int latency;
        if (!outstanding.exists(trk_data)) begin
          $error("track %h delivered but never sent, or sent twice", trk_data);
          errors++;
        end else begin
          latency = cycle - sent_cycle[trk_data];
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
          served[trk_data.event_id[11:10]]++;
          outstanding.delete(trk_data);
          sent_cycle.delete(trk_data);
        end
        delivered++;
      end
      if (track_delivered) begin
        counted++;
      end
    end
  end

  always @(negedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (!directed) begin
        res_valid[partition] = 1'b0;
      end
      if (rst_n && credits[partition] > 0 && $urandom_range(0, 99) < rate) begin
        track_t track;
        track = track_t'({$urandom, $urandom, $urandom, $urandom});
        track.event_id = {2'(partition), 10'(sent[partition])};
        res_valid[partition] = 1'b1;
        res_data[partition] = track;
        credits[partition]--;
        sent[partition]++;
        outstanding[track] = 1;
        sent_cycle[track] = cycle;
      end
    end
  end

  task automatic run(int cycles, int send_rate, int ready_rate);
    rate = send_rate;
    repeat (cycles) begin
      @(negedge clk);
      trk_ready = $urandom_range(0, 99) < ready_rate;
    end
    rate = 0;
  endtask

  task automatic drain();
    @(negedge clk);
    trk_ready = 1'b1;
    repeat (80) @(negedge clk);
    if (outstanding.size() != 0) begin
      $error("%0d tracks never delivered", outstanding.size());
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("fault")) begin
      fault = 1'b1;
    end

    // partitions that start with a credit more than the queue holds
    if ($test$plusargs("extra_credit")) begin
      start_credits = CREDITS + 1;
    end

    // the same start with the overrun left to the merge's own assertions
    if ($test$plusargs("extra_credit_unchecked")) begin
      start_credits = CREDITS + 1;
      overrun_checked = 1'b0;
    end

    for (int partition = 0; partition < PARTITIONS; partition++) begin
      credits[partition] = start_credits;
      sent[partition] = 0;
      served[partition] = 0;
      occupied[partition] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    trk_ready = 1'b1;
    repeat (5) @(negedge clk);

    // one track alone from each partition: 5 cycles from res_valid to trk_valid
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int start;
      track_t track;
      @(negedge clk);
      track = '0;
      track.event_id = {2'(partition), 10'(sent[partition])};
      res_valid[partition] = 1'b1;
      res_data[partition] = track;
      credits[partition]--;
      sent[partition]++;
      outstanding[track] = 1;
      sent_cycle[track] = cycle;
      start = cycle;
      @(negedge clk);
      res_valid = '0;
      while (!trk_valid) @(negedge clk);
      if (cycle - start != (fault ? 4 : 5)) begin
        $error("partition %0d: trk_valid %0d cycles after res_valid, expected 5", partition, cycle - start);
        errors++;
      end
      repeat (10) @(negedge clk);
    end

    // Two tracks in a row from each partition alone. An odd partition is then chosen again right
    // after its own turn with its neighbour empty, which one lane per partition never gives at the top.
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      repeat (2) begin
        track_t track;
        @(negedge clk);
        if (credits[partition] == 0) begin
          $error("partition %0d has no credit for its next track", partition);
          errors++;
        end
        track = track_t'({$urandom, $urandom, $urandom, $urandom});
        track.event_id = {2'(partition), 10'(sent[partition])};
        res_valid[partition] = 1'b1;
        res_data[partition] = track;
        credits[partition]--;
        sent[partition]++;
        outstanding[track] = 1;
        sent_cycle[track] = cycle;
        @(negedge clk);
        res_valid = '0;
        repeat (12) @(negedge clk);
        if (outstanding.size() != 0) begin
          $error("partition %0d: a track sent alone was not delivered within 12 cycles", partition);
          errors++;
        end
      end
    end

    directed = 1'b0;

    // full rate with no back-pressure, then random back-pressure, then a long stall
    run(2000, 100, 100);
    drain();
    // a word is loaded only into an empty output register, so the link carries one every
    // other cycle at most
    if (delivered < 990) begin
      $error("full rate gave %0d tracks in 2000 cycles, expected one every other cycle", delivered);
      errors++;
    end
    begin
      int low;
      int high;
      low = served[0];
      high = served[0];
      for (int partition = 1; partition < PARTITIONS; partition++) begin
        low = (served[partition] < low) ? served[partition] : low;
        high = (served[partition] > high) ? served[partition] : high;
      end
      if (high - low > high / 10) begin
        $error("round robin uneven at full rate: %0d to %0d tracks a partition", low, high);
        errors++;
      end
      $display("full rate: %0d delivered, %0d to %0d a partition", delivered, low, high);
    end
    run(3000, 60, 50);
    drain();
    run(200, 100, 0);
    // every entry of every queue, and the output register
    if (outstanding.size() != PARTITIONS * CREDITS + 1) begin
      $error("a stall of 200 cycles left %0d tracks in flight, expected %0d", outstanding.size(), PARTITIONS * CREDITS + 1);
      errors++;
    end
    drain();
    run(3000, 100, 30);
    drain();
    if (!empty) begin
      $error("merge not empty after draining");
      errors++;
    end
    if (counted != delivered) begin
      $error("delivered pulses %0d, transfers %0d", counted, delivered);
      errors++;
    end
    $display("delivered %0d, per partition %0d %0d %0d %0d, path %0d to %0d cycles", delivered,
      served[0], served[1], served[2], served[3], latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS tb_merge");
    end else begin
      $display("FAIL tb_merge: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("timeout");
    $finish;
  end

endmodule
