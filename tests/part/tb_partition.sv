`timescale 1ns / 1ps

module tb_partition;

  localparam int LANES = kf_pkg::LANES;
  localparam int QUEUE_DEPTH = kf_pkg::RESULT_QUEUE_DEPTH;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [kf_pkg::PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [kf_pkg::PART_SCAN_CHAINS-1:0] scan_out;
  logic dsp_valid = 1'b0;
  logic [1:0] dsp_lane = 2'd0;
  logic dsp_beat = 1'b0;
  logic [99:0] dsp_data = '0;
  logic [LANES-1:0] lane_credit;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [3:0] mbist_fail;
  logic part_busy;
  logic res_valid;
  logic [127:0] res_data;
  logic res_credit = 1'b0;

  always #3.2 clk_core = ~clk_core;

  kf_partition u_dut (.*);

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 30) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // map model, kept in step with the writes issued to the banks
  logic [31:0] map_model [4][256];
  int write_issue_cycle = -10;
  int parity_seen [4] = '{default: 0};
  int read_after_write = 0;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) begin
        map_model[bank][word] = 32'hx;
      end
    end
  end

  function automatic int cell_bank(input int y, input int z);
    return 2 * (z % 2) + (y % 2);
  endfunction

  function automatic int cell_word(input int layer, input int y, input int z);
    return layer * 32 + (y / 2) * 4 + (z / 2);
  endfunction

  function automatic logic [31:0] model_cell(input int layer, input int y, input int z);
    return map_model[cell_bank(y, z)][cell_word(layer, y, z)];
  endfunction

  // dispatch and expected results
  int credits [LANES];
  // keyed by lane, because the simulator loses the contents of a one-entry array of queues
  int lane_queue [int][$];
  int lane_event [LANES];
  logic [1:0] sent_hypothesis [int];
  int in_flight [int];
  logic [127:0] expected_track [int][$];
  int exact_results = 0;
  int results = 0;
  int sent = 0;
  int reads = 0;
  int result_queue = 0;
  bit stall_results = 1'b0;
  int queue_full_cycles = 0;
  int start_beside_step_end = 0;
  bit flushing = 1'b1;

  // reads due at the lanes three cycles after the request
  typedef struct {
    longint due;
    logic [3:0][31:0] words;
  } read_t;
  read_t due_reads [$];

  always @(posedge clk_core) begin
    if (flushing) begin
      due_reads.delete();
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (u_dut.u_map.bank_req[bank] && u_dut.u_map.bank_write[bank] && !u_dut.bist_running) begin
          map_model[bank][u_dut.u_map.bank_addr[bank]] = u_dut.u_map.cfg_wdata;
          write_issue_cycle = int'(cycle);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_dut.map_req[lane]) begin
          int layer;
          int y;
          int z;
          read_t read;
          layer = u_dut.map_layer[lane];
          y = u_dut.map_cell_y[lane];
          z = u_dut.map_cell_z[lane];
          read.due = cycle + 3;
          read.words[0] = model_cell(layer, y, z);
          read.words[1] = model_cell(layer, y + 1, z);
          read.words[2] = model_cell(layer, y, z + 1);
          read.words[3] = model_cell(layer, y + 1, z + 1);
          due_reads.push_back(read);
          reads++;
          parity_seen[2 * (z % 2) + (y % 2)]++;
          if (int'(cycle) == write_issue_cycle + 1) read_after_write++;
          if (layer == 0) begin
            check(lane_queue[lane].size() > 0, $sformatf("lane %0d started with no record", lane));
            lane_event[lane] = lane_queue[lane].pop_front();
          end
        end
      end
      if ((due_reads.size() > 0) && (due_reads[0].due == cycle)) begin
        read_t read;
        read = due_reads.pop_front();
        for (int neighbour = 0; neighbour < 4; neighbour++) begin
          check(u_dut.map_data[neighbour] === read.words[neighbour],
            $sformatf("map_data[%0d] %08h, expected %08h", neighbour, u_dut.map_data[neighbour], read.words[neighbour]));
        end
      end
    end
  end

  // the record reaches its lane two cycles after the first beat at the pins
  logic [LANES-1:0] load_due [3] = '{default: '0};

  always @(posedge clk_core) begin
    load_due[2] = load_due[1];
    load_due[1] = load_due[0];
    load_due[0] = '0;
    if (dsp_valid && !dsp_beat && rst_core_n) load_due[0][dsp_lane] = 1'b1;
    if (!flushing) check(u_dut.rec_load == load_due[2], "rec_load not two cycles after the first beat");
  end

  // a lane asking to start while another ends a step
  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if ((other != lane) && u_dut.start_req[lane] && u_dut.step_last[other]) start_beside_step_end++;
      end
    end
  end

  // credits, results and the top's queue for this partition
  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_credit[lane]) begin
        credits[lane]++;
        check(credits[lane] <= 1, $sformatf("lane %0d holds two credits", lane));
      end
    end
    if (res_valid) begin
      kf_pkg::track_t track;
      track = res_data;
      result_queue++;
      check(result_queue <= QUEUE_DEPTH, "result sent without a credit");
      if (in_flight.exists(int'(track.event_id))) begin
        int event_id;
        event_id = int'(track.event_id);
        check(track.hypothesis == sent_hypothesis[event_id],
          $sformatf("event %0d came back with hypothesis %0d", event_id, track.hypothesis));
        if (expected_track.exists(event_id)) begin
          int match;
          logic [127:0] candidates [$];
          match = -1;
          candidates = expected_track[event_id];
          foreach (candidates[index]) begin
            if ((match < 0) && (candidates[index] == res_data)) match = index;
          end
          check(match >= 0, $sformatf("event %0d track %032h matches no expected track", event_id, res_data));
          if (match >= 0) begin
            expected_track[event_id].delete(match);
            exact_results++;
          end
          if (expected_track[event_id].size() == 0) expected_track.delete(event_id);
        end
        in_flight[event_id]--;
        if (in_flight[event_id] == 0) in_flight.delete(event_id);
        results++;
      end else begin
        check(flushing, $sformatf("unexpected result for event %0d", track.event_id));
      end
    end
  end

  // A single result fills a one-entry queue, so a full queue is counted only while a lane's
  // result waits behind it for a credit.
  always @(negedge clk_core) begin
    if (!flushing && (result_queue == QUEUE_DEPTH) && u_dut.egress_busy) queue_full_cycles++;
  end

  initial begin
    forever begin
      @(negedge clk_core);
      res_credit = 1'b0;
      if ((result_queue > 0) && !stall_results && ($urandom_range(0, 3) == 0)) begin
        res_credit = 1'b1;
        result_queue--;
      end
    end
  end

  // configuration bus: rdata only with the ack, and one ack per access
  int acks_expected = 0;

  always @(posedge clk_core) begin
    if (!flushing) check((cfg_rdata == 32'h0) || cfg_ack, "cfg_rdata not zero outside an ack");
    if (cfg_ack) begin
      check(acks_expected == 1, "cfg_ack with no access outstanding");
      acks_expected = 0;
    end
  end

  semaphore bus = new(1);

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    bus.get(1);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    acks_expected = 1;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    if ($test$plusargs("early_release")) begin
      cfg_write = $urandom();
      cfg_addr = $urandom();
      cfg_wdata = $urandom();
    end
    waited = 0;
    while (!cfg_ack && (waited < 100)) begin
      @(negedge clk_core);
      waited++;
    end
    check(cfg_ack, $sformatf("no ack for address %03h", address));
    rdata = cfg_rdata;
    // the request's fields hold until the answer, as the bridge holds them, and are free after it
    cfg_write = $urandom();
    cfg_addr = $urandom();
    cfg_wdata = $urandom();
    @(negedge clk_core);
    bus.put(1);
  endtask

  task automatic cfg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, address, data, rdata);
    check(rdata == 32'h0, "write answered with data");
  endtask

  task automatic cfg_read_check(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b0, address, 32'h0, rdata);
    check(rdata === data, $sformatf("read %03h gave %08h, expected %08h", address, rdata, data));
  endtask

  function automatic logic [11:0] map_address(input int layer, input int y, input int z);
    return 12'(layer * 128 + y * 8 + z);
  endfunction

  task automatic check_map_sample(input int count);
    for (int index = 0; index < count; index++) begin
      int layer;
      int y;
      int z;
      layer = $urandom_range(0, 7);
      y = $urandom_range(0, 15);
      z = $urandom_range(0, 7);
      cfg_read_check(map_address(layer, y, z), model_cell(layer, y, z));
    end
  endtask

  // generated configuration and track sets
  typedef logic [487:0] case_t;
  logic [47:0] config_words [0:2047];
  case_t cases [$];
  logic [11:0] table_addresses [$];
  logic [31:0] table_model [logic [11:0]];

  function automatic logic [11:0] config_address(input logic [47:0] entry);
    return {1'b0, entry[44:34]};
  endfunction

  // entries of a generated file, whose comment lines start with //
  function automatic int entry_count(input string path);
    int file;
    int count;
    string line;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, {"cannot open ", path});
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if ((line.len() > 2) && (line.substr(0, 1) != "//")) count++;
    end
    $fclose(file);
    return count;
  endfunction

  int config_entries = 0;

  task automatic read_cases(input string directory);
    string sets [6] = '{"workload", "latency", "edges", "offsets", "missing", "mismatch"};
    foreach (sets[index]) begin
      case_t entries [0:255];
      int count;
      count = entry_count({directory, "/", sets[index], ".hex"});
      $readmemh({directory, "/", sets[index], ".hex"}, entries);
      for (int entry = 0; entry < count; entry++) cases.push_back(entries[entry]);
    end
    config_entries = entry_count({directory, "/config.hex"});
    $readmemh({directory, "/config.hex"}, config_words);
  endtask

  // first: 0 for the whole configuration, 1024 for the table alone
  task automatic load_config(input int first);
    for (int entry = first; entry < config_entries; entry++) begin
      cfg_write_word(config_address(config_words[entry]), config_words[entry][31:0]);
    end
    table_addresses.delete();
    for (int entry = 1024; entry < config_entries; entry++) begin
      logic [31:0] rdata;
      logic [11:0] address;
      address = config_address(config_words[entry]);
      cfg_access(1'b0, address, 32'h0, rdata);
      table_addresses.push_back(address);
      table_model[address] = rdata;
    end
  endtask

  // dispatch of records with the credits held
  int next_event = 1;

  task automatic send_record(input int lane);
    kf_pkg::record_t record;
    record = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    record.event_id = 12'(next_event);
    next_event = (next_event % 4000) + 1;
    send_word(lane, record);
  endtask

  // a case gives the record as the dispatcher builds it and the expected track
  task automatic send_case(input int lane, input case_t entry);
    kf_pkg::record_t record;
    kf_pkg::seed_t seed;
    logic [7:0] failing;
    failing = entry[487:480];
    seed = entry[479:384];
    record.event_id = seed.event_id;
    record.hypothesis = seed.hypothesis;
    record.qop = seed.qop;
    record.layer_mask = seed.layer_mask & ~failing;
    for (int layer = 0; layer < kf_pkg::LAYERS; layer++) begin
      kf_pkg::hit_t hit;
      hit = entry[128 + 32 * layer +: 32];
      if (failing[layer]) begin
        record.hit[layer].coord = 16'sh0;
        record.hit[layer].width = kf_pkg::WIDTH_MISMATCH;
      end else if (seed.layer_mask[layer]) begin
        record.hit[layer].coord = hit.coord;
        record.hit[layer].width = hit.width;
      end else begin
        record.hit[layer] = '0;
      end
    end
    expected_track[int'(record.event_id)].push_back(entry[127:0]);
    send_word(lane, record);
  endtask

  task automatic send_word(input int lane, input kf_pkg::record_t record);
    credits[lane]--;
    lane_queue[lane].push_back(int'(record.event_id));
    sent_hypothesis[int'(record.event_id)] = record.hypothesis;
    if (in_flight.exists(int'(record.event_id))) begin
      in_flight[int'(record.event_id)]++;
    end else begin
      in_flight[int'(record.event_id)] = 1;
    end
    sent++;
    @(negedge clk_core);
    dsp_valid = 1'b1;
    dsp_lane = 2'(lane);
    dsp_beat = 1'b0;
    dsp_data = record[199:100];
    @(negedge clk_core);
    dsp_beat = 1'b1;
    dsp_data = record[99:0];
    @(negedge clk_core);
    dsp_valid = 1'b0;
    dsp_data = {4{$urandom()}};
  endtask

  task automatic run_tracks(input int count);
    int launched;
    launched = 0;
    while (launched < count) begin
      int lane;
      lane = $urandom_range(0, LANES - 1);
      if ((credits[lane] > 0) && ($urandom_range(0, 2) == 0)) begin
        send_record(lane);
        launched++;
      end else begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic run_cases();
    foreach (cases[index]) begin
      int lane;
      lane = -1;
      while (lane < 0) begin
        int pick;
        pick = $urandom_range(0, LANES - 1);
        if (credits[pick] > 0) begin
          lane = pick;
        end else begin
          @(negedge clk_core);
        end
      end
      send_case(lane, cases[index]);
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (((in_flight.size() > 0) || part_busy) && (waited < limit)) begin
      @(negedge clk_core);
      waited++;
    end
    check(waited < limit, $sformatf("not drained: sent %0d, results %0d", sent, results));
  endtask

  // configuration traffic beside the tracks
  // 1: reads and rewrites of the same value, which leave the tracks exact; 2: new map words
  int background = 0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (background != 0) begin
        int layer;
        int y;
        int z;
        int table_index;
        layer = $urandom_range(0, 7);
        y = $urandom_range(0, 15);
        z = $urandom_range(0, 7);
        table_index = $urandom_range(0, table_addresses.size() - 1);
        case ($urandom_range(0, 3))
          0: cfg_write_word(map_address(layer, y, z), (background == 2) ? $urandom() : model_cell(layer, y, z));
          1: cfg_read_check(map_address(layer, y, z), model_cell(layer, y, z));
          2: cfg_read_check(12'h7F0, {8'(LANES), 8'd4, 16'h4B46});
          default: cfg_read_check(table_addresses[table_index], table_model[table_addresses[table_index]]);
        endcase
      end
    end
  end

  task automatic partition_reset(input int hold);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    flushing = 1'b1;
    repeat (hold) begin
      @(negedge clk_core);
      check(!res_valid && (lane_credit == '0) && !cfg_ack && !mbist_done && !part_busy, "output active in reset");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = 0;
      lane_queue[lane].delete();
    end
    in_flight.delete();
    expected_track.delete();
    result_queue = 0;
    results = 0;
    sent = 0;
    acks_expected = 0;
    rst_core_n = 1'b1;
    flushing = 1'b0;
  endtask

  longint bist_started;

  initial begin
    logic [31:0] rdata;
    for (int lane = 0; lane < LANES; lane++) credits[lane] = 0;
    #1;
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    flushing = 1'b0;
    repeat (8) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      check(credits[lane] == 1, $sformatf("lane %0d gave no credit after reset", lane));
    end
    check(scan_out == '0, "scan_out not tied low");

    // registers and reserved space
    cfg_read_check(12'h7F0, {8'(LANES), 8'd4, 16'h4B46});
    cfg_read_check(12'h7F1, 32'h0000_0000);
    cfg_write_word(12'h7F0, 32'hFFFF_FFFF);
    cfg_read_check(12'h7F0, {8'(LANES), 8'd4, 16'h4B46});
    cfg_read_check(12'h7F7, 32'h0);
    cfg_write_word(12'h800, 32'h1234_5678);
    cfg_read_check(12'h800, 32'h0);
    cfg_read_check(12'hFFF, 32'h0);

    // layer table
    cfg_write_word(12'h400, 32'h0000_0005);
    cfg_write_word(12'h401, 32'h0000_A5A5);
    cfg_read_check(12'h400, 32'h0000_0005);
    cfg_read_check(12'h401, 32'h0000_A5A5);

    // generated configuration, then every case track against its expected track word
    begin
      string directory;
      if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
      read_cases(directory);
      check((cases.size() > 100) && (config_entries > 1024),
        $sformatf("only %0d case tracks and %0d configuration words read", cases.size(), config_entries));
    end
    load_config(0);
    check_map_sample(64);
    $display("configuration loaded, %0d table words, cycle %0d", table_addresses.size(), cycle);
    background = 1;
    run_cases();
    wait_drained(5000);
    background = 0;
    $display("cases: sent %0d, results %0d, exact %0d", sent, results, exact_results);
    check(exact_results == cases.size(), "a case track was not returned exactly");
    $display("lane reads by corner parity {z, y}: %0d %0d %0d %0d", parity_seen[0], parity_seen[1], parity_seen[2], parity_seen[3]);
    foreach (parity_seen[index]) check(parity_seen[index] > 0, "a corner parity was never read");

    // new map words beside the tracks, every lane read checked against the map model
    background = 2;
    run_tracks(60);
    background = 0;
    wait_drained(3000);
    $display("tracks with map writes: sent %0d, results %0d, lane reads %0d, reads right after a map write %0d",
      sent, results, reads, read_after_write);
    check(read_after_write > 0, "no lane read fell in the cycle after a map write");

    // results held back by the top: the queue fills and the lanes hold at the step boundary
    fork
      run_tracks(16);
      begin
        repeat (200) @(negedge clk_core);
        stall_results = 1'b1;
        repeat (1200) @(negedge clk_core);
        stall_results = 1'b0;
      end
    join
    wait_drained(3000);
    $display("back-pressure: sent %0d, results %0d, cycles with the queue full and a result waiting %0d",
      sent, results, queue_full_cycles);
    check(queue_full_cycles > 0, "the result queue never filled while a result waited");

    // a second lane asks to start at every offset from the first lane's step end
    if (LANES > 1) begin
      for (int offset = 0; offset < kf_pkg::STEP_CYCLES; offset++) begin
        wait (credits[0] > 0 && credits[1] > 0);
        send_record(0);
        @(posedge u_dut.step_last[0]);
        repeat (offset) @(negedge clk_core);
        send_record(1);
        wait_drained(1000);
      end
      $display("start requests beside another lane's step end: %0d", start_beside_step_end);
      check(start_beside_step_end > 0, "no start request met another lane's step end");
    end

    // status while busy: dispatch a record and read the lane busy bits
    send_record(0);
    cfg_access(1'b0, 12'h7F1, 32'h0, rdata);
    check(rdata[0] && rdata[16], $sformatf("status while busy %08h", rdata));
    wait_drained(1000);

    // memory BIST on an empty partition
    check(!part_busy, "busy before BIST");
    @(negedge clk_core);
    bist_started = cycle;
    mbist_start = 1'b1;
    @(negedge clk_core);
    mbist_start = 1'b0;
    repeat (4) @(negedge clk_core);
    check(!mbist_done, "done during the run");
    cfg_read_check(map_address(1, 2, 3), 32'h0);
    begin
      int waited;
      waited = 0;
      while (!mbist_done && (waited < 3000)) begin
        @(negedge clk_core);
        waited++;
      end
      check(mbist_done, "BIST did not end");
      $display("BIST: mbist_done %0d cycles after mbist_start, fail %b", cycle - bist_started, mbist_fail);
    end
    check(mbist_fail == 4'b0000, "BIST failed a bank");
    cfg_read_check(12'h7F1, 32'h0000_0100);

    // reload, then the cases again
    exact_results = 0;
    load_config(0);
    check_map_sample(16);
    run_cases();
    wait_drained(5000);
    $display("after BIST: exact %0d of %0d", exact_results, cases.size());
    check(exact_results == cases.size(), "a case track was not returned exactly after BIST");

    // reset in mid-traffic, with accesses in the first cycle after it
    fork
      run_tracks(30);
      begin
        repeat (300) @(negedge clk_core);
        disable fork;
      end
    join
    partition_reset(5);
    while (!u_dut.rst_n) @(negedge clk_core);
    cfg_read_check(12'h7F0, {8'(LANES), 8'd4, 16'h4B46});
    check_map_sample(16);
    cfg_read_check(table_addresses[0], 32'h0);

    // the map is kept through the reset, so the table alone is loaded again
    exact_results = 0;
    load_config(1024);
    run_cases();
    wait_drained(5000);
    $display("after reset: exact %0d of %0d", exact_results, cases.size());
    check(exact_results == cases.size(), "a case track was not returned exactly after reset");

    if (errors == 0) begin
      $display("PASS tb_partition");
    end else begin
      $error("tb_partition: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("tb_partition: time-out");
    $finish;
  end

endmodule
