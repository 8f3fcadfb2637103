`timescale 1ns / 1ps

module tb_egress;

  import kf_pkg::*;

  localparam int QUEUE_DEPTH = RESULT_QUEUE_DEPTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES-1:0] res_write = '0;
  track_t [LANES-1:0] res_track = '0;
  logic [LANES-1:0] res_free;
  logic res_valid;
  track_t res_data;
  logic res_credit = 1'b0;
  logic busy;

  int errors = 0;
  longint cycle = 0;

  always #3.2 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  kf_part_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .res_write(res_write),
    .res_track(res_track),
    .res_free(res_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .busy(busy)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // lanes: each writes its next result whenever res_free allows and the rate says so
  int write_rate = 0;
  int pending [LANES];
  int written [LANES];
  int received [LANES];
  track_t expected [int];
  longint write_cycle [int];
  longint latency_min = 1000;
  longint latency_max = 0;

  // event_id carries the lane above a running count
  localparam int SEQUENCES = 2 ** (EVENT_W - 2);

  function automatic int key(input int lane, input int index);
    return lane * SEQUENCES + index;
  endfunction

  // A lane sends on res_free as it was in the cycle before, as its result register does, and not
  // twice in a row; +fast_lane lets it write in the cycle in which res_free rises, which replaces
  // the word while the egress still sends it.
  bit free_before [LANES];
  bit fast_lane = $test$plusargs("fast_lane");

  always @(negedge clk) begin
    logic [LANES-1:0] wrote;
    wrote = res_write;
    res_write = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && (fast_lane ? res_free[lane] : (free_before[lane] && !wrote[lane])) && res_free[lane]
          && (pending[lane] > 0) && ($urandom_range(0, 99) < write_rate)) begin
        track_t track;
        track = track_t'({$urandom, $urandom, $urandom, $urandom});
        track.event_id = EVENT_W'(key(lane, written[lane]));
        res_write[lane] = 1'b1;
        res_track[lane] = track;
        expected[key(lane, written[lane])] = track;
        write_cycle[key(lane, written[lane])] = cycle;
        written[lane]++;
        pending[lane]--;
      end
      free_before[lane] = res_free[lane];
    end
  end

  // the merge queue: a result takes an entry until its credit goes back
  int queued = 0;
  int credit_rate = 100;
  bit stall_credits = 1'b0;
  bit extra_credit = 1'b0;
  int sent = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      int lane;
      int index;
      sent++;
      queued++;
      check(queued <= QUEUE_DEPTH, "result sent without a credit");
      lane = int'(res_data.event_id) / SEQUENCES;
      index = int'(res_data.event_id) % SEQUENCES;
      if ((lane >= LANES) || !expected.exists(key(lane, index))) begin
        check(1'b0, $sformatf("result %032h was never written", res_data));
      end else begin
        longint latency;
        check(index == received[lane],
          $sformatf("lane %0d sent result %0d, expected %0d", lane, index, received[lane]));
        check(res_data == expected[key(lane, index)],
          $sformatf("lane %0d result %0d came out as %032h", lane, index, res_data));
        latency = cycle - write_cycle[key(lane, index)];
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        expected.delete(key(lane, index));
        write_cycle.delete(key(lane, index));
        received[lane] = index + 1;
      end
    end
  end

  always @(negedge clk) begin
    res_credit = 1'b0;
    if (extra_credit) begin
      res_credit = 1'b1;
      extra_credit = 1'b0;
    end else if ((queued > 0) && !stall_credits && ($urandom_range(0, 99) < credit_rate)) begin
      res_credit = 1'b1;
      queued--;
    end
  end

  task automatic results(input int count);
    for (int lane = 0; lane < LANES; lane++) begin
      pending[lane] += count;
    end
  endtask

  function automatic int unwritten();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += pending[lane];
    end
    return count;
  endfunction

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (((unwritten() != 0) || (expected.size() != 0) || (queued != 0)) && (waited < 2000)) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    check((unwritten() == 0) && (expected.size() == 0),
      $sformatf("%s: %0d results never written, %0d never sent", what, unwritten(), expected.size()));
    check(!busy && (res_free == '1), $sformatf("%s: busy or a lane not free after draining", what));
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      pending[lane] = 0;
      written[lane] = 0;
      received[lane] = 0;
    end
    repeat (3) @(negedge clk);
    check(!res_valid && !busy && (res_free == '1), "outputs in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // one result alone, two cycles from res_write to res_valid
    write_rate = 100;
    results(1);
    drain("single result");
    check((latency_min == 2) && (latency_max == 2),
      $sformatf("single result took %0d to %0d cycles", latency_min, latency_max));

    // every lane at full rate with credits back at once, then back late
    results(200);
    drain("full rate");
    credit_rate = 20;
    results(200);
    drain("late credits");

    // credits held back: a queue's worth goes out, then nothing until a credit returns
    credit_rate = 100;
    stall_credits = 1'b1;
    begin
      int sent_before;
      sent_before = sent;
      results(QUEUE_DEPTH + 2);
      repeat (50) @(negedge clk);
      check(sent - sent_before == QUEUE_DEPTH,
        $sformatf("%0d results sent without credits back, expected %0d", sent - sent_before, QUEUE_DEPTH));
      check(busy, "not busy while results wait for a credit");
    end
    stall_credits = 1'b0;
    drain("after held credits");

    // random rates on both sides
    write_rate = 40;
    credit_rate = 50;
    results(300);
    drain("random rates");

    // one credit more than was spent, for +extra_credit runs only
    if ($test$plusargs("extra_credit")) begin
      extra_credit = 1'b1;
      repeat (6) @(negedge clk);
      write_rate = 100;
      results(2);
      drain("after an extra credit");
    end

    for (int lane = 0; lane < LANES; lane++) begin
      check(received[lane] == written[lane],
        $sformatf("lane %0d wrote %0d results and sent %0d", lane, written[lane], received[lane]));
    end
    $display("sent %0d results, %0d to %0d cycles from write to res_valid", sent, latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS tb_egress");
    end else begin
      $error("tb_egress: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("timeout");
    $finish;
  end

endmodule
